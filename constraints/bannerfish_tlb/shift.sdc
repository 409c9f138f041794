# ============================================================================
# shift.sdc : bannerfish_tlb scan shift mode
# ============================================================================

set core_period            10000
set walk_period            10000
set core_setup_uncertainty 35
set max_crossing           888.8
set scan_case              1

source constraints/bannerfish_tlb/common.sdc
