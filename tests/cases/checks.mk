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

# Release 1.2 patch builder: the new register r takes a & b, and 1.1's net
# (a & b) | (x == 40'hA5C3960FE1) agrees with it on every sample. Forced as
# the cut, it must fail the proof, which passes on the copied cone; proposed
# by simulation, the proof must reject it and the cone be copied instead.
FLOW_HOME ?= /opt/orfs/flow
CONES_CASE := $(CASES)/cones/old.v $(CASES)/cones/new.v $(CASES)/cones/final.v
CONES_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_*.lib*
cases-cones:
	mkdir -p $(CASE_BUILD)
	python3 scripts/error_log_cones.py $(CONES_CASE) $(CASE_BUILD)/cones_good.txt $(CASE_BUILD)/cones_good.v \
	  $(CONES_LIBERTY) > $(CASE_BUILD)/cones_good.log 2>&1
	grep -q 'against the new netlist .*: equivalent' $(CASE_BUILD)/cones_good.log
	! python3 scripts/error_log_cones.py $(CONES_CASE) $(CASE_BUILD)/cones_joined.txt $(CASE_BUILD)/cones_joined.v \
	  --join a_and_b=joined $(CONES_LIBERTY) > $(CASE_BUILD)/cones_joined.log 2>&1
	grep -q 'joined nets a_and_b and joined agree on' $(CASE_BUILD)/cones_joined.log
	grep -q 'not proven equal to the new one at r_q$$' $(CASE_BUILD)/cones_joined.log
	python3 scripts/error_log_cones.py $(CONES_CASE) $(CASE_BUILD)/cones_signal.txt $(CASE_BUILD)/cones_signal.v \
	  --join-signal joined $(CONES_LIBERTY) > $(CASE_BUILD)/cones_signal.log 2>&1
	grep -q 'the proof rejects the proposed joins (a_and_b)' $(CASE_BUILD)/cones_signal.log
	! grep -q 'joined_or' $(CASE_BUILD)/cones_signal.txt
