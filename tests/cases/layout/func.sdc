# Functional mode of the layout case, in ps

create_clock -name clk_core -period 1176 [get_ports clk_core]
create_clock -name clk_h0 -period 1250 [get_ports clk_h0]
set_clock_uncertainty -hold 8 [all_clocks]
set_clock_groups -asynchronous -group clk_core -group clk_h0
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock clk_core 100 [get_ports core_in*]
set_output_delay -clock clk_core 100 [get_ports core_out*]
set_input_delay -clock clk_h0 100 [get_ports head_in*]
set_output_delay -clock clk_h0 100 [get_ports head_out*]
