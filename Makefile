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

.PHONY: synth floorplan place cts grt route final gds eco-parasitics eco eco-again eco-base handoff handoff-views checksums signoff-flow ci-flow early \
        check-eco-route check-eco-route-fault fingerprints check-fingerprints check-fingerprints-fault \
        check-floorplan check-floorplan-fault check-spares check-spares-fault check-message-ids check-message-ids-fault spare-ties check-skew check-skew-fault check-slvt \
        check-views check-views-compare check-views-fault check-latency \
        picture routed-picture clean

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

# Each later stage restarts from the database that the stage before saved.
cts:
	$(ORFS) do-cts
	cp $(RESULTS)/4_cts.odb $(WORK)/cts.odb

grt:
	$(ORFS) do-5_1_grt
	cp $(RESULTS)/5_1_grt.odb $(WORK)/global_routed.odb

route:
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $(WORK)/routed.odb

final:
	$(ORFS) do-finish
	$(ORFS) do-gds
	cp $(RESULTS)/6_final.odb $(WORK)/final.odb
	cp $(RESULTS)/6_final.gds $(WORK)/final.gds
	$(PYTHON_EXE) flow/matcher/gds_clear_dates.py $(WORK)/final.gds

gds: final

# ----------------------------------------------------------------------------
# Timing repair on the routed database
# ----------------------------------------------------------------------------

# The repair reads sign-off's own extraction of the routed database, one
# SPEF a corner, and the result goes through the flow's final report and GDS
# as the variant eco.
ECO_RESULTS      = $(WORK)/results/asap7/matcher/eco
ECO_SPEF_DIR    ?= build/signoff/pre_eco/parasitics
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN  ?= 15
ECO_RECOVER_MARGIN ?= 20
ECO_SETUP_FLOOR  ?= 15
ECO_PORT_SKEW    ?= 44
ECO_SRAM_EARLY   ?= 10
ECO_SLEW_MARGIN  ?= 10
ECO_ROUTE_RETRIES ?= 3

eco-parasitics:
	signoff run signoff/matcher.toml -j $(THREADS) --only parasitics --out build/signoff/pre_eco

ECO_SOURCE_DB   ?= $(RESULTS)/6_final.odb

ECO_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PROJECT_DIR=$(CURDIR) FLOW_SCAN_EN_FREE=1 \
  ECO_DB_IN=$(WORK)/pre_eco.odb ECO_DB_OUT=$(ECO_RESULTS)/6_1_fill.odb \
  ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_REPORTS=$(WORK)/reports/eco \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_PORT_SKEW=$(ECO_PORT_SKEW) \
  ECO_RECOVER_MARGIN=$(ECO_RECOVER_MARGIN) ECO_SETUP_FLOOR=$(ECO_SETUP_FLOOR) \
  ECO_SRAM_EARLY=$(ECO_SRAM_EARLY) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_ROUTE_RETRIES=$(ECO_ROUTE_RETRIES)

# eco.tcl exits with status 3 when the router stopped on a pin that it names
# (DRT-1231) and the database is to be routed again in a new session.
eco:
	mkdir -p $(ECO_RESULTS) $(WORK)/reports/eco
	rm -f $(WORK)/reports/eco/route_fallback.txt $(WORK)/reports/eco/route_attempts.txt \
	  $(WORK)/reports/eco/route_retry.odb
	cp $(ECO_SOURCE_DB) $(WORK)/pre_eco.odb
	set -o pipefail; $(ECO_ENV) $(OPENROAD) -no_init -exit -threads $(THREADS) flow/matcher/eco.tcl \
	  2>&1 | tee $(WORK)/reports/eco/eco.log; status=$$?; attempt=1; \
	while [ $$status -eq 3 ]; do \
	  attempt=$$((attempt + 1)); \
	  $(ECO_ENV) ECO_ROUTE_ATTEMPT=$$attempt $(OPENROAD) -no_init -exit -threads $(THREADS) \
	    flow/matcher/eco_retry.tcl 2>&1 | tee -a $(WORK)/reports/eco/eco.log; status=$$?; \
	done; exit $$status
	set -o pipefail; $(ECO_ENV) $(OPENROAD) -no_init -exit -threads $(THREADS) flow/matcher/eco_restore.tcl \
	  2>&1 | tee -a $(WORK)/reports/eco/eco.log
	grep -q 'FLW-0991\] eco: restored' $(WORK)/reports/eco/eco.log
	if [ "$(ECO_HOLD_ROUTED)" = 1 ]; then $(MAKE) --no-print-directory eco-hold; fi
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report
	$(ORFS) FLOW_VARIANT=eco do-gds
	cp $(ECO_RESULTS)/6_final.odb $(WORK)/final.odb
	cp $(ECO_RESULTS)/6_final.gds $(WORK)/final.gds
	$(PYTHON_EXE) flow/matcher/gds_clear_dates.py $(WORK)/final.gds

