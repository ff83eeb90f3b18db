#!/usr/bin/env bash
# ============================================================================
# fault_gate.sh  Scan shift must fail with a gate's test enable low
# ============================================================================
set -euo pipefail

out=${1:-build/scan_sim}
gate=${FAULT_GATE:-u_queue_gate/u_icg}
for file in matcher.v cells.v chains.args; do
  [ -f "$out/$file" ] || { echo "scan_fault: $out/$file not found, run make scan-sim first"; exit 1; }
done
mkdir -p "$out/fault_gate"

# The gate's SE pin is tied low, so in shift mode the gate follows its
# enable flop, which takes whatever bit the chain shifts through it.
python3 - "$out/matcher.v" "$gate" "$out/fault_gate/matcher.v" <<'PY'
import re
import sys

source, gate, target = sys.argv[1:]
text = open(source).read()
start = text.find("\\" + gate + " ")
if start < 0:
    sys.exit(f"scan_fault: gate {gate} not in the netlist")
end = text.find(";", start)
cell = text[start:end]
tied = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", cell)
if tied == cell:
    sys.exit(f"scan_fault: no SE pin on {gate}")
open(target, "w").write(text[:start] + tied + text[end:])
PY

if bash tests/scan/simulate.sh "$out/fault_gate/matcher.v" "$out/cells.v" "$out/chains.args" \
     "$out/fault_gate/shift" > "$out/fault_gate/shift.log"; then
  echo "scan_fault: the shift passed with the test enable of $gate low"
  exit 1
fi
grep "^ERROR" "$out/fault_gate/shift.log" | head -8
echo "scan_fault: the shift rejected the netlist with the test enable of $gate low"
