# Netlist of a stored layout database for simulation, without the physical-only cells

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(GATESIM_DATABASE)
write_verilog -remove_cells [find_physical_only_masters] $::env(GATESIM_NETLIST)
