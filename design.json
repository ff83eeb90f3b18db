{
  "top": "matcher",
  "files": [
    "rtl/matcher_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/track_input.sv",
    "rtl/track_buffer.sv",
    "rtl/muon_queue.sv",
    "rtl/seed_match.sv",
    "rtl/linearize.sv",
    "rtl/config_registers.sv",
    "rtl/ring_node.sv",
    "rtl/ring_fifo.sv",
    "rtl/coefficient_store.sv",
    "rtl/operand_network.sv",
    "rtl/mac_lane.sv",
    "rtl/reduction.sv",
    "rtl/pair_sequencer.sv",
    "rtl/result_select.sv",
    "rtl/refit.sv",
    "rtl/matcher.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.891, "target_ns": 0.891},
    {"port": "ring_clk", "period_ns": 24.95, "target_ns": 24.95}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "matcher_tb",
    "files": ["tb/matcher_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=boundaries",
      "+test=hazards",
      "+test=coefficients",
      "+test=ring",
      "+test=reset_core +start=ring_core +verilator+rand+reset+2 +verilator+seed+2",
      "+test=reset_ring +start=core_ring +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_both +start=together +verilator+rand+reset+2 +verilator+seed+4",
      "+test=overflow"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/matcher_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_pair_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
