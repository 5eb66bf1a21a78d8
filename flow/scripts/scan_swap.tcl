# Scan replacement of every flop

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 910 "No scan_en net in [$block getName]"
}

# Rebuilds an instance on a new master with the same name and connections
proc rebuild_instance {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$new findITerm $pin] connect $net
  }
  return $new
}

set swapped 0
set muxed 0
set inverted_enable "NULL"
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(.*)$} $master_name -> edge drive vt]} {
    set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_$vt"]
    set new [rebuild_instance $inst $scan_master]
    [$new findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^DFFASRHQNx1_ASAP7_75t_(.*)$} $master_name -> vt]} {
    # D = scan_en ? SI : D, from an AO22 and one shared inverted enable
    if {$inverted_enable eq "NULL"} {
      set inverted_enable [odb::dbNet_create $block scan_en_n]
      set inverter [odb::dbInst_create $block [$db findMaster "INVx2_ASAP7_75t_$vt"] scan_en_inverter]
      [$inverter findITerm A] connect $scan_enable
      [$inverter findITerm Y] connect $inverted_enable
    }
    set data [[$inst findITerm D] getNet]
    set mux_name "scan_mux_[$inst getName]"
    set mux [odb::dbInst_create $block [$db findMaster "AO22x1_ASAP7_75t_$vt"] $mux_name]
    set mux_out [odb::dbNet_create $block "${mux_name}_y"]
    [$inst findITerm D] disconnect
    [$mux findITerm A1] connect $data
    [$mux findITerm A2] connect $inverted_enable
    [$mux findITerm B2] connect $scan_enable
    [$mux findITerm Y] connect $mux_out
    [$inst findITerm D] connect $mux_out
    incr muxed
  }
}

# Constraints on the rebuilt flops' pins are dropped with the old instances, so read them again
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

utl::report "Scan: $swapped flops replaced by scan flops, $muxed asynchronous-reset flops given a scan mux"
