#!/usr/bin/env bash
# ============================================================================
# run.sh  Workload activity on the netlist and the idle power ratio
# ============================================================================
set -euo pipefail

out=${1:-build/power_ratio}
threads=${THREADS:-2}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=$FLOW_HOME/platforms/asap7

# The final database once it exists, else the placed one
if [ -z "${POWER_DB:-}" ]; then
  POWER_DB=build/matcher/final.odb
  [ -f "$POWER_DB" ] || POWER_DB=build/matcher/placed.odb
fi
[ -f "$POWER_DB" ] || { echo "power_ratio: database $POWER_DB not found"; echo "POWER RATIO FAIL"; exit 1; }
mkdir -p "$out"
echo "power_ratio: activity and power from $POWER_DB"

# Activity of an earlier run
# POWER_VCD_DIR names a folder with full.vcd and idle.vcd. The bench is then
# neither built nor run, and the activity is that of the netlist that wrote
# the VCDs. This serves layout changes that keep net names (Vt swaps).
vcd_dir=${POWER_VCD_DIR:-}
if [ -n "$vcd_dir" ]; then
  for window in full idle; do
    [ -f "$vcd_dir/$window.vcd" ] || { echo "power_ratio: $vcd_dir/$window.vcd not found"; echo "POWER RATIO FAIL"; exit 1; }
    ! grep -q '\$var real' "$vcd_dir/$window.vcd" \
      || { echo "power_ratio: real variables in $vcd_dir/$window.vcd"; echo "POWER RATIO FAIL"; exit 1; }
  done
  echo "power_ratio: activity of the earlier run in $vcd_dir, no bench run on this database"
else
  vcd_dir=$out
  # Netlist and cell models
  NETLIST_DB=$POWER_DB NETLIST_OUT=$out/matcher.v \
    openroad -no_init -exit -threads "$threads" tests/scan/write_netlist.tcl > "$out/netlist.log" 2>&1 \
    || { tail -5 "$out/netlist.log"; echo "POWER RATIO FAIL"; exit 1; }
  bash tests/scan/cell_models.sh "$out/cells.v"

  # Bench on the netlist
  # Verilator's own main is replaced by one that writes a single window of the
  # run to VCD, so the bench itself is not changed.
  bench_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
  period_ns=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
  verilator --cc --exe --build --timing --trace-vcd --trace-underscore -j "$threads" --build-jobs "$threads" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --timescale 1ns/1ps \
    --top-module matcher_tb -Mdir "$out/obj" -o bench \
    "$out/cells.v" tests/models/ICGx1_ASAP7_75t_R.v \
    rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_128x64.sv \
    "$out/matcher.v" $bench_files "$PWD/tests/power/trace_window.cpp" > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; echo "POWER RATIO FAIL"; exit 1; }

  # Untraced run for the windows
  "$out/obj/bench" +test=workload +period_ns="$period_ns" > "$out/workload.log" 2>&1 || true
  if ! grep -q "^BENCH PASS" "$out/workload.log" || grep -q "BENCH FAIL" "$out/workload.log"; then
    tail -20 "$out/workload.log"
    echo "power_ratio: the workload run fails on the netlist"
    echo "POWER RATIO FAIL"
    exit 1
  fi
  figure() {
    awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$out/workload.log"
  }
  for name in full_start_ns full_end_ns idle_start_ns idle_end_ns; do
    [ -n "$(figure $name)" ] || { echo "power_ratio: no FIGURE $name"; echo "POWER RATIO FAIL"; exit 1; }
  done
  grep "^FIGURE" "$out/workload.log"

  # One traced run for each window
  for window in full idle; do
    "$out/obj/bench" +test=workload +period_ns="$period_ns" +vcd_file="$out/$window.vcd" \
      +vcd_start_ns="$(figure ${window}_start_ns)" +vcd_end_ns="$(figure ${window}_end_ns)" \
      > "$out/$window.log" 2>&1 \
      || { tail -5 "$out/$window.log"; echo "POWER RATIO FAIL"; exit 1; }
    grep -q "^BENCH PASS" "$out/$window.log" || { echo "power_ratio: traced $window run fails"; echo "POWER RATIO FAIL"; exit 1; }
    # The bench's real-valued variables (periods, delays) stop OpenSTA's
    # read_vcd, which parses every value as an integer. Their declarations and
    # value changes are taken out; the netlist has none.
    sed -i -e '/^ *\$var real /d' -e '/^r/d' "$out/$window.vcd"
    ! grep -q '\$var real' "$out/$window.vcd" || { echo "power_ratio: real variables left in $window.vcd"; echo "POWER RATIO FAIL"; exit 1; }
  done
fi

# Escaped instance scopes
for window in full idle; do
  bash tests/power/escape_scopes.sh "$vcd_dir/$window.vcd" "$out/$window.vcd" \
    || { echo "POWER RATIO FAIL"; exit 1; }
done
vcd_dir=$out

# Power at each corner
# The first corner extracts the routed database and writes extracted.spef,
# which the later corners read again.
rm -f "$out"/power_ratio_*.rpt "$out"/*.annotation.rpt "$out/extracted.spef"
corners=${POWER_CORNERS:-TT SS FF}
spef=""
for corner in $corners; do
  suffix=$(echo $corner | tr A-Z a-z)
  POWER_DB=$POWER_DB POWER_OUT=$out POWER_SCOPE=TOP/matcher_tb/dut POWER_CORNER=$corner POWER_SPEF=$spef \
  FULL_VCD=$vcd_dir/full.vcd IDLE_VCD=$vcd_dir/idle.vcd \
    openroad -no_init -exit -threads "$threads" tests/power/power_ratio.tcl > "$out/power_$suffix.log" 2>&1 || true
  if [ -f "$out/power_ratio_$suffix.rpt" ]; then
    grep -v "STA-1212" "$out/power_$suffix.log" | sed -n '/^database/,$p'
  else
    tail -5 "$out/power_$suffix.log"
  fi
  if [ -z "$spef" ] && [ -f "$out/extracted.spef" ]; then
    spef=$out/extracted.spef
  fi
done

# Summary of the corners
status=0
echo
echo "(unannot. counts the pins of both windows without activity, spare full and idle are the spare cells' leakage in mW)"
printf "%-6s %12s %12s %8s %7s %8s %7s %12s %12s  %s\n" \
  corner "full (mW)" "idle (mW)" ratio limit unannot. spares "spare full" "spare idle" verdict
for corner in $corners; do
  suffix=$(echo $corner | tr A-Z a-z)
  line=$(awk -v corner=$corner '$1 == "corner" && $2 == corner' "$out/power_ratio_$suffix.rpt" 2>/dev/null || true)
  if [ -z "$line" ]; then
    printf "%-6s %12s %12s %8s %7s %8s %7s %12s %12s  %s\n" $corner - - - - - - - - "no figures (see $out/power_$suffix.log)"
    status=1
    continue
  fi
  read -r _ _ full idle ratio limit unannotated spares spare_full spare_idle verdict <<< "$line"
  printf "%-6s %12s %12s %7s%% %6s%% %8s %7s %12s %12s  %s\n" \
    $corner "$full" "$idle" "$ratio" "$limit" "$unannotated" "$spares" "$spare_full" "$spare_idle" "$verdict"
  [ "$verdict" = "PASS" ] || status=1
done
[ $status -eq 0 ] && echo "power_ratio: PASS at $corners" || echo "POWER RATIO FAIL"
exit $status
