#!/usr/bin/env bash
# ============================================================================
# check_message_ids.sh  Flow message ids used once
# ============================================================================
set -uo pipefail

root=${1:-.}
folders=("$root/flow" "$root/tests")
[ -d "$root/eco" ] && folders+=("$root/eco")
found=$(grep -rnoE --include='*.tcl' 'utl::(info|warn|error) FLW [0-9]+' "${folders[@]}")
if [ -z "$found" ]; then
  echo "check_message_ids: FAIL no message found under $root"
  exit 1
fi

repeated=$(echo "$found" | awk '{print $NF}' | sort -n | uniq -d)
if [ -n "$repeated" ]; then
  for id in $repeated; do
    echo "check_message_ids: FLW $id is used by"
    echo "$found" | awk -v id="$id" '$NF == id {print "  " $1}'
  done
  echo "check_message_ids: FAIL $(echo "$repeated" | wc -w) ids used more than once"
  exit 1
fi
echo "check_message_ids: PASS $(echo "$found" | wc -l) messages, every id used once"
