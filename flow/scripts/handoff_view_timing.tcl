# Port timing of the top at one corner, from the routed netlist or from the top's own timing view

set project [file normalize [file join [file dirname [info script]] .. ..]]
set side $::env(HANDOFF_SIDE)
set view_corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set flow_corner [dict get {ss slow tt typical ff fast} $view_corner]
set cell_libs [dict get [list ss $::env(WC_NLDM_LIB_FILES) tt $::env(TC_NLDM_LIB_FILES) ff $::env(BC_NLDM_LIB_FILES)] $view_corner]

foreach lib $cell_libs {
  read_liberty $lib
}

# Routed top with the partitions as their views, as the flat views check reads it
if {$side eq "routed"} {
  read_liberty $project/views/pimc_pll_$view_corner.lib
  foreach level {pimc_lane pimc_ref} {
    read_liberty $::env(HANDOFF_FLOW)/$level/abstract/${level}_$flow_corner.lib
  }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design pimc_top
  set ::clock_tree_built 1
  source $project/constraints/pimc_top.func.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(HANDOFF_SPEF)
  create_generated_clock -name core_clk_out -source [get_pins u_pll/clk_out] -divide_by 1 [get_ports core_clk_out]
  create_clock -name apb_pin -period 8000 -add [get_ports pclk]
  set_propagated_clock [get_clocks {core_clk_out apb_pin}]
} else {
  # The view as a cell of a wrapper, with the block's own port environment
  read_liberty $::env(HANDOFF_VIEW)
  read_verilog $::env(HANDOFF_WRAPPER)
  link_design handoff_wrapper
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 5 [all_outputs]
  create_clock -name core_clk_out -period 1000 [get_pins u_top/core_clk_out]
  create_clock -name apb_pin -period 8000 [get_ports pclk]
}
set_clock_uncertainty 0 [all_clocks]

# Ports of each clock, with the input delays (max, min) that put each port's launch from its
# clock's pin ahead of the budgets that the routed top keeps on the same ports
set groups [list \
  core_clk_out 1000.0 {800.0 -300.0} \
    {basis_in_valid basis_in_first basis_in_symbol[*] basis_in_data[*] ul_in_valid ul_in_data[*] ul_in_symbol[*] ul_in_prb[*] ul_out_ready} \
    {basis_in_ready ul_in_ready ul_out_valid ul_out_data[*] ul_out_symbol[*] ul_out_prb[*]} \
  apb_pin 8000.0 {5000.0 0.0} \
    {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]} \
    {apb_prdata[*] apb_pready apb_pslverr}]

# Worst slack over the paths from or to one port that start (inputs) or end (outputs) on the
# clock of its pin. The routed top keeps its own port delays beside the ones added here, and
# its registers stay on their own clocks, so only that one end of each path is matched.
proc worst_slack {clock side option port} {
  set property [expr {$option eq "-from" ? "startpoint_clock" : "endpoint_clock"}]
  set worst ""
  foreach path [find_timing_paths -path_delay $side $option $port -group_path_count 20 -endpoint_path_count 4] {
    set path_clock [get_property $path $property]
    if {$path_clock eq "" || [get_name $path_clock] ne $clock} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

foreach {clock period offsets inputs outputs} $groups {
  lassign $offsets offset early
  set_input_delay -add_delay -clock $clock -max $offset [get_ports $inputs]
  set_input_delay -add_delay -clock $clock -min $early [get_ports $inputs]
  set_output_delay -add_delay -clock $clock -max $offset [get_ports $outputs]
  set_output_delay -add_delay -clock $clock -min 0 [get_ports $outputs]
}

# Launched or captured at the clock's pin: setup is the period less the setup slack and the
# max delay, hold the min delay less the hold slack, clock-to-output the period less the
# setup slack and the max delay (max) or the hold slack (min)
set table [open $out w]
puts $table "# pin\tclock\tkind\tps"
foreach {clock period offsets inputs outputs} $groups {
  lassign $offsets offset early
  foreach {ports option kinds} [list $inputs -from {setup max hold min} $outputs -to {max max min min}] {
    foreach port [get_ports $ports] {
      set name [get_full_name $port]
      foreach {kind side} $kinds {
        set slack [worst_slack $clock $side $option $port]
        if {$slack eq ""} {
          set value -
        } elseif {$kind in {setup max}} {
          set value [format %.2f [expr {$period - $slack - $offset}]]
        } elseif {$kind eq "hold"} {
          set value [format %.2f [expr {$early - $slack}]]
        } else {
          set value [format %.2f $slack]
        }
        puts $table "$name\t$clock\t$kind\t$value"
      }
    }
  }
}
close $table
