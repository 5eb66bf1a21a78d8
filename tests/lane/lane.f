rtl/pimc_pkg.sv
rtl/pimc_sram.sv
rtl/pimc_clock_gate.sv
rtl/lane/pimc_lane_bank.sv
rtl/lane/pimc_lane_cmul.sv
rtl/lane/pimc_lane_datapath.sv
rtl/lane/pimc_lane_load.sv
rtl/lane/pimc_lane_recip.sv
rtl/lane/pimc_lane_writeback.sv
rtl/pimc_lane.sv
tests/lane/sim_fakeram_256x128.sv
tests/lane/sim_icg.sv
tests/lane/tb_lane.sv
