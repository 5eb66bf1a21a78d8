rtl/pimc_pkg.sv
rtl/pimc_sync.sv
rtl/pimc_reset_sync.sv
rtl/pimc_clock_mux.sv
rtl/pimc_clock_gate.sv
tests/control/icg_model.sv
rtl/top/pimc_top_clocking.sv
rtl/top/pimc_top_reset_stage.sv
rtl/top/pimc_top_regs_core.sv
rtl/top/pimc_top_regs_ref.sv
rtl/top/pimc_top_regs.sv
tests/control/control_tb.sv
