#!/usr/bin/env bash
# ============================================================================
# run.sh  Command FIFO fill and drain simulation of the matcher RTL
# ============================================================================
set -euo pipefail

out=${1:-build/fifo_fill}
threads=${THREADS:-2}
seeds=${SEEDS:-"1 2 3 4"}
mkdir -p "$out"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
models="tests/models/ICGx1_ASAP7_75t_R.v rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_128x64.sv"

# ============================================================================
# Elaboration
# ============================================================================

# Icarus cannot read the RTL's multi-dimensional packed arrays, so Yosys
# elaborates it first, keeping every register as written. The hierarchy is
# flattened, so the bench names FIFO signals as dut.\u_ring_fifo.NAME.
yosys -q -l "$out/elaborate.log" -p "
  read_verilog -sv -lib $models
  read_slang $files --top matcher
  hierarchy -top matcher
  proc
  bwmuxmap
  opt_clean
  write_verilog -noattr $out/matcher_rtl.v
"

# ============================================================================
# Simulation
# ============================================================================

# shellcheck disable=SC2086
iverilog -g2012 -s fifo_fill_tb -o "$out/sim" \
  $models "$out/matcher_rtl.v" tests/fifo_fill/fifo_fill_tb.sv

# One job for each seed
printf '%s\n' $seeds | xargs -P "$threads" -I {} sh -c \
  'timeout 300 vvp -N "$1/sim" +seed=$2 > "$1/seed_$2.log" 2>&1 || true' sh "$out" {}

# ============================================================================
# Verdict
# ============================================================================

# A job that stops without its own verdict line is a broken run, so the
# script then ends without a verdict.
verdict="FILL PASS"
: > "$out/sim.log"
for seed in $seeds; do
  log="$out/seed_$seed.log"
  cat "$log" >> "$out/sim.log"
  grep -v '^FILL ' "$log" || true
  last=$(tail -n 1 "$log")
  case "$last" in
    "FILL PASS") ;;
    "FILL FAIL "*) echo "seed $seed: $last"; verdict="FILL FAIL seed $seed: ${last#FILL FAIL }" ;;
    *) echo "fifo_fill: $log ends without a verdict"; exit 1 ;;
  esac
done

echo "$verdict"
[ "$verdict" = "FILL PASS" ]
