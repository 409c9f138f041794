# ============================================================================
# route_repair.tcl : timing repair on the routed block's own extraction
# ============================================================================

# Global-route parasitics missed long nets of high fan-out and the skew of
# gated branches by about 30 ps, so timing is repaired again on the extracted
# wires (flow/extract.tcl). Touched nets lose their wires and are routed
# again.

exec {*}$::env(OPENROAD_CMD) -no_splash flow/extract.tcl >@ stdout 2>@ stderr

source $::env(SCRIPTS_DIR)/load.tcl
source flow/common.tcl
source flow/macro_hold.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Placement estimates serve only the nets that repair touches, and the
# extracted SPEF every other net. Global routing is left out of the session
# until repair ends: with its routes present, repair took them for the
# parasitics and stopped on routes that missed a pin (RSZ-0074, GRT-0703).
set block [ord::get_db_block]
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_3_fillcell.spef
}

# The written SDC names the register that stood at the mean after the tree.
# The port budgets count again from the routed mean, as at sign-off.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# A net is routed again when its pins, their cells or their places change
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    return [lsort $pins]
}

remove_fillers
set before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before [$net getName] [net_pins $net]
    }
}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Slew is repaired ahead of setup, because nets that passed on global-route
# estimates read up to 30 % slower once extracted. Gate cloning stays off,
# since a clone on the routed block took 18 loads from one net and added
# their load to a setup-critical path.
# No buffering or buffer removal either: on the routed block both ask the
# global router for their pins' grid positions, which this session has not
# loaded, and repair_timing stopped with signal 11 there.
# The router follows every change from here, as the moves call on it
global_route -start_incremental

if {[catch {
    repair_design_helper
    repair_timing_helper -skip_gate_cloning -skip_buffering -skip_buffer_removal
    macro_input_hold route_macro_hold $::env(HOLD_SLACK_MARGIN)
} message]} {
    # The routed block stands unrepaired, as 5_route.odb
    utl::warn FLW 72 "route repair stopped, the routed block stands unrepaired: $message"
    exit 0
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Only new and resized cells move in legalisation
set changed {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
        continue
    }
    if {[dict exists $masters $name] && [dict get $masters $name] eq $master} {
        $inst setPlacementStatus LOCKED
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Touched nets lose their wires
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}

# A routed pin beside a new or resized cell can lose its access point
# (DRT-1231), so the nets of the cells within 1 um are routed again too.
set near [um 1.0]
foreach inst $changed {
    set box [$inst getBBox]
    set xmin [expr {[$box xMin] - $near}]
    set xmax [expr {[$box xMax] + $near}]
    set ymin [expr {[$box yMin] - $near}]
    set ymax [expr {[$box yMax] + $near}]
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $xmin || [$other_box xMin] > $xmax
            || [$other_box yMax] < $ymin || [$other_box yMin] > $ymax} {
            continue
        }
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
}

foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 70 "route repair: [llength $changed] new or resized cells, [dict size $touched] nets to route again"

# Guides for every net, the touched ones unrouted; the detailed wires stay
global_route -end_incremental -allow_congestion

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

# Pins that still lose their access point have their nets routed again. The
# error returns only its code, so the router's messages are kept in a
# string (the stage's log lags behind in the pipe's buffer, as the hold
# ECO's retries showed on 28 Dec), and every pin named so far is taken in
# each attempt.
set pins {}
for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_repair_drc.rpt -verbose 1} message]
    set messages [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    foreach {match pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $messages] {
        dict set pins $pin_name 1
    }
    if {$attempt >= 3 || [dict size $pins] == 0} {
        error $message
    }
    # The other nets keep their guides and wires: a full global route here
    # gave every net new guides under its old wires, and the router then
    # stood at 916 violations through its last iterations.
    global_route -start_incremental
    foreach pin_name [dict keys $pins] {
        # Names keep the escapes of the netlist's brackets, as the router prints them
        set slash [string last / $pin_name]
        set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "route repair: no instance for $pin_name"
        }
        set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
        utl::warn FLW 73 "route repair: $pin_name has no access point, [$net getName] is routed again"
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -allow_congestion
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_4_repair.odb
file copy -force $::env(RESULTS_DIR)/5_4_repair.odb $::env(RESULTS_DIR)/5_route.odb
