# ============================================================================
# matcher.toml  Sign-off configuration of the sector matcher
# ============================================================================

include = "signoff/matcher.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/matcher/synth.v"
odb = "build/matcher/final.odb"
gds = "build/matcher/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Ports that the specification's limits leave out
# ----------------------------------------------------------------------------

# Scan ports are timed at 40% of the period on either side, as the ring ports
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*_clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*_rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_en is low in functional operation"

# ----------------------------------------------------------------------------
# Scan-mode clock gates
# ----------------------------------------------------------------------------

# The same bench with a watch bound to every clock gate cell, which checks
# that each gated clock follows core_clk while scan_en is high
[[extra_bench]]
top = "matcher_tb"
files = ["tb/clock_gate_watch.sv", "tb/matcher_tb.sv"]
defines = ["GATE_WATCH"]
timescale = "1ns/1ps"
plusargs = ["+test=scan_open"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
mode = "func"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what = "unread_input"
names = [
  "trk_data[88]", "trk_data[89]", "trk_data[90]", "trk_data[91]", "trk_data[92]", "trk_data[93]",
  "trk_data[94]", "trk_data[95]", "trk_data[96]", "trk_data[97]", "trk_data[98]", "trk_data[99]",
  "trk_data[100]", "trk_data[101]", "trk_data[102]", "trk_data[103]", "trk_data[104]", "trk_data[105]",
  "trk_data[106]", "trk_data[107]", "trk_data[108]", "trk_data[109]", "trk_data[110]", "trk_data[111]",
  "trk_data[112]", "trk_data[113]", "trk_data[114]", "trk_data[115]", "trk_data[116]", "trk_data[117]",
  "trk_data[118]", "trk_data[119]", "trk_data[120]", "trk_data[121]", "trk_data[122]", "trk_data[123]",
  "trk_data[124]", "trk_data[125]", "trk_data[126]", "trk_data[127]",
]
reason = "reserved bits of the track word, kept for the track finder's own use"

[[allow]]
what = "unread_input"
names = [
  "mu_data[18]", "mu_data[19]", "mu_data[20]", "mu_data[21]", "mu_data[22]", "mu_data[23]",
  "mu_data[24]", "mu_data[25]", "mu_data[45]", "mu_data[46]", "mu_data[47]", "mu_data[48]",
  "mu_data[49]", "mu_data[50]", "mu_data[51]", "mu_data[52]", "mu_data[72]", "mu_data[73]",
  "mu_data[74]", "mu_data[75]", "mu_data[76]", "mu_data[77]", "mu_data[78]", "mu_data[79]",
  "mu_data[99]", "mu_data[100]", "mu_data[101]", "mu_data[102]", "mu_data[103]", "mu_data[104]",
  "mu_data[105]", "mu_data[106]", "mu_data[152]", "mu_data[153]", "mu_data[154]", "mu_data[155]",
  "mu_data[156]", "mu_data[157]", "mu_data[158]", "mu_data[159]",
]
reason = "station bend fields and reserved bits of the muon word, which the matcher does not use"

[[allow]]
what = "constant_output"
names = [
  "res_data[54]", "res_data[55]", "res_data[56]", "res_data[57]", "res_data[58]", "res_data[59]",
  "res_data[60]", "res_data[61]", "res_data[62]", "res_data[63]",
]
reason = "bits 63 to 54 of the result beats are zero in both beats of every record"

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.meta"]
reason = "asynchronous core reset input into the first stage of its two-flop reset synchronizer, whose output register asserts and releases on core_clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.meta"]
reason = "asynchronous ring reset input into the first stage of its two-flop reset synchronizer, whose output register asserts and releases on ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.reset_out", "u_ring_reset_sync.reset_out"]
to = ["u_ring_fifo.u_core_reset_to_ring.meta", "u_ring_fifo.u_ring_reset_to_core.meta"]
reason = "each synchronized reset enters a two-flop synchronizer of the other domain, which holds that side of the command FIFO and asserts and releases on that domain's clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_fifo.read_gray", "u_ring_fifo.write_gray", "u_ring_fifo.write_binary[2]"]
reason = "Gray-coded FIFO pointers through two-flop synchronizers; synthesis merges the top bit of the binary write pointer with the equal Gray bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_fifo.drop_flag"]
to = ["u_ring_fifo.u_drop_sync.meta"]
reason = "sticky ring_drop flag, a level that changes once between ring resets"

[[crossing]]
scheme = "qualified"
from = ["u_ring_fifo.entry"]
reason = "FIFO words, read on core_clk only where the synchronized write pointer shows them written and stable"

# ----------------------------------------------------------------------------
# Faults for the project's own checks
# ----------------------------------------------------------------------------

[[fault]]
patch = "tests/faults/xcheck_reset.patch"
command = "bash tests/reset_xcheck/run.sh build/reset_xcheck"
says = "XCHECK FAIL"

[[fault]]
patch = "tests/faults/reset_passage_async.patch"
command = "bash tests/reset_passage/run.sh build/reset_passage"
says = "PASSAGE FAIL"

[[fault]]
patch = "tests/faults/reset_fifo_third_stage.patch"
command = "THREADS=4 bash tests/reset_fifo/run.sh build/reset_fifo"
says = "CASE core_reset_drop FAIL"

[[fault]]
patch = "tests/faults/reset_fifo_yield.patch"
command = "THREADS=4 bash tests/reset_fifo/run.sh build/reset_fifo"
says = "CASE lost_command_yield FAIL"

[[fault]]
patch = "tests/faults/fifo_fill_pointer_bit.patch"
command = "THREADS=4 bash tests/fifo_fill/run.sh build/fifo_fill"
says = "FILL FAIL"

[[fault]]
patch = "tests/faults/reset_groups_async.patch"
command = "THREADS=4 bash tests/reset_groups/run.sh build/reset_groups"
says = "RESET GROUPS FAIL"

[[fault]]
name = "rotated_sram"
build = "SOURCE_DB=build/matcher/placed.odb FAULT_DB=build/matcher/placed.odb openroad -no_init -exit tests/flow/rotate_macro.tcl"
command = "make check-floorplan"
says = "orientation"
needs = ["build/matcher/placed.odb", "build/matcher/results/asap7/matcher/base/2_floorplan.odb"]

[[fault]]
name = "grown_die"
build = "SOURCE_DB=build/matcher/placed.odb FAULT_DB=build/matcher/placed.odb openroad -no_init -exit tests/flow/grow_die.tcl"
command = "make check-floorplan"
says = "outline"
needs = ["build/matcher/placed.odb", "build/matcher/results/asap7/matcher/base/2_floorplan.odb"]

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/matcher.lef"
built = "build/handoff/matcher.lef"

[[rebuilt]]
committed = "views/matcher_ss.lib"
built = "build/handoff/matcher_ss.lib"

[[rebuilt]]
committed = "views/matcher_ff.lib"
built = "build/handoff/matcher_ff.lib"
