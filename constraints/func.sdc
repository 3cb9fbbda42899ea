# Functional mode, in ps and fF

source constraints/clocks.sdc

# The clock muxes pass the functional clocks, and the scan registers capture
# their functional inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc
source constraints/interfaces.sdc
source constraints/crossings.sdc
