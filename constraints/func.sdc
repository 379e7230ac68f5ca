source constraints/clocks.sdc

# MODE
# test_mode low selects the functional clocks and the reset synchronisers.
set_case_analysis 0 [get_ports test_mode]
# scan_en low keeps the scan flops on their functional inputs and the clock gates on their enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/electrical.sdc
source constraints/interfaces.sdc
source constraints/crossings.sdc
source constraints/scan_idle.sdc
