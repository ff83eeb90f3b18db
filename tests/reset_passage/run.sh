#!/usr/bin/env bash
# ============================================================================
# run.sh  Gate-level ring reset sweep against the command FIFO
# ============================================================================
set -euo pipefail

out=${1:-build/reset_passage}
threads=${THREADS:-4}
mkdir -p "$out"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
models="tests/models/ICGx1_ASAP7_75t_R.v rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_128x64.sv"

# ============================================================================
# Synthesis to generic gates
# ============================================================================

# Flops with an enable or a synchronous reset are split into a plain flop and
# gates, as in the kit, so a reset reaches each flop through its own logic
# depth. The RTL's gate assertions are removed, since they would become cells.
yosys -q -l "$out/synth.log" -p "
  read_verilog -sv -lib $models
  read_slang $files --top matcher
  hierarchy -top matcher
  chformal -remove
  synth -top matcher
  dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFF_PN0_ 01 -cell \$_DFF_PN1_ 01
  abc
  opt_clean
  stat
  write_verilog -noattr -noexpr $out/matcher_gates.v
"

# ============================================================================
# Simulation
# ============================================================================

# gate_cells.v goes first, so its timescale holds for the netlist and models
# shellcheck disable=SC2086
iverilog -g2012 -s reset_passage_tb -o "$out/sim" \
  tests/reset_passage/gate_cells.v $models "$out/matcher_gates.v" \
  tests/reset_passage/reset_passage_tb.sv

# One job for each command
commands="schedule config coef"
printf '%s\n' $commands | xargs -P "$threads" -I {} sh -c \
  'vvp -N "$1/sim" +command=$2 > "$1/$2.log" 2>&1 || true' sh "$out" {}

# ============================================================================
# Verdict
# ============================================================================

# Every job must end on its own verdict line. A job without one is a broken
# run, not a failing passage, so it prints no verdict of its own.
verdict="PASSAGE PASS"
: > "$out/sim.log"
for command in $commands; do
  log="$out/$command.log"
  cat "$log" >> "$out/sim.log"
  grep -v '^PASSAGE ' "$log" || true
  case "$(tail -n 1 "$log")" in
    "PASSAGE PASS") ;;
    "PASSAGE FAIL") verdict="PASSAGE FAIL" ;;
    *) echo "reset_passage: $log ends without a verdict"; exit 1 ;;
  esac
done

echo "$verdict"
[ "$verdict" = "PASSAGE PASS" ]
