# Each check script once on a good case and once on a bad one, from the project root:
#   make -f tests/cases/checks.mk checks-cases

CASES := tests/cases
CASE_BUILD := build/checks/cases
OPENROAD := openroad -exit -no_init -threads 2
LAYOUT_SDC := CHECK_SDC_FUNC=$(CASES)/layout/func.sdc CHECK_SDC_SHIFT=$(CASES)/layout/shift.sdc CHECK_CLOCKS_SHIFT=clk_scan

.PHONY: checks-cases cases-scan cases-reset-x cases-clock cases-area cases-cones bench-faults

checks-cases: cases-scan cases-reset-x cases-clock cases-area

# Scan shift: a gate without its test enable fails in simulation, a cut chain in the trace
cases-scan:
	mkdir -p $(CASE_BUILD)
	scripts/scan_shift.sh $(CASES)/scan_shift/good.v $(CASE_BUILD)/scan_good > $(CASE_BUILD)/scan_good.log
	! scripts/scan_shift.sh $(CASES)/scan_shift/broken_gate.v $(CASE_BUILD)/scan_broken_gate > $(CASE_BUILD)/scan_broken_gate.log
	grep -q '^    2 .*FAIL from cycle' $(CASE_BUILD)/scan_broken_gate.log
	! scripts/scan_shift.sh $(CASES)/scan_shift/broken_chain.v $(CASE_BUILD)/scan_broken_chain > $(CASE_BUILD)/scan_broken_chain.log
	grep -q '^TRACE FAIL chain 6' $(CASE_BUILD)/scan_broken_chain.log

# Reset: a register left out of the reset drives cmd_out_last
cases-reset-x:
	mkdir -p $(CASE_BUILD)
	scripts/reset_x_check.sh $(CASES)/reset_x/good.v $(CASE_BUILD)/reset_x_good > $(CASE_BUILD)/reset_x_good.log
	! scripts/reset_x_check.sh $(CASES)/reset_x/unreset.v $(CASE_BUILD)/reset_x_unreset > $(CASE_BUILD)/reset_x_unreset.log
	grep -q '^cmd_out_last .* x (first unknown' $(CASE_BUILD)/reset_x_unreset.log

# Layout case: one design, four databases
$(CASE_BUILD)/layout/small_netlist.v: $(CASES)/layout/small.v $(CASES)/layout/synth.tcl
	mkdir -p $(CASE_BUILD)/layout
	CASE_WORK=$(CASE_BUILD)/layout yosys -q -c $(CASES)/layout/synth.tcl > $(CASE_BUILD)/layout/synth.log

$(CASE_BUILD)/layout/%.odb: $(CASE_BUILD)/layout/small_netlist.v $(CASES)/layout/build.tcl $(CASES)/layout/func.sdc
	CASE_WORK=$(CASE_BUILD)/layout CASE_VARIANT=$* $(OPENROAD) $(CASES)/layout/build.tcl > $(CASE_BUILD)/layout/build_$*.log

# Clock report: eight buffers ahead of one head register
cases-clock: $(CASE_BUILD)/layout/good.odb $(CASE_BUILD)/layout/skewed.odb
	CHECK_DB=$(CASE_BUILD)/layout/good.odb $(LAYOUT_SDC) CHECK_CLOCKS_FUNC="clk_core clk_h0" \
	  CHECK_WORK=$(CASE_BUILD)/clock_good $(OPENROAD) scripts/clock_report.tcl > $(CASE_BUILD)/clock_good.log
	! CHECK_DB=$(CASE_BUILD)/layout/skewed.odb $(LAYOUT_SDC) CHECK_CLOCKS_FUNC="clk_core clk_h0" \
	  CHECK_WORK=$(CASE_BUILD)/clock_skewed $(OPENROAD) scripts/clock_report.tcl > $(CASE_BUILD)/clock_skewed.log
	grep -q '^miss: func SS clk_h0: skew' $(CASE_BUILD)/clock_skewed.log

# Area report: hold repair at a 150 ps margin, and most cells in SLVT
cases-area: $(CASE_BUILD)/layout/good.odb $(CASE_BUILD)/layout/hold.odb $(CASE_BUILD)/layout/slvt.odb
	CHECK_DB=$(CASE_BUILD)/layout/good.odb $(LAYOUT_SDC) CHECK_LOGS=$(CASE_BUILD)/layout/build_good.log \
	  CHECK_WORK=$(CASE_BUILD)/area_good $(OPENROAD) scripts/area_report.tcl > $(CASE_BUILD)/area_good.log
	! CHECK_DB=$(CASE_BUILD)/layout/hold.odb $(LAYOUT_SDC) CHECK_LOGS=$(CASE_BUILD)/layout/build_hold.log \
	  CHECK_WORK=$(CASE_BUILD)/area_hold $(OPENROAD) scripts/area_report.tcl > $(CASE_BUILD)/area_hold.log
	grep -q '^miss: hold buffers are' $(CASE_BUILD)/area_hold.log
	! CHECK_DB=$(CASE_BUILD)/layout/slvt.odb $(LAYOUT_SDC) CHECK_LOGS=$(CASE_BUILD)/layout/build_slvt.log \
	  CHECK_WORK=$(CASE_BUILD)/area_slvt $(OPENROAD) scripts/area_report.tcl > $(CASE_BUILD)/area_slvt.log
	grep -q '^miss: SLVT share' $(CASE_BUILD)/area_slvt.log

# Bench: each planted RTL fault in $(CASES)/faults must fail its run, which
# passes on the unchanged RTL
bench-faults:
	scripts/bench_faults.sh $(CASE_BUILD)/bench_faults

# Release 1.2 cone matcher: a cut taken from 64 samples matches nets of 1.1
# that are not equivalent, and the check on fresh samples must refuse it.
# Needs 1.1's synthesis and final netlist and the patched copy's synthesis.
FLOW_HOME ?= /opt/orfs/flow
CONES_HOLD := --hold "u_cmd.opcode[7:0]=0x02" --hold "u_cmd.register_address[15:0]=0x0021"
CONES_INPUTS := build/flow/results/asap7/rme/base/1_2_yosys.v build/flow/results/asap7/rme/error_log_synth/1_2_yosys.v \
  build/flow/results/asap7/rme/eco/6_final.v
cases-cones:
	mkdir -p $(CASE_BUILD)
	! python3 scripts/error_log_cones.py $(CONES_INPUTS) $(CASE_BUILD)/cones_few.txt $(CASE_BUILD)/cones_few.v \
	  $(CONES_HOLD) --samples 64 $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_*.lib* > $(CASE_BUILD)/cones_few.log 2>&1
	grep -q 'on fresh values the cut gives' $(CASE_BUILD)/cones_few.log
