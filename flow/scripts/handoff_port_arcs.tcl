# Port figures of a level from a clock at one of its pins, for the hand-off's timing views

# Every figure is measured with the level's derates in force and with no uncertainty, from a
# clock that the caller has created on the pin and propagated, to or from the registers of the
# clocks in domain. Checks are taken at each input transition in data_slews, and clock-to-output
# with the output's transition at each transition of the clock port (only 0 where the clock
# starts at an output, as core_clk_out does) and each load.
proc handoff_port_arcs {file clock related period domain inputs outputs clock_port clock_slews data_slews loads} {
  set_clock_uncertainty 0 [all_clocks]
  set_input_delay -add_delay -clock $clock 0 $inputs
  set_output_delay -add_delay -clock $clock 0 $outputs
  set domain [get_clocks $domain]
  set_input_transition 0 [all_inputs]

  set table [open $file w]
  puts $table "# pin\trelated pin\tkind\tslew\tload\tps"
  foreach slew $data_slews {
    set_input_transition $slew $inputs
    foreach port $inputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set late [handoff_worst_slack max -from [get_clocks $clock] -${edge}_through $port -to $domain]
        set early [handoff_worst_slack min -from [get_clocks $clock] -${edge}_through $port -to $domain]
        if {$late eq "" || $early eq ""} {
          continue
        }
        puts $table [format "%s\t%s\tsetup_%s\t%g\t-\t%.3f" $name $related $edge $slew [expr {$period - $late}]]
        puts $table [format "%s\t%s\thold_%s\t%g\t-\t%.3f" $name $related $edge $slew [expr {-$early}]]
      }
    }
  }
  set_input_transition 0 $inputs

  foreach clock_slew $clock_slews {
    if {$clock_port ne ""} {
      set_input_transition $clock_slew [get_ports $clock_port]
    }
    foreach load $loads {
      set_load $load $outputs
      foreach port $outputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
          set late [handoff_worst_slack max -from $domain -to [get_clocks $clock] -${edge}_through $port]
          set early [handoff_worst_slack min -from $domain -to [get_clocks $clock] -${edge}_through $port]
          if {$late eq "" || $early eq ""} {
            continue
          }
          puts $table [format "%s\t%s\tmax_%s\t%g\t%g\t%.3f" $name $related $edge $clock_slew $load [expr {$period - $late}]]
          puts $table [format "%s\t%s\tmin_%s\t%g\t%g\t%.3f" $name $related $edge $clock_slew $load $early]
          foreach side {max min} {
            puts $table [format "%s\t%s\ttransition_%s_%s\t%g\t%g\t%.3f" $name $related $side $edge $clock_slew $load \
              [get_property $port slew_${side}_$edge]]
          }
        }
      }
    }
  }
  if {$clock_port ne ""} {
    set_input_transition 0 [get_ports $clock_port]
  }
  close $table
}

proc handoff_worst_slack {side args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
