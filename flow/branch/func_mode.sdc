# Branch partition, functional mode settings

# Hold the scan controls at their functional values. The flow leaves them free so that shift paths get hold repair.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
