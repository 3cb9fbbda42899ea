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
# has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk DONT_USE_CELLS='$(DONT_USE)'
STAGE := scripts/flow_stage.sh
OPENROAD := openroad -no_splash -threads 8 -exit

CONSTRAINTS := flow/rme.sdc constraints/clocks.sdc constraints/environment.sdc constraints/interfaces.sdc constraints/crossings.sdc

.PHONY: synth floorplan global-place place place-report ci-flow check-floorplan check-floorplan-fault model bench ci

synth:
	$(STAGE) synth $(sort $(wildcard rtl/*.v)) config:Design config:Synthesis "text:$(DONT_USE)" -- \
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth

floorplan: synth
	$(STAGE) floorplan stage:synth config:Floorplan $(CONSTRAINTS) \
	  flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl -- \
	  $(ORFS) do-floorplan

global-place: floorplan
	$(STAGE) global-place stage:floorplan config:Placement flow/scan_stitch.tcl flow/pins.tcl -- \
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: global-place
	$(STAGE) place stage:global-place config:Legalization flow/supplies.tcl -- \
	  $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Placed timing by clock at both corners, cell counts by unit and a picture
place-report: place
	mkdir -p $(REPORTS)
	REPORT=$(abspath $(REPORTS))/placed.txt IMAGE=$(abspath $(REPORTS))/placement.png QT_QPA_PLATFORM=offscreen \
	  $(ORFS) run RUN_SCRIPT=scripts/placed_report.tcl OR_ARGS=-gui
	cat $(REPORTS)/placed.txt

# CI: synthesis through placement, the early sign-off and the floorplan check.
# Detailed placement is included, because keep-outs, taps and the supply pins'
# reach to the rails are judged only on cells that stand on rows.
ci-flow: place
	signoff run signoff/rme.toml --early $(RESULTS)/3_place.odb
	$(MAKE) --no-print-directory check-floorplan ODB=$(RESULTS)/3_place.odb

ODB ?= $(RESULTS)/3_place.odb
FLOW_SETTINGS = MIN_ROUTING_LAYER=$$($(ORFS) print-MIN_ROUTING_LAYER | sed -n 's/^MIN_ROUTING_LAYER: //p') \
  MAX_ROUTING_LAYER=$$($(ORFS) print-MAX_ROUTING_LAYER | sed -n 's/^MAX_ROUTING_LAYER: //p')

check-floorplan:
	$(FLOW_SETTINGS) ODB=$(ODB) SYNTH_ODB=$(RESULTS)/1_synth.odb $(OPENROAD) scripts/check_floorplan.tcl

# Passes when the floorplan check catches each planted fault in a copy of the database
check-floorplan-fault:
	mkdir -p build/flow/fault
	for fault in macro_orientation pin_side; do \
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

# Continuous integration: the bench with its mutants, then the flow through global placement
ci:
	signoff run signoff/rme.toml --only lock,design,bench,mutants
	$(MAKE) --no-print-directory ci-flow
