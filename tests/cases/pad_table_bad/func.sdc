source constraints/clocks.sdc

# MODE
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The port budgets of constraints/interfaces.sdc are left out, so the DS3 data pins have no input delay.
source constraints/electrical.sdc
