# Flow constraints: the functional mode with test_mode and scan_en left free

source constraints/clocks.sdc
source constraints/environment.sdc
source constraints/interfaces.sdc
source constraints/crossings.sdc
