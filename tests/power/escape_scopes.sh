#!/usr/bin/env bash
# ============================================================================
# escape_scopes.sh  VCD copy with bracketed instance scopes escaped
# ============================================================================
set -euo pipefail

source=$1
target=$2
[ -f "$source" ] || { echo "escape_scopes: $source not found"; exit 1; }

# Verilator writes the escaped instance \clkbuf_0_u_refit/lane_clk[0] as the
# scope clkbuf_0_u_refit/lane_clk[0]. OpenSTA's read_vcd takes the trailing
# [0] for a bus index and finds no such instance, so its pins get no
# activity. The brackets are escaped, as the database stores the name.
count=$(awk '/\$enddefinitions/ { exit } /^ *\$scope module [^ ]*\[[0-9]+\] \$end$/ { n++ } END { print n + 0 }' "$source")

if [ "$count" -eq 0 ]; then
  [ "$source" -ef "$target" ] || ln -sfn "$(realpath "$source")" "$target"
  echo "escape_scopes: no scope to escape in $source"
  exit 0
fi

rule='s/^( *\$scope module [^ ]*)\[([0-9]+)\] \$end$/\1\\[\2\\] $end/'
if [ "$source" -ef "$target" ]; then
  sed -E -i "$rule" "$target"
else
  rm -f "$target"
  sed -E "$rule" "$source" > "$target"
fi
echo "escape_scopes: $count scopes escaped in $target"
