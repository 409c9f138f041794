# ============================================================================
# func.sdc : tlb_slice functional mode
# ============================================================================

set core_period 888.8
set scan_case   0

source constraints/tlb_slice/common.sdc
