#!/usr/bin/env bash
# ============================================================================
# fingerprints_fault.sh  The stage fingerprints must name a changed stage
# ============================================================================
set -euo pipefail

work=${1:-build/matcher}
fault=${2:-build/fingerprints_fault}
stage=3_5_place_dp

# Linked copy of the build
rm -rf "$fault"
mkdir -p "$fault/results/asap7/matcher/base" "$fault/results/asap7/matcher/eco" "$fault/reports/eco"
for file in "$work"/results/asap7/matcher/base/*.odb; do
  ln -s "$(realpath "$file")" "$fault/results/asap7/matcher/base/"
done
ln -s "$(realpath "$work/results/asap7/matcher/eco/6_1_fill.odb")" "$fault/results/asap7/matcher/eco/"
ln -s "$(realpath "$work/logs")" "$fault/logs"
ln -s "$(realpath "$work/reports/eco/eco.log")" "$fault/reports/eco/"

python3 tests/flow/fingerprints.py write "$work" "$fault/reference.csv" "the build in $work" \
  --dumps "$fault/reference_dumps"
python3 tests/flow/fingerprints.py compare "$fault/reference.csv" "$fault" > "$fault/same.log" || {
  echo "fingerprints_fault: FAIL the unchanged copy departs from the build"
  tail -n 3 "$fault/same.log"
  exit 1
}
echo "fingerprints_fault: the unchanged copy equals the build"

# One cell moved by a site
# The cell stays moved in every later database, as in a run that departs.
# Every figure stays equal, so only the layout digest can name the stage.
name=""
for later in 3_5_place_dp 4_1_cts 5_1_grt 5_2_route 5_3_fillcell 6_1_fill eco; do
  if [ $later = eco ]; then
    target=$fault/results/asap7/matcher/eco/6_1_fill.odb
  else
    target=$fault/results/asap7/matcher/base/$later.odb
  fi
  source_db=$(realpath "$target")
  rm "$target"
  if [ -z "$name" ]; then
    SOURCE_DB="$source_db" FAULT_DB="$target" \
      openroad -no_init -exit -threads 1 tests/flow/shift_cell.tcl > "$fault/shift.log" 2>&1
    name=$(sed -n 's/^shift_cell_name: //p' "$fault/shift.log")
  else
    SHIFT_INST="$name" SOURCE_DB="$source_db" FAULT_DB="$target" \
      openroad -no_init -exit -threads 1 tests/flow/shift_cell.tcl > "$fault/shift.log" 2>&1
  fi
  grep "shift_cell:" "$fault/shift.log" || { echo "fingerprints_fault: FAIL no cell moved in $later"; exit 1; }
done
if python3 tests/flow/fingerprints.py compare "$fault/reference.csv" "$fault" > "$fault/changed.log"; then
  echo "fingerprints_fault: FAIL the changed copy passed"
  exit 1
fi
grep -q "first departure at $stage: layout digest$" "$fault/changed.log" &&
  grep -q "FAIL the build departs" "$fault/changed.log" || {
  echo "fingerprints_fault: FAIL the changed copy did not name $stage"
  tail -n 3 "$fault/changed.log"
  exit 1
}
grep "^$stage \|first departure" "$fault/changed.log"
echo "fingerprints_fault: the comparison named $stage on the changed database"

# Database cut short
target=$fault/results/asap7/matcher/base/5_1_grt.odb
head -c 4000000 "$(realpath "$target")" > "$fault/5_1_grt_cut.odb"
rm "$target"
mv "$fault/5_1_grt_cut.odb" "$target"
if python3 tests/flow/fingerprints.py compare "$fault/reference.csv" "$fault" > "$fault/cut.log"; then
  echo "fingerprints_fault: FAIL the comparison passed a cut database"
  exit 1
fi
grep -q "FAIL the dump of .*5_1_grt.odb failed" "$fault/cut.log" || {
  echo "fingerprints_fault: FAIL the cut database was not reported"
  tail -n 3 "$fault/cut.log"
  exit 1
}
grep "FAIL" "$fault/cut.log" | cut -c1-160
echo "fingerprints_fault: the comparison failed on the cut database"
