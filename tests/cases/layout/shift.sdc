# Shift mode of the layout case, in ps

create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_input_delay -clock clk_scan 100 [get_ports {core_in* head_in*}]
set_output_delay -clock clk_scan 100 [get_ports {core_out* head_out*}]
