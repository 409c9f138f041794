# ============================================================================
# func.sdc : bannerfish_tlb functional mode
# ============================================================================

set core_period            888.8
set walk_period            1250
set core_setup_uncertainty 27
set max_crossing           888.8
set scan_case              0

source constraints/bannerfish_tlb/common.sdc
