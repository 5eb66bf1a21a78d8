#!/bin/bash
# Runs the landing checks and ends with a count. Any failure fails the run.
cd "$(dirname "$0")/.."
mkdir -p build/checks
passed=0
failed=0
failures=""

record() {
  local name=$1 status=$2 seconds=$3
  local log=build/checks/$name.log
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "== $name: pass ($seconds s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "== $name: FAIL ($seconds s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
}

check() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > build/checks/$name.log 2>&1
  record "$name" $? $((SECONDS - start))
}

# Sources, bench, coverage and mutants of every level, side by side (four cores each)
start=$SECONDS
for level in pimc_lane pimc_ref pimc_top; do
  signoff run signoff/$level.toml --only lock,design,bench,coverage,mutants -j 4 \
    --out build/signoff-ci/$level-function > build/checks/$level-function.log 2>&1 &
  eval "pid_$level=$!"
done

# Meanwhile on the remaining cores: the committed vector cases equal a fresh model run,
# each layout check is seen to fail alone on a bad input, and the lane goes through
# global placement with its equivalence and floorplan checks, and then every level's
# constraints and taps are checked before routing
check lock signoff lock
check cases make --no-print-directory cases-check
check ref-cases make --no-print-directory -C tests/ref cases-check
check layout-bad env LAYOUT_BAD_DIR=build/checks/layout_bad scripts/check_layout_bad.sh floorplan
check lane-gpl make --no-print-directory layout-ci
check lane-equivalence make --no-print-directory equivalence-lane EQ_NETLIST=build/flow/pimc_lane/results/3_3_place_gp.v
check lane-floorplan python3 scripts/check_floorplan.py --level pimc_lane \
  --def build/flow/pimc_lane/results/3_3_place_gp.def --config flow/pimc_lane/config.mk

check lane-early signoff run signoff/pimc_lane.toml --early build/flow/pimc_lane/results/3_3_place_gp.def \
  --out build/signoff-ci/pimc_lane-early
check ref-synth make --no-print-directory synth-ref
check ref-early signoff run signoff/pimc_ref.toml --early build/synth/pimc_ref/synth.v --out build/signoff-ci/pimc_ref-early
check top-synth make --no-print-directory synth-top
check top-early signoff run signoff/pimc_top.toml --early build/synth/pimc_top/synth.v --out build/signoff-ci/pimc_top-early

for level in pimc_lane pimc_ref pimc_top; do
  eval "wait \$pid_$level"
  record "$level-function" $? $((SECONDS - start))
done


if [ "$failed" -ne 0 ]; then
  echo "failed:$failures"
fi
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
