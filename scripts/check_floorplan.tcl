# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

# openroad -exit scripts/check_floorplan.tcl, with BLOCK and ODB set; exits 1
# on any miss.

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

# A make variable of the block's settings
proc setting {name} {
    global block_name
    set channel [open flow/$block_name/config.mk]
    set text [read $channel]
    close $channel
    if {![regexp -line "^export $name\\s*=\\s*(.*)$" $text -> value]} {
        return ""
    }
    return [string trim $value]
}

read_db $::env(ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
lassign [core_box] core_xmin core_ymin core_xmax core_ymax
lassign [die_box]  die_xmin  die_ymin  die_xmax  die_ymax

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set targets {
    tlb_slice {
        utilisation   {54.0 2.0}
        chains        {clk_core 4}
        top_layer     M6
        supply_layer  M6
        pin_edges     {* top}
        macro_orients {R0 MY}
    }
    bannerfish_tlb {
        utilisation   {}
        chains        {clk_core 2 clk_walk 1}
        top_layer     M7
        supply_layer  M9
        pin_edges     {client* bottom walk_* top clk_walk top rst_walk_n top
                       test_mode left scan_* left clk_core bottom rst_core_n bottom}
        macro_orients {R0 MX MY R180}
    }
}
set target [dict get $targets $block_name]

# ----------------------------------------------------------------------------
# Utilisation
# ----------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_WELLTAP BLOCK} || [$master isBlock]} {
        set cell_area [expr {$cell_area + [dbu_um [$master getWidth]] * [dbu_um [$master getHeight]]}]
    }
}
set core_area [expr {($core_xmax - $core_xmin) * ($core_ymax - $core_ymin)}]
set utilisation [expr {100.0 * $cell_area / $core_area}]
if {[llength [dict get $target utilisation]] == 2} {
    lassign [dict get $target utilisation] goal tolerance
    if {abs($utilisation - $goal) > $tolerance} {
        fail [format "utilisation %.1f %% is not %.1f +- %.1f %%" $utilisation $goal $tolerance]
    } else {
        pass [format "utilisation %.1f %%" $utilisation]
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Edge of a pin: the die side that its shape touches
proc pin_edge {bterm} {
    global die_xmin die_ymin die_xmax die_ymax
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {abs([dbu_um [$box yMax]] - $die_ymax) < 0.01} { return top }
            if {abs([dbu_um [$box yMin]] - $die_ymin) < 0.01} { return bottom }
            if {abs([dbu_um [$box xMin]] - $die_xmin) < 0.01} { return left }
            if {abs([dbu_um [$box xMax]] - $die_xmax) < 0.01} { return right }
        }
    }
    return none
}

set wrong 0
set xs {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set name [$bterm getName]
    set edge [pin_edge $bterm]
    set wanted ""
    foreach {pattern side} [dict get $target pin_edges] {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    if {$wanted ne "" && $edge ne $wanted} {
        incr wrong
        if {$wrong <= 10} {
            puts "  $name is on the $edge edge, not $wanted"
        }
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend xs [dbu_um [$box xMin]]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]} {
        fail "pin $name is on $layer, above [dict get $target top_layer]"
    }
}
if {$wrong > 0} {
    fail "$wrong pins on the wrong edge"
} else {
    pass "pin edges"
}

# The slice's pins form one group at the east end of its north edge
if {$block_name eq "tlb_slice"} {
    set xs [lsort -real $xs]
    set span [expr {[lindex $xs end] - [lindex $xs 0]}]
    if {[lindex $xs end] < $die_xmax - 5.0 || [lindex $xs 0] < $die_xmin + ($die_xmax - $die_xmin) / 3.0} {
        fail [format "pin group from %.1f to %.1f um is not at the east end" [lindex $xs 0] [lindex $xs end]]
    } else {
        pass [format "pin group from %.1f to %.1f um" [lindex $xs 0] [lindex $xs end]]
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    if {$orient ni [dict get $target macro_orients]} {
        fail "macro $name is $orient"
    }
}

if {$block_name eq "tlb_slice"} {
    # SRAMs on the south edge, each pin edge (west at R0, east at MY) clear
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {abs([dbu_um [$box yMin]] - $core_ymin) > 0.5} {
            fail "SRAM $name is not on the south edge"
        }
        if {[$inst getOrient] eq "R0"} {
            set edge [dbu_um [$box xMin]]
            set clear [list [expr {$edge - 4.0}] $edge]
        } else {
            set edge [dbu_um [$box xMax]]
            set clear [list $edge [expr {$edge + 4.0}]]
        }
        foreach other $macros {
            set obox [$other getBBox]
            if {$other ne $inst && [dbu_um [$obox xMax]] > [lindex $clear 0] + 0.01 && [dbu_um [$obox xMin]] < [lindex $clear 1] - 0.01} {
                fail "pin edge of $name faces [$other getName]"
            }
        }
    }
    if {[llength $macros] != 3} {
        fail "[llength $macros] SRAMs, not 3"
    }
}

