#!/usr/bin/env bash
# ============================================================================
# fingerprints_fault.sh  The stage fingerprints must name a changed stage
# ============================================================================
# Builds a copy of the build's results, linked file by file, in which the
# detailed placement database has one cell moved by a site, and checks that
# the comparison against the build's own fingerprints fails and names
# 3_5_place_dp as the first departure.
set -euo pipefail

work=${1:-build/matcher}
fault=${2:-build/fingerprints_fault}
stage=3_5_place_dp

rm -rf "$fault"
mkdir -p "$fault/results/asap7/matcher/base" "$fault/results/asap7/matcher/eco" "$fault/reports/eco"
for file in "$work"/results/asap7/matcher/base/*.odb; do
  ln -s "$(realpath "$file")" "$fault/results/asap7/matcher/base/"
done
ln -s "$(realpath "$work/results/asap7/matcher/eco/6_1_fill.odb")" "$fault/results/asap7/matcher/eco/"
ln -s "$(realpath "$work/logs")" "$fault/logs"
ln -s "$(realpath "$work/reports/eco/eco.log")" "$fault/reports/eco/"

python3 tests/flow/fingerprints.py write "$work" "$fault/reference.csv" "the build in $work"
python3 tests/flow/fingerprints.py compare "$fault/reference.csv" "$fault" > "$fault/same.log"
echo "fingerprints_fault: the unchanged copy equals the build"

rm "$fault/results/asap7/matcher/base/$stage.odb"
SOURCE_DB="$work/results/asap7/matcher/base/$stage.odb" \
  FAULT_DB="$fault/results/asap7/matcher/base/$stage.odb" \
  openroad -no_init -exit tests/flow/shift_cell.tcl > "$fault/shift.log" 2>&1
grep "shift_cell:" "$fault/shift.log"
if python3 tests/flow/fingerprints.py compare "$fault/reference.csv" "$fault" > "$fault/changed.log"; then
  echo "fingerprints_fault: FAIL the changed copy passed"
  exit 1
fi
grep -q "first departure at $stage: odb checksum" "$fault/changed.log" || {
  echo "fingerprints_fault: FAIL the changed copy did not name $stage"
  tail -n 3 "$fault/changed.log"
  exit 1
}
grep "first departure" "$fault/changed.log"
echo "fingerprints_fault: the comparison named $stage on the changed database"
