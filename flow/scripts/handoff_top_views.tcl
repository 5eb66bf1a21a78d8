# Timing view and LEF abstract of the routed top, one corner in this session

set project [file normalize [file join [file dirname [info script]] .. ..]]
set out $::env(HANDOFF_OUT)
set view_corner $::env(HANDOFF_CORNER)
file mkdir $out

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DB)

set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl

# A mode's constraints as the integrator reads them, with every port budget counted from
# the register that the routed tree puts nearest the mean arrival
if {[info exists ::env(HANDOFF_SDC_OUT)] && $::env(HANDOFF_SDC_OUT) ne ""} {
  read_sdc $project/constraints/pimc_top.$::env(HANDOFF_MODE).sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(HANDOFF_SPEF)
  write_sdc $::env(HANDOFF_SDC_OUT)
  exit
}

# Constraints without the port drivers
set ::pimc_no_drivers 1
read_sdc $project/constraints/pimc_top.func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name pimc_top_$view_corner $out/pimc_top_$view_corner.model.lib

# Core interface against the forwarded clock
# The core clock starts at the PLL's output inside the block, so the model above has no
# arc for the basis and uplink ports. The neighbors time those buses from core_clk_out, so
# each port is measured once more from a clock on that pin, launched or captured there
# with no delay and no uncertainty: setup is the period less the setup slack, hold the
# negative hold slack, and clock-to-output the period less the setup slack (max) or the
# hold slack (min).
create_generated_clock -name core_clk_out -source [get_pins u_pll/clk_out] -divide_by 1 [get_ports core_clk_out]
set_propagated_clock [get_clocks core_clk_out]
set_clock_uncertainty 0 [all_clocks]
set period 1000.0
set core_inputs [get_ports {basis_in_valid basis_in_first basis_in_symbol[*] basis_in_data[*] ul_in_valid ul_in_data[*] ul_in_symbol[*] ul_in_prb[*] ul_out_ready}]
set core_outputs [get_ports {basis_in_ready ul_in_ready ul_out_valid ul_out_data[*] ul_out_symbol[*] ul_out_prb[*]}]
set_input_delay -add_delay -clock core_clk_out 0 $core_inputs
set_output_delay -add_delay -clock core_clk_out 0 $core_outputs

proc worst_slack {side args} {
  set paths [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set arcs [open $out/pimc_top_$view_corner.core_arcs.tsv w]
puts $arcs "# pin\tkind\tps"
foreach port $core_inputs {
  set name [get_full_name $port]
  set setup [worst_slack max -from [get_clocks core_clk_out] -through $port]
  set hold [worst_slack min -from [get_clocks core_clk_out] -through $port]
  if {$setup eq "" || $hold eq ""} {
    error "handoff views: no path from $name at $view_corner"
  }
  puts $arcs [format "%s\tsetup\t%.2f" $name [expr {$period - $setup}]]
  puts $arcs [format "%s\thold\t%.2f" $name [expr {-$hold}]]
}
foreach port $core_outputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set late [worst_slack max -to [get_clocks core_clk_out] -${edge}_through $port]
    set early [worst_slack min -to [get_clocks core_clk_out] -${edge}_through $port]
    if {$late eq "" || $early eq ""} {
      error "handoff views: no $edge path to $name at $view_corner"
    }
    puts $arcs [format "%s\t%s_max\t%.2f" $name $edge [expr {$period - $late}]]
    puts $arcs [format "%s\t%s_min\t%.2f" $name $edge $early]
  }
}
close $arcs

# LEF abstract, once, from the slow session: every layer in use blocked over the die, and
# a second abstract with the shapes as drawn for the supply layers above the signal layers
if {$view_corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/pimc_top.blocked.lef
  write_abstract_lef -bloat_factor 1 $out/pimc_top.shapes.lef
}
