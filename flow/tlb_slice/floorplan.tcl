# ============================================================================
# floorplan.tcl : tlb_slice scan replacement after the floorplan
# ============================================================================

source scripts/scan_replace.tcl
scan_replace
