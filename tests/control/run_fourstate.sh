#!/bin/bash
# Four-state bring-up test of the control blocks from X. FOURSTATE_SIM is the four-state
# simulator's command, which takes -f LIST and --top NAME; the tools' make include sets it.
set -euo pipefail
cd "$(dirname "$0")/../.."

if [ -z "${FOURSTATE_SIM:-}" ]; then
  echo "FAIL bringup: FOURSTATE_SIM is not set, so the four-state test cannot run"
  exit 1
fi

out=build/control
mkdir -p "$out"
status=0
$FOURSTATE_SIM -f tests/control/bringup.f --top bringup_tb > "$out/bringup.log" 2>&1 || status=$?
if [ "$status" -eq 0 ] && grep -q '^BENCH PASS' "$out/bringup.log" && ! grep -q '^Error' "$out/bringup.log"; then
  echo "pass $(grep -h "checks," "$out/bringup.log")"
else
  echo "FAIL bringup: $(grep -h -m 3 -E '^Error|error' "$out/bringup.log" | head -3)"
  exit 1
fi
