#!/bin/bash
# Smoke test of the top with contract models of the partitions, built with Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/top/smoke}
mkdir -p "$out"
cd "$out"

rtl=$root/rtl
here=$root/tests/top
cat > files.f <<LIST
$rtl/pimc_pkg.sv
$rtl/pimc_clock_gate.sv
$rtl/pimc_clock_mux.sv
$rtl/pimc_sync.sv
$rtl/pimc_reset_sync.sv
$here/pimc_lane_model.sv
$here/pimc_ref_model.sv
$here/pimc_pll_model.sv
$here/icg_model.sv
$rtl/pimc_top.sv
$(ls "$rtl"/top/*.sv)
$here/top_smoke_tb.sv
LIST

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module top_smoke_tb -o smoke -f files.f > build.log 2>&1
./obj_dir/smoke | tee smoke.log
grep -q "smoke: .* 0 errors" smoke.log