# The route of the repair moves wires of nets that it kept, clock nets too,
# so hold is repaired once more on sign-off's extraction of the routed
# result, and the setup floor is restored after that route. A session that
# stops on a script error can leave the first route's database in place, so
# the log must show the second route and its extraction. On the 1.2
# database the first route alone left -21.4 ps of hold on port registers
# whose clock pins had moved to a leaf that the route made 41 ps longer.
ECO_HOLD_ROUTED  ?= 1
ECO_HOLD_REPORTS  = $(WORK)/reports/eco_hold
ECO_HOLD_ENV      = ECO_REPORTS=$(ECO_HOLD_REPORTS) ECO_HOLD_DB_IN=$(WORK)/eco_routed.odb \
                    ECO_HOLD_SPEF_DIR=build/signoff/eco_routed/parasitics

eco-hold:
	mkdir -p $(ECO_HOLD_REPORTS)
	rm -f $(ECO_HOLD_REPORTS)/route_fallback.txt $(ECO_HOLD_REPORTS)/route_attempts.txt \
	  $(ECO_HOLD_REPORTS)/route_retry.odb
	cp $(ECO_RESULTS)/6_1_fill.odb $(WORK)/eco_routed.odb
	cp $(ECO_RESULTS)/6_1_fill.odb $(WORK)/final.odb
	signoff run signoff/matcher.toml -j $(THREADS) --only parasitics --out build/signoff/eco_routed
	set -o pipefail; $(ECO_ENV) $(ECO_HOLD_ENV) $(OPENROAD) -no_init -exit -threads $(THREADS) \
	  flow/matcher/eco_hold.tcl 2>&1 | tee $(ECO_HOLD_REPORTS)/eco.log; status=$$?; attempt=1; \
	while [ $$status -eq 3 ]; do \
	  attempt=$$((attempt + 1)); \
	  $(ECO_ENV) $(ECO_HOLD_ENV) ECO_ROUTE_ATTEMPT=$$attempt $(OPENROAD) -no_init -exit -threads $(THREADS) \
	    flow/matcher/eco_retry.tcl 2>&1 | tee -a $(ECO_HOLD_REPORTS)/eco.log; status=$$?; \
	done; exit $$status
	grep -q 'FLW-0907\]' $(ECO_HOLD_REPORTS)/eco.log
	grep -q 'FLW-0991\] eco: after' $(ECO_HOLD_REPORTS)/eco.log
	set -o pipefail; $(ECO_ENV) $(ECO_HOLD_ENV) $(OPENROAD) -no_init -exit -threads $(THREADS) \
	  flow/matcher/eco_restore.tcl 2>&1 | tee -a $(ECO_HOLD_REPORTS)/eco.log
	grep -q 'FLW-0991\] eco: restored' $(ECO_HOLD_REPORTS)/eco.log
	cat $(ECO_HOLD_REPORTS)/eco.log >> $(WORK)/reports/eco/eco.log

# A second round reads sign-off's extraction of the first round's result
# and moves no port register.
eco-again:
	$(MAKE) --no-print-directory eco-parasitics
	rm -rf $(WORK)/reports/eco_first && cp -r $(WORK)/reports/eco $(WORK)/reports/eco_first
	$(MAKE) --no-print-directory eco ECO_SOURCE_DB=$(WORK)/final.odb ECO_PORT_SKEW=1000

# The repair again from the routed database of the base flow
eco-base:
	cp $(RESULTS)/6_final.odb $(WORK)/final.odb
	cp $(RESULTS)/6_final.gds $(WORK)/final.gds
	$(PYTHON_EXE) flow/matcher/gds_clear_dates.py $(WORK)/final.gds
	$(MAKE) --no-print-directory eco-parasitics
	$(MAKE) --no-print-directory eco

signoff-flow: place
	$(MAKE) --no-print-directory cts
	$(MAKE) --no-print-directory grt
	$(MAKE) --no-print-directory route
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory eco-parasitics
	$(MAKE) --no-print-directory eco

