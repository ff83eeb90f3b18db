# ============================================================================
# Makefile  Implementation flow and flow checks of the sector matcher
# ============================================================================

SHELL      := /bin/bash
THREADS    ?= 8
WORK       ?= build/matcher
FLOW_HOME  ?= /opt/orfs/flow
OPENROAD   ?= openroad
PYTHON_EXE ?= python3

RESULTS     = $(WORK)/results/asap7/matcher/base

# The platform sets DONT_USE_CELLS with '=', so the block's list goes on the
# command line. DFFHQx4 has no scan twin.
DONT_USE    = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS        = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
              WORK_HOME=$(abspath $(WORK)) \
              NUM_CORES=$(THREADS) \
              DONT_USE_CELLS='$(DONT_USE)' \
              PLATFORM_TCL=$(CURDIR)/flow/matcher/session.tcl

.PHONY: synth floorplan place ci-flow early check-floorplan check-floorplan-fault picture clean

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

synth:
	$(ORFS) synth
	cp $(RESULTS)/1_2_yosys.v $(WORK)/synth.v

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	cp $(RESULTS)/3_place.odb $(WORK)/placed.odb
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(WORK)/placed.odb

# CI stops after global placement. The placement hooks stitch the scan
# chains and run the constraint, macro and supply checks.
ci-flow: floorplan
	$(ORFS) $(abspath $(RESULTS))/3_3_place_gp.odb
	cp $(RESULTS)/3_3_place_gp.odb $(WORK)/global_placed.odb
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(WORK)/global_placed.odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

CHECK_DB ?= $(WORK)/placed.odb
EARLY_DB ?= $(CHECK_DB)

early:
	signoff run signoff/matcher.toml --early $(EARLY_DB)

check-floorplan:
	FLOORPLAN_DB=$(RESULTS)/2_floorplan.odb CHECK_DB=$(CHECK_DB) \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) tests/flow/check_floorplan.tcl

# The check must reject a database with one SRAM turned R180.
check-floorplan-fault:
	mkdir -p $(WORK)/fault
	SOURCE_DB=$(CHECK_DB) FAULT_DB=$(WORK)/fault/rotated.odb \
	  $(OPENROAD) -no_init -exit tests/flow/rotate_macro.tcl
	! $(MAKE) --no-print-directory check-floorplan CHECK_DB=$(WORK)/fault/rotated.odb \
	  > $(WORK)/fault/check.log 2>&1
	grep -q "orientation" $(WORK)/fault/check.log
	@echo "check-floorplan rejected the rotated macro"

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

picture:
	PICTURE_DB=$(WORK)/placed.odb PICTURE_BOXES=$(WORK)/placed_boxes.txt \
	  $(OPENROAD) -no_init -exit flow/matcher/picture.tcl
	$(PYTHON_EXE) flow/matcher/picture.py $(WORK)/placed_boxes.txt runs/placed.png

clean:
	rm -rf $(WORK)

# ----------------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------------

.PHONY: ci cases reset-xcheck signoff-function

cases:
	python3 model/gen_cases.py

reset-xcheck:
	bash tests/reset_xcheck/run.sh build/reset_xcheck

signoff-function:
	signoff run signoff/matcher.toml -j $(THREADS) --only lock,design,bench,coverage,mutants

ci:
	THREADS=$(THREADS) bash tests/ci.sh
