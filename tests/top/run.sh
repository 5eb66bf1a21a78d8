#!/bin/bash
# Smoke test of the top, built with Verilator. The word ref puts the reference partition's
# own RTL in place of its contract model, lane does so for the lanes, and all for both.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
mode=${1:-model}
out=$root/build/top/smoke-$mode
mkdir -p "$out"
cd "$out"

rtl=$root/rtl
here=$root/tests/top
memory="$rtl/pimc_sram.sv $FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v"
defines=""
reference=$here/pimc_ref_model.sv
lane=$here/pimc_lane_model.sv
if [ "$mode" = ref ] || [ "$mode" = all ]; then
  reference="$rtl/ref/*.sv $rtl/pimc_ref.sv"
  defines="$defines +define+REAL_REF"
fi
if [ "$mode" = lane ] || [ "$mode" = all ]; then
  lane="$rtl/lane/*.sv $rtl/pimc_lane.sv"
  defines="$defines +define+REAL_LANE"
fi

cat > files.f <<LIST
$rtl/pimc_pkg.sv
$rtl/pimc_clock_gate.sv
$rtl/pimc_clock_mux.sv
$rtl/pimc_sync.sv
$rtl/pimc_reset_sync.sv
$(ls $memory $lane $reference)
$here/pimc_pll_model.sv
$here/icg_model.sv
$rtl/pimc_top.sv
$(ls "$rtl"/top/*.sv)
$here/top_smoke_tb.sv
LIST

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN $defines --top-module top_smoke_tb -o smoke -f files.f > build.log 2>&1
./obj_dir/smoke | tee smoke.log
grep -q "smoke: .* 0 errors" smoke.log
