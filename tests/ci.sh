#!/usr/bin/env bash
# ============================================================================
# ci.sh  Checks run on every landing
# ============================================================================
set -uo pipefail

threads=${THREADS:-8}
source tests/steps.sh

# Tools
tools_present() {
  local missing=0
  for tool in signoff yosys openroad verilator iverilog vvp python3 klayout sby; do
    command -v "$tool" >/dev/null || { echo "missing tool: $tool"; missing=1; }
  done
  return $missing
}

# Generated cases equal their generator's output
cases_current() {
  python3 model/gen_cases.py >/dev/null && git diff --quiet --exit-code -- tests/cases
}

# Sign-off function checks
signoff_function() {
  signoff run signoff/matcher.toml -j "$threads" --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci-function
}

step "tools"            tools_present
step "cases"            cases_current
step "signoff function" signoff_function
step "reset xcheck"     make --no-print-directory reset-xcheck
step "reset passage"    make --no-print-directory reset-passage SIM_THREADS="$threads"
step "reset groups"     make --no-print-directory reset-groups SIM_THREADS="$threads"
step "reset fifo"       make --no-print-directory reset-fifo SIM_THREADS="$threads"
step "fifo fill"        make --no-print-directory fifo-fill SIM_THREADS="$threads"
step "fifo fill fault"  make --no-print-directory fifo-fill-fault SIM_THREADS="$threads"
step "operand sets"     make --no-print-directory formal-sets
step "flow to global placement" make --no-print-directory ci-flow THREADS="$threads"
step "signoff early"    make --no-print-directory early EARLY_DB=build/matcher/global_placed.odb
step "floorplan check fault" make --no-print-directory check-floorplan-fault CHECK_DB=build/matcher/global_placed.odb
step "spare cells fault" make --no-print-directory check-spares-fault SPARE_DB=build/matcher/global_placed.odb
step "message ids"      make --no-print-directory check-message-ids
step "message ids fault" make --no-print-directory check-message-ids-fault

summary ci
