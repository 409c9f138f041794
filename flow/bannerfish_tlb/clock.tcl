# ============================================================================
# clock.tcl : bannerfish_tlb clock tree settings
# ============================================================================

# The platform estimates clock wires at 51 ohm/um, but the tree is routed on
# M4 to M7; M5's 19 ohm/um lets CTS size a shallower tree.
set_wire_rc -clock -layer M5

# The slices come off the tree while it is built. On one macro tree with
# the clock gates, the builder balanced the gates to the slices' insertion
# delay, so the gated flops came out 200 ps after the slices' own flops.
# slice_clock.tcl hangs each slice on the finished tree at the tap whose
# arrival is the top's register latency less the slice's insertion delay.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tlb_slice"} {
        continue
    }
    set iterm [$inst findITerm clk_core]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    utl::info FLW 60 "[$inst getName] taken off clk_core for the tree"
}
