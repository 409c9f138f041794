# ============================================================================
# blockages.tcl : bannerfish_tlb spine and keep-out blockages
# ============================================================================

# Made after macro placement, whose area check would count the blocked rows
# as missing room.

source flow/common.tcl

set block [ord::get_db_block]
lassign [die_box] die_xmin die_ymin die_xmax die_ymax
set width  [expr {$die_xmax - $die_xmin}]
set height [expr {$die_ymax - $die_ymin}]

# The spine lies between the two rows of slices
set spine_ymin $die_ymin
set spine_ymax $die_ymax
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[dbu_um [$box yMax]] < $height / 2} {
            set spine_ymin [expr {max($spine_ymin, [dbu_um [$box yMax]])}]
        } else {
            set spine_ymax [expr {min($spine_ymax, [dbu_um [$box yMin]])}]
        }
    }
}

# ----------------------------------------------------------------------------
# Spine
# ----------------------------------------------------------------------------

# The top's cells stand in the spine between the rows. Soft blockages keep
# global placement out of the channels and edge strips beside the slices,
# where port buffers and repeaters may still be legalised.
foreach {ymin ymax} [list $die_ymin $spine_ymin $spine_ymax $die_ymax] {
    set band [odb::dbBlockage_create $block [um $die_xmin] [um $ymin] [um $die_xmax] [um $ymax]]
    $band setSoft
}
utl::info FLW 42 "spine from $spine_ymin to $spine_ymax um"

# Edge bands
# The slices' pins face the spine, and the client and walk trunks come down
# from M7 along its edges. With the spine's cells at full density there,
# global routing overflowed in the first 25 um above the south row, so the
# bands take cells at 30 % of their area.
set band 15.0
foreach {ymin ymax} [list $spine_ymin [expr {$spine_ymin + $band}] [expr {$spine_ymax - $band}] $spine_ymax] {
    set edge [odb::dbBlockage_create $block [um $die_xmin] [um $ymin] [um $die_xmax] [um $ymax]]
    $edge setMaxDensity 30.0
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

# 25 x 25 um for the SoC's thermal and process monitor, centred on the
# centreline 40 % of the width from the west edge: no cells, no M1 to M5.
set keep_out 25.0
set keep_x [expr {$die_xmin + 0.4 * $width - $keep_out / 2}]
set keep_y [expr {$die_ymin + 0.5 * $height - $keep_out / 2}]
set keep_box [list [um $keep_x] [um $keep_y] [um [expr {$keep_x + $keep_out}]] [um [expr {$keep_y + $keep_out}]]]

odb::dbBlockage_create $block {*}$keep_box
foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keep_box
}

# Rows through the keep-out are split at its edges, since tapcell ignores
# blockages and would put taps inside it.
lassign $keep_box keep_xmin keep_ymin keep_xmax keep_ymax
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keep_ymin || [$box yMin] >= $keep_ymax} {
        continue
    }
    set site   [$row getSite]
    set pitch  [$site getWidth]
    set name   [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] x y
    set last   [expr {$x + [$row getSiteCount] * $pitch}]
    odb::dbRow_destroy $row
    set west [expr {($keep_xmin - $x) / $pitch}]
    if {$west > 0} {
        odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west $pitch
    }
    set east_x [expr {$x + (($keep_xmax - $x + $pitch - 1) / $pitch) * $pitch}]
    set east [expr {($last - $east_x) / $pitch}]
    if {$east > 0} {
        odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east $pitch
    }
}
utl::info FLW 43 "keep-out at $keep_x $keep_y, $keep_out um square"
