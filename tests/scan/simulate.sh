#!/usr/bin/env bash
# ============================================================================
# simulate.sh  Verilator build and run of the scan shift bench
# ============================================================================
set -euo pipefail

netlist=$1
cells=$2
plusargs=$3
out=$4
threads=${THREADS:-2}

# The bench runs for a few thousand cycles, so the netlist is compiled
# without optimization, which takes a fraction of the time of -Os.
mkdir -p "$out"
verilator --binary --timing -j "$threads" --build-jobs "$threads" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module scan_shift_tb -Mdir "$out/obj" -o scan_sim \
  "$cells" tests/models/ICGx1_ASAP7_75t_R.v \
  rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_128x64.sv \
  "$netlist" tests/scan/scan_shift_tb.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "SCAN FAIL (build)"; exit 1; }

# shellcheck disable=SC2046
"$out/obj/scan_sim" $(cat "$plusargs") | tee "$out/sim.log"
grep -q "^SCAN PASS" "$out/sim.log"
