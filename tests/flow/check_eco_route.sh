#!/usr/bin/env bash
# ============================================================================
# check_eco_route.sh  The repair stage must route incrementally
# ============================================================================
# Reads the repair stage's log in DIR (build/matcher/reports/eco). Passes when
# the stage finished and its detailed route kept every wire that it did not
# take out itself, a retry on the cell of a pin named by DRT-1231 (FLW-0981)
# included. Fails when the detailed route ended with violations, when the
# fall-back on a routing error (FLW-0998) routed the block again, and when
# the log does not show a finished repair.
set -uo pipefail

dir=${1:-build/matcher/reports/eco}
log=$dir/eco.log

if [ ! -f "$log" ]; then
  echo "check_eco_route: FAIL no repair log $log"
  exit 1
fi
nets=$(grep -o 'FLW-0993\] eco: [0-9]* nets to route again' "$log" | grep -o '[0-9]* nets' | tail -n 1)
if [ -z "$nets" ] || ! grep -q 'FLW-0991\] eco: after' "$log"; then
  echo "check_eco_route: FAIL $log shows no finished repair (FLW-0993 and FLW-0991 after)"
  exit 1
fi
violations=$(grep -o 'Number of violations = [0-9]*' "$log" | tail -n 1 | grep -o '[0-9]*$')
if [ -z "$violations" ]; then
  echo "check_eco_route: FAIL $log shows no violation count of the detailed route"
  exit 1
fi
if [ "$violations" -ne 0 ]; then
  echo "check_eco_route: FAIL the repair's detailed route ended with $violations violations"
  exit 1
fi
if grep -q 'FLW-0998' "$log" || [ -e "$dir/route_fallback.txt" ]; then
  echo "check_eco_route: FAIL the repair's detailed route stopped and the fall-back routed every signal net again:"
  grep 'FLW-0998\|DRT-1231' "$log" | head -n 5
  exit 1
fi
retries=$(grep -c 'FLW-0981' "$log")
if [ "$retries" -gt 0 ]; then
  echo "check_eco_route: incremental, $nets routed again, and the cells of $retries named pins after DRT-1231:"
  grep 'FLW-0981' "$log" | sed 's/^/  /'
else
  echo "check_eco_route: incremental, $nets routed again, no fall-back"
fi
