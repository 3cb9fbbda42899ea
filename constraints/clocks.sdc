# Functional clocks, in ps

create_clock -name clk_core -period 1176 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

foreach head {0 1 2 3} {
  create_clock -name clk_h$head -period 1250 [get_ports clk_h$head]
}
set_clock_uncertainty -setup 38 [get_clocks clk_h*]
set_clock_uncertainty -hold 8 [get_clocks clk_h*]
