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
SLOTS_DIR := build/signoff/slots
STAGE := scripts/flow_stage.sh
OPENROAD := openroad -no_splash -threads 8 -exit

CONSTRAINTS := flow/rme.sdc constraints/clocks.sdc constraints/environment.sdc constraints/interfaces.sdc constraints/crossings.sdc

.PHONY: used-spare-fault spares-inventory ecc-priority-tree ecc-priority-synth ecc-priority ecc-priority-run ecc-priority-plan held-wires-fault ecc-priority-views ecc-priority-picture ecc-priority-faults signoff-ecc-priority ecc-priority-checks spares-views spares-picture spares-checks hold-report-fault spare-clock-fault exceptions-report-fault spares-reach spares-reach-fault signoff-rme signoff-error-log signoff-capture signoff-spares spares spares-run spares-plan capture capture-run capture-outside capture-outside-fault capture-paths capture-checks capture-views capture-picture error-log-tree error-log-synth error-log error-log-run error-log-views error-log-signoff error-log-checks error-log-faults error-log-paths error-log-picture error-log-bench area-growth exceptions-report synth floorplan global-place place cts global-route route eco eco-run finish views views-check own-checks bumps signoff place-report ci-flow check-floorplan check-floorplan-fault model bench ci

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

# ECO on the routed database for the last setup, hold, slew and load misses,
# written as a flow variant of its own (build/flow/results/asap7/rme/eco) with
# its own final database and GDS. Sign-off, the views and the own checks read
# that database.
ECO_RESULTS := build/flow/results/asap7/rme/eco
FINAL := $(ECO_RESULTS)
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

# Release 1.2: the ECC error address register as a functional ECO on 1.1's
# final database. The patches of eco/ are applied to a copy of the RTL, bench,
# model and scripts (build/error_log), the copy is synthesized with the
# project's synthesis settings, and the ECO stage inserts into 1.1's routed
# database the new registers' cones, cut at registers, and a select in front
# of each decoder register that the read changes, sizes them before routing,
# then repairs timing with the timing ECO's script (changes routed from a
# global route of the nets without wires) and writes its own final database
# and GDS (build/flow/results/asap7/rme/error_log).
ERROR_LOG := build/error_log
ERROR_LOG_SYNTH := build/flow/results/asap7/rme/error_log_synth
ERROR_LOG_RESULTS := build/flow/results/asap7/rme/error_log
ERROR_LOG_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_*.lib*
# Half of the simulation samples that match the two netlists hold the
# decoder's packet registers at a CFG_READ of 0x0021, so that the new read
# term shows.
ERROR_LOG_HOLD := --hold "u_cmd.opcode[7:0]=0x02" --hold "u_cmd.register_address[15:0]=0x0021"

error-log-tree:
	scripts/error_log_tree.sh $(ERROR_LOG)