# The repair's detailed route must keep every wire that the stage did not
# take out itself. The fault copy of the log carries the fall-back's warning.
check-eco-route:
	bash tests/flow/check_eco_route.sh $(WORK)/reports/eco

check-eco-route-fault:
	rm -rf $(WORK)/fault/eco_route && mkdir -p $(WORK)/fault/eco_route
	cp $(WORK)/reports/eco/eco.log $(WORK)/fault/eco_route/eco.log
	echo "[WARNING FLW-0998] eco: detailed route stopped (DRT-1231), routing every signal net but the clock nets again" \
	  >> $(WORK)/fault/eco_route/eco.log
	! bash tests/flow/check_eco_route.sh $(WORK)/fault/eco_route > $(WORK)/fault/eco_route/check.log 2>&1
	grep -q "fall-back routed every signal net again" $(WORK)/fault/eco_route/check.log
	@echo "check-eco-route rejected the log with the fall-back"

# ----------------------------------------------------------------------------
# Stage fingerprints
# ----------------------------------------------------------------------------

# runs/fingerprints.csv holds the stage fingerprints of the signing run.
# make signoff prints the first stage at which a rebuild departs from them.
FINGERPRINTS      ?= runs/fingerprints.csv
FINGERPRINT_LABEL ?= the build in $(WORK)

fingerprints:
	$(PYTHON_EXE) tests/flow/fingerprints.py write $(WORK) $(FINGERPRINTS) "$(FINGERPRINT_LABEL)"

check-fingerprints:
	$(PYTHON_EXE) tests/flow/fingerprints.py compare $(FINGERPRINTS) $(WORK)

# A copy of the build with one cell moved in the detailed placement database
check-fingerprints-fault:
	bash tests/flow/fingerprints_fault.sh $(WORK) $(WORK)/fault/fingerprints

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each corner's timing model is written in a session of its own, from sign-off's
# extraction of the final database. view_derate.py then puts the block's OCV
# into the port arcs, from the port timing that the session records.
VIEWS             = build/handoff
HANDOFF_SPEF_DIR ?= build/signoff/handoff/parasitics
VIEW_PORT_DIR     = build/view_ports

handoff:
	signoff run signoff/matcher.toml -j $(THREADS) --only parasitics --out build/signoff/handoff
	$(MAKE) --no-print-directory handoff-views

