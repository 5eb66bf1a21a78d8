# Port timing of one level at one corner, from the routed netlist or from the level's own timing views

set project [file normalize [file join [file dirname [info script]] .. ..]]
set level $::env(HANDOFF_LEVEL)
set side $::env(HANDOFF_SIDE)
set view_corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)

# Routed level with its blocks as their views, as the flat views check reads the top
if {$side eq "routed"} {
  set libs [dict get [list ss $::env(SLOW_LIB_FILES) tt $::env(TYPICAL_LIB_FILES) ff $::env(FAST_LIB_FILES)] $view_corner]
  foreach lib $libs {
    read_liberty $lib
  }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $level
  set ::clock_tree_built 1
  set ::pimc_no_drivers 1
  source $project/constraints/$level.func.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(HANDOFF_SPEF)
} else {
  # The views as a cell of a wrapper, with the block's own port loads
  set libs [dict get [list ss $::env(WC_NLDM_LIB_FILES) tt $::env(TC_NLDM_LIB_FILES) ff $::env(BC_NLDM_LIB_FILES)] $view_corner]
  foreach lib $libs {
    read_liberty $lib
  }
  if {$::env(HANDOFF_VIEW_EARLY) eq $::env(HANDOFF_VIEW_LATE)} {
    read_liberty $::env(HANDOFF_VIEW_LATE)
  } else {
    read_liberty -min $::env(HANDOFF_VIEW_EARLY)
    read_liberty -max $::env(HANDOFF_VIEW_LATE)
  }
  read_verilog $::env(HANDOFF_WRAPPER)
  link_design handoff_wrapper
  set_load 5 [all_outputs]
}

# Every input, clocks too, takes the same ramp at the pin on both sides. A driving cell would
# see the routed net on one side and the view pin's whole capacitance on the other, so the
# comparison would also judge the parent's delay calculation.
set_input_transition 20 [all_inputs]

# Clock pins of the level, each with a clock of its own, with its period and the input delays
# (max, min) that put each port's launch from that pin ahead of the level's own budgets. A
# partition's budgets count from a register 250 ps down its tree at SS, so its ports take 950 ps.
if {$level eq "pimc_top"} {
  if {$side eq "routed"} {
    create_generated_clock -name core_clk_out -source [get_pins u_pll/clk_out] -divide_by 1 [get_ports core_clk_out]
    create_clock -name apb_pin -period 8000 -add [get_ports pclk]
  } else {
    create_clock -name core_clk_out -period 1000 [get_pins u_top/core_clk_out]
    create_clock -name apb_pin -period 8000 [get_ports pclk]
  }
  set groups [list \
    core_clk_out 1000.0 {800.0 -300.0} \
      [get_ports {basis_in_valid basis_in_first basis_in_symbol[*] basis_in_data[*] ul_in_valid ul_in_data[*] ul_in_symbol[*] ul_in_prb[*] ul_out_ready}] \
      [get_ports {basis_in_ready ul_in_ready ul_out_valid ul_out_data[*] ul_out_symbol[*] ul_out_prb[*]}] \
    apb_pin 8000.0 {5000.0 0.0} \
      [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}] \
      [get_ports {apb_prdata[*] apb_pready apb_pslverr}]]
} else {
  # A partition's scan ports are timed only in shift and its test controls are constants in
  # func, so every other port is compared
  create_clock -name clk_pin -period 1000 -add [get_ports clk]
  set inputs {}
  set outputs {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {clk scan_en test_mode} || [string match scan_* $name]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set groups [list clk_pin 1000.0 {950.0 -300.0} $inputs $outputs]
}
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]

# Worst slack over the paths from or to one port that start (inputs) or end (outputs) on the
# clock of its pin. The routed level keeps its own port delays beside the ones added here, and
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
  set_input_delay -add_delay -clock $clock -max $offset $inputs
  set_input_delay -add_delay -clock $clock -min $early $inputs
  set_output_delay -add_delay -clock $clock -max $offset $outputs
  set_output_delay -add_delay -clock $clock -min 0 $outputs
}

# Launched or captured at the clock's pin: setup is the period less the setup slack and the
# max delay, hold the min delay less the hold slack, clock-to-output the period less the
# setup slack and the max delay (max) or the hold slack (min)
set table [open $out w]
puts $table "# pin\tclock\tkind\tps"
foreach {clock period offsets inputs outputs} $groups {
  lassign $offsets offset early
  foreach {ports option kinds} [list $inputs -from {setup max hold min} $outputs -to {max max min min}] {
    foreach port $ports {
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
