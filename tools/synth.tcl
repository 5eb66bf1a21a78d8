# Synthesis of one level at the slow corner, by gatesyn
#   gatesyn tools/synth.tcl LEVEL OUT_DIR SOURCES...
# The top is built with its partitions and the PLL as black boxes, and a partition
# alone, with its SRAMs as macros.

lassign $argv level out
set sources [lrange $argv 2 end]
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count 4

# Libraries
# RVT comes first, because the first library sets the units and gives the flops and
# the clock buffers. The SRAM comes last.
foreach vt {RVT LVT SLVT} {
  read_liberty $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $kit/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $kit/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $kit/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $kit/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $kit/fakeram_256x128.lib

# Barred cells
# DFFHQx4 has no scan twin, and the scan flops are put in by the layout flow. The small
# xp cells are barred as the platform bars them. Clock gates stay free, since the RTL
# instantiates them.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}

# Sources
# Registers keep the names and polarity of the RTL, so that the sign-off's register
# match and the equivalence check pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {$level eq "pimc_top"} {
  set_reset_inputs {rst_n presetn}
  read_rtl -top $level -blackbox pimc_ref -blackbox pimc_lane -blackbox pimc_pll $sources
} else {
  set_reset_inputs rst_n
  read_rtl -top $level $sources
}

# Constraints of the main mode
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc
set_dont_touch [get_cells *u_icg]

# Build
file mkdir $out
synthesize -stages $out/stages

# Results
write_netlist $out/synth.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/timing.txt
report_self_check > $out/self_check.txt
