# ============================================================================
# check_targets.tcl : SLVT share, spare cells and keep-out shapes
# ============================================================================

# Run as openroad -exit scripts/check_targets.tcl with BLOCK and ODB set.
# It exits 1 on any miss.

source flow/common.tcl

set block_name $::env(BLOCK)
set failures   {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL: $message"
}

proc pass {message} {
    puts "pass: $message"
}

if {$block_name ni {tlb_slice bannerfish_tlb}} {
    fail "no targets for $block_name"
    exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {[$block getName] ne $block_name} {
    fail "the database holds [$block getName], not $block_name"
    exit 1
}
lassign [core_box] core_xmin core_ymin core_xmax core_ymax
lassign [die_box]  die_xmin  die_ymin  die_xmax  die_ymax

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------

# Standard cells are the CORE masters with signal pins, so ties count and
# taps, fillers and decaps do not.
proc has_signals {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 1
        }
    }
    return 0
}

set cells      {}
set slvt       0
set cells_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || ![has_signals $master]} {
        continue
    }
    lappend cells $inst
    set cells_area [expr {$cells_area + [dbu_um [$master getWidth]] * [dbu_um [$master getHeight]]}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
if {[llength $cells] == 0} {
    fail "no standard cells"
} else {
    set share [expr {100.0 * $slvt / [llength $cells]}]
    if {$share > 32.0} {
        fail [format "SLVT is %.1f %% of %d cells, above 32 %%" $share [llength $cells]]
    } else {
        pass [format "SLVT %.1f %% of %d cells" $share [llength $cells]]
    }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Clusters are named spare_INDEX_KIND by spare_cells.tcl. Their area counts
# against every standard cell, spares included, and the tie is not a spare.
set kinds {nand nor inv ao21 oa21 mux oa22 flop}
set clusters {}
set spare_area 0.0
foreach inst $cells {
    if {![regexp {^spare_([0-9]+)_([a-z0-9]+)$} [$inst getName] -> index kind]} {
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend clusters $index [list $kind [dbu_um $x] [dbu_um $y] $inst]
    if {$kind ne "tie"} {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [dbu_um [$master getWidth]] * [dbu_um [$master getHeight]]}]
    }
}
set spare_share [expr {$cells_area > 0 ? 100.0 * $spare_area / $cells_area : 0.0}]
if {$spare_share < 2.0} {
    fail [format "spares are %.2f %% of %.1f um2 of standard cells, below 2 %%" $spare_share $cells_area]
} else {
    pass [format "spares %.2f %% of %.1f um2 of standard cells in %d clusters" $spare_share $cells_area [dict size $clusters]]
}

# Every cluster holds each kind, and its flop shares a clock leaf with
# working flops. check_floorplan.tcl finds the flop on a scan chain.
set incomplete 0
set detached   0
set sites      {}
dict for {index members} $clusters {
    set found [lsort -unique [lmap member $members { lindex $member 0 }]]
    foreach kind $kinds {
        if {$kind ni $found} {
            incr incomplete
            if {$incomplete <= 5} {
                puts "  cluster $index has no $kind"
            }
        }
    }
    foreach member $members {
        lassign $member kind x y inst
        if {$kind eq "tie"} {
            lappend sites [list $x $y]
        }
        if {$kind ne "flop"} {
            continue
        }
        set clock [[$inst findITerm CLK] getNet]
        set working 0
        if {$clock ne "NULL"} {
            foreach iterm [$clock getITerms] {
                set other [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "CLK" && ![string match spare_* [$other getName]]
                    && [regexp {^SDFH|^DFF} [[$other getMaster] getName]]} {
                    set working 1
                    break
                }
            }
        }
        if {!$working} {
            incr detached
            if {$detached <= 5} {
                puts "  [$inst getName] is on a clock net without working flops"
            }
        }
    }
}
if {$incomplete > 0} {
    fail "$incomplete spare kinds missing from their clusters"
}
if {$detached > 0} {
    fail "$detached spare flops are not on a clock leaf of working flops"
}

# Spread: every logic cell lies within one pitch of a cluster, where the
# pitch is that of a square grid of as many clusters over the free core.
# Buffers and inverters are left out, since the repeaters and port buffers
# in channels and edge strips hold no logic that a change would touch.
set free_area [expr {($core_xmax - $core_xmin) * ($core_ymax - $core_ymin)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set free_area [expr {$free_area - [dbu_um [$box getDX]] * [dbu_um [$box getDY]]}]
    }
}
if {[llength $sites] == 0} {
    fail "no spare clusters"
} else {
    set pitch [expr {sqrt($free_area / [llength $sites])}]
    set bins {}
    foreach site $sites {
        lassign $site x y
        dict lappend bins [list [expr {int(floor($x / $pitch))}] [expr {int(floor($y / $pitch))}]] $site
    }
    set farthest 0.0
    set far_cell ""
    set beyond   0
    foreach inst $cells {
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set x [dbu_um $x]
        set y [dbu_um $y]
        set column [expr {int(floor($x / $pitch))}]
        set row    [expr {int(floor($y / $pitch))}]
        set nearest 1e9
        for {set dx -1} {$dx <= 1} {incr dx} {
            for {set dy -1} {$dy <= 1} {incr dy} {
                set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
                if {![dict exists $bins $key]} {
                    continue
                }
                foreach site [dict get $bins $key] {
                    lassign $site sx sy
                    set distance [expr {hypot($x - $sx, $y - $sy)}]
                    if {$distance < $nearest} {
                        set nearest $distance
                    }
                }
            }
        }
        if {$nearest > $pitch} {
            foreach site $sites {
                lassign $site sx sy
                set nearest [expr {min($nearest, hypot($x - $sx, $y - $sy))}]
            }
        }
        if {$nearest > $pitch} {
            incr beyond
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set far_cell [$inst getName]
        }
    }
    if {$farthest > $pitch} {
        fail [format "%d logic cells lie farther than the pitch of %.1f um from a spare cluster, %s at %.1f um" \
            $beyond $pitch $far_cell $farthest]
    } else {
        pass [format "every logic cell within %.1f um of a spare cluster, pitch %.1f um" $farthest $pitch]
    }
}


# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

# The monitor's square: no cells and no shape on M1 to M5, supply and signal
# wires and vias alike
if {$block_name eq "bannerfish_tlb"} {
    set width  [expr {$die_xmax - $die_xmin}]
    set height [expr {$die_ymax - $die_ymin}]
    set keep_xmin [um [expr {$die_xmin + 0.4 * $width - 12.5}]]
    set keep_ymin [um [expr {$die_ymin + 0.5 * $height - 12.5}]]
    set keep_xmax [expr {$keep_xmin + [um 25.0]}]
    set keep_ymax [expr {$keep_ymin + [um 25.0]}]
    set low_metal {M1 M2 M3 M4 M5}

    proc in_keep_out {xmin ymin xmax ymax} {
        global keep_xmin keep_ymin keep_xmax keep_ymax
        return [expr {$xmax > $keep_xmin && $xmin < $keep_xmax && $ymax > $keep_ymin && $ymin < $keep_ymax}]
    }

    set cells_inside 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[in_keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            incr cells_inside
            if {$cells_inside <= 5} {
                puts "  [$inst getName] stands in the keep-out"
            }
        }
    }

    # {layer net} of every shape found inside
    set shapes {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    lassign [$box getViaXY] x y
                    foreach part [$via getBoxes] {
                        if {[in_keep_out [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                                 [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]} {
                            lappend shapes [list [[$part getTechLayer] getName] [$net getName]]
                        }
                    }
                } elseif {[in_keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                    lappend shapes [list [[$box getTechLayer] getName] [$net getName]]
                }
            }
        }

        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set paths [odb::dbWirePathItr]
        set path  [odb::dbWirePath]
        set step  [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $step]} {
                set shape [$step cget -shape]
                if {![in_keep_out [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                    continue
                }
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                        lappend shapes [list [$layer getName] [$net getName]]
                    }
                } else {
                    lappend shapes [list [[$shape getTechLayer] getName] [$net getName]]
                }
            }
        }
    }

    set offending {}
    foreach entry $shapes {
        lassign $entry layer net
        if {$layer in $low_metal} {
            dict lappend offending $layer $net
        }
    }
    if {$cells_inside > 0} {
        fail "$cells_inside cells in the keep-out"
    }
    dict for {layer nets} $offending {
        fail "[llength $nets] $layer shapes in the keep-out, on [lrange [lsort -unique $nets] 0 4]"
    }
    if {$cells_inside == 0 && [dict size $offending] == 0} {
        pass [format "keep-out at %.2f %.2f um holds no cell and no M1 to M5 shape (%d shapes above M5)" \
            [dbu_um [expr {($keep_xmin + $keep_xmax) / 2}]] [dbu_um [expr {($keep_ymin + $keep_ymax) / 2}]] [llength $shapes]]
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures] > 0} {
    puts "check_targets: $block_name FAILED ([llength $failures] findings)"
    exit 1
}
puts "check_targets: $block_name passed"
