# Scan capture mode, in ps and fF
#
# One pulse of clk_scan with scan_en low captures each register's functional
# input. Every tree runs from clk_scan as in shift, and every path is timed as
# a synchronous path between the domains' clocks, crossings included (Remap
# engine specification, Scan capture).

create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 38 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# Every clock mux selects clk_scan. scan_en is left free: the tester moves it
# between shift and capture, and its change is timed below.
set_case_analysis 1 [get_ports test_mode]

source constraints/environment.sdc

# Domain clocks
# The trees of shift: each multiplexer output carries a clock of its own, so
# that each domain's ports are timed against the mean arrival at its own
# registers. All five come from clk_scan, so paths between them are timed
# like any path of one clock, with the arrival differences of the trees.
foreach domain {core h0 h1 h2 h3} {
  create_generated_clock -name scan_$domain -combinational -source [get_ports clk_scan] \
    [get_pins u_clk_mux_$domain.u_cell/Y]
}
set_clock_uncertainty -setup 38 [get_clocks scan_*]
set_clock_uncertainty -hold 8 [get_clocks scan_*]

# Tester
# Every pin changes within the tester cycle's first 2.5 ns after its domain's
# mean arrival, as in shift: the outputs are measured before the capture pulse
# and the inputs stand still from the end of load to the start of unload.
source /opt/signoff/sdc.tcl
foreach domain {core h0 h1 h2 h3} {
  if {$domain eq "core"} {
    set chains {0 1 2 3}
    set inputs [get_ports -filter "direction == input" {cmd_* m_axi_*}]
    set outputs [get_ports -filter "direction == output" {cmd_* m_axi_*}]
    lappend inputs [get_ports rst_core_n]
  } else {
    set head [string index $domain 1]
    set chains [list [expr {4 + $head}]]
    set inputs [get_ports -filter "direction == input" h${head}_*]
    set outputs [get_ports -filter "direction == output" h${head}_*]
    lappend inputs [get_ports rst_h${head}_n]
  }
  foreach chain $chains {
    lappend inputs [get_ports "scan_in\[$chain\]"]
    lappend outputs [get_ports "scan_out\[$chain\]"]
  }
  set tester [at_mean_arrival scan_$domain]
  set_input_delay {*}$tester -max 2500 $inputs
  set_input_delay {*}$tester -min 0 $inputs
  set_output_delay {*}$tester -max 2500 $outputs
  set_output_delay {*}$tester -min 0 $outputs
}

# Scan enable
# The tester moves scan_en only inside a window from 1.0 to 4.0 ns after the
# core's mean clock arrival, away from the rising edge (0 and 10 ns) and the
# falling edge (5 ns) of clk_scan (Remap engine integration notes, Scan test).
# Its fall before the capture pulse and its rise after it are timed at every
# scan-enable and clock-gate pin, in every domain.
set tester [at_mean_arrival scan_core]
set_input_delay {*}$tester -max 4000 [get_ports scan_en]
set_input_delay {*}$tester -min 1000 [get_ports scan_en]

# Resets
# The reset synchronizers are bypassed in test mode, so the reset pins reach
# ordinary registers directly. The tester holds them still through load,
# capture and unload, so their delay is bounded by one scan cycle and their
# hold is not checked, as in shift.
set resets [get_ports {rst_core_n rst_h*_n}]
set scan_period [get_property [get_clocks clk_scan] period]
set_max_delay $scan_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Registers outside the scan chains
# The synchronizer stages and the reset synchronizers are plain flip-flops
# without a scan input, so no pattern loads them and the pattern generator
# treats them as unknown. With one capture pulse, what they capture is never
# shifted out or seen at an output before the next load, so their hold is not
# checked in capture. Their setup stays timed at 10 ns. The query takes every
# edge-triggered register without a scan input; scripts/capture_outside.tcl
# shows on the netlist that none of them is in a chain.
set outside {}
foreach register [all_registers -edge_triggered -cells] {
  set master [get_lib_cells -of_objects $register]
  if {[get_property $master is_memory]} continue
  if {[llength [get_pins -quiet [get_full_name $register]/SI]] == 0} {
    lappend outside $register
  }
}
set_false_path -hold -to $outside
