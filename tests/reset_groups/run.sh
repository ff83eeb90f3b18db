#!/usr/bin/env bash
# ============================================================================
# run.sh  Gate-level reset sweeps against registers read together
# ============================================================================
set -euo pipefail

out=${1:-build/reset_groups}
threads=${THREADS:-2}
job_timeout=${JOB_TIMEOUT:-3600}
mkdir -p "$out"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
models="tests/models/ICGx1_ASAP7_75t_R.v rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_128x64.sv"

# ============================================================================
# Synthesis to generic gates
# ============================================================================

# Same recipe as the reset passage sweep: plain flops and gates, so a reset
# reaches each flop through its own logic depth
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
# Route delays
# ============================================================================

# Each sweep gets its own copy of the netlist. A delayed register must still
# take its D input within the clock period less the 27 ps setup uncertainty.
core_limit=0.864
ring_limit=24.923
store=u_refit.u_coefficient_store
inputs="$store.enable_q[0] $store.enable_q[1] $store.enable_q[2] $store.enable_q[3]
        $store.write_q[0] $store.write_q[1] $store.write_q[2] $store.write_q[3]"

# shellcheck disable=SC2086
python3 tests/reset_groups/add_delays.py "$out/matcher_gates.v" "$out/coef_write.v" --limit $core_limit \
  --reset-gates u_core_reset_sync.hold 0.200 $inputs \
  --d-input 0.040 $inputs > "$out/coef_write.delays"

# A port register is named as the register behind the port's reset gating,
# or as the port where it drives the port itself
python3 tests/reset_groups/add_delays.py "$out/matcher_gates.v" "$out/ring_word.v" --limit $ring_limit \
  --d-input 0.040 "u_ring_node.out_valid_q|u_ring_node.ring_out_valid" > "$out/ring_word.delays"

python3 tests/reset_groups/add_delays.py "$out/matcher_gates.v" "$out/record_beat.v" --limit $core_limit \
  --d-input 0.040 "u_refit.u_result_select.res_valid_q|u_refit.u_result_select.res_valid" > "$out/record_beat.delays"

cat "$out/coef_write.delays" "$out/ring_word.delays" "$out/record_beat.delays"

# ============================================================================
# Simulation
# ============================================================================

# gate_cells.v goes first, so its timescale holds for the netlist and models.
# The ring sweep carries a second sector on the first one's ring outputs.
for sweep in coef_write ring_word record_beat; do
  chain=""
  [ "$sweep" = ring_word ] && chain="-DCHAIN"
  # shellcheck disable=SC2086
  iverilog -g2012 $chain -s reset_groups_tb -o "$out/$sweep.sim" \
    tests/reset_passage/gate_cells.v $models "$out/$sweep.v" \
    tests/reset_groups/reset_groups_tb.sv
done

jobs="coef_write ring_word record_beat:first record_beat:second"
printf '%s\n' $jobs | xargs -P "$threads" -I {} sh -c '
  sweep=${2%%:*}
  beat=${2#*:}
  timeout "$3" vvp -N "$1/$sweep.sim" +sweep=$sweep +beat=$beat > "$1/$(echo "$2" | tr : _).log" 2>&1 || true
' sh "$out" {} "$job_timeout"

# ============================================================================
# Verdict
# ============================================================================

# Every job must end on its own verdict line. A job without one is a broken
# run, not a failing sweep, so it prints no verdict of its own.
: > "$out/sim.log"
for job in $jobs; do
  log="$out/$(echo "$job" | tr : _).log"
  cat "$log" >> "$out/sim.log"
  case "$(tail -n 1 "$log")" in
    "GROUPS PASS"|"GROUPS FAIL") ;;
    *) echo "reset_groups: $log ends without a verdict"; exit 1 ;;
  esac
  grep -vE '  offset .*  PASS  |  summary  |^GROUPS ' "$log" || true
done

verdict="RESET GROUPS PASS"
for sweep in coef_write ring_word record_beat; do
  logs=$(ls "$out/$sweep"*.log)
  # shellcheck disable=SC2086
  summary=$(grep -h '  summary  ' $logs | sed "s/^$sweep //; s/ *summary  /: /; s/^: //" | paste -sd ';' |
            sed 's/;/; /g')
  [ -n "$summary" ] || summary="no offset run"
  # shellcheck disable=SC2086
  if grep -qx "GROUPS FAIL" $logs; then
    echo "SWEEP $sweep FAIL $summary"
    verdict="RESET GROUPS FAIL"
  else
    echo "SWEEP $sweep PASS $summary"
  fi
done

echo "$verdict"
[ "$verdict" = "RESET GROUPS PASS" ]
