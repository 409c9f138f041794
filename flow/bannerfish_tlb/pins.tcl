# ============================================================================
# pins.tcl : bannerfish_tlb pins by edge
# ============================================================================

source flow/common.tcl

lassign [die_box] die_xmin die_ymin die_xmax die_ymax
set width [expr {$die_xmax - $die_xmin}]

# Client pins south and walk pins north, both centred on the hub east of
# the keep-out, test pins west across the spine.
set hub_x [expr {$die_xmin + 0.5 * $width}]

proc pins_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

# Client and walk pins are on M7 alone, since their wires run north or
# south over a slice row on M7, where nothing can jog east or west. A pin
# under one of the grid's M7 strap pairs therefore has no straight way up,
# so the columns of the straps (with one track beside each) are excluded
# from the pin slots. The straps take about a third of each 5.4 um pitch,
# and pins stand at least two tracks apart, so a group gets four M7
# tracks (0.064 um) a pin.
proc group_length {names} {
    return [expr {4 * [llength $names] * 0.064}]
}

proc strap_columns {layer_name margin} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set columns {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getDY] < [$box getDX]} {
                    continue
                }
                lappend columns [list [expr {[dbu_um [$box xMin]] - $margin}] [expr {[dbu_um [$box xMax]] + $margin}]]
            }
        }
    }
    return [lsort -unique -real -index 0 $columns]
}

set south [pins_matching {client* clk_core rst_core_n}]
set north [pins_matching {walk_* clk_walk rst_walk_n}]
set west  [pins_matching {test_mode scan_*}]

set half [expr {[group_length $south] / 2}]
set_io_pin_constraint -region bottom:[expr {$hub_x - $half}]-[expr {$hub_x + $half}] -pin_names $south
set half [expr {[group_length $north] / 2}]
set_io_pin_constraint -region top:[expr {$hub_x - $half}]-[expr {$hub_x + $half}] -pin_names $north
set centre [expr {($die_ymin + $die_ymax) / 2}]
set_io_pin_constraint -region left:[expr {$centre - 10}]-[expr {$centre + 10}] -pin_names $west
utl::info FLW 44 "pins: [llength $south] south, [llength $north] north, [llength $west] west"

set excluded {}
foreach column [strap_columns M7 0.064] {
    lassign $column xmin xmax
    foreach edge {bottom top} {
        lappend excluded -exclude $edge:$xmin-$xmax
    }
}
set ::env(PLACE_PINS_ARGS) [concat -min_distance 2 -min_distance_in_tracks $excluded]
utl::info FLW 45 "pins: [expr {[llength $excluded] / 4}] M7 strap columns excluded on the north and south edges"
