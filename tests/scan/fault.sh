#!/usr/bin/env bash
# ============================================================================
# fault.sh  Scan checks must reject a netlist with a cut chain
# ============================================================================
set -euo pipefail

out=${1:-build/scan_sim}
chain=${FAULT_CHAIN:-3}
models="tests/models/ICGx1_ASAP7_75t_R.v rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_128x64.sv"
for file in matcher.v cells.v chains.args chains.flops; do
  [ -f "$out/$file" ] || { echo "scan_fault: $out/$file not found, run make scan-sim first"; exit 1; }
done
mkdir -p "$out/fault"

python3 tests/scan/cut_chain.py "$out/matcher.v" "$out/chains.flops" "$chain" "$out/fault/matcher.v"

# The trace must find the break
# shellcheck disable=SC2086
if python3 tests/scan/trace_chains.py "$out/fault/matcher.v" "$out/cells.v" $models \
     --table "$out/fault/chains.txt" --plusargs "$out/fault/chains.args" \
     --flops "$out/fault/chains.flops" > "$out/fault/trace.log"; then
  echo "scan_fault: the trace passed the cut netlist"
  exit 1
fi
grep "ERROR chain $chain broken" "$out/fault/trace.log"

# The shift must fail on the cut chain alone when it is given the chains of
# the intact netlist
if bash tests/scan/simulate.sh "$out/fault/matcher.v" "$out/cells.v" "$out/chains.args" \
     "$out/fault/shift" > "$out/fault/shift.log"; then
  echo "scan_fault: the shift passed the cut netlist"
  exit 1
fi
grep "^ERROR" "$out/fault/shift.log"
if [ "$(grep -c '^ERROR' "$out/fault/shift.log")" -ne 1 ] || ! grep -q "^ERROR chain $chain:" "$out/fault/shift.log"; then
  echo "scan_fault: the shift did not fail on chain $chain alone"
  exit 1
fi
echo "scan_fault: trace and shift rejected the netlist with chain $chain cut"
