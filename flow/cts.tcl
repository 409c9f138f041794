# ============================================================================
# cts.tcl : port budgets against the built tree, then repair
# ============================================================================

# The SDC is read again with the tree in place, so that at_mean_arrival
# gives each port delay its reference pin. ORFS has unset SDC_FILE by now.
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# Spare flops back on leaves of working flops
source scripts/spare_cells.tcl
spare_clock_leaves clk_core

estimate_parasitics -placement
repair_timing_helper
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
