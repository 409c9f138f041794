# ============================================================================
# floorplan.tcl : bannerfish_tlb scan replacement after the floorplan
# ============================================================================

source scripts/scan_replace.tcl
scan_replace
