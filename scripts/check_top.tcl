# ============================================================================
# check_top.tcl : top-level floorplan targets, sourced by check_floorplan
# ============================================================================

set width  [expr {$die_xmax - $die_xmin}]
set height [expr {$die_ymax - $die_ymin}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

if {abs($width / $height - 2.0) > 0.01} {
    fail [format "die is %.2f x %.2f um, not 2:1" $width $height]
} else {
    pass [format "die %.2f x %.2f um" $width $height]
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

set keep_x [expr {$die_xmin + 0.4 * $width}]
set keep_y [expr {$die_ymin + 0.5 * $height}]
set found 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {abs([dbu_um [$box xMin]] - ($keep_x - 12.5)) < 0.05 && abs([dbu_um [$box yMin]] - ($keep_y - 12.5)) < 0.05
        && abs([dbu_um [$box xMax]] - ($keep_x + 12.5)) < 0.05 && abs([dbu_um [$box yMax]] - ($keep_y + 12.5)) < 0.05} {
        set found 1
    }
}
if {!$found} {
    fail "no 25 um placement blockage centred at $keep_x $keep_y"
}
set layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {abs([dbu_um [$box xMin]] - ($keep_x - 12.5)) < 0.05 && abs([dbu_um [$box yMin]] - ($keep_y - 12.5)) < 0.05} {
        lappend layers [[$box getTechLayer] getName]
    }
}
foreach layer {M1 M2 M3 M4 M5} {
    if {$layer ni $layers} {
        fail "keep-out has no $layer routing obstruction"
    }
}
set inside 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[dbu_um [$box xMax]] > $keep_x - 12.5 && [dbu_um [$box xMin]] < $keep_x + 12.5
        && [dbu_um [$box yMax]] > $keep_y - 12.5 && [dbu_um [$box yMin]] < $keep_y + 12.5} {
        incr inside
    }
}
if {$inside > 0} {
    fail "$inside cells inside the keep-out"
} else {
    pass "keep-out at [format %.2f $keep_x] [format %.2f $keep_y] is empty"
}

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# Each slice's pin group must face the spine at the end nearest the hub
set before [llength $failures]
set hub_x [expr {$die_xmin + 0.5 * $width}]
set rows {}
foreach inst $macros {
    set box [$inst getBBox]
    set xmin [dbu_um [$box xMin]]
    set xmax [dbu_um [$box xMax]]
    set ymin [dbu_um [$box yMin]]
    set ymax [dbu_um [$box yMax]]
    set south [expr {$ymax < $keep_y}]
    set orient [$inst getOrient]
    # pins at the north-east corner in R0
    set pins_north [expr {$orient in {R0 MY}}]
    set pins_east  [expr {$orient in {R0 MX}}]
    set centre [expr {($xmin + $xmax) / 2}]
    set hub_east [expr {$hub_x > $centre}]
    if {$pins_north != $south || $pins_east != $hub_east} {
        fail "[$inst getName] at $orient faces away from the spine or the hub"
    }
    dict lappend rows $south [list $xmin $xmax [$inst getName]]
}
set widest 0.0
dict for {south entries} $rows {
    if {[llength $entries] != 4} {
        fail "[llength $entries] slices in the [expr {$south ? {south} : {north}}] row, not 4"
    }
    set entries [lsort -real -index 0 $entries]
    for {set i 1} {$i < [llength $entries]} {incr i} {
        set gap [expr {[lindex $entries $i 0] - [lindex $entries [expr {$i - 1}] 1]}]
        set widest [expr {max($widest, $gap)}]
        if {$gap > 12.0} {
            fail [format "channel of %.2f um before %s" $gap [lindex $entries $i 2]]
        }
    }
}
if {[dict size $rows] != 2} {
    fail "slices stand in [dict size $rows] rows, not 2"
}
if {[llength $failures] == $before} {
    pass [format "slice orientations, two rows of four, widest channel %.2f um" $widest]
}
