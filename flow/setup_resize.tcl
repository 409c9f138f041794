# ============================================================================
# setup_resize.tcl : cell sizes for the setup that threshold swaps leave
# ============================================================================

# After the swaps, an endpoint whose path is SLVT throughout can still miss.
# Only sizing is allowed here (no new buffers, no clones, no pin swaps), so
# the netlist keeps its nets, and only the resized cells, their nets and
# their neighbours' nets are placed and routed again. With no endpoint under
# the margin the stage writes its input unchanged.
set input 5_6_setup_swap.odb
set ::env(ECO_INPUT) $input
exec {*}$::env(OPENROAD_CMD) -no_splash flow/eco_extract.tcl >@ stdout 2>@ stderr

source $::env(SCRIPTS_DIR)/load.tcl
source flow/common.tcl
load_design $input 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Estimates serve only the changed pins, the extraction every net
set block [ord::get_db_block]
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/[file rootname $input].spef
}
set ::clock_tree_built 1
source $::env(FLOW_SDC)

proc worst_slack {corner delay} {
    set path [lindex [sta::find_timing_paths -path_delay $delay -scenes $corner \
        -group_path_count 1 -endpoint_path_count 1] 0]
    return [get_property $path slack]
}

proc report_slack {title} {
    foreach corner $::env(CORNERS) {
        foreach delay {max min} {
            set worst [worst_slack $corner $delay]
            set failing [llength [sta::find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 \
                -group_path_count 10000 -endpoint_path_count 1]]
            utl::info FLW 130 [format "setup resize %-6s %-4s %-3s worst %7.1f ps, %d failing endpoints" \
                $title $corner $delay $worst $failing]
        }
    }
}
report_slack before

# The sign-off extraction read the slice's one miss (wr_vpn[2], 29 Dec)
# 1.3 ps worse than this stage's input, so the margin is 5 ps.
set margin 5.0
set slow   [lindex $::env(CORNERS) 0]
set fast   [lindex $::env(CORNERS) end]
set resize_needed [expr {[worst_slack $slow max] < $margin}]
if {!$resize_needed} {
    utl::info FLW 131 "setup resize: no endpoint under $margin ps, nothing resized"
}

if {$resize_needed} {
    # ------------------------------------------------------------------------
    # Sizing
    # ------------------------------------------------------------------------

    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
        -skip_buffering -skip_buffer_removal -verbose

    set resized {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            utl::error FLW 132 "setup resize: $name was added, which this stage does not allow"
        }
        if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
            dict set resized $name $inst
            utl::info FLW 133 [format "setup resize: %-50s %s to %s" $name [dict get $masters $name] \
                [[$inst getMaster] getName]]
        }
    }
    report_slack after

    # ------------------------------------------------------------------------
    # Placement
    # ------------------------------------------------------------------------

    # Only the resized cells move in legalisation
    remove_fillers
    foreach inst [$block getInsts] {
        if {![dict exists $resized [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose

    # ------------------------------------------------------------------------
    # Routing and fill
    # ------------------------------------------------------------------------

    # As in the hold ECO: the resized cells' nets and their row neighbours' nets
    # lose their wires, clock nets excepted
    set touched {}
    set near [um 0.2]
    foreach inst [dict values $resized] {
        set box [$inst getBBox]
        set xmin [expr {[$box xMin] - $near}]
        set xmax [expr {[$box xMax] + $near}]
        foreach other [$block getInsts] {
            set other_box [$other getBBox]
            if {[$other_box xMax] < $xmin || [$other_box xMin] > $xmax
                || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
                continue
            }
            foreach iterm [$other getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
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
    utl::info FLW 134 "setup resize: [dict size $resized] cells resized, [dict size $touched] nets to route again"

    global_route -end_incremental -allow_congestion

    # A pin that loses its access point (DRT-1231) has its net routed again, as
    # in the hold ECO
    set pins {}
    for {set attempt 0} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_7_setup_resize_drc.rpt -verbose 1} message]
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
        global_route -start_incremental
        foreach pin_name [dict keys $pins] {
            set slash [string last / $pin_name]
            set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $inst_name]]
            }
            if {$inst eq "NULL"} {
                error "setup resize: no instance for $pin_name"
            }
            set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
            utl::warn FLW 135 "setup resize: $pin_name has no access point, [$net getName] is routed again"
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
}

orfs_write_db $::env(RESULTS_DIR)/5_7_setup_resize.odb
file copy -force $::env(RESULTS_DIR)/5_7_setup_resize.odb $::env(RESULTS_DIR)/5_route.odb
