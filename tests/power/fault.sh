#!/usr/bin/env bash
# ============================================================================
# fault.sh  Power ratio check must fail under a lowered limit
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
