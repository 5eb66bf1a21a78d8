#!/bin/bash
# Build the control unit test in Verilator and run it from every start
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/control
mkdir -p "$out"
verilator --binary --timing --threads 1 -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique \
  -Mdir "$out/obj" -f tests/control/control.f --top-module control_tb -o control_tb \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

status=0
run() {
  local name=$1
  shift
  if "$out/obj/control_tb" "$@" > "$out/$name.log" 2>&1; then
    echo "pass $name: $(grep -h 'checks,' "$out/$name.log")"
  else
    echo "FAIL $name: $(grep -h -m 3 -E 'Error|error|fatal' "$out/$name.log" | head -3)"
    status=1
  fi
}

# power-up from zero, then random starts with each first reset
run power +first=power +verilator+rand+reset+0
for seed in 1 2 3 4; do
  for mode in core apb both; do
    run "$mode-$seed" +first=$mode +verilator+rand+reset+2 +verilator+seed+$seed
  done
done
# random traffic, resets and lock loss at drifting clock ratios
for seed in 11 12 13 14; do
  run "soak-$seed" +first=both +soak=400 +vary +verilator+rand+reset+2 +verilator+seed+$seed
done
exit $status
