#!/usr/bin/env bash
# ============================================================================
# eco_ci.sh  Landing checks of the duplicate-seeding ECO
# ============================================================================
set -uo pipefail

threads=${THREADS:-8}
source tests/steps.sh

# eco-function builds the patched copy again after the fault run damaged it
step "eco cases fault" make --no-print-directory eco-cases-fault
step "eco function"    make --no-print-directory eco-function THREADS="$threads" \
                         ECO_OUT=build/signoff/eco-ci-function

summary eco
