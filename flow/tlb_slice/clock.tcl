# ============================================================================
# clock.tcl : tlb_slice clock tree settings
# ============================================================================

# The platform estimates clock wires at 51 ohm/um, but the tree is routed on
# M4 to M6; M5's 19 ohm/um lets CTS size a shallower tree.
set_wire_rc -clock -layer M5
