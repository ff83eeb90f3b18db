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

# Power of both windows
# The limit is judged at TT, where sign-off reads power. SS (100 C) is
# given for the integration notes and must complete, but its leakage is not
# held to the limit.
status=0
for corner in TT SS; do
  log=$out/power_$(echo $corner | tr A-Z a-z).log
  POWER_DB=$POWER_DB POWER_OUT=$out POWER_SCOPE=TOP/matcher_tb/dut POWER_CORNER=$corner \
  FULL_VCD=$out/full.vcd IDLE_VCD=$out/idle.vcd \
    openroad -no_init -exit -threads "$threads" tests/power/power_ratio.tcl 2>&1 | tee "$log" || true
  grep -q "^idle / full" "$log" || { echo "power_ratio: no ratio at $corner"; status=1; }
done
grep -q "^POWER RATIO PASS" "$out/power_tt.log" || status=1
[ $status -eq 0 ] && echo "power_ratio: PASS at TT" || echo "POWER RATIO FAIL"
exit $status
