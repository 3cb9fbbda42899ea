# Drivers, loads and derates shared by every mode, in ps and fF

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The memories have a typical view only, so their own delays take twice the derate.
foreach memory [get_lib_cells -filter "is_memory" */*] {
  set_timing_derate -early -cell_delay 0.90 $memory
  set_timing_derate -late -cell_delay 1.10 $memory
}
