#!/usr/bin/env bash
# ============================================================================
# run.sh  Four-state reset simulation of the matcher RTL
# ============================================================================
set -euo pipefail

out=${1:-build/reset_xcheck}
mkdir -p "$out"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Icarus cannot read the RTL's multi-dimensional packed arrays, so Yosys
# elaborates it first, keeping every register and its reset as written.
yosys -q -l "$out/elaborate.log" -p "read_verilog -sv -lib tests/models/ICGx1_ASAP7_75t_R.v rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_128x64.sv; read_slang $files --top matcher; hierarchy -top matcher; proc; bwmuxmap; opt_clean; write_verilog -noattr $out/matcher_rtl.v"

iverilog -g2012 -s reset_xcheck_tb -o "$out/sim" \
  tests/models/ICGx1_ASAP7_75t_R.v rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_128x64.sv \
  "$out/matcher_rtl.v" tests/reset_xcheck/reset_xcheck_tb.sv
vvp -n "$out/sim" | tee "$out/sim.log"
grep -q "XCHECK PASS" "$out/sim.log"
