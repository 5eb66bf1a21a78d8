# Abstract of a routed partition: LEF, and the timing view of the one corner loaded in this session

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 6_final.odb abstract.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# The parent adds the source latency, so the view counts none
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
set abstract_dir $::env(WORK_HOME)/abstract
file mkdir $abstract_dir
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $abstract_dir/$::env(DESIGN_NAME)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$::env(DESIGN_NAME).lef
}
