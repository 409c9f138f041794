# ============================================================================
# scan_stitch.tcl : scan chains by clock domain and location
# ============================================================================

# Source of a clock pin's net, through buffers, inverters and clock gates
proc scan_clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input ""
        foreach pin {CLK A} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set input $iterm
                break
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Where a chain's own flops begin, and the net that scan_out hangs on
# behind any port buffers: {head port_net}. A tie that drives the port in
# the RTL is taken off, and the chain begins at scan_in, as it does for an
# undriven port. A slice chain that drives the port stays as the head, and
# the port side moves to a net of its own, so that the top's flops go in
# between.
proc scan_output_source {block index} {
    set port "scan_out\[$index\]"
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        utl::error FLW 20 "scan_stitch: no port $port"
    }
    set net [$bterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[regexp {^TIE(LO|HI)} [$master getName]]} {
            $driver disconnect
            set used 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $inst
            }
            return [list [$block findNet "scan_in\[$index\]"] $net]
        }
        if {[$master isBlock]} {
            set port_net [odb::dbNet_create $block "${port}_scan"]
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $port_net
                }
            }
            foreach port_term [$net getBTerms] {
                $port_term connect $port_net
            }
            return [list $net $port_net]
        }
        if {[regexp {^BUF} [$master getName]]} {
            set net [[$inst findITerm A] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "${port}_scan"]
                [$inst findITerm A] connect $net
            }
            continue
        }
        utl::error FLW 21 "scan_stitch: $port is driven by [$master getName], not by a tie or a slice"
    }
    return [list [$block findNet "scan_in\[$index\]"] $net]
}

# The port net, which has no driver now, is merged into the last flop's
# output
proc scan_drive_output {net qn} {
    foreach iterm [$net getITerms] {
        set sink_pin $iterm
        $iterm disconnect
        $sink_pin connect $qn
    }
    foreach bterm [$net getBTerms] {
        $bterm connect $qn
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# The flop that a synchroniser stage feeds, directly or through one inverter
proc scan_next_flop {inst} {
    set net [[$inst findITerm QN] getNet]
    for {set depth 0} {$depth < 2 && $net ne "NULL"} {incr depth} {
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks $iterm
            }
        }
        if {[llength $sinks] != 1} {
            return ""
        }
        set sink [lindex $sinks 0]
        set next [$sink getInst]
        if {[regexp {^SDFH} [[$next getMaster] getName]] && [$sink getMTerm] ne "NULL" && [[$sink getMTerm] getName] eq "D"} {
            return $next
        }
        if {![regexp {^(INV|BUF)} [[$next getMaster] getName]]} {
            return ""
        }
        set net [[$next findITerm Y] getNet]
    }
    return ""
}

# Stitch every SDFH flop of the block. chains is a list of {clock count},
# with chains numbered in that order onto scan_in[i] and scan_out[i].
proc scan_stitch {chains} {
    set block [ord::get_db_block]

    # flops by clock root; a synchroniser's first stage travels with its second
    set flops {}
    set follows {}
    set pairs {}
    foreach inst [$block getInsts] {
        if {[regexp {^SDFH} [[$inst getMaster] getName]] && [string match *stage1* [$inst getName]]} {
            set second [scan_next_flop $inst]
            if {$second ne ""} {
                dict set follows [$second getName] 1
                dict set pairs [$inst getName] $second
            }
        }
    }
    foreach inst [$block getInsts] {
        if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
            continue
        }
        if {[dict exists $follows [$inst getName]]} {
            continue
        }
        set root [scan_clock_root [[$inst findITerm CLK] getNet]]
        lassign [$inst getLocation] x y
        dict lappend flops $root [list $y $x $inst]
    }

    set index 0
    foreach {clock count} [join $chains] {
        if {![dict exists $flops $clock]} {
            utl::error FLW 22 "scan_stitch: no scan flops on $clock"
        }

        # serpentine order over rows of about 5.4 um, then cut into equal runs
        set rows {}
        foreach entry [dict get $flops $clock] {
            lassign $entry y x inst
            set band [expr {int($y / 5400)}]
            set key [expr {$band % 2 ? -$x : $x}]
            lappend rows [list $band $key $inst]
        }
        set ordered {}
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
            set inst [lindex $entry 2]
            lappend ordered $inst
            if {[dict exists $pairs [$inst getName]]} {
                lappend ordered [dict get $pairs [$inst getName]]
            }
        }
        dict unset flops $clock

        set total [llength $ordered]
        set first 0
        for {set chain 0} {$chain < $count} {incr chain} {
            set last [expr {($chain + 1) * $total / $count - 1}]
            # a chain never ends between the two stages of a synchroniser
            while {$last < $total - 1 && [dict exists $pairs [[lindex $ordered $last] getName]]} {
                incr last
            }
            set members [lrange $ordered $first $last]

            lassign [scan_output_source $block $index] previous port_net
            if {$previous eq "NULL"} {
                utl::error FLW 23 "scan_stitch: no net scan_in\[$index\]"
            }
            foreach inst $members {
                [$inst findITerm SI] connect $previous
                set previous [[$inst findITerm QN] getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
                    [$inst findITerm QN] connect $previous
                }
            }
            scan_drive_output $port_net $previous
            utl::info FLW 24 "scan_stitch: chain $index on $clock, [llength $members] flops"
            set first [expr {$last + 1}]
            incr index
        }
    }

    if {[dict size $flops] > 0} {
        utl::error FLW 25 "scan_stitch: scan flops on clocks [dict keys $flops] have no chain"
    }
}
