# ============================================================================
# place.tcl : bannerfish_tlb spares and scan chains after placement
# ============================================================================

source flow/common.tcl
source scripts/spare_cells.tcl
source scripts/scan_stitch.tcl
source flow/bannerfish_tlb/spare_gaps.tcl
source flow/bannerfish_tlb/scan_order.tcl

# The edge bands served global placement only. The detailed placer takes a
# blockage with a density limit as a full one (DPL-0004 on the taps in it).
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# Spares stand in the spine, outside the keep-out and the soft bands
set keep_outs {}
foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [dbu_um [$box xMin]] [dbu_um [$box yMin]] [dbu_um [$box xMax]] [dbu_um [$box yMax]]]
}

# Above 2 %, since the tree and its hold buffers add about a tenth to the
# cell area after the spares are placed
spare_cells 0.026 clk_core L $keep_outs
spare_fill_gaps clk_core L 0.9

scan_stitch {{clk_core 2} {clk_walk 1}}
scan_order_west 0
scan_order_west 1

global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