handoff-views:
	rm -rf $(VIEWS) $(VIEW_PORT_DIR)
	mkdir -p $(VIEWS) $(VIEW_PORT_DIR)
	for view in slow:func fast:func slow:shift; do \
	  corner=$${view%:*}; mode=$${view#*:}; library=ss; [ $$corner = fast ] && library=ff; \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PROJECT_DIR=$(CURDIR) \
	    VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_DB=$(WORK)/final.odb VIEW_OUT=$(VIEWS) \
	    VIEW_SPEF_DIR=$(HANDOFF_SPEF_DIR) VIEW_PORTS=$(VIEW_PORT_DIR)/$$corner.txt \
	    $(OPENROAD) -no_init -exit -threads $(THREADS) flow/matcher/views.tcl || exit 1; \
	  if [ $$mode = func ]; then \
	    $(PYTHON_EXE) flow/matcher/view_derate.py $(VIEWS)/matcher_$$library.lib \
	      $(VIEW_PORT_DIR)/$$corner.txt $(VIEWS)/matcher_func.sdc || exit 1; \
	  fi; \
	done
	sed '0,/^\*DATE /s/^\*DATE .*/*DATE ""/' $(HANDOFF_SPEF_DIR)/SS.spef > $(VIEWS)/matcher_ss.spef
	sed '0,/^\*DATE /s/^\*DATE .*/*DATE ""/' $(HANDOFF_SPEF_DIR)/FF.spef > $(VIEWS)/matcher_ff.spef
	cp $(WORK)/final.gds $(VIEWS)/matcher.gds

# Checksums of every hand-off view, written into views/ for the release
checksums:
	( echo "# Generated by make checksums from $(VIEWS) (sha256sum), do not edit"; \
	  cd $(VIEWS) && sha256sum matcher.gds matcher.lef matcher_ss.lib matcher_ff.lib matcher.v \
	    matcher_ss.spef matcher_ff.spef matcher_func.sdc matcher_shift.sdc ) > views/SHA256SUMS

# CI stops after global placement. The placement hooks stitch the scan
# chains, add the spare cells and run the constraint, macro and supply checks.
ci-flow: floorplan
	$(ORFS) $(abspath $(RESULTS))/3_3_place_gp.odb
	cp $(RESULTS)/3_3_place_gp.odb $(WORK)/global_placed.odb
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(WORK)/global_placed.odb
	$(MAKE) --no-print-directory check-spares SPARE_DB=$(WORK)/global_placed.odb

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

# Spare cells: count, mix, ties and the reach of every register
SPARE_DB ?= $(WORK)/final.odb

check-spares:
	CHECK_DB=$(SPARE_DB) PROJECT_DIR=$(CURDIR) $(OPENROAD) -no_init -exit tests/flow/check_spares.tcl

# The check must reject a database whose even clusters lack their NAND2 cells.
check-spares-fault:
	mkdir -p $(WORK)/fault
	SOURCE_DB=$(SPARE_DB) FAULT_DB=$(WORK)/fault/stripped.odb \
	  $(OPENROAD) -no_init -exit tests/flow/strip_spares.tcl
	! $(MAKE) --no-print-directory check-spares SPARE_DB=$(WORK)/fault/stripped.odb \
	  > $(WORK)/fault/spares.log 2>&1
	grep -q "lacks NAND2x1" $(WORK)/fault/spares.log
	@echo "check-spares rejected the clusters without NAND2 cells"

# Message ids of the flow and check scripts, and a copy with one repeated
check-message-ids:
	bash tests/flow/check_message_ids.sh .

check-message-ids-fault:
	rm -rf $(WORK)/fault/ids && mkdir -p $(WORK)/fault/ids
	cp -r flow tests $(WORK)/fault/ids/
	echo 'utl::info FLW 801 "spares: repeated"' >> $(WORK)/fault/ids/tests/flow/check_spares.tcl
	! bash tests/flow/check_message_ids.sh $(WORK)/fault/ids > $(WORK)/fault/ids.log 2>&1
	grep -q "FLW 801 is used by" $(WORK)/fault/ids.log
	@echo "check-message-ids rejected the repeated id"

spare-ties:
	$(PYTHON_EXE) flow/matcher/spare_ties.py $(FLOW_HOME)/platforms/asap7/lib/NLDM flow/matcher/spare_ties.tcl

# Skew is taken on the final layout with extracted parasitics. After the
# clock tree alone, pass SKEW_DB=$(WORK)/cts.odb SKEW_PARASITICS=placement.
SKEW_DB ?= $(WORK)/final.odb
SLVT_DB ?= $(WORK)/final.odb

# Every mode and corner is measured before the check fails.
check-skew:
	status=0; for mode in func shift; do for corner in slow fast; do \
	  SKEW_DB=$(SKEW_DB) SKEW_MODE=$$mode SKEW_CORNER=$$corner \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PROJECT_DIR=$(CURDIR) \
	    $(OPENROAD) -no_init -exit -threads $(THREADS) tests/flow/clock_skew.tcl || status=1; \
	done; done; exit $$status

# The check must reject a database with one sink's clock delayed.
check-skew-fault:
	mkdir -p $(WORK)/fault
	SOURCE_DB=$(SKEW_DB) FAULT_DB=$(WORK)/fault/delayed_sink.odb \
	  $(OPENROAD) -no_init -exit tests/flow/delay_clock_sink.tcl
	! $(MAKE) --no-print-directory check-skew SKEW_DB=$(WORK)/fault/delayed_sink.odb \
	  > $(WORK)/fault/skew.log 2>&1
	grep -q "clock_skew: FAIL core_clk skew exceeds 80" $(WORK)/fault/skew.log
	@echo "check-skew rejected the delayed sink"

check-slvt:
	SLVT_DB=$(SLVT_DB) $(OPENROAD) -no_init -exit tests/flow/slvt_share.tcl

# The hand-off views are timed in a one-instance wrapper against the flat
# block, each corner in two sessions of its own. The flat session also gives
# the view session its reference clock arrivals.
VIEW_DIR       ?= $(VIEWS)
VIEW_DB        ?= $(WORK)/final.odb
VIEW_SPEF_DIR  ?= build/signoff/handoff/parasitics
VIEW_WORK      ?= build/view_timing
VIEW_SESSION    = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PROJECT_DIR=$(CURDIR) \
                  VIEW_DIR=$(VIEW_DIR) VIEW_DB=$(VIEW_DB) VIEW_SPEF_DIR=$(VIEW_SPEF_DIR) \
                  VIEW_WORK=$(VIEW_WORK)

check-views:
	for corner in slow fast; do \
	  $(VIEW_SESSION) VIEW_SIDE=flat VIEW_CORNER=$$corner \
	    $(OPENROAD) -no_init -exit -threads $(THREADS) tests/flow/view_timing.tcl || exit 1; \
	done
	$(MAKE) --no-print-directory check-views-compare

check-views-compare:
	status=0; for corner in slow fast; do \
	  $(VIEW_SESSION) VIEW_SIDE=view VIEW_CORNER=$$corner \
	    $(OPENROAD) -no_init -exit -threads $(THREADS) tests/flow/view_timing.tcl || status=1; \
	done; exit $$status

# Needs the flat results of a check-views run. The SS view's res_valid
# clock-to-output tables are slowed by 50 ps.
check-views-fault:
	$(PYTHON_EXE) tests/flow/damage_view.py $(VIEW_DIR) $(VIEW_WORK)/damaged
	! $(MAKE) --no-print-directory check-views-compare VIEW_DIR=$(VIEW_WORK)/damaged \
	  > $(VIEW_WORK)/fault.log 2>&1
	grep -q "view_timing: FAIL SS res has a port whose setup slack differs" $(VIEW_WORK)/fault.log
	@echo "check-views rejected the slowed res_valid arc"

# Insertion delay on the final layout with sign-off's extraction
LATENCY_DB       ?= $(WORK)/final.odb
LATENCY_SPEF_DIR ?= build/signoff/handoff/parasitics

check-latency:
	for corner in slow fast; do \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PROJECT_DIR=$(CURDIR) \
	    LATENCY_CORNER=$$corner LATENCY_DB=$(LATENCY_DB) LATENCY_SPEF_DIR=$(LATENCY_SPEF_DIR) \
	    LATENCY_REPORT=build/clock_latency/$$corner.rpt \
	    $(OPENROAD) -no_init -exit -threads $(THREADS) tests/flow/clock_latency.tcl || exit 1; \
	done

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------

PICTURE_DB  ?= $(WORK)/final.odb
PICTURE_PNG ?= runs/layout.png

picture:
	PICTURE_DB=$(PICTURE_DB) PICTURE_BOXES=$(WORK)/picture_boxes.txt \
	  $(OPENROAD) -no_init -exit flow/matcher/picture.tcl
	$(PYTHON_EXE) flow/matcher/picture.py $(WORK)/picture_boxes.txt $(PICTURE_PNG)

routed-picture:
	$(PYTHON_EXE) flow/matcher/routed_picture.py $(WORK)/final.gds runs/routed.png

clean:
	rm -rf $(WORK)

# ----------------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------------

.PHONY: ci cases reset-xcheck reset-passage reset-passage-fault reset-groups reset-groups-fault reset-fifo reset-fifo-fault fifo-fill fifo-fill-fault formal-sets signoff-function

cases:
	python3 model/gen_cases.py

reset-xcheck:
	bash tests/reset_xcheck/run.sh build/reset_xcheck

reset-passage:
	THREADS=$(SIM_THREADS) bash tests/reset_passage/run.sh build/reset_passage

# The sweep must fail with the asynchronous reset passages of the old RTL
reset-passage-fault:
	rm -rf build/reset_passage_fault && mkdir -p build/reset_passage_fault/tree
	cp -r design.json rtl tests build/reset_passage_fault/tree/
	patch -s -d build/reset_passage_fault/tree -p1 < tests/faults/reset_passage_async.patch
	cd build/reset_passage_fault/tree && ! THREADS=$(SIM_THREADS) bash tests/reset_passage/run.sh ../out > ../run.log 2>&1
	grep -qx "PASSAGE FAIL" build/reset_passage_fault/run.log
	@echo "reset-passage-fault: the sweep rejects the asynchronous passages"

reset-groups:
	THREADS=$(SIM_THREADS) bash tests/reset_groups/run.sh build/reset_groups

# The sweeps must fail with the reset synchronizers and port registers of
# release 1.2
reset-groups-fault:
	rm -rf build/reset_groups_fault && mkdir -p build/reset_groups_fault/tree
	cp -r design.json rtl tests build/reset_groups_fault/tree/
	patch -s -d build/reset_groups_fault/tree -p1 < tests/faults/reset_groups_async.patch
	cd build/reset_groups_fault/tree && ! THREADS=$(SIM_THREADS) bash tests/reset_groups/run.sh ../out > ../run.log 2>&1
	grep -qx "RESET GROUPS FAIL" build/reset_groups_fault/run.log
	@echo "reset-groups-fault: the sweeps reject the release 1.2 resets"

reset-fifo:
	THREADS=$(SIM_THREADS) bash tests/reset_fifo/run.sh build/reset_fifo

# Each case must fail on the fault that it covers
reset-fifo-fault:
	for fault in two_stage:core_reset_drop third_stage:core_reset_drop yield:lost_command_yield; do \
	  patch_name=$${fault%%:*}; case_name=$${fault#*:}; \
	  rm -rf build/reset_fifo_fault_$$patch_name && mkdir -p build/reset_fifo_fault_$$patch_name/tree && \
	  cp -r design.json rtl tests model build/reset_fifo_fault_$$patch_name/tree/ && \
	  patch -s -d build/reset_fifo_fault_$$patch_name/tree -p1 < tests/faults/reset_fifo_$$patch_name.patch && \
	  (cd build/reset_fifo_fault_$$patch_name/tree && ! THREADS=$(SIM_THREADS) bash tests/reset_fifo/run.sh ../out > ../run.log 2>&1) && \
	  grep -qx "RESET FIFO FAIL" build/reset_fifo_fault_$$patch_name/run.log && \
	  grep -q "^CASE $$case_name FAIL" build/reset_fifo_fault_$$patch_name/run.log || exit 1; \
	done
	@echo "reset-fifo-fault: each case rejects its fault"

fifo-fill:
	THREADS=$(SIM_THREADS) bash tests/fifo_fill/run.sh build/fifo_fill

# The fill test must fail with bit 1 of the ring side's read pointer copy
# held at 0
fifo-fill-fault:
	rm -rf build/fifo_fill_fault && mkdir -p build/fifo_fill_fault/tree
	cp -r design.json rtl tests build/fifo_fill_fault/tree/
	patch -s -d build/fifo_fill_fault/tree -p1 < tests/faults/fifo_fill_pointer_bit.patch
	cd build/fifo_fill_fault/tree && ! THREADS=$(SIM_THREADS) bash tests/fifo_fill/run.sh ../out > ../run.log 2>&1
	tail -n 1 build/fifo_fill_fault/run.log | grep -q "^FILL FAIL "
	@echo "fifo-fill-fault: the fill test rejects the stuck pointer bit"

# The operand set pointer invariant, proved, and refuted once the write is
# no longer held back by pair_ready
formal-sets:
	rm -rf build/formal && mkdir -p build/formal
	sby -f -d build/formal/prove tests/formal/operand_sets.sby prove
	! sby -f -d build/formal/free tests/formal/operand_sets.sby free_write > build/formal/free.log 2>&1
	grep -q "DONE (FAIL" build/formal/free.log
	@echo "formal-sets: invariant proved, refuted without the write condition"

signoff-function:
	signoff run signoff/matcher.toml -j $(THREADS) --only lock,design,bench,coverage,mutants

ci:
	THREADS=$(THREADS) bash tests/ci.sh

# ----------------------------------------------------------------------------
# Scan shift and idle power
# ----------------------------------------------------------------------------

.PHONY: scan-sim scan-sim-fault power-ratio power-ratio-fault power-breakdown

SIM_THREADS ?= 2

scan-sim:
	THREADS=$(SIM_THREADS) bash tests/scan/run.sh build/scan_sim

# Needs the netlist and chains of a scan-sim run. The second fault ties one
# clock gate's test enable low.
scan-sim-fault:
	THREADS=$(SIM_THREADS) bash tests/scan/fault.sh build/scan_sim
	THREADS=$(SIM_THREADS) bash tests/scan/fault_gate.sh build/scan_sim

# POWER_DB names another database, and POWER_VCD_DIR a folder of an earlier
# run's full.vcd and idle.vcd, which skips the bench.
power-ratio:
	THREADS=$(SIM_THREADS) bash tests/power/run.sh build/power_ratio

# Needs the VCDs of a power-ratio run. The limit is lowered to 10%, below the
# TT figure, and then one cell's scope is renamed in the idle VCD so that its
# pins have no activity.
power-ratio-fault:
	THREADS=$(SIM_THREADS) bash tests/power/fault.sh build/power_ratio

power-breakdown:
	THREADS=$(SIM_THREADS) bash tests/power/breakdown.sh build/power_breakdown

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff release

# Rebuilds every stage to GDS, runs the sign-off command and the project's
# own checks, and fails where any of them fails.
signoff:
	THREADS=$(THREADS) bash tests/signoff.sh

# The release bars on the database of a make signoff run, in a folder of
# their own so that the run's report is kept
release:
	signoff run signoff/matcher.toml -j $(THREADS) --release --out build/signoff/release

# ----------------------------------------------------------------------------
# Duplicate-seeding ECO: patched copy and its function checks
# ----------------------------------------------------------------------------

.PHONY: eco-source eco-cases eco-cases-fault eco-function eco-ci eco-faults eco-cut-points \
        eco-start-parasitics eco-layout eco-layout-route eco-synth eco-layout-timing eco-picture

ECO_SOURCE  = build/eco/src
ECO_PATCHES = rtl model bench cases documents
ECO_OUT    ?= build/signoff/eco_function

# The checkout's files as they stand, with every patch of the new rule. The
# copy's build/matcher is a link to the base build, which holds the ECO's
# start database.
eco-source:
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)/build
	git ls-files -z --cached --others --exclude-standard | tar --null -T - -cf - | tar -xf - -C $(ECO_SOURCE)
	cd $(ECO_SOURCE) && for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -F0 --no-backup-if-mismatch -i $(CURDIR)/eco/$$patch.patch || exit 1; \
	done
	ln -sfn ../../../matcher $(ECO_SOURCE)/build/matcher
	mkdir -p $(ECO_SOURCE)/build/eco
	for file in synth.v final.odb final.gds; do ln -sfn ../../../$$file $(ECO_SOURCE)/build/eco/$$file; done

eco-cases: eco-source
	bash eco/cases_current.sh $(ECO_SOURCE) build/eco/cases

# One expected record of the duplicate case is changed after the patches.
eco-cases-fault: eco-source
	sed -i '2s/^./f/' $(ECO_SOURCE)/tests/cases/duplicates/expect.hex
	! bash eco/cases_current.sh $(ECO_SOURCE) build/eco/cases_fault > build/eco/cases_fault.log 2>&1
	grep -q "eco cases: FAIL" build/eco/cases_fault.log
	@echo "eco-cases rejected the changed record"

# Sign-off runs from the root of the patched copy, so that the bench reads
# the patched cases.
eco-function: eco-cases
	cd $(ECO_SOURCE) && signoff run signoff/matcher_eco.toml -j $(THREADS) \
	  --only design,bench,coverage,mutants --out $(CURDIR)/$(ECO_OUT)

eco-faults: eco-source
	cd $(ECO_SOURCE) && signoff run signoff/matcher_eco.toml -j $(THREADS) \
	  --only faults --out $(CURDIR)/build/signoff/eco_faults

eco-ci:
	THREADS=$(THREADS) bash tests/eco_ci.sh

# Cut points of the rule on a final database, with sign-off's extraction.
# The release 1.1 rehearsal used CUT_DB and CUT_SPEF_DIR of its own build.
CUT_DB       ?= build/matcher/final.odb
CUT_SPEF_DIR ?= build/signoff/handoff/parasitics

eco-cut-points:
	mkdir -p build/eco
	for corner in SS FF; do \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PROJECT_DIR=$(CURDIR) CUT_CORNER=$$corner \
	    CUT_DB=$(CUT_DB) CUT_SPEF_DIR=$(CUT_SPEF_DIR) CUT_REPORT=build/eco/cut_points_$$corner.txt \
	    $(OPENROAD) -no_init -exit -threads $(THREADS) eco/cut_points.tcl || exit 1; \
	done

# ----------------------------------------------------------------------------
# Duplicate-seeding ECO: layout on the spare cells
# ----------------------------------------------------------------------------

# The start is the final database in $(WORK), timed with sign-off's own
# extraction of it. The changed database goes through the flow's final
# report and GDS merge as the variant seeding.
SEEDING_VARIANT  ?= seeding
SEEDING_RESULTS   = $(WORK)/results/asap7/matcher/$(SEEDING_VARIANT)
SEEDING_REPORTS  ?= build/eco/reports
SEEDING_OUT      ?= build/eco
SEEDING_START_DB ?= $(WORK)/final.odb
SEEDING_SDC      ?= $(ECO_RESULTS)/6_1_fill.sdc
SEEDING_SPEF_DIR ?= build/signoff/eco_start/parasitics
SEEDING_OUTPUT_SLACK ?= 250
SEEDING_TREE_REACH   ?= 30
SEEDING_TIED_PENALTY ?= 5
SEEDING_CUTS         ?= reduced

eco-start-parasitics:
	signoff run signoff/matcher.toml -j $(THREADS) --only parasitics --out build/signoff/eco_start

SEEDING_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PROJECT_DIR=$(CURDIR) \
  ECO_DB_IN=$(SEEDING_START_DB) ECO_DB_OUT=$(SEEDING_RESULTS)/6_1_fill.odb \
  ECO_SPEF_DIR=$(SEEDING_SPEF_DIR) ECO_REPORTS=$(SEEDING_REPORTS) \
  ECO_OUTPUT_SLACK=$(SEEDING_OUTPUT_SLACK) ECO_TREE_REACH=$(SEEDING_TREE_REACH) \
  ECO_TIED_PENALTY=$(SEEDING_TIED_PENALTY) ECO_CUTS=$(SEEDING_CUTS)

eco-layout:
	mkdir -p $(SEEDING_RESULTS) $(SEEDING_REPORTS)
	set -o pipefail; $(SEEDING_ENV) $(OPENROAD) -no_init -exit -threads $(THREADS) eco/seeding_eco.tcl \
	  2>&1 | tee $(SEEDING_REPORTS)/eco.log
	$(MAKE) --no-print-directory eco-layout-route

# The route stage alone, from the pre-route database of the stage before
eco-layout-route:
	mkdir -p $(SEEDING_RESULTS)
	set -o pipefail; $(SEEDING_ENV) $(OPENROAD) -no_init -exit -threads $(THREADS) eco/seeding_route.tcl \
	  2>&1 | tee $(SEEDING_REPORTS)/route.log
	cp $(SEEDING_SDC) $(SEEDING_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(SEEDING_VARIANT) do-6_report
	$(ORFS) FLOW_VARIANT=$(SEEDING_VARIANT) do-gds
	mkdir -p $(SEEDING_OUT)
	cp $(SEEDING_RESULTS)/6_final.odb $(SEEDING_OUT)/final.odb
	cp $(SEEDING_RESULTS)/6_final.gds $(SEEDING_OUT)/final.gds
	$(PYTHON_EXE) flow/matcher/gds_clear_dates.py $(SEEDING_OUT)/final.gds

# The patched RTL through the flow's synthesis, for sign-off's equivalence
# check of the changed netlist
eco-synth: eco-source
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) synth WORK=$(CURDIR)/build/eco/synthesis THREADS=$(THREADS)
	cp build/eco/synthesis/synth.v build/eco/synth.v

# Sign-off's extraction of the changed database, then each mode at SS and FF
# on the start and on the changed database
eco-layout-timing:
	cd $(ECO_SOURCE) && signoff run signoff/matcher_eco.toml -j $(THREADS) --only parasitics \
	  --out $(CURDIR)/build/signoff/eco_layout
	for mode in func shift; do \
	  for side in start:$(SEEDING_START_DB):$(SEEDING_SPEF_DIR) eco:build/eco/final.odb:build/signoff/eco_layout/parasitics; do \
	    IFS=: read label database spef <<< "$$side"; \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PROJECT_DIR=$(CURDIR) TIMING_MODE=$$mode \
	      TIMING_DB=$$database TIMING_SPEF_DIR=$$spef TIMING_REPORT=$(SEEDING_REPORTS)/timing_$${label}_$$mode.rpt \
	      $(OPENROAD) -no_init -exit -threads $(THREADS) eco/seeding_timing.tcl || exit 1; \
	    head -4 $(SEEDING_REPORTS)/timing_$${label}_$$mode.rpt; \
	  done; \
	done

# Picture of the changed nets and the cells they reach
eco-picture:
	PICTURE_DB=build/eco/final.odb PICTURE_NETS=$(SEEDING_REPORTS)/changed_nets.txt \
	  PICTURE_BOXES=build/eco/changed_boxes.txt $(OPENROAD) -no_init -exit eco/changed_boxes.tcl
	$(PYTHON_EXE) eco/changed_picture.py build/eco/changed_boxes.txt runs/eco_seeding.png
