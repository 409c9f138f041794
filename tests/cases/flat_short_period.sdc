# ============================================================================
# flat_short_period.sdc : bad functional constraints at a 450 ps core period
# ============================================================================

# Half the real core period, so scripts/flat_timing.tcl must report a
# negative setup slack through the slice pins.
set core_period            450
set walk_period            1250
set core_setup_uncertainty 27
set max_crossing           450
set scan_case              0

source constraints/bannerfish_tlb/common.sdc
