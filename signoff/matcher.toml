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
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
mode = "func"

# ----------------------------------------------------------------------------
# Faults for the project's own checks
# ----------------------------------------------------------------------------

[[fault]]
patch = "tests/faults/xcheck_reset.patch"
command = "bash tests/reset_xcheck/run.sh build/reset_xcheck"
says = "XCHECK FAIL"

[[fault]]
name = "rotated_sram"
build = "SOURCE_DB=build/matcher/placed.odb FAULT_DB=build/matcher/placed.odb openroad -no_init -exit tests/flow/rotate_macro.tcl"
command = "make check-floorplan"
says = "orientation"
needs = ["build/matcher/placed.odb", "build/matcher/results/asap7/matcher/base/2_floorplan.odb"]
