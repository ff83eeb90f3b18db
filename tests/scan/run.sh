#!/usr/bin/env bash
# ============================================================================
# run.sh  Scan shift simulation through every chain
# ============================================================================
set -euo pipefail

out=${1:-build/scan_sim}
threads=${THREADS:-2}
models="tests/models/ICGx1_ASAP7_75t_R.v rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_128x64.sv"

# The final database once it exists, else the placed one
if [ -z "${SCAN_DB:-}" ]; then
  SCAN_DB=build/matcher/final.odb
  [ -f "$SCAN_DB" ] || SCAN_DB=build/matcher/placed.odb
fi
[ -f "$SCAN_DB" ] || { echo "scan_sim: database $SCAN_DB not found"; echo "SCAN FAIL"; exit 1; }
mkdir -p "$out"

# Netlist and cell models
NETLIST_DB=$SCAN_DB NETLIST_OUT=$out/matcher.v \
  openroad -no_init -exit -threads "$threads" tests/scan/write_netlist.tcl 2>&1 | tee "$out/netlist.log" | grep FLW
grep -q "FLW-0965" "$out/netlist.log" || { echo "SCAN FAIL (netlist)"; exit 1; }
bash tests/scan/cell_models.sh "$out/cells.v"

# Chains traced from scan_out back to scan_in
# shellcheck disable=SC2086
python3 tests/scan/trace_chains.py "$out/matcher.v" "$out/cells.v" $models \
  --table "$out/chains.txt" --plusargs "$out/chains.args" --flops "$out/chains.flops" \
  || { echo "SCAN FAIL (trace)"; exit 1; }

# Shift through all chains
bash tests/scan/simulate.sh "$out/matcher.v" "$out/cells.v" "$out/chains.args" "$out/shift"
