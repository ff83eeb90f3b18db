#!/usr/bin/env bash
# ============================================================================
# cases_current.sh  Patched cases against the patched case generator
# ============================================================================
set -euo pipefail

source_dir=$1
work=$2

rm -rf "$work" && mkdir -p "$work"
cp -r "$source_dir/tests/cases" "$work/applied"
(cd "$source_dir" && python3 model/gen_cases.py) > "$work/generator.log"

if ! diff -r -q "$work/applied" "$source_dir/tests/cases" > "$work/differences.txt"; then
  cat "$work/differences.txt"
  echo "eco cases: FAIL the applied cases differ from the generator's output"
  exit 1
fi
echo "eco cases: PASS $(ls "$source_dir/tests/cases" | wc -l) cases equal the generator's output"
