# Implementation of rme with OpenROAD-flow-scripts, from the project root
#
# Each flow stage keeps a key of its inputs' content beside its results
# (build/flow/results/asap7/rme/base/STAGE.key). A stage reruns when its own
# inputs or an earlier stage's key change, and is skipped otherwise, whatever
# the files' dates, so a fresh checkout reuses the last build. Delete a key to
# force its stage and every later one.

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

RESULTS := build/flow/results/asap7/rme/base
REPORTS := build/flow/reports/asap7/rme/base

# The platform overwrites DONT_USE_CELLS, so it goes on the command line. DFFHQx4
# has no scan twin. After synthesis the weak xp cells stay barred as on the
# platform, except the HB delay cells, which give hold repair more delay per
# cell than BUFx2.
DONT_USE_SYNTH := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* \
  SDF* ICG* DFFHQx4*
ORFS_SYNTH := $(MAKE) -j1 -S --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk DONT_USE_CELLS='$(DONT_USE_SYNTH)'
ORFS := $(MAKE) -j1 -S --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk DONT_USE_CELLS='$(DONT_USE)'
# The sign-off configuration of the release that is handed off
RELEASE_CONFIG := signoff/rme_release_2.toml
RELEASE_OUT := build/signoff/rme_release_2
STAGE := scripts/flow_stage.sh
OPENROAD := openroad -no_splash -threads 8 -exit

CONSTRAINTS := flow/rme.sdc constraints/clocks.sdc constraints/environment.sdc constraints/interfaces.sdc constraints/crossings.sdc

.PHONY: repair repair-run area-growth bench bumps capture capture-outside capture-outside-fault capture-paths capture-picture capture-run check-floorplan check-floorplan-fault ci ci-flow cts eco eco-run exceptions-report exceptions-report-fault finish floorplan global-place global-route hold-report hold-report-fault model own-checks place place-report release-checks route signoff spare-clock-fault spares spares-inventory spares-picture spares-plan spares-reach spares-reach-fault spares-run synth used-spare-fault views views-check

