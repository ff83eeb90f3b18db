#!/usr/bin/env bash
# ============================================================================
# cell_models.sh  ASAP7 cell models for Verilator from Liberty
# ============================================================================
set -euo pipefail

out=$1
libs=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

# The kit's Verilog models are built on UDPs, which Verilator cannot read.
# Yosys writes each cell from its Liberty function instead. The clock gates
# have no function there and are skipped, so tests/models holds their model.
commands=""
for flavor in LVT RVT SLVT; do
  for group in AO OA SIMPLE INVBUF SEQ; do
    for lib in "$libs"/asap7sc7p5t_${group}_${flavor}_TT_nldm_*.lib*; do
      commands+="read_liberty -ignore_miss_func -ignore_redef $lib; "
    done
  done
done

mkdir -p "$(dirname "$out")"
yosys -q -l "${out%.v}.log" -p "$commands write_verilog -noattr $out"
echo "cell_models: $(grep -c '^module' "$out") cells written to $out"
