#!/usr/bin/env bash
# ============================================================================
# run.sh  RTL reset cases of the command FIFO
# ============================================================================
set -euo pipefail

out=${1:-build/reset_fifo}
threads=${THREADS:-2}
mkdir -p "$out"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
models="tests/models/ICGx1_ASAP7_75t_R.v rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_128x64.sv"

# ============================================================================
# RTL copy with route delays
# ============================================================================

# The core reset reaches the passage into the ring domain through a delay
# cell, and the core reset register takes its clock through another. Each
# edit must match exactly once, or the copy is not the design under test.
rm -rf "$out/delayed"
mkdir -p "$out/delayed"
cp -r rtl "$out/delayed/"
python3 - "$out/delayed" <<'EOF'
import sys

root = sys.argv[1]
edits = [
    ("rtl/ring_fifo.sv",
     "  sync_2ff u_core_reset_to_ring (\n"
     "    .clk      (ring_clk),\n"
     "    .rst      (1'b0),\n"
     "    .data_in  (core_rst),\n",
     "  logic core_rst_route;\n"
     "\n"
     "  reset_fifo_passage_route u_passage_route (\n"
     "    .a (core_rst),\n"
     "    .y (core_rst_route)\n"
     "  );\n"
     "\n"
     "  sync_2ff u_core_reset_to_ring (\n"
     "    .clk      (ring_clk),\n"
     "    .rst      (1'b0),\n"
     "    .data_in  (core_rst_route),\n"),
    ("rtl/matcher.sv",
     "  reset_sync u_core_reset_sync (\n"
     "    .clk        (core_clk),\n",
     "  logic core_clk_reset;\n"
     "\n"
     "  reset_fifo_reset_clock u_reset_clock (\n"
     "    .a (core_clk),\n"
     "    .y (core_clk_reset)\n"
     "  );\n"
     "\n"
     "  reset_sync u_core_reset_sync (\n"
     "    .clk        (core_clk_reset),\n"),
]
for name, old, new in edits:
    path = "%s/%s" % (root, name)
    text = open(path).read()
    if text.count(old) != 1:
        sys.exit("reset_fifo: edit of %s matches %d times" % (name, text.count(old)))
    open(path, "w").write(text.replace(old, new))
EOF

# ============================================================================
# Elaboration
# ============================================================================

# Icarus cannot read the RTL's multi-dimensional packed arrays, so Yosys
# elaborates it first, as for the four-state reset simulation
delayed_files=$(for file in $files; do printf '%s ' "$out/delayed/$file"; done)
yosys -q -l "$out/elaborate.log" -p "
  read_verilog -sv -lib $models
  read_slang $files --top matcher
  hierarchy -top matcher
  proc
  bwmuxmap
  opt_clean
  write_verilog -noattr $out/matcher_rtl.v
"
yosys -q -l "$out/elaborate_delayed.log" -p "
  read_verilog -sv -lib $models tests/reset_fifo/route_stub.v
  read_slang $delayed_files --top matcher
  hierarchy -top matcher
  proc
  bwmuxmap
  opt_clean
  write_verilog -noattr $out/matcher_delayed.v
"
grep -q "reset_fifo_passage_route" "$out/matcher_delayed.v"
grep -q "reset_fifo_reset_clock" "$out/matcher_delayed.v"

# ============================================================================
# Simulation
# ============================================================================

python3 tests/reset_fifo/expected.py "$out/expected.hex"

# shellcheck disable=SC2086
iverilog -g2012 -s reset_fifo_drop_tb -o "$out/sim_drop" \
  tests/reset_fifo/route_delay.v $models "$out/matcher_delayed.v" \
  tests/reset_fifo/core_reset_drop_tb.sv
# shellcheck disable=SC2086
iverilog -g2012 -s reset_fifo_yield_tb -o "$out/sim_yield" \
  $models "$out/matcher_rtl.v" tests/reset_fifo/lost_command_yield_tb.sv

jobs="drop_route drop_skew yield"
printf '%s\n' $jobs | xargs -P "$threads" -I {} sh -c '
  case "$2" in
    drop_route) timeout 1800 vvp -N "$1/sim_drop" +variant=route ;;
    drop_skew)  timeout 1800 vvp -N "$1/sim_drop" +variant=skew ;;
    yield)      timeout 1800 vvp -N "$1/sim_yield" +expected="$1/expected.hex" ;;
  esac > "$1/$2.log" 2>&1 || true' sh "$out" {}

# ============================================================================
# Verdict
# ============================================================================

# A job that ends without its own verdict line is a broken run, not a
# failing case, so it prints no verdict
verdict_of() {
  local line
  line=$(tail -n 1 "$out/$1.log")
  case "$line" in
    "$2 PASS"*|"$2 FAIL"*) echo "${line#"$2 "}" ;;
    *) echo "reset_fifo: $out/$1.log ends without a verdict" >&2; exit 1 ;;
  esac
}

route=$(verdict_of drop_route "CORE RESET DROP route")
skew=$(verdict_of drop_skew "CORE RESET DROP skew")
yield=$(verdict_of yield "LOST COMMAND YIELD")

for job in $jobs; do
  grep '^  ' "$out/$job.log" | grep -v '^  ring .* probe ' || true
done

verdict="RESET FIFO PASS"
if [ "$route" = PASS ] && [ "$skew" = PASS ]; then
  echo "CASE core_reset_drop PASS no ring_drop and no drop_flag in either variant"
else
  echo "CASE core_reset_drop FAIL route ${route}, skew ${skew}"
  verdict="RESET FIFO FAIL"
fi
if [ "$yield" = PASS ]; then
  echo "CASE lost_command_yield PASS slope read before the slope row write at every hit"
else
  echo "CASE lost_command_yield FAIL ${yield#FAIL }"
  verdict="RESET FIFO FAIL"
fi

echo "$verdict"
[ "$verdict" = "RESET FIFO PASS" ]
