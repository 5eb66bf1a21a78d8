#!/bin/bash
# Each layout check on an input with one fault of its kind: exactly that check must fail.
# Arguments pick the groups: floorplan (generated DEFs, no database needed), supply (the
# PLL's supply on the top's database), or both when none is given.
cd "$(dirname "$0")/.."
out=$(realpath -m "${LAYOUT_BAD_DIR:-build/layout_bad}")
groups=${*:-floorplan supply}
make_command=${LAYOUT_MAKE:-make}
passed=0
failed=0

# expect CASE CHECK COMMAND...: CHECK is the one check that must fail, or "none"
expect() {
  local name=$1 check=$2
  shift 2
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  local failing
  failing=$(sed -n 's/^FAIL \([a-z_]*\): .*/\1/p' "$out/$name.log" | sort -u | tr '\n' ' ')
  failing=${failing% }
  if [ "$check" = none ] && [ $status -eq 0 ] && [ -z "$failing" ] && grep -q '^PASS ' "$out/$name.log"; then
    passed=$((passed + 1))
    echo "ok $name: every check passes"
  elif [ "$check" != none ] && [ $status -ne 0 ] && [ "$failing" = "$check" ]; then
    passed=$((passed + 1))
    echo "ok $name: $(grep "^FAIL $check: " "$out/$name.log")"
  else
    failed=$((failed + 1))
    echo "BAD $name: expected ${check} to fail alone, got exit $status and failures '${failing}' ($out/$name.log)"
  fi
}

mkdir -p "$out"

if [[ " $groups " == *" floorplan "* ]]; then
  python3 tests/cases/layout_bad/make_cases.py "$out" || exit 1
  lane="python3 scripts/check_floorplan.py --level pimc_lane --config flow/pimc_lane/config.mk --routed --def $out"
  top="python3 scripts/check_floorplan.py --level pimc_top --config flow/pimc_top/config.mk --routed \
    --lef $out/partitions.lef --lef views/pimc_pll.lef --def $out"

  expect lane_clean none $lane/lane_clean.def
  expect lane_utilization utilization $lane/lane_utilization.def
  expect lane_slvt slvt $lane/lane_slvt.def
  expect lane_chain scan_chains $lane/lane_chain.def
  expect lane_channel channels $lane/lane_channel.def
  expect lane_rotated macro_orientation $lane/lane_rotated.def
  expect lane_pin_side pin_sides $lane/lane_pin_side.def
  expect lane_pin_order pin_order $lane/lane_pin_order.def
  expect lane_plain_flop scan_flops $lane/lane_plain_flop.def
  expect lane_scan_enable scan_enable $lane/lane_scan_enable.def
  expect lane_signal_m7 signal_layers $lane/lane_signal_m7.def
  expect lane_supply_m7 supply_layers $lane/lane_supply_m7.def
  expect lane_settings_m7 layer_settings $lane/lane_clean.def --config "$out/lane_m7.mk"

  expect top_clean none $top/top_clean.def --guides "$out/top_clean.guide"
  expect top_keep_out pll_keep_out $top/top_keep_out.def
  expect top_signal_over_pll pll_wiring $top/top_signal_over_pll.def
  expect top_grid_over_pll pll_wiring $top/top_grid_over_pll.def
  expect top_blockage pll_blockage $top/top_blockage.def
  expect top_pll_corner pll_corner $top/top_pll_corner.def
  expect top_channel channels $top/top_channel.def
  expect top_rotated macro_orientation $top/top_rotated.def
  expect top_guide_m8 signal_layers $top/top_clean.def --guides "$out/top_m8.guide"
fi

# The clean run writes the feed points of each supply net, and the bad one keeps only the
# first of VDD_PLL's, at the south end of its strap
if [[ " $groups " == *" supply "* ]]; then
  supply="$make_command --no-print-directory check-pll-supply ${PLL_SUPPLY_DB:+PLL_SUPPLY_DB=$PLL_SUPPLY_DB}"
  expect pll_supply_clean none $supply PLL_SUPPLY_DIR="$out/pll_supply_clean"
  rm -f "$out/vdd_pll_one_point.vsrc"
  if [ -s "$out/pll_supply_clean/vdd_pll.vsrc" ]; then
    head -n 1 "$out/pll_supply_clean/vdd_pll.vsrc" > "$out/vdd_pll_one_point.vsrc"
  fi
  expect pll_supply_one_point pll_supply $supply PLL_SUPPLY_DIR="$out/pll_supply_one_point" \
    PIMC_PLL_SOURCES_VDD_PLL="$out/vdd_pll_one_point.vsrc"
fi

echo "bad inputs: $passed as expected, $failed not"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
