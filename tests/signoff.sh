#!/usr/bin/env bash
# ============================================================================
# signoff.sh  Full rebuild, sign-off run and the project's own checks
# ============================================================================
set -uo pipefail

threads=${THREADS:-8}
source tests/steps.sh

# SIGNOFF_FLOW=eco or eco-again resumes from the routed database of an
# earlier run, and SIGNOFF_FLOW=none runs the checks on the build as it is.
if [ "${SIGNOFF_FLOW:-signoff-flow}" != none ]; then
  step "flow to GDS"        make --no-print-directory ${SIGNOFF_FLOW:-signoff-flow} THREADS="$threads"
fi
step "stage fingerprints" make --no-print-directory check-fingerprints
step "fingerprints fault" make --no-print-directory check-fingerprints-fault
step "repair routing"     make --no-print-directory check-eco-route
step "repair route fault" make --no-print-directory check-eco-route-fault
step "hand-off views"     make --no-print-directory handoff THREADS="$threads"
step "view timing"        make --no-print-directory check-views
step "view timing fault"  make --no-print-directory check-views-fault
step "clock latency"      make --no-print-directory check-latency
step "signoff run"        signoff run signoff/matcher.toml -j "$threads" --record
step "floorplan check"    make --no-print-directory check-floorplan CHECK_DB=build/matcher/final.odb
step "spare cells"        make --no-print-directory check-spares
step "spare cells fault"  make --no-print-directory check-spares-fault
step "clock skew"         make --no-print-directory check-skew
step "SLVT share"         make --no-print-directory check-slvt
step "reset xcheck"       make --no-print-directory reset-xcheck
step "reset passage"      make --no-print-directory reset-passage
step "reset groups"       make --no-print-directory reset-groups SIM_THREADS=4
step "reset groups fault" make --no-print-directory reset-groups-fault SIM_THREADS=4
step "reset fifo"         make --no-print-directory reset-fifo SIM_THREADS=4
step "reset fifo faults"  make --no-print-directory reset-fifo-fault SIM_THREADS=4
step "fifo fill"          make --no-print-directory fifo-fill
step "fifo fill fault"    make --no-print-directory fifo-fill-fault
step "scan shift"         make --no-print-directory scan-sim
step "scan shift faults"  make --no-print-directory scan-sim-fault
step "power ratio"        make --no-print-directory power-ratio
step "power ratio fault"  make --no-print-directory power-ratio-fault
step "layout picture"     make --no-print-directory picture

summary signoff
