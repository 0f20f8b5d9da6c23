#!/bin/bash
# four-state simulation of the RTL in Icarus, with every control output held known after reset
set -euo pipefail

out=${CHECKS_BUILD:-build/checks}/fourstate
mkdir -p "$out"
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# the kit cells in the RTL get the bench's own models, the SRAM the team's model
iverilog -g2012 -o "$out/bmm_fourstate.vvp" -s bmm_fourstate_tb \
  tb/bmm_fourstate_tb.sv tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_R.v tb/models/AND2x2_ASAP7_75t_R.v \
  $rtl > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "FOURSTATE FAIL: compile"; exit 1; }

status=0
timeout 600 vvp -n "$out/bmm_fourstate.vvp" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
if [ $status -ne 0 ] || ! grep -q "^FOURSTATE PASS" "$out/run.log" || grep -q "^FOURSTATE\(:\| FAIL\)" "$out/run.log"; then
  echo "FOURSTATE FAIL: exit status $status, see $out/run.log"
  exit 1
fi