synth:
	$(STAGE) synth $(sort $(wildcard rtl/*.v)) config:Design config:Synthesis "text:$(DONT_USE_SYNTH)" -- \
	  $(ORFS_SYNTH) do-yosys-canonicalize do-yosys do-1_synth

floorplan: synth
	$(STAGE) floorplan stage:synth config:Floorplan "text:$(DONT_USE)" $(CONSTRAINTS) \
	  flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl -- \
	  $(ORFS) do-floorplan

global-place: floorplan
	$(STAGE) global-place stage:floorplan config:Placement flow/place_skip_io.tcl flow/head_anchor.tcl \
	  flow/scan_stitch.tcl flow/pins.tcl flow/place_release.tcl -- \
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: global-place
	$(STAGE) place stage:global-place config:Legalization flow/supplies.tcl -- \
	  $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock trees, then repair against the trees at both corners
cts: place
	$(STAGE) cts stage:place "config:Clock tree and repair" flow/clock.tcl flow/clock_post.tcl -- \
	  $(ORFS) do-4_1_cts do-4_cts

# Global route and repair against its estimates, then the clock nets routed
# again on their own
global-route: cts
	$(STAGE) global-route stage:cts config:Routing flow/clock_route.tcl -- \
	  $(ORFS) do-5_1_grt

route: global-route
	$(STAGE) route stage:global-route -- \
	  $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

finish: route
	$(STAGE) finish stage:route config:Finishing flow/final.tcl -- \
	  $(ORFS) do-finish do-gds

# ECO on the routed database for the last setup, hold, slew and load misses
# in func and shift, written as a flow variant of its own
# (build/flow/results/asap7/rme/eco) with its own final database and GDS
ECO_RESULTS := build/flow/results/asap7/rme/eco
eco: route
	$(STAGE) eco stage:route config:ECO config:Finishing "text:$(DONT_USE)" flow/eco.tcl flow/final.tcl \
	  constraints/func.sdc constraints/shift.sdc -- \
	  $(MAKE) --no-print-directory eco-run

eco-run:
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_*
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(ECO_RESULTS)/
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds
	test -f $(ECO_RESULTS)/6_final.gds

# Scan capture timed at every corner, on the timing ECO's database (flow
# variant capture). The stage times capture at FF, TT and SS, puts a delay
# cell on the branch of each crossing that misses hold, where only the
# crossing's paths pass, and routes the new nets from a global route of the
# nets without wires; the timing ECO's script then repairs in func, shift and
# capture.
CAPTURE_VARIANT ?= capture
CAPTURE_RESULTS = build/flow/results/asap7/rme/$(CAPTURE_VARIANT)
capture: eco
	$(STAGE) capture stage:eco flow/capture.tcl flow/eco.tcl flow/free_sites.tcl flow/final.tcl \
	  config:ECO config:Finishing "text:$(DONT_USE)" constraints/func.sdc constraints/shift.sdc constraints/capture.sdc -- \
	  $(MAKE) --no-print-directory capture-run

capture-run:
	mkdir -p $(CAPTURE_RESULTS)
	rm -f $(CAPTURE_RESULTS)/*
	CAPTURE_START=$(ECO_RESULTS)/6_final.odb \
	  $(ORFS) FLOW_VARIANT=$(CAPTURE_VARIANT) run RUN_SCRIPT=flow/capture.tcl RUN_LOG_NAME_STEM=5_3_capture
	ECO_ROUTE_UNWIRED=1 ECO_MODES="func shift capture" \
	  $(ORFS) FLOW_VARIANT=$(CAPTURE_VARIANT) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(ORFS) FLOW_VARIANT=$(CAPTURE_VARIANT) do-6_final.sdc do-6_report do-gds
	test -f $(CAPTURE_RESULTS)/6_final.gds
	START=$(ECO_RESULTS)/6_final.odb FINAL=$(CAPTURE_RESULTS)/6_final.odb OUT=$(CAPTURE_RESULTS)/capture_changes.txt \
	  $(OPENROAD) scripts/error_log_changes.tcl

# Spare modules for later metal-only changes, on the capture stage's
# database (flow variant spares). The modules go on free sites in staggered
# rows inside each unit region, with every input tied and no cell moved; the
# tie nets and the held nets over the spares are routed from a global route
# of the nets without wires, and the timing ECO's script then checks func,
# shift and capture and puts the fill back.
SPARES_VARIANT ?= spares
SPARES_RESULTS = build/flow/results/asap7/rme/$(SPARES_VARIANT)
spares: capture
	$(STAGE) spares stage:capture flow/spares.tcl flow/spare_regions.tcl flow/eco.tcl flow/free_sites.tcl flow/final.tcl \
	  config:ECO config:Finishing "text:$(DONT_USE)" constraints/func.sdc constraints/shift.sdc constraints/capture.sdc -- \
	  $(MAKE) --no-print-directory spares-run

spares-run:
	mkdir -p $(SPARES_RESULTS)
	rm -f $(SPARES_RESULTS)/*
	SPARES_START=$(CAPTURE_RESULTS)/6_final.odb \
	  $(ORFS) FLOW_VARIANT=$(SPARES_VARIANT) run RUN_SCRIPT=flow/spares.tcl RUN_LOG_NAME_STEM=5_3_spares
	ECO_ROUTE_UNWIRED=1 ECO_MODES="func shift capture" \
	  $(ORFS) FLOW_VARIANT=$(SPARES_VARIANT) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(ORFS) FLOW_VARIANT=$(SPARES_VARIANT) do-6_final.sdc do-6_report do-gds
	test -f $(SPARES_RESULTS)/6_final.gds
	START=$(CAPTURE_RESULTS)/6_final.odb FINAL=$(SPARES_RESULTS)/6_final.odb OUT=$(SPARES_RESULTS)/spares_changes.txt \
	  $(OPENROAD) scripts/error_log_changes.tcl

# Routing repair on the spares stage's database (flow variant repair), which
# is the final database: sign-off, the views and the own checks read it. The
# nets of flow/route_repair.txt, those of the routing violations that
# sign-off reads on the spares stage's database and the router does not, are
# routed again from a global route with every other net held, and the timing
# ECO's script then checks func, shift and capture and puts the fill back.
REPAIR_RESULTS = build/flow/results/asap7/rme/repair
FINAL = $(REPAIR_RESULTS)
repair: spares
	$(STAGE) repair stage:spares flow/route_repair.tcl flow/route_repair.txt flow/eco.tcl flow/free_sites.tcl flow/final.tcl \
	  config:ECO config:Finishing "text:$(DONT_USE)" constraints/func.sdc constraints/shift.sdc constraints/capture.sdc -- \
	  $(MAKE) --no-print-directory repair-run

repair-run:
	mkdir -p $(REPAIR_RESULTS)
	rm -f $(REPAIR_RESULTS)/*
	REPAIR_START=$(SPARES_RESULTS)/6_final.odb REPAIR_NETS=flow/route_repair.txt \
	  $(ORFS) FLOW_VARIANT=repair run RUN_SCRIPT=flow/route_repair.tcl RUN_LOG_NAME_STEM=5_3_repair
	ECO_ROUTE_UNWIRED=1 ECO_MODES="func shift capture" \
	  $(ORFS) FLOW_VARIANT=repair run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(ORFS) FLOW_VARIANT=repair do-6_final.sdc do-6_report do-gds
	test -f $(REPAIR_RESULTS)/6_final.gds
	START=$(SPARES_RESULTS)/6_final.odb FINAL=$(REPAIR_RESULTS)/6_final.odb OUT=$(REPAIR_RESULTS)/repair_changes.txt \
	  $(OPENROAD) scripts/error_log_changes.tcl

# The modules placed on the capture stage's database without routing, with
# the plan file (counts by region, reach by type, nets to route)
SPARES_PLAN_VARIANT ?= spares_plan
SPARES_PLAN_RESULTS = build/flow/results/asap7/rme/$(SPARES_PLAN_VARIANT)
spares-plan:
	mkdir -p $(SPARES_PLAN_RESULTS)
	rm -f $(SPARES_PLAN_RESULTS)/*
	SPARES_PLAN=1 SPARES_START=$(CAPTURE_RESULTS)/6_final.odb \
	  $(ORFS) FLOW_VARIANT=$(SPARES_PLAN_VARIANT) run RUN_SCRIPT=flow/spares.tcl RUN_LOG_NAME_STEM=5_3_spares
	cat $(SPARES_PLAN_RESULTS)/spares_plan.txt | grep -v '^held '

# Reach of the spares: every cell of the function within 15 um of a spare of
# each type in its own region
spares-reach: ODB = $(FINAL)/6_final.odb
spares-reach:
	mkdir -p $(CHECKS)
	REACH_DB=$(ODB) REACH_OUT=$(CHECKS)/spare_reach.txt $(OPENROAD) scripts/spare_reach.tcl \
	  > $(CHECKS)/spare_reach.log 2>&1; \
	status=$$?; grep -v '^\[' $(CHECKS)/spare_reach.log | grep -v '^#'; exit $$status

# Passes when the reach check fails with the spares of one region left out
spares-reach-fault: ODB = $(FINAL)/6_final.odb
spares-reach-fault: REGION ?= head0
spares-reach-fault: spares-reach
	mkdir -p $(CHECKS)
	if REACH_DB=$(ODB) REACH_OUT=$(CHECKS)/spare_reach_fault.txt REACH_DROP=$(REGION) $(OPENROAD) scripts/spare_reach.tcl \
	  > $(CHECKS)/spare_reach_fault.log 2>&1; then \
	  echo "fault region_left_out: not caught"; exit 1; \
	fi
	grep -q '^SPARE REACH FAIL .*$(REGION) ' $(CHECKS)/spare_reach_fault.log \
	  || { echo "fault region_left_out: failed for another reason"; tail -5 $(CHECKS)/spare_reach_fault.log; exit 1; }
	echo "fault region_left_out: caught"; grep '^SPARE REACH FAIL' $(CHECKS)/spare_reach_fault.log

# Hand-off views of the final database: GDS, netlist and LEF abstract, and at
# each corner SPEF, Liberty and the SDC of each mode, every corner and mode in
# a session of its own. views-check then reads them back as the chip team
# would.
VIEWS ?= build/views
VIEWS_FINAL ?= $(FINAL)
VIEWS_MODES ?= func shift capture
VIEWS_OPENROAD := openroad -no_splash -threads 4 -exit
VIEWS_STA := sta -no_splash -threads 4 -exit
views: repair
	rm -rf $(VIEWS)/rme* $(VIEWS)/logs $(VIEWS)/liberty $(VIEWS)/check
	mkdir -p $(VIEWS)/logs
	for corner in SS TT FF; do \
	  VIEWS=$(VIEWS) VIEWS_CORNER=$$corner ODB=$(VIEWS_FINAL)/6_final.odb $(VIEWS_OPENROAD) scripts/views.tcl \
	    > $(VIEWS)/logs/$$corner.log 2>&1 || { tail -20 $(VIEWS)/logs/$$corner.log; exit 1; }; \
	done
	for mode in $(VIEWS_MODES); do \
	  for corner in SS TT FF; do \
	    log=$(VIEWS)/logs/$${mode}_$$corner.log; \
	    VIEWS=$(VIEWS) VIEWS_CORNER=$$corner VIEWS_MODE=$$mode ODB=$(VIEWS_FINAL)/6_final.odb $(VIEWS_OPENROAD) scripts/views.tcl \
	      > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep '^views:' $$log; \
	  done; \
	done
	cp $(VIEWS_FINAL)/6_final.gds $(VIEWS)/rme.gds
	$(MAKE) --no-print-directory views-check VIEWS=$(VIEWS)

# The spares against the capture stage's database
spares-picture:
	mkdir -p build/reports
	openroad -python -exit scripts/layout_picture.py $(FINAL)/6_final.odb \
	  build/reports/spares.png 900 $(CAPTURE_RESULTS)/6_final.odb 2>&1 | grep -v '^\[WARNING ORD-0039\]' \
	  | tee build/reports/spares_picture.txt
	grep -q '^wrote ' build/reports/spares_picture.txt

# The cells that the capture stage added against the timing ECO's database
capture-picture:
	mkdir -p build/reports
	openroad -python -exit scripts/layout_picture.py $(CAPTURE_RESULTS)/6_final.odb \
	  build/reports/capture.png 900 $(ECO_RESULTS)/6_final.odb 2>&1 | grep -v '^\[WARNING ORD-0039\]' \
	  | tee build/reports/capture_picture.txt
	grep -q '^wrote ' build/reports/capture_picture.txt

# Slack by path class in one mode at one corner, with every endpoint under
# CP_MARGIN_PS listed: the final database and sign-off's parasitics of it by
# default, ODB and SPEF_DIR for another
CAPTURE_PATHS ?= build/checks/capture/paths
capture-paths: ODB = $(FINAL)/6_final.odb
capture-paths: SPEF_DIR = $(RELEASE_OUT)/parasitics
capture-paths: MODE ?= capture
capture-paths: CP_MARGIN_PS ?= 0
capture-paths:
	mkdir -p $(CAPTURE_PATHS)
	status=0; \
	for corner in SS FF TT; do \
	  CP_DB=$(ODB) CP_SPEF=$(SPEF_DIR)/$$corner.spef CP_CORNER=$$corner CP_SDC=constraints/$(MODE).sdc CP_MODE=$(MODE) \
	    CP_OUT=$(CAPTURE_PATHS)/$(MODE)_$$corner.txt CP_WORK=$(CAPTURE_PATHS)/liberty_$$corner CP_MARGIN_PS=$(CP_MARGIN_PS) \
	    openroad -no_splash -no_init -threads 4 -exit scripts/capture_paths.tcl > $(CAPTURE_PATHS)/$(MODE)_$$corner.log 2>&1 & \
	done; \
	wait; \
	for corner in SS FF TT; do \
	  grep -q '^CAPTURE PATHS DONE' $(CAPTURE_PATHS)/$(MODE)_$$corner.log || { tail -5 $(CAPTURE_PATHS)/$(MODE)_$$corner.log; status=1; }; \
	  sed -n '/^hold  class/,/^$$/p;/^setup class/,/^$$/p' $(CAPTURE_PATHS)/$(MODE)_$$corner.txt | sed "s/^/$$corner /"; \
	done; \
	exit $$status

# A session's warning or error fails the check as well as its own verdict.
views-check:
	mkdir -p $(VIEWS)/logs
	VIEWS=$(VIEWS) $(VIEWS_OPENROAD) scripts/views_check.tcl > $(VIEWS)/logs/check_abstract.log 2>&1; \
	  status=$$?; grep '^views_check' $(VIEWS)/logs/check_abstract.log; \
	  if [ $$status -ne 0 ] || grep -E '^(\[(WARNING|ERROR)|Warning|Error)' $(VIEWS)/logs/check_abstract.log; then \
	    tail -5 $(VIEWS)/logs/check_abstract.log; exit 1; \
	  fi
	for mode in $(VIEWS_MODES); do \
	  for corner in SS TT FF; do \
	    log=$(VIEWS)/logs/check_$${mode}_$$corner.log; \
	    VIEWS=$(VIEWS) VIEWS_MODE=$$mode VIEWS_CORNER=$$corner $(VIEWS_STA) scripts/views_check.tcl > $$log 2>&1; \
	    status=$$?; grep '^views_check' $$log; \
	    if [ $$status -ne 0 ] || grep -E '^(\[(WARNING|ERROR)|Warning|Error)' $$log; then tail -5 $$log; exit 1; fi; \
	  done; \
	done

# Hold slack by mode, corner and path class, with the hold-buffer share, timed on
# the parasitics that sign-off extracted. HOLD_MARGIN_PS and HOLD_BUDGET_PCT
# tighten the bars. The own checks of a configuration write to CHECKS.
CHECKS ?= build/checks
HOLD_DB ?= $(FINAL)/6_final.odb
HOLD_PARASITICS ?= $(SIGNOFF_OUT)/parasitics
HOLD_MODES ?= func shift
HOLD_LINES = $(shell echo $$((7 + 3 * $(words $(HOLD_MODES)))))
.PHONY: hold-report
hold-report:
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/hold_report.txt
	HOLD_DB=$(HOLD_DB) HOLD_PARASITICS=$(HOLD_PARASITICS) HOLD_WORK=$(CHECKS)/hold_report HOLD_REPORT=$(CHECKS)/hold_report.txt \
	  HOLD_MODES="$(HOLD_MODES)" \
	  openroad -no_splash -no_init -threads 4 -exit scripts/hold_report.tcl > $(CHECKS)/hold_report.log 2>&1; \
	status=$$?; \
	cat $(CHECKS)/hold_report.txt 2>/dev/null || tail -20 $(CHECKS)/hold_report.log; \
	exit $$status

# Standard-cell area by class and stage, from the stage databases
area-growth:
	CHECK_RESULTS=$(RESULTS) openroad -no_splash -threads 4 -exit scripts/area_growth.tcl

# Endpoints of every timing exception in func, shift and capture, each held to
# its declared class, on the final database with the SS parasitics of its
# sign-off. The script runs two modes at a time with two
# threads each.
EXCEPTIONS_FINAL ?= $(FINAL)
EXCEPTIONS_SIGNOFF ?= $(RELEASE_OUT)
EXCEPTIONS_WORK ?= build/checks/exceptions
EXCEPTIONS_RUN = CHECK_DB=$(EXCEPTIONS_FINAL)/6_final.odb CHECK_SPEF=$(EXCEPTIONS_SIGNOFF)/parasitics/SS.spef \
  openroad -no_splash -no_init -threads 1 -exit scripts/exceptions_report.tcl
exceptions-report:
	mkdir -p $(EXCEPTIONS_WORK)
	CHECK_WORK=$(EXCEPTIONS_WORK) $(EXCEPTIONS_RUN) > $(EXCEPTIONS_WORK)/report.txt 2>&1; \
	status=$$?; cat $(EXCEPTIONS_WORK)/report.txt; exit $$status

# The same report on a copy of the capture constraints with one undeclared
# exception added at its end (hold of head 0's crossings into the core). It
# must fail on that statement and on nothing else.
exceptions-report-fault: exceptions-report
	mkdir -p $(EXCEPTIONS_WORK)_fault
	cp constraints/capture.sdc $(EXCEPTIONS_WORK)_fault/capture.sdc
	echo 'set_false_path -hold -from [get_clocks scan_h0] -to [get_clocks scan_core]' >> $(EXCEPTIONS_WORK)_fault/capture.sdc
	line=$$(wc -l < $(EXCEPTIONS_WORK)_fault/capture.sdc); \
	if CHECK_WORK=$(EXCEPTIONS_WORK)_fault CHECK_SDC_CAPTURE=$(EXCEPTIONS_WORK)_fault/capture.sdc $(EXCEPTIONS_RUN) \
	  > $(EXCEPTIONS_WORK)_fault/report.txt 2>&1; then \
	  echo "fault undeclared_exception: not caught"; exit 1; \
	fi; \
	grep -q "^miss: capture capture.sdc:$$line: no classes are declared for this exception" $(EXCEPTIONS_WORK)_fault/report.txt \
	  && ! grep '^miss:' $(EXCEPTIONS_WORK)_fault/report.txt | grep -v -q "capture.sdc:$$line" \
	  || { echo "fault undeclared_exception: failed for another reason"; grep -v '^ ' $(EXCEPTIONS_WORK)_fault/report.txt; exit 1; }; \
	echo "fault undeclared_exception: caught"; grep '^miss:' $(EXCEPTIONS_WORK)_fault/report.txt

# The project's own checks on the final database, each one reported even when
# another fails. FINAL, SIGNOFF_OUT, SYNTH_ODB and CHECKS name the database,
# the sign-off output with its parasitics, the synthesized netlist and the
# report folder of a configuration.
SIGNOFF_OUT ?= $(RELEASE_OUT)
own-checks:
	mkdir -p $(CHECKS)
	status=0; \
	scripts/scan_shift.sh $(FINAL)/6_final.odb $(CHECKS)/scan_shift > $(CHECKS)/scan_shift.log 2>&1 || status=1; \
	tail -3 $(CHECKS)/scan_shift.log; \
	scripts/reset_x_check.sh $(FINAL)/6_final.v $(CHECKS)/reset_x > $(CHECKS)/reset_x.log 2>&1 || status=1; \
	tail -3 $(CHECKS)/reset_x.log; \
	CHECK_DB=$(FINAL)/6_final.odb CHECK_WORK=$(CHECKS)/clock_report $(OPENROAD) scripts/clock_report.tcl \
	  > $(CHECKS)/clock_report.log 2>&1 || status=1; \
	grep -v '^\[' $(CHECKS)/clock_report.log | tail -25; \
	CHECK_DB=$(FINAL)/6_final.odb CHECK_WORK=$(CHECKS)/area_report CHECK_LOGS="$(wildcard build/flow/logs/asap7/rme/base/*.log)" \
	  $(OPENROAD) scripts/area_report.tcl > $(CHECKS)/area_report.log 2>&1 || status=1; \
	grep -v '^\[' $(CHECKS)/area_report.log | tail -25; \
	$(MAKE) --no-print-directory hold-report CHECKS=$(CHECKS) HOLD_DB=$(FINAL)/6_final.odb HOLD_PARASITICS=$(SIGNOFF_OUT)/parasitics \
	  HOLD_MODES="$(HOLD_MODES)" \
	  > $(CHECKS)/hold.log 2>&1 || status=1; \
	sed -n '1,$(HOLD_LINES)p;/^miss/p;/^HOLD REPORT/p' $(CHECKS)/hold_report.txt || tail -5 $(CHECKS)/hold.log; \
	$(MAKE) --no-print-directory check-floorplan ODB=$(FINAL)/6_final.odb SYNTH_ODB=$(SYNTH_ODB) > $(CHECKS)/floorplan.log 2>&1 || status=1; \
	tail -15 $(CHECKS)/floorplan.log; \
	exit $$status

# Bump sources follow the floorplan: the file is generated and committed
bumps: floorplan
	ODB=$(RESULTS)/2_floorplan.odb OUT=signoff/rme.bumps.toml $(OPENROAD) scripts/bump_sources.tcl

# The whole sign-off: the flow to the final database, every check of signoff
# in func, shift and capture at every corner, then the project's own checks
# on that database, each reported even when sign-off fails. A release run
# passes SIGNOFF_FLAGS=--release. The flow's own make runs one goal at a time
# and stops at the first failure whatever the calling make's options.
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
signoff: repair bumps
	status=0; \
	signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) $(RELEASE_CONFIG) || status=1; \
	$(MAKE) --no-print-directory release-checks || status=1; \
	exit $$status

# The own checks on the final database in three modes, capture's registers
# outside the chains, the spares' reach and inventory, the exceptions report
# and the bench against its planted RTL faults, each check with its planted
# fault
RELEASE_CHECKS ?= build/checks/release
release-checks:
	status=0; \
	$(MAKE) --no-print-directory own-checks CHECKS=$(RELEASE_CHECKS) HOLD_MODES="func shift capture" || status=1; \
	$(MAKE) --no-print-directory capture-outside-fault ODB=$(FINAL)/6_final.odb CHECKS=$(RELEASE_CHECKS) || status=1; \
	$(MAKE) --no-print-directory hold-report-fault CHECKS=$(RELEASE_CHECKS) || status=1; \
	$(MAKE) --no-print-directory used-spare-fault CHECKS=$(RELEASE_CHECKS) || status=1; \
	$(MAKE) --no-print-directory spare-clock-fault CHECKS=$(RELEASE_CHECKS) || status=1; \
	$(MAKE) --no-print-directory spares-reach-fault CHECKS=$(RELEASE_CHECKS) || status=1; \
	$(MAKE) --no-print-directory spares-inventory CHECKS=$(RELEASE_CHECKS) || status=1; \
	$(MAKE) --no-print-directory exceptions-report-fault EXCEPTIONS_WORK=$(RELEASE_CHECKS)/exceptions || status=1; \
	$(MAKE) --no-print-directory -f tests/cases/checks.mk bench-faults CASE_BUILD=$(RELEASE_CHECKS) \
	  > $(RELEASE_CHECKS)/bench_faults.log 2>&1 || status=1; \
	tail -12 $(RELEASE_CHECKS)/bench_faults.log; \
	exit $$status

# Passes when the hold report, on a copy of the database with a capture delay
# cell and a spare planted (placed, unconnected), counts exactly the delay
# cell as one hold buffer more and leaves the spare out of the standard
# cells, and the copy still times in func on the database's parasitics
hold-report-fault: ODB = $(FINAL)/6_final.odb
hold-report-fault: HOLD_PARASITICS = $(RELEASE_OUT)/parasitics
hold-report-fault:
	mkdir -p $(CHECKS)/hold_fault
	ODB=$(ODB) FAULT=hold_count OUT=$(CHECKS)/hold_fault/hold_count.odb $(OPENROAD) scripts/spare_fault.tcl \
	  > $(CHECKS)/hold_fault/plant.log 2>&1 || { tail -5 $(CHECKS)/hold_fault/plant.log; exit 1; }
	grep '^Fault:' $(CHECKS)/hold_fault/plant.log
	for run in start:$(ODB) planted:$(CHECKS)/hold_fault/hold_count.odb; do \
	  name=$${run%%:*}; \
	  HOLD_COUNT_ONLY=1 HOLD_DB=$${run#*:} HOLD_WORK=$(CHECKS)/hold_fault/$$name HOLD_REPORT=$(CHECKS)/hold_fault/$$name.txt \
	    openroad -no_splash -no_init -threads 4 -exit scripts/hold_report.tcl > $(CHECKS)/hold_fault/$$name.log 2>&1 \
	    || { tail -5 $(CHECKS)/hold_fault/$$name.log; exit 1; }; \
	done
	grep -h '^Counted:' $(CHECKS)/hold_fault/start.txt $(CHECKS)/hold_fault/planted.txt | awk ' \
	  NR == 1 { cells = $$4; area = $$5; holds = $$9; hold_area = $$10; spares = $$14; spare_area = $$15 } \
	  NR == 2 { \
	    printf "hold buffers %d -> %d (+%.4f um2), standard cells %d -> %d (+%.4f um2), spare cells %d -> %d (+%.4f um2)\n", \
	      holds, $$9, $$10 - hold_area, cells, $$4, $$5 - area, spares, $$14, $$15 - spare_area; \
	    ok = $$9 == holds + 1 && $$4 == cells + 1 && $$14 == spares + 1 && $$10 > hold_area && $$15 > spare_area \
	      && ($$5 - area) - ($$10 - hold_area) < 1e-3 && ($$10 - hold_area) - ($$5 - area) < 1e-3 } \
	  END { if (NR != 2) { print "fault hold_count: no count of both databases"; exit 1 } \
	    if (!ok) { print "fault hold_count: not counted as planted"; exit 1 } \
	    print "fault hold_count: counted" }'
	HOLD_DB=$(CHECKS)/hold_fault/hold_count.odb HOLD_PARASITICS=$(HOLD_PARASITICS) HOLD_MODES=func \
	  HOLD_WORK=$(CHECKS)/hold_fault/timed HOLD_REPORT=$(CHECKS)/hold_fault/timed.txt \
	  openroad -no_splash -no_init -threads 4 -exit scripts/hold_report.tcl > $(CHECKS)/hold_fault/timed.log 2>&1; \
	status=$$?; sed -n '3,10p;/^miss/p;/^HOLD REPORT/p' $(CHECKS)/hold_fault/timed.txt 2>/dev/null \
	  || tail -5 $(CHECKS)/hold_fault/timed.log; \
	exit $$status

# Passes when the floorplan check and the scan shift check both fail on a
# spare flop whose clock pin is moved to the leaf net of the nearest register
# on the core tree, so that it is clocked but on no chain. ODB must hold
# spare modules.
spare-clock-fault: ODB = $(FINAL)/6_final.odb
spare-clock-fault: SYNTH_ODB = $(RESULTS)/1_synth.odb
spare-clock-fault:
	mkdir -p $(CHECKS)/spare_clock_fault
	ODB=$(ODB) FAULT=clocked_spare OUT=$(CHECKS)/spare_clock_fault/clocked_spare.odb $(OPENROAD) scripts/spare_fault.tcl \
	  > $(CHECKS)/spare_clock_fault/plant.log 2>&1 || { tail -5 $(CHECKS)/spare_clock_fault/plant.log; exit 1; }
	grep '^Fault:' $(CHECKS)/spare_clock_fault/plant.log
	spare=$$(sed -n 's|^Fault: \([^/]*\)/CLK moved .*|\1|p' $(CHECKS)/spare_clock_fault/plant.log); \
	test -n "$$spare" || { echo "fault clocked_spare: nothing planted"; exit 1; }; \
	log=$(CHECKS)/spare_clock_fault/floorplan.log; \
	if $(FLOW_SETTINGS) ODB=$(CHECKS)/spare_clock_fault/clocked_spare.odb SYNTH_ODB=$(SYNTH_ODB) \
	  $(OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1; then \
	  echo "fault clocked_spare: not caught by the floorplan check"; exit 1; \
	fi; \
	grep '^FAIL scan_chains' $$log | grep -F -q "$$spare is in no chain" \
	  || { echo "fault clocked_spare: the floorplan check failed for another reason"; grep '^FAIL' $$log; exit 1; }; \
	echo "fault clocked_spare: caught by the floorplan check"; grep '^FAIL scan_chains' $$log; \
	log=$(CHECKS)/spare_clock_fault/scan_shift.log; \
	if scripts/scan_shift.sh $(CHECKS)/spare_clock_fault/clocked_spare.odb $(CHECKS)/spare_clock_fault/scan_shift > $$log 2>&1; then \
	  echo "fault clocked_spare: not caught by the scan shift check"; exit 1; \
	fi; \
	grep '^TRACE FAIL' $$log | grep -F -q "on no chain without a tied-off clock, first $$spare" \
	  || { echo "fault clocked_spare: the scan shift check failed for another reason"; grep 'FAIL' $$log; exit 1; }; \
	echo "fault clocked_spare: caught by the scan shift check"; grep '^TRACE FAIL' $$log

# Passes when the hold count, on a copy of the database with one free spare
# inverter driving its module's buffer, counts exactly that inverter and the
# tie cell holding its input with the standard cells instead of the spares,
# both areas moving by theirs
used-spare-fault: ODB = $(FINAL)/6_final.odb
used-spare-fault:
	mkdir -p $(CHECKS)/used_spare_fault
	ODB=$(ODB) FAULT=used_spare OUT=$(CHECKS)/used_spare_fault/used_spare.odb $(OPENROAD) scripts/spare_fault.tcl \
	  > $(CHECKS)/used_spare_fault/plant.log 2>&1 || { tail -5 $(CHECKS)/used_spare_fault/plant.log; exit 1; }
	grep '^Fault:' $(CHECKS)/used_spare_fault/plant.log
	for run in start:$(ODB) planted:$(CHECKS)/used_spare_fault/used_spare.odb; do \
	  name=$${run%%:*}; \
	  HOLD_COUNT_ONLY=1 HOLD_DB=$${run#*:} HOLD_WORK=$(CHECKS)/used_spare_fault/$$name \
	    HOLD_REPORT=$(CHECKS)/used_spare_fault/$$name.txt \
	    openroad -no_splash -no_init -threads 4 -exit scripts/hold_report.tcl > $(CHECKS)/used_spare_fault/$$name.log 2>&1 \
	    || { tail -5 $(CHECKS)/used_spare_fault/$$name.log; exit 1; }; \
	done
	grep -h '^Fault:\|^Counted:' $(CHECKS)/used_spare_fault/plant.log $(CHECKS)/used_spare_fault/start.txt \
	  $(CHECKS)/used_spare_fault/planted.txt | awk ' \
	  /^Fault:/ { moved = $$(NF - 1); planted = $$(NF - 3) + 0; faults++; next } \
	  { counts++ } \
	  counts == 1 { cells = $$4; area = $$5; holds = $$9; hold_area = $$10; spares = $$14; spare_area = $$15; used = $$19 } \
	  counts == 2 { \
	    printf "standard cells %d -> %d (%+.4f um2), spare cells %d -> %d (%+.4f um2), used spares %d -> %d, hold buffers %d -> %d, cell %.4f um2\n", \
	      cells, $$4, $$5 - area, spares, $$14, $$15 - spare_area, used, $$19, holds, $$9, moved; \
	    ok = planted == 2 && $$4 == cells + planted && $$14 == spares - planted && $$19 == used + planted && $$9 == holds \
	      && $$10 == hold_area && moved > 0 \
	      && ($$5 - area) - moved < 1e-3 && moved - ($$5 - area) < 1e-3 \
	      && (spare_area - $$15) - moved < 1e-3 && moved - (spare_area - $$15) < 1e-3 } \
	  END { if (faults != 1 || counts != 2) { print "fault used_spare: no count of both databases"; exit 1 } \
	    if (!ok) { print "fault used_spare: not counted with the function"; exit 1 } \
	    print "fault used_spare: counted with the function" }'

# Inventory of the free spares: modules complete and incomplete, free cells
# by type and the reach of each type by region, with used spares counted as
# cells of the function and no bound
spares-inventory: ODB = $(FINAL)/6_final.odb
spares-inventory:
	mkdir -p $(CHECKS)
	REACH_INVENTORY=1 REACH_DB=$(ODB) REACH_OUT=$(CHECKS)/spare_inventory.txt $(OPENROAD) scripts/spare_reach.tcl \
	  > $(CHECKS)/spare_inventory.log 2>&1; \
	status=$$?; grep -v '^\[' $(CHECKS)/spare_inventory.log | grep -v '^#'; exit $$status

# Registers whose hold capture leaves unchecked, each shown to be on no scan chain
capture-outside: ODB = $(CAPTURE_RESULTS)/6_final.odb
capture-outside:
	mkdir -p $(CHECKS)/capture_outside
	CO_DB=$(ODB) CO_WORK=$(CHECKS)/capture_outside openroad -no_splash -exit -threads 4 scripts/capture_outside.tcl \
	  > $(CHECKS)/capture_outside.log 2>&1; \
	status=$$?; grep -v '^\[' $(CHECKS)/capture_outside.log; exit $$status

# Passes when the check fails on the last register of chain 1, planted in the exception
capture-outside-fault: ODB = $(CAPTURE_RESULTS)/6_final.odb
capture-outside-fault: capture-outside
	plant=$$(awk '$$1 == 1 && $$2 ~ /^[0-9]+$$/ {print $$NF}' $(CHECKS)/capture_outside.log); \
	test -n "$$plant" || { echo "fault scan_register: no register found on chain 1"; exit 1; }; \
	if CO_DB=$(ODB) CO_WORK=$(CHECKS)/capture_outside_fault CO_PLANT="$$plant" \
	  openroad -no_splash -exit -threads 4 scripts/capture_outside.tcl > $(CHECKS)/capture_outside_fault.log 2>&1; then \
	  echo "fault scan_register: not caught"; exit 1; \
	fi; \
	grep '^CAPTURE OUTSIDE FAIL registers on a chain' $(CHECKS)/capture_outside_fault.log | grep -F -q "$$plant (chain 1," \
	  || { echo "fault scan_register: failed for another reason"; grep -v '^\[' $(CHECKS)/capture_outside_fault.log; exit 1; }; \
	echo "fault scan_register: caught"; grep '^CAPTURE OUTSIDE FAIL' $(CHECKS)/capture_outside_fault.log

# Placed timing by clock at both corners, cell counts by unit and a picture
place-report: place
	mkdir -p $(REPORTS)
	REPORT=$(abspath $(REPORTS))/placed.txt IMAGE=$(abspath $(REPORTS))/placement.png QT_QPA_PLATFORM=offscreen \
	  $(ORFS) run RUN_SCRIPT=scripts/placed_report.tcl OR_ARGS=-gui
	cat $(REPORTS)/placed.txt

# CI: synthesis through placement, the early sign-off of every mode and the
# floorplan check.
# Detailed placement is included, because keep-outs, taps and the supply pins'
# reach to the rails are judged only on cells that stand on rows.
ci-flow: place
	signoff run $(RELEASE_CONFIG) --early $(RESULTS)/3_place.odb
	$(MAKE) --no-print-directory check-floorplan ODB=$(RESULTS)/3_place.odb

ODB ?= $(RESULTS)/3_place.odb
FLOW_SETTINGS = MIN_ROUTING_LAYER=$$($(ORFS) print-MIN_ROUTING_LAYER | sed -n 's/^MIN_ROUTING_LAYER: //p') \
  MAX_ROUTING_LAYER=$$($(ORFS) print-MAX_ROUTING_LAYER | sed -n 's/^MAX_ROUTING_LAYER: //p')

SYNTH_ODB ?= $(RESULTS)/1_synth.odb
check-floorplan:
	$(FLOW_SETTINGS) ODB=$(ODB) SYNTH_ODB=$(SYNTH_ODB) $(OPENROAD) scripts/check_floorplan.tcl

# Passes when the floorplan check catches each planted fault in a copy of the database
check-floorplan-fault:
	mkdir -p build/flow/fault
	for fault in macro_orientation pin_side scan_clock; do \
	  ODB=$(ODB) FAULT=$$fault OUT=build/flow/fault/$$fault.odb $(OPENROAD) scripts/floorplan_fault.tcl || exit 1; \
	  if $(FLOW_SETTINGS) ODB=build/flow/fault/$$fault.odb SYNTH_ODB=$(RESULTS)/1_synth.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl > build/flow/fault/$$fault.log 2>&1; then \
	    echo "fault $$fault: not caught"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$fault" build/flow/fault/$$fault.log || { echo "fault $$fault: failed for another reason"; cat build/flow/fault/$$fault.log; exit 1; }; \
	  echo "fault $$fault: caught"; grep "^FAIL $$fault" build/flow/fault/$$fault.log; \
	done

model:
	$(MAKE) -C model model

bench:
	signoff run $(RELEASE_CONFIG) --only lock,design,bench

# Continuous integration: the bench of the sign-off configuration that is
# handed off, with coverage and mutants, then the flow through placement
# with the early sign-off and the floorplan check
ci:
	signoff run $(RELEASE_CONFIG) --only lock,design,bench,coverage,mutants
	$(MAKE) --no-print-directory ci-flow
