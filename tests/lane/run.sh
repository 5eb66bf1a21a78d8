#!/bin/bash
# Build the lane testbench in Verilator and play every lane case through it
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/lane/tb
mkdir -p "$out"
verilator --binary --timing --assert --threads 1 -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique \
  -Mdir "$out/obj" -f tests/lane/lane.f --top-module tb_lane -o tb_lane \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

status=0
cases=$(ls -d tests/cases/lane_*/ 2>/dev/null | sort)
if [ -z "$cases" ]; then
  echo "FAIL no lane cases in tests/cases"
  exit 1
fi
for folder in $cases; do
  name=$(basename "$folder")
  if "$out/obj/tb_lane" +case="${folder%/}" +verilator+rand+reset+2 > "$out/$name.log" 2>&1 \
      && grep -q '^PASS' "$out/$name.log"; then
    echo "pass $(grep -h '^PASS' "$out/$name.log")"
  else
    echo "FAIL $name: $(grep -h -m 3 -E 'MISS|FAIL|Error|error|fatal' "$out/$name.log" | head -3)"
    status=1
  fi
done
exit $status
