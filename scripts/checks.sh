#!/bin/bash
# Runs the landing checks one by one and ends with a count. Any failure fails the run.
cd "$(dirname "$0")/.."
mkdir -p build/checks
passed=0
failed=0
failures=""

check() {
  local name=$1
  shift
  local log=build/checks/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
}

verdict_line() {
  tail -n 1 "$1"
}

# Locked limits, sources and bench on every level
check lock signoff lock
for level in pimc_lane pimc_ref pimc_top; do
  check "$level-function" signoff run signoff/$level.toml --only lock,design,bench --out build/signoff-ci/$level-function
done

# The committed vector cases equal a fresh run of the reference model
check cases make --no-print-directory cases-check

# Floorplan checks are seen to fail on a bad floorplan
check floorplan-bad make --no-print-directory check-floorplan-bad

# The lane through global placement, its equivalence with the RTL and its placed floorplan
check lane-gpl make --no-print-directory layout-ci
check lane-eqcheck make --no-print-directory eqcheck-lane EQ_NETLIST=build/flow/pimc_lane/results/3_3_place_gp.v
check lane-floorplan python3 scripts/check_floorplan.py --level pimc_lane --def build/flow/pimc_lane/results/3_3_place_gp.def --config flow/pimc_lane/config.mk

# Constraints and taps of every level before routing
check lane-early signoff run signoff/pimc_lane.toml --early build/flow/pimc_lane/results/3_3_place_gp.def --out build/signoff-ci/pimc_lane-early
check ref-synth make --no-print-directory synth-ref
check ref-early signoff run signoff/pimc_ref.toml --early build/synth/pimc_ref/synth.v --out build/signoff-ci/pimc_ref-early
check top-synth make --no-print-directory synth-top
check top-early signoff run signoff/pimc_top.toml --early build/synth/pimc_top/synth.v --out build/signoff-ci/pimc_top-early

if [ "$failed" -ne 0 ]; then
  echo "failed:$failures"
fi
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