error-log-synth: error-log-tree
	$(STAGE) error-log-synth $(sort $(wildcard rtl/*.v)) eco/rtl.patch config:Design config:Synthesis \
	  "text:$(DONT_USE_SYNTH)" -- \
	  $(ORFS_SYNTH) FLOW_VARIANT=error_log_synth VERILOG_FILES="$$(ls $(ERROR_LOG)/rtl/*.v | sort | tr '\n' ' ')" \
	  do-yosys-canonicalize do-yosys do-1_synth

error-log: eco error-log-synth
	$(STAGE) error-log stage:eco stage:error-log-synth flow/error_log.tcl scripts/error_log_cones.py \
	  scripts/error_log_changes.tcl flow/eco.tcl flow/free_sites.tcl \
	  flow/final.tcl config:ECO config:Finishing "text:$(DONT_USE)" constraints/func.sdc constraints/shift.sdc -- \
	  $(MAKE) --no-print-directory error-log-run

error-log-run:
	mkdir -p $(ERROR_LOG_RESULTS)
	rm -f $(ERROR_LOG_RESULTS)/*
	python3 scripts/error_log_cones.py $(RESULTS)/1_2_yosys.v $(ERROR_LOG_SYNTH)/1_2_yosys.v $(ECO_RESULTS)/6_final.v \
	  $(ERROR_LOG_RESULTS)/cones.txt $(ERROR_LOG_RESULTS)/1_eco_synth.v $(ERROR_LOG_HOLD) --state u_cmd.state --reset core_reset_n --join-signal core_reset_n \
	  --dont-use '$(DONT_USE) $(DONT_USE_SYNTH)' $(ERROR_LOG_LIBERTY)
	ERROR_LOG_START=$(ECO_RESULTS)/6_final.odb ERROR_LOG_SPEF=$(ECO_RESULTS)/6_final.spef \
	  ERROR_LOG_CONES=$(ERROR_LOG_RESULTS)/cones.txt ERROR_LOG_GUIDES=$(RESULTS)/route.guide \
	  $(ORFS) FLOW_VARIANT=error_log run RUN_SCRIPT=flow/error_log.tcl RUN_LOG_NAME_STEM=5_3_error_log
	ECO_ROUTE_UNWIRED=1 $(ORFS) FLOW_VARIANT=error_log run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(ORFS) FLOW_VARIANT=error_log do-6_final.sdc do-6_report do-gds
	test -f $(ERROR_LOG_RESULTS)/6_final.gds
	START=$(ECO_RESULTS)/6_final.odb FINAL=$(ERROR_LOG_RESULTS)/6_final.odb OUT=$(ERROR_LOG_RESULTS)/error_log_changes.txt \
	  $(OPENROAD) scripts/error_log_changes.tcl

# Release 1.3: scan capture timed at every corner, as an ECO on release 1.2's
# final database (flow variant capture). The capture stage times capture at
# FF, TT and SS, puts a delay cell on the branch of each crossing that misses
# hold, where only the crossing's paths pass, and routes the new nets from a
# global route of the nets without wires; the timing ECO's script then
# repairs in func, shift and capture. RTL, bench and the databases of 1.1 and
# 1.2 are unchanged.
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

# Release 1.4: spare modules for later metal-only changes, as an ECO on
# release 1.3's final database (flow variant spares). The modules go on free
# sites in staggered rows inside each unit region, with every input tied and
# no cell of 1.3 moved; the tie nets and the held nets over the spares are
# routed from a global route of the nets without wires, and the timing ECO's
# script then checks func, shift and capture and puts the fill back.
SPARES_VARIANT ?= spares
SPARES_RESULTS = build/flow/results/asap7/rme/$(SPARES_VARIANT)
spares: capture
	$(STAGE) spares stage:capture flow/spares.tcl flow/spare_regions.tcl flow/eco.tcl flow/free_sites.tcl flow/final.tcl \
	  config:ECO config:Finishing "text:$(DONT_USE)" constraints/func.sdc constraints/shift.sdc constraints/capture.sdc -- \
	  $(MAKE) --no-print-directory spares-run; \
	status=$$?; mkdir -p $(SLOTS_DIR); touch $(SLOTS_DIR)/wide; exit $$status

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

# The modules placed on release 1.3's final database without routing, with
# the plan file (counts by region, reach by type, nets to route)
SPARES_PLAN_VARIANT ?= spares_plan
SPARES_PLAN_RESULTS = build/flow/results/asap7/rme/$(SPARES_PLAN_VARIANT)
spares-plan:
	mkdir -p $(SPARES_PLAN_RESULTS)
	rm -f $(SPARES_PLAN_RESULTS)/*
	SPARES_PLAN=1 SPARES_START=$(CAPTURE_RESULTS)/6_final.odb \
	  $(ORFS) FLOW_VARIANT=$(SPARES_PLAN_VARIANT) run RUN_SCRIPT=flow/spares.tcl RUN_LOG_NAME_STEM=5_3_spares
	cat $(SPARES_PLAN_RESULTS)/spares_plan.txt | grep -v '^held '

# Release 1.5: the ECC record priority and ID revision 0x02 as a metal-only
# change on release 1.4's final database (flow variant ecc_priority). The
# release 1.5 copy (build/ecc_priority) takes release 1.2's patches and the
# patch set of eco/ecc_priority, which the release 1.2 copy never reads. The
# plan finds the nets of each term by query and proof on release 1.4's
# netlist, picks free spares and proves the change against the copy's
# synthesis; the stage connects the spares, routes the plan's nets with
# every other wire held, times three modes at three corners and writes the
# GDS. No cell is added, removed, moved or resized.
ECC_PRIORITY := build/ecc_priority
ECC_PRIORITY_SYNTH := build/flow/results/asap7/rme/ecc_priority_synth
ECC_PRIORITY_VARIANT ?= ecc_priority
ECC_PRIORITY_RESULTS = build/flow/results/asap7/rme/$(ECC_PRIORITY_VARIANT)
ecc-priority-tree:
	scripts/error_log_tree.sh $(ECC_PRIORITY) eco/ecc_priority

ecc-priority-synth: ecc-priority-tree
	$(STAGE) ecc-priority-synth $(sort $(wildcard rtl/*.v)) eco/rtl.patch $(sort $(wildcard eco/ecc_priority/rtl*.patch)) \
	  config:Design config:Synthesis "text:$(DONT_USE_SYNTH)" -- \
	  $(ORFS_SYNTH) FLOW_VARIANT=ecc_priority_synth VERILOG_FILES="$$(ls $(ECC_PRIORITY)/rtl/*.v | sort | tr '\n' ' ')" \
	  do-yosys-canonicalize do-yosys do-1_synth

ecc-priority: spares ecc-priority-synth
	$(STAGE) ecc-priority stage:spares stage:ecc-priority-synth flow/ecc_priority.tcl flow/spares.tcl flow/eco.tcl \
	  scripts/ecc_priority_plan.py scripts/ecc_priority_plan.tcl scripts/held_wires.py scripts/error_log_cones.py flow/final.tcl \
	  config:ECO config:Finishing "text:$(DONT_USE)" constraints/func.sdc constraints/shift.sdc constraints/capture.sdc -- \
	  $(MAKE) --no-print-directory ecc-priority-run

ecc-priority-run: ecc-priority-plan
	ECC_PRIORITY_START=$(SPARES_RESULTS)/6_final.odb ECC_PRIORITY_PLAN=$(ECC_PRIORITY_RESULTS)/ecc_priority_plan.txt \
	  $(ORFS) FLOW_VARIANT=$(ECC_PRIORITY_VARIANT) run RUN_SCRIPT=flow/ecc_priority.tcl RUN_LOG_NAME_STEM=5_3_ecc_priority
	$(ORFS) FLOW_VARIANT=$(ECC_PRIORITY_VARIANT) do-6_final.sdc do-6_report do-gds
	test -f $(ECC_PRIORITY_RESULTS)/6_final.gds
	python3 scripts/held_wires.py $(SPARES_RESULTS)/6_final.def $(ECC_PRIORITY_RESULTS)/6_final.def \
	  $(ECC_PRIORITY_RESULTS)/held_nets.txt $(ECC_PRIORITY_RESULTS)/ecc_priority_plan.txt $(ECC_PRIORITY_RESULTS)/held_wires.txt
	START=$(SPARES_RESULTS)/6_final.odb FINAL=$(ECC_PRIORITY_RESULTS)/6_final.odb OUT=$(ECC_PRIORITY_RESULTS)/ecc_priority_changes.txt \
	  $(OPENROAD) scripts/error_log_changes.tcl

# The plan on release 1.4's final database, before the stage routes it
ecc-priority-plan:
	mkdir -p $(ECC_PRIORITY_RESULTS)
	rm -f $(ECC_PRIORITY_RESULTS)/*
	python3 scripts/ecc_priority_plan.py --start $(SPARES_RESULTS) --synth $(ECC_PRIORITY_SYNTH) \
	  --eco-synth $(ERROR_LOG_RESULTS)/1_eco_synth.v --out $(ECC_PRIORITY_RESULTS)

# Passes when the held-wire comparison fails on release 1.5's DEF with one
# clock net's first segment moved by a unit
held-wires-fault:
	mkdir -p $(CHECKS)
	net=$$(awk '$$1 == "clock" {print $$2; exit}' $(ECC_PRIORITY_RESULTS)/held_nets.txt); \
	if python3 scripts/held_wires.py $(SPARES_RESULTS)/6_final.def $(ECC_PRIORITY_RESULTS)/6_final.def \
	  $(ECC_PRIORITY_RESULTS)/held_nets.txt $(ECC_PRIORITY_RESULTS)/ecc_priority_plan.txt $(CHECKS)/held_wires_fault.txt \
	  --plant $$net > $(CHECKS)/held_wires_fault.log 2>&1; then \
	  echo "fault held_clock_net: not caught"; exit 1; \
	fi; \
	grep -q "^held clock $$net differs" $(CHECKS)/held_wires_fault.log \
	  || { echo "fault held_clock_net: failed for another reason"; cat $(CHECKS)/held_wires_fault.log; exit 1; }; \
	echo "fault held_clock_net: caught"; grep '^HELD WIRES' $(CHECKS)/held_wires_fault.log

# Release 1.5's views, picture and the copy's bench against its planted faults
ecc-priority-views:
	$(MAKE) --no-print-directory views VIEWS_FINAL=$(ECC_PRIORITY_RESULTS) VIEWS=build/views/ecc_priority VIEWS_MODES="func shift capture"

ecc-priority-picture:
	mkdir -p build/reports
	openroad -python -exit scripts/layout_picture.py $(ECC_PRIORITY_RESULTS)/6_final.odb \
	  build/reports/ecc_priority.png 900 $(SPARES_RESULTS)/6_final.odb 2>&1 | grep -v '^\[WARNING ORD-0039\]' \
	  | tee build/reports/ecc_priority_picture.txt
	grep -q '^wrote ' build/reports/ecc_priority_picture.txt

ecc-priority-faults: ecc-priority-tree
	mkdir -p build/checks/ecc_priority
	test -n "$$(ls eco/ecc_priority/faults/*.patch)"
	cd $(ECC_PRIORITY) && scripts/bench_faults.sh $(abspath build/checks/ecc_priority/bench_faults) \
	  > $(abspath build/checks/ecc_priority/bench_faults.log) 2>&1; \
	  status=$$?; tail -14 $(abspath build/checks/ecc_priority/bench_faults.log); exit $$status

# Reach of the spares: every cell of the function within 15 um of a spare of
# each type in its own region
spares-reach: ODB = $(SPARES_RESULTS)/6_final.odb
spares-reach:
	mkdir -p $(CHECKS)
	REACH_DB=$(ODB) REACH_OUT=$(CHECKS)/spare_reach.txt $(OPENROAD) scripts/spare_reach.tcl \
	  > $(CHECKS)/spare_reach.log 2>&1; \
	status=$$?; grep -v '^\[' $(CHECKS)/spare_reach.log | grep -v '^#'; exit $$status

# Passes when the reach check fails with the spares of one region left out
spares-reach-fault: ODB = $(SPARES_RESULTS)/6_final.odb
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
# would. They come from release 1.1's database until release 1.2's ECO
# database is signed off (VIEWS_FINAL=$(ERROR_LOG_RESULTS) for that one).
VIEWS ?= build/views
VIEWS_FINAL ?= $(ECO_RESULTS)
VIEWS_MODES ?= func shift
VIEWS_OPENROAD := openroad -no_splash -threads 4 -exit
VIEWS_STA := sta -no_splash -threads 4 -exit
views: eco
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

# Release 1.2's picture: the ECO's final database with the cells that it added
# (magenta) and resized (cyan) against 1.1's final database, counts by unit
error-log-picture:
	mkdir -p build/reports
	openroad -python -exit scripts/layout_picture.py $(ERROR_LOG_RESULTS)/6_final.odb \
	  build/reports/error_log.png 900 $(ECO_RESULTS)/6_final.odb 2>&1 | grep -v '^\[WARNING ORD-0039\]' \
	  | tee build/reports/error_log_picture.txt
	grep -q '^wrote ' build/reports/error_log_picture.txt

# Release 1.2's views, from the ECO's final database
error-log-views:
	$(MAKE) --no-print-directory views VIEWS_FINAL=$(ERROR_LOG_RESULTS) VIEWS=build/views/error_log

# Release 1.3's views, from the capture ECO's final database, with the
# capture SDC at every corner
capture-views:
	$(MAKE) --no-print-directory views VIEWS_FINAL=$(CAPTURE_RESULTS) VIEWS=build/views/capture VIEWS_MODES="func shift capture"

# Release 1.4's views, from the spares ECO's final database, in three modes
spares-views:
	$(MAKE) --no-print-directory views VIEWS_FINAL=$(SPARES_RESULTS) VIEWS=build/views/spares VIEWS_MODES="func shift capture"

# Release 1.4's picture: the spares against release 1.3's final database
spares-picture:
	mkdir -p build/reports
	openroad -python -exit scripts/layout_picture.py $(SPARES_RESULTS)/6_final.odb \
	  build/reports/spares.png 900 $(CAPTURE_RESULTS)/6_final.odb 2>&1 | grep -v '^\[WARNING ORD-0039\]' \
	  | tee build/reports/spares_picture.txt
	grep -q '^wrote ' build/reports/spares_picture.txt

# Release 1.3's picture: the cells that the capture ECO added against release
# 1.2's final database
capture-picture:
	mkdir -p build/reports
	openroad -python -exit scripts/layout_picture.py $(CAPTURE_RESULTS)/6_final.odb \
	  build/reports/capture.png 900 $(ERROR_LOG_RESULTS)/6_final.odb 2>&1 | grep -v '^\[WARNING ORD-0039\]' \
	  | tee build/reports/capture_picture.txt
	grep -q '^wrote ' build/reports/capture_picture.txt

# Slack by path class in one mode at one corner, with every endpoint under
# CP_MARGIN_PS listed: release 1.2's database and sign-off's parasitics of it
# by default, ODB and SPEF_DIR for another
CAPTURE_PATHS ?= build/checks/capture/paths
capture-paths: ODB = $(ERROR_LOG_RESULTS)/6_final.odb
capture-paths: SPEF_DIR = build/signoff/rme_error_log/parasitics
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
# its declared class, on the latest release's final database with the SS
# parasitics of its sign-off. The script runs two modes at a time with two
# threads each.
EXCEPTIONS_FINAL ?= $(SPARES_RESULTS)
EXCEPTIONS_SIGNOFF ?= build/signoff/rme_spares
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
SIGNOFF_OUT ?= build/signoff/rme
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

# The whole sign-off: every check of signoff in each configuration's modes at
# every corner, then the project's own checks on its database, for releases
# 1.1 to 1.5 in turn. Each configuration's sign-off and own checks run beside
# the later releases' ECO stages, and a configuration is signed off even when
# a later stage fails. A sign-off becomes ready only once its stage has
# ended, and with a make job for each configuration the next stage never
# waits behind sign-offs (in a run with three job slots, release 1.4's stage
# waited 24 minutes). Only one sign-off runs until the spares stage has
# ended, and SIGNOFF_SLOTS after: a sign-off with its children peaks at
# about 14.5 GB and that stage's detailed route at 22 GB, and the route was
# killed for lack of memory beside four sign-offs. A release run passes
# SIGNOFF_FLAGS=--release. The flow's own make runs one goal at a time and
# stops at the first failure whatever the calling make's options.
SIGNOFF_CORES ?= 3
SIGNOFF_SLOTS ?= 2
SIGNOFF_FLAGS ?=
signoff: eco bumps
	rm -f $(SLOTS_DIR)/wide
	$(MAKE) --no-print-directory -k -j 5 signoff-rme signoff-error-log signoff-capture signoff-spares signoff-ecc-priority

# Sign-off of configuration $(1), then its own checks ($(2)), in a sign-off slot
define signoff_job
scripts/signoff_slot.sh $(SIGNOFF_SLOTS) $(SLOTS_DIR) sh -c '\
  status=0; \
  signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) $(1) || status=1; \
  $(MAKE) --no-print-directory $(2) || status=1; \
  exit $$status'
endef

signoff-rme: eco bumps
	+$(call signoff_job,signoff/rme.toml,own-checks)

signoff-error-log: error-log bumps
	+$(call signoff_job,signoff/rme_error_log.toml,error-log-checks)

signoff-capture: capture bumps
	+$(call signoff_job,signoff/rme_capture.toml,capture-checks)

signoff-spares: spares bumps
	+$(call signoff_job,signoff/rme_spares.toml,spares-checks)

signoff-ecc-priority: ecc-priority bumps
	+$(call signoff_job,signoff/rme_ecc_priority.toml,ecc-priority-checks)

# The own checks on the release 1.3 database, in three modes, and the
# registers that capture's hold exception names, shown outside the chains
capture-checks:
	status=0; \
	$(MAKE) --no-print-directory own-checks FINAL=$(CAPTURE_RESULTS) SIGNOFF_OUT=build/signoff/rme_capture \
	  SYNTH_ODB=$(ERROR_LOG_SYNTH)/1_synth.odb CHECKS=build/checks/capture HOLD_MODES="func shift capture" || status=1; \
	$(MAKE) --no-print-directory capture-outside-fault ODB=$(CAPTURE_RESULTS)/6_final.odb CHECKS=build/checks/capture || status=1; \
	exit $$status

# The own checks on the release 1.4 database in three modes, capture's
# registers outside the chains, the spares' reach and the exceptions report,
# each with its planted fault
SPARES_CHECKS ?= build/checks/spares
spares-checks:
	status=0; \
	$(MAKE) --no-print-directory own-checks FINAL=$(SPARES_RESULTS) SIGNOFF_OUT=build/signoff/rme_spares \
	  SYNTH_ODB=$(ERROR_LOG_SYNTH)/1_synth.odb CHECKS=$(SPARES_CHECKS) HOLD_MODES="func shift capture" || status=1; \
	$(MAKE) --no-print-directory capture-outside-fault ODB=$(SPARES_RESULTS)/6_final.odb CHECKS=$(SPARES_CHECKS) || status=1; \
	$(MAKE) --no-print-directory hold-report-fault ODB=$(SPARES_RESULTS)/6_final.odb \
	  HOLD_PARASITICS=build/signoff/rme_spares/parasitics CHECKS=$(SPARES_CHECKS) || status=1; \
	$(MAKE) --no-print-directory spare-clock-fault ODB=$(SPARES_RESULTS)/6_final.odb CHECKS=$(SPARES_CHECKS) || status=1; \
	$(MAKE) --no-print-directory spares-reach-fault CHECKS=$(SPARES_CHECKS) || status=1; \
	$(MAKE) --no-print-directory exceptions-report-fault EXCEPTIONS_WORK=$(SPARES_CHECKS)/exceptions || status=1; \
	exit $$status

# The own checks on the release 1.5 database in three modes (the hold report
# one line longer for the used spares), the spare inventory, the held wires
# and the copy's bench against its planted faults, each planted fault of
# release 1.4 again on this database
ECC_PRIORITY_CHECKS ?= build/checks/ecc_priority
ecc-priority-checks:
	status=0; \
	$(MAKE) --no-print-directory own-checks FINAL=$(ECC_PRIORITY_RESULTS) SIGNOFF_OUT=build/signoff/rme_ecc_priority \
	  SYNTH_ODB=$(ECC_PRIORITY_SYNTH)/1_synth.odb CHECKS=$(ECC_PRIORITY_CHECKS) HOLD_MODES="func shift capture" \
	  HOLD_LINES=17 || status=1; \
	$(MAKE) --no-print-directory capture-outside-fault ODB=$(ECC_PRIORITY_RESULTS)/6_final.odb CHECKS=$(ECC_PRIORITY_CHECKS) || status=1; \
	$(MAKE) --no-print-directory hold-report-fault ODB=$(ECC_PRIORITY_RESULTS)/6_final.odb \
	  HOLD_PARASITICS=build/signoff/rme_ecc_priority/parasitics CHECKS=$(ECC_PRIORITY_CHECKS) || status=1; \
	$(MAKE) --no-print-directory used-spare-fault ODB=$(ECC_PRIORITY_RESULTS)/6_final.odb CHECKS=$(ECC_PRIORITY_CHECKS) || status=1; \
	$(MAKE) --no-print-directory spare-clock-fault ODB=$(ECC_PRIORITY_RESULTS)/6_final.odb \
	  SYNTH_ODB=$(ECC_PRIORITY_SYNTH)/1_synth.odb CHECKS=$(ECC_PRIORITY_CHECKS) || status=1; \
	$(MAKE) --no-print-directory spares-inventory ODB=$(ECC_PRIORITY_RESULTS)/6_final.odb CHECKS=$(ECC_PRIORITY_CHECKS) || status=1; \
	$(MAKE) --no-print-directory exceptions-report-fault EXCEPTIONS_FINAL=$(ECC_PRIORITY_RESULTS) \
	  EXCEPTIONS_SIGNOFF=build/signoff/rme_ecc_priority EXCEPTIONS_WORK=$(ECC_PRIORITY_CHECKS)/exceptions || status=1; \
	$(MAKE) --no-print-directory held-wires-fault CHECKS=$(ECC_PRIORITY_CHECKS) || status=1; \
	$(MAKE) --no-print-directory ecc-priority-faults || status=1; \
	exit $$status

# Passes when the hold report, on a copy of the database with a capture delay
# cell and a spare planted (placed, unconnected), counts exactly the delay
# cell as one hold buffer more and leaves the spare out of the standard
# cells, and the copy still times in func on the database's parasitics
hold-report-fault: ODB = $(CAPTURE_RESULTS)/6_final.odb
hold-report-fault: HOLD_PARASITICS = build/signoff/rme_capture/parasitics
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
spare-clock-fault: ODB = $(SPARES_RESULTS)/6_final.odb
spare-clock-fault: SYNTH_ODB = $(ERROR_LOG_SYNTH)/1_synth.odb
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
used-spare-fault: ODB = $(SPARES_RESULTS)/6_final.odb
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
spares-inventory: ODB = $(SPARES_RESULTS)/6_final.odb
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

# The own checks on the release 1.2 database, and the copy's bench against
# its planted faults
error-log-checks:
	status=0; \
	$(MAKE) --no-print-directory own-checks FINAL=$(ERROR_LOG_RESULTS) SIGNOFF_OUT=build/signoff/rme_error_log \
	  SYNTH_ODB=$(ERROR_LOG_SYNTH)/1_synth.odb CHECKS=build/checks/error_log || status=1; \
	$(MAKE) --no-print-directory error-log-faults || status=1; \
	exit $$status

error-log-faults: error-log-tree
	mkdir -p build/checks/error_log
	test -n "$$(ls eco/faults/*.patch)"
	cd $(ERROR_LOG) && scripts/bench_faults.sh $(abspath build/checks/error_log/bench_faults) \
	  > $(abspath build/checks/error_log/bench_faults.log) 2>&1; \
	  status=$$?; tail -12 $(abspath build/checks/error_log/bench_faults.log); exit $$status

# Worst slack by path class of the release 1.2 insertion, in one mode at one
# corner. ODB, SPEF (placement estimates without it), MODE and CORNER choose
# the run. The kit's settings are read from the flow, whose sub-make must not
# see this run's CORNER.
ERROR_LOG_PATHS ?= build/checks/error_log/paths
error-log-paths: ODB = $(ERROR_LOG_RESULTS)/6_final.odb
error-log-paths: MODE ?= func
error-log-paths: CORNER ?= SS
error-log-paths:
	mkdir -p $(ERROR_LOG_PATHS)
	$(foreach name,WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES BC_NLDM_LIB_FILES ADDITIONAL_LIBS PLATFORM_DIR, \
	  $(name)="$$(MAKEFLAGS= $(ORFS) print-$(name) | sed -n 's/^$(name): //p')") \
	  OBJECTS_DIR=$(ERROR_LOG_PATHS) ODB=$(ODB) SPEF=$(SPEF) MODE=$(MODE) CORNER=$(CORNER) \
	  OUT=$(ERROR_LOG_PATHS)/$(MODE)_$(CORNER).txt openroad -no_splash -exit -threads 4 scripts/error_log_paths.tcl \
	  > $(ERROR_LOG_PATHS)/$(MODE)_$(CORNER).log 2>&1; \
	status=$$?; \
	cat $(ERROR_LOG_PATHS)/$(MODE)_$(CORNER).txt 2>/dev/null || tail -20 $(ERROR_LOG_PATHS)/$(MODE)_$(CORNER).log; \
	exit $$status

# Placed timing by clock at both corners, cell counts by unit and a picture
place-report: place
	mkdir -p $(REPORTS)
	REPORT=$(abspath $(REPORTS))/placed.txt IMAGE=$(abspath $(REPORTS))/placement.png QT_QPA_PLATFORM=offscreen \
	  $(ORFS) run RUN_SCRIPT=scripts/placed_report.tcl OR_ARGS=-gui
	cat $(REPORTS)/placed.txt

# CI: synthesis through placement, the early sign-off of every mode (capture
# in release 1.3's configuration) and the floorplan check.
# Detailed placement is included, because keep-outs, taps and the supply pins'
# reach to the rails are judged only on cells that stand on rows.
ci-flow: place
	signoff run signoff/rme.toml --early $(RESULTS)/3_place.odb
	$(MAKE) --no-print-directory error-log-tree
	signoff run signoff/rme_capture.toml --early $(RESULTS)/3_place.odb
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
	signoff run signoff/rme.toml --only lock,design,bench

# Continuous integration: the bench with its mutants, the release 1.2 copy's
# bench, then the flow through global placement. The copy's coverage and
# mutants run in make signoff, to keep CI near 20 minutes.
ci:
	signoff run signoff/rme.toml --only lock,design,bench,coverage,mutants
	$(MAKE) --no-print-directory error-log-tree
	signoff run signoff/rme_error_log.toml --only lock,design,bench
	$(MAKE) --no-print-directory -f tests/cases/checks.mk cases-cones
	$(MAKE) --no-print-directory ci-flow
