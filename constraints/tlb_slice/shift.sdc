# ============================================================================
# shift.sdc : tlb_slice scan shift mode
# ============================================================================

set core_period 10000
set scan_case   1

source constraints/tlb_slice/common.sdc
