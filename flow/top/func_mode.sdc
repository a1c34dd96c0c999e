# pimc_top functional mode settings

# Hold scan_en low, so that every scan flop takes its functional input and every clock gate
# follows its own enable. The flow leaves it free so that shift paths get hold repair.
set_case_analysis 0 [get_ports scan_en]
