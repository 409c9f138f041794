# ============================================================================
# cts.tcl : tlb_slice SRAM clock taps, then flow/cts.tcl
# ============================================================================

source flow/common.tcl
source flow/macro_hold.tcl
source scripts/spare_cells.tcl

# Each SRAM takes the ungated leaf net within reach whose arrival at its
# clock pin lies nearest the registers' mean, since the port budgets and the
# SRAMs' 50 ps hold window both count from that mean.
proc sram_clock_taps {root reach} {
    set block [ord::get_db_block]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    # A pin's arrival read before the first timing update crashed the timer
    report_worst_slack -max -digits 1

    # registers' mean arrival, spares left out
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == CLK"] {
        if {![string match spare_* [get_full_name $pin]]} {
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    set mean [expr {$total / $count}]

    # ungated leaves that are not late at their driver
    set taps {}
    foreach net [$block getNets] {
        if {![spare_ungated_leaf $net $root]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set arrival [get_property [get_pins [$driver getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
                if {$arrival <= $mean} {
                    lassign [$driver getLocation] x y
                    lappend taps [list $net $x $y]
                }
            }
        }
    }

    # The sixteen nearest taps are tried, since the wire to the pin counts
    # too. Each SRAM takes a net of its own.
    set taken {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set clock_pin [$inst findITerm clk]
        if {[$clock_pin getNet] ne "NULL"} {
            continue
        }
        set box [$clock_pin getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set near {}
        foreach tap $taps {
            lassign $tap net x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance <= [um $reach] && [lsearch -exact $taken $net] < 0} {
                lappend near [list $distance $net]
            }
        }
        set best ""
        foreach candidate [lrange [lsort -integer -index 0 $near] 0 15] {
            set net [lindex $candidate 1]
            $clock_pin connect $net
            estimate_parasitics -placement
            set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
            $clock_pin disconnect
            set error [expr {abs($arrival - $mean)}]
            if {$best eq "" || $error < $best_error} {
                set best $net
                set best_error $error
                set best_arrival $arrival
            }
        }
        if {$best eq ""} {
            utl::error FLW 40 "no ungated net of $root within $reach um of [$inst getName]"
        }
        $clock_pin connect $best
        lappend taken $best
        utl::info FLW 41 [format "%s on %s at %.1f ps, registers' mean %.1f ps" \
            [$inst getName] [$best getName] $best_arrival $mean]
    }
    estimate_parasitics -placement
}

# The scan port buffers' pin nets were kept from placement's repair. Hold
# repair must now pad between the buffers and their ports, which a dont-touch
# net refuses.
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^scan_(in|out)_\d+_buffer$} [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                $net setDoNotTouch 0
            }
        }
    }
}

# The tree's arrivals are read with the gates' early latency taken off
set ::clock_tree_built 1
source $::env(FLOW_SDC)
sram_clock_taps clk_core 40

source flow/cts.tcl

# ----------------------------------------------------------------------------
# SRAM input hold
# ----------------------------------------------------------------------------

if {[macro_input_hold cts_macro_hold $::env(HOLD_SLACK_MARGIN) 1] > 0} {
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}
