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

# Port figures at the block's pins
# The core clock starts at the PLL's output inside the block, so the model above has no arc
# for the basis and uplink ports. The neighbors time those buses from core_clk_out, so each
# port is measured from a clock on that pin, and the APB ports from one of our own on pclk.
source $project/flow/scripts/handoff_port_arcs.tcl
create_generated_clock -name core_clk_out -source [get_pins u_pll/clk_out] -divide_by 1 [get_ports core_clk_out]
create_clock -name handoff_pclk -period 8000 -add [get_ports pclk]
set_propagated_clock [get_clocks {core_clk_out handoff_pclk}]
set data_slews {0 20 40 80 160}
set loads {1 5 10 20}
handoff_port_arcs $out/pimc_top_$view_corner.core_arcs.tsv core_clk_out core_clk_out 1000.0 core_clk \
  [get_ports {basis_in_valid basis_in_first basis_in_symbol[*] basis_in_data[*] ul_in_valid ul_in_data[*] ul_in_symbol[*] ul_in_prb[*] ul_out_ready}] \
  [get_ports {basis_in_ready ul_in_ready ul_out_valid ul_out_data[*] ul_out_symbol[*] ul_out_prb[*]}] \
  "" {0} $data_slews $loads
handoff_port_arcs $out/pimc_top_$view_corner.apb_arcs.tsv handoff_pclk pclk 8000.0 {handoff_pclk apb_clk} \
  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}] \
  [get_ports {apb_prdata[*] apb_pready apb_pslverr}] \
  pclk {0 40 160} $data_slews $loads

# LEF abstract, once, from the slow session: every layer in use blocked over the die, and
# a second abstract with the shapes as drawn for the supply layers above the signal layers
if {$view_corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/pimc_top.blocked.lef
  write_abstract_lef -bloat_factor 1 $out/pimc_top.shapes.lef
}
