# ============================================================================
# place.tcl : tlb_slice spares and scan chains after global placement
# ============================================================================

source flow/common.tcl
source scripts/spare_cells.tcl
source scripts/scan_stitch.tcl

spare_cells 0.022 clk_core L
scan_stitch {{clk_core 4}}

global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
