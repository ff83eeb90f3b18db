# ============================================================================
# config.mk  ORFS settings of the matcher block by stage
# ============================================================================

export PROJECT_DIR     ?= $(abspath $(dir $(DESIGN_CONFIG))..)
export BLOCK_DIR        = $(PROJECT_DIR)/flow/matcher

export DESIGN_NAME      = matcher
export DESIGN_NICKNAME  = matcher
export PLATFORM         = asap7

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# The first threshold voltage gives the flops and clock buffers. RVT stays in
# because the clock gate wrapper instantiates ICGx1_ASAP7_75t_R.
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC

export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                          $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export LAYER_PARASITICS_FILE = $(BLOCK_DIR)/rc.tcl
export GDS_ALLOW_EMPTY  = fake.*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export VERILOG_FILES          ?= $(PROJECT_DIR)/rtl/matcher_pkg.sv \
                                 $(filter-out %/matcher_pkg.sv,$(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND      = slang
export SDC_FILE                = $(PROJECT_DIR)/constraints/func.sdc

# The flow leaves scan_en free of case analysis so that it is repaired
export FLOW_SCAN_EN_FREE       = 1
export BLOCK_SDC               = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS  = 891

export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE         :=
export SYNTH_ARGS              = -noabc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline, pins and scan flops are set by the block's own hooks.
export PRE_FLOORPLAN_TCL     = $(BLOCK_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL   = $(BLOCK_DIR)/macros.tcl
export PDN_TCL               = $(BLOCK_DIR)/pdn.tcl
export POST_PDN_TCL          = $(BLOCK_DIR)/supply_check.tcl

export MACRO_ROWS_HALO_X     = 2.16
export MACRO_ROWS_HALO_Y     = 2.16
export MAX_ROUTING_LAYER     = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL          = $(BLOCK_DIR)/io.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BLOCK_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(BLOCK_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL         = $(BLOCK_DIR)/detail_place.tcl

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The hooks build the trunk and tap, list the tree roots, pad the branches
# and repair timing once the port delays follow the built tree.
export PRE_CTS_TCL            = $(BLOCK_DIR)/clock_tree.tcl
export CLOCK_GATES            = 10
export POST_CTS_TCL           = $(BLOCK_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Margins in ps. Hold repair runs at both corners, the fast one binding.
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The kit has no antenna rules and no diode cell, so repair finds nothing.
export SKIP_ANTENNA_REPAIR           = 1
export SKIP_ANTENNA_REPAIR_POST_DRT  = 1

export PRE_GLOBAL_ROUTE_TCL   = $(BLOCK_DIR)/clock_trim.tcl
export POST_GLOBAL_ROUTE_TCL  = $(BLOCK_DIR)/global_route.tcl
