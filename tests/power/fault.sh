#!/usr/bin/env bash
# ============================================================================
# fault.sh  Power ratio check must fail on limit and lost activity
# ============================================================================
set -euo pipefail

out=${1:-build/power_ratio}
limit=${POWER_FAULT_LIMIT_PCT:-10}
for window in full idle; do
  [ -f "$out/$window.vcd" ] || { echo "power_fault: $out/$window.vcd not found, run make power-ratio first"; exit 1; }
done
mkdir -p "$out/fault"

# Same database and activity, limit below the TT figure
if POWER_LIMIT_PCT=$limit POWER_VCD_DIR=$out bash tests/power/run.sh "$out/fault" > "$out/fault/run.log" 2>&1; then
  tail -8 "$out/fault/run.log"
  echo "power_fault: the check passed with a limit of $limit%"
  exit 1
fi
sed -n '/^corner  *full/,$p' "$out/fault/run.log"
if [ "$(tail -1 "$out/fault/run.log")" != "POWER RATIO FAIL" ]; then
  echo "power_fault: the run did not end with POWER RATIO FAIL"
  exit 1
fi
if ! grep -Eq "^TT .* FAIL$" "$out/fault/run.log"; then
  echo "power_fault: TT was not failed at a limit of $limit%"
  exit 1
fi
echo "power_fault: the check failed TT at a limit of $limit%"

# Same activity with the first cell's scope renamed in the idle window, so
# that its pins find no activity there. The ratio itself passes, and the run
# must fail on those pins alone.
missing=$out/fault/missing
mkdir -p "$missing"
ln -sfn "$(realpath "$out/full.vcd")" "$missing/full.vcd"
awk '
  !renamed && inside && /^ *\$scope module / { sub(/ \$end$/, "_absent $end"); renamed = 1; print "renamed " $3 > "/dev/stderr" }
  /^ *\$scope module dut \$end$/ { inside = 1 }
  { print }
' "$out/idle.vcd" > "$missing/idle.vcd" 2> "$missing/renamed.txt"
grep -q "^renamed " "$missing/renamed.txt" || { echo "power_fault: no cell scope found to rename"; exit 1; }
if POWER_CORNERS=TT POWER_VCD_DIR=$missing bash tests/power/run.sh "$missing" > "$missing/run.log" 2>&1; then
  tail -8 "$missing/run.log"
  echo "power_fault: the check passed with the scope $(cut -d' ' -f2 "$missing/renamed.txt") missing"
  exit 1
fi
sed -n '/^corner  *full/,$p' "$missing/run.log"
if ! awk '$1 == "TT" && $6 > 0 && $NF == "FAIL" { found = 1 } END { exit !found }' "$missing/run.log"; then
  echo "power_fault: TT was not failed on the unannotated pins"
  exit 1
fi
grep -A3 "^Unannotated pins:" "$missing/idle_tt.annotation.rpt"
echo "power_fault: the check failed TT on the pins of $(cut -d' ' -f2 "$missing/renamed.txt")"
