# ============================================================================
# scan_order.tcl : bannerfish_tlb core chains ordered east to west
# ============================================================================

# The top's part of each core chain starts at the last slice of its row,
# at the east end, and must end at scan_out on the west edge. The
# row-by-row order of scan_stitch ends a chain in the middle of the die, and
# at the placement of 26 Dec its last flop reached scan_out[0] 500 um away.
# The chain's own flops are stitched again here in columns of 5.4 um from
# east to west, keeping a synchroniser's two stages together.

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc scan_order_west {index} {
    set block [ord::get_db_block]
    set port "scan_out\[$index\]"
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        utl::error FLW 70 "scan_order: no port $port"
    }

    # the port's sink on the last flop's output, behind any port buffers
    set sink $bterm
    set net [$bterm getNet]
    while {1} {
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            utl::error FLW 71 "scan_order: $port has no driver"
        }
        set inst [$driver getInst]
        if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
            break
        }
        if {![regexp {^BUF} [[$inst getMaster] getName]]} {
            utl::error FLW 72 "scan_order: $port is driven by [[$inst getMaster] getName]"
        }
        set sink [$inst findITerm A]
        set net [$sink getNet]
    }
    set tail_net $net

    # the chain's own flops, from the tail back to the net that feeds them
    set members {}
    set head_net NULL
    while {1} {
        set members [linsert $members 0 $inst]
        set head_net [[$inst findITerm SI] getNet]
        set driver [scan_driver $head_net]
        if {$driver eq "NULL"} {
            break
        }
        set previous [$driver getInst]
        if {![regexp {^SDFH} [[$previous getMaster] getName]] || [[$driver getMTerm] getName] ne "QN"} {
            break
        }
        set inst $previous
    }

    # units of one flop, or both stages of a synchroniser
    set units {}
    set count [llength $members]
    for {set position 0} {$position < $count} {incr position} {
        set flop [lindex $members $position]
        set next [lindex $members [expr {$position + 1}]]
        if {$next ne "" && [string match *stage1* [$flop getName]] && [scan_next_flop $flop] eq $next} {
            lassign [$flop getLocation] x y
            lappend units [list $x $y [list $flop $next]]
            incr position
        } else {
            lassign [$flop getLocation] x y
            lappend units [list $x $y [list $flop]]
        }
    }

    # columns from east to west, up and down in turn
    set keyed {}
    foreach unit $units {
        lassign $unit x y flops
        set column [expr {int($x / 5400)}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $key $flops]
    }
    set ordered {}
    foreach entry [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered {*}[lindex $entry 2]
    }
    if {[llength $ordered] != $count} {
        utl::error FLW 73 "scan_order: chain $index has $count flops but [llength $ordered] were ordered"
    }

    # stitch again, and move the port's sink to the new last flop
    foreach flop $members {
        [$flop findITerm SI] disconnect
    }
    set previous $head_net
    foreach flop $ordered {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    if {$previous ne $tail_net} {
        $sink disconnect
        $sink connect $previous
    }

    set first [lindex $ordered 0]
    set last [lindex $ordered end]
    lassign [$first getLocation] first_x first_y
    lassign [$last getLocation] last_x last_y
    utl::info FLW 74 [format "scan_order: chain %d, %d flops from (%.1f, %.1f) to (%.1f, %.1f) um" \
        $index $count [expr {$first_x / 1000.0}] [expr {$first_y / 1000.0}] \
        [expr {$last_x / 1000.0}] [expr {$last_y / 1000.0}]]
}