if {$block_name eq "bannerfish_tlb"} {
    source scripts/check_top.tcl
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source scripts/scan_stitch.tcl

# SI pins, ports and slice chains that a net reaches, directly or through
# buffers that repair added: {instances ports segments}. A slice's chain k
# is passed from its scan_in[k] to its scan_out[k], since the slice's own
# check holds the chain inside it.
proc scan_reach {net} {
    set flops {}
    set ports {}
    set segments {}
    set nets [list $net]
    for {set depth 0} {$depth < 64 && [llength $nets] > 0} {incr depth} {
        set next_nets {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                lappend ports [$bterm getName]
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend flops $inst
                } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> k]} {
                    lappend segments "[$inst getName]/$k"
                    set output [[$inst findITerm "scan_out\[$k\]"] getNet]
                    if {$output ne "NULL"} {
                        lappend next_nets $output
                    }
                } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next_nets $output
                    }
                }
            }
        }
        set nets $next_nets
    }
    return [list $flops $ports $segments]
}

set on_chain {}
set on_segment {}
set index 0
foreach {clock count} [dict get $target chains] {
    for {set chain 0} {$chain < $count} {incr chain} {
        set net [$block findNet "scan_in\[$index\]"]
        set length 0
        set last ""
        set visited {}
        set ends 0
        set passed 0
        while {$net ne "NULL"} {
            lassign [scan_reach $net] successors ports segments
            foreach segment $segments {
                dict lappend on_segment $segment $index
                incr passed
            }
            if {[llength $successors] == 0 && "scan_out\[$index\]" in $ports} {
                set ends 1
            }
            if {[llength $successors] != 1 || [dict exists $visited [[lindex $successors 0] getName]]} {
                if {[llength $successors] > 1} {
                    fail "chain $index forks after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
                }
                break
            }
            set next [lindex $successors 0]
            dict set visited [$next getName] 1
            dict set on_chain [$next getName] $index
            set root [scan_clock_root [[$next findITerm CLK] getNet]]
            if {$root ne $clock} {
                fail "chain $index on $clock holds [$next getName] on $root"
            }
            set last $next
            set net [[$next findITerm QN] getNet]
            incr length
        }
        if {!$ends} {
            fail "chain $index does not end on scan_out\[$index\]"
        }
        if {$last ne "" && [string match *stage1* [$last getName]]} {
            fail "chain $index ends on the synchroniser stage [$last getName]"
        }
        if {$block_name eq "bannerfish_tlb"} {
            pass "chain $index on $clock: $length flops and $passed slice chains"
        } else {
            pass "chain $index on $clock: $length flops"
        }
        incr index
    }
}
if {[$block findNet "scan_in\[$index\]"] ne "NULL"} {
    fail "more scan inputs than the [expr {$index}] chains of the targets"
}

# Every chain of every slice is passed exactly once
set missed 0
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {![regexp {^scan_in\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> k]} {
            continue
        }
        set segment "[$inst getName]/$k"
        if {![dict exists $on_segment $segment] || [llength [dict get $on_segment $segment]] != 1} {
            incr missed
            if {$missed <= 5} {
                puts "  chain $k of [$inst getName] is on [expr {[dict exists $on_segment $segment] ? [llength [dict get $on_segment $segment]] : 0}] chains"
            }
        }
    }
}
if {$missed > 0} {
    fail "$missed slice chains are not on exactly one chain"
}

# Every flop is on a chain, but the reset synchronisers' flops, whose
# asynchronous reset comes straight from a reset port
set off_chain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master]} {
        if {![dict exists $on_chain [$inst getName]]} {
            incr off_chain
            if {$off_chain <= 10} {
                puts "  [$inst getName] is on no chain"
            }
        }
    } elseif {[regexp {^DFF|^SDFL} $master]} {
        set reset [$inst findITerm RESETN]
        set root ""
        if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
            set root [scan_clock_root [$reset getNet]]
        }
        if {![string match rst_*_n $root]} {
            incr off_chain
            puts "  [$inst getName] ($master) has no scan twin"
        }
    }
}
if {$off_chain > 0} {
    fail "$off_chain flops are on no chain"
} else {
    pass "every flop is on a chain"
}

# ----------------------------------------------------------------------------
# Routing and supply layers
# ----------------------------------------------------------------------------

if {[setting MAX_ROUTING_LAYER] ne [dict get $target top_layer]} {
    fail "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], not [dict get $target top_layer]"
} else {
    pass "signal routing up to [dict get $target top_layer]"
}
set top_supply [[$tech findLayer [dict get $target supply_layer]] getRoutingLevel]
set highest 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
                set highest [$layer getRoutingLevel]
            }
        }
    }
}
if {$highest != $top_supply} {
    fail "the grid's top layer is at level $highest, not [dict get $target supply_layer]"
} else {
    pass "grid up to [dict get $target supply_layer]"
}
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        fail "no $net pin"
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne [dict get $target supply_layer]} {
                fail "$net pin on [[$box getTechLayer] getName]"
                break
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures] > 0} {
    puts "check_floorplan: $block_name FAILED ([llength $failures] findings)"
    exit 1
}
puts "check_floorplan: $block_name passed"
