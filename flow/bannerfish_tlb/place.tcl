# ============================================================================
# place.tcl : bannerfish_tlb spares, grant gates and scan chains
# ============================================================================

source flow/common.tcl
source scripts/spare_cells.tcl
source scripts/scan_stitch.tcl
source flow/bannerfish_tlb/spare_gaps.tcl
source flow/bannerfish_tlb/scan_order.tcl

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

# Walk grant gates at their slices' pins
# wr_lookahead leaves a slice and wr_grant returns to it in one cycle, so
# the gate that joins them stands just outside the slice's pin group, on
# the spine side. Detailed placement legalizes it there.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    if {![regexp {^u_walk_arbiter\.g_grant\\?\[(\d)\\?\]\.u_select/} [$inst getName] -> index]} {
        continue
    }
    set slice [$block findInst u_slice$index]
    set pin [[$slice findITerm wr_grant] getBBox]
    set slice_box [$slice getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$slice_box yMin] < [[$block getDieArea] yMax] / 2} {
        set y [expr {[$slice_box yMax] + 1000}]
    } else {
        set y [expr {[$slice_box yMin] - 1000 - [[$inst getMaster] getHeight]}]
    }
    $inst setLocation $x $y
    incr moved
}
if {$moved < 8} {
    utl::error FLW 75 "only $moved walk grant gates found"
}
utl::info FLW 76 "$moved walk grant gates placed at their slices' pins"

scan_stitch {{clk_core 2} {clk_walk 1}}
scan_order_west 0
scan_order_west 1

global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
