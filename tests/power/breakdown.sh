#!/usr/bin/env bash
# ============================================================================
# breakdown.sh  Per-instance power at TT, SS and FF, and its sums
# ============================================================================
set -euo pipefail

out=${1:-build/power_breakdown}
threads=${THREADS:-2}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=$FLOW_HOME/platforms/asap7
POWER_DB=${POWER_DB:-build/matcher/final.odb}
vcd_dir=${POWER_VCD_DIR:-build/power_ratio}
corners=${POWER_CORNERS:-TT SS FF}

[ -f "$POWER_DB" ] || { echo "breakdown: database $POWER_DB not found"; echo "POWER BREAKDOWN FAIL"; exit 1; }
for window in full idle; do
  [ -f "$vcd_dir/$window.vcd" ] || { echo "breakdown: $vcd_dir/$window.vcd not found, run make power-ratio first"; echo "POWER BREAKDOWN FAIL"; exit 1; }
done
mkdir -p "$out"
rm -f "$out"/instances_*.csv "$out"/*.power.rpt "$out"/*.annotation.rpt "$out/extracted.spef" "$out/breakdown.csv"
echo "breakdown: $POWER_DB with the activity in $vcd_dir"

# Escaped instance scopes
for window in full idle; do
  bash tests/power/escape_scopes.sh "$vcd_dir/$window.vcd" "$out/$window.vcd" \
    || { echo "POWER BREAKDOWN FAIL"; exit 1; }
done
vcd_dir=$out

# One session a corner
# The first corner extracts the routed database and the later ones read its
# SPEF again.
spef=""
for corner in $corners; do
  suffix=$(echo $corner | tr A-Z a-z)
  POWER_DB=$POWER_DB POWER_OUT=$out POWER_CORNER=$corner POWER_SPEF=$spef POWER_VCD_DIR=$vcd_dir \
    openroad -no_init -exit -threads "$threads" tests/power/breakdown.tcl > "$out/breakdown_$suffix.log" 2>&1 \
    || { tail -5 "$out/breakdown_$suffix.log"; echo "POWER BREAKDOWN FAIL"; exit 1; }
  grep "^breakdown:" "$out/breakdown_$suffix.log"
  if [ -z "$spef" ] && [ -f "$out/extracted.spef" ]; then
    spef=$out/extracted.spef
  fi
done

# shellcheck disable=SC2086
python3 tests/power/breakdown.py "$out" $corners | tee "$out/breakdown.txt"
