# Hand-off timing view of a routed partition, one corner in this session

set project [file normalize [file join [file dirname [info script]] .. ..]]
set out $::env(HANDOFF_OUT)
set level $::env(DESIGN_NAME)
set view_corner $::env(HANDOFF_CORNER)
file mkdir $out

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DB)

set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl

# Constraints without the port drivers, as the layout's own views are written
set ::pimc_no_drivers 1
read_sdc $project/constraints/$level.func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# The parent adds the source latency, so the view counts none
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${level}_$view_corner $out/${level}_$view_corner.model.lib

# Every port against the clock pin, with the partition's derates
source $project/flow/scripts/handoff_port_arcs.tcl
create_clock -name handoff_clk -period 1000 -add [get_ports clk]
set_propagated_clock [get_clocks handoff_clk]
handoff_port_arcs $out/${level}_$view_corner.port_arcs.tsv handoff_clk clk 1000.0 {handoff_clk core_clk} \
  [all_inputs -no_clocks] [all_outputs] clk {0 40 160} {0 20 40 80 160} {1 5 10 20}
