# ============================================================================
# hold_eco.tcl : hold buffers on the repaired routed block
# ============================================================================

# The block stands unrepaired when the routed repair stopped
set input 5_4_repair.odb
if {![file exists $::env(RESULTS_DIR)/$input]} {
    set input 5_3_fillcell.odb
}
set ::env(ECO_INPUT) $input
exec {*}$::env(OPENROAD_CMD) -no_splash flow/eco_extract.tcl >@ stdout 2>@ stderr

source $::env(SCRIPTS_DIR)/load.tcl
source flow/common.tcl
load_design $input 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Estimates serve only the new nets, the extraction every other one
set block [ord::get_db_block]
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/[file rootname $input].spef
}
set ::clock_tree_built 1
source $::env(FLOW_SDC)

proc report_slack {title} {
    foreach corner $::env(CORNERS) {
        foreach delay {max min} {
            # A search drops the path ends of the one before
            set worst [get_property [lindex [sta::find_timing_paths -path_delay $delay -scenes $corner \
                -group_path_count 1 -endpoint_path_count 1] 0] slack]
            set failing [llength [sta::find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 \
                -group_path_count 10000 -endpoint_path_count 1]]
            utl::info FLW 75 [format "hold eco %-6s %-4s %-3s worst %7.1f ps, %d failing endpoints" \
                $title $corner $delay $worst $failing]
        }
    }
}
report_slack before

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# Each pass gives every endpoint under the margin one buffer, at the load pin
# nearest to it on its worst hold path that has the setup reserve. An SRAM
# input pin often has it where the gates ahead of it, shared with the lookup
# address, have not. One BUFx2 SLVT adds about 7 ps at FF for 16 ps at SS,
# the best ratio of the allowed cells (RVT adds 10 ps for 27 ps). With its
# new wire the extracted cost exceeded 27 ps, so the reserve is 40 ps.
set margin        $::env(HOLD_SLACK_MARGIN)
set setup_reserve 40.0
set buffer_cell   BUFx2_ASAP7_75t_SL

set existing {}
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}
global_route -start_incremental

set total 0
for {set pass 0} {$pass < 4} {incr pass} {
    # Path ends lose their points once slack is asked again, so the pins come first
    set paths {}
    foreach path_end [sta::find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
        set pins {}
        foreach point [get_property $path_end points] {
            lappend pins [get_property $point pin]
        }
        lappend paths $pins
    }

    set added 0
    set buffered {}
    foreach pins $paths {
        if {[get_property [lindex $pins end] slack_min] >= $margin} {
            continue
        }
        set load ""
        for {set index [expr {[llength $pins] - 1}]} {$index > 0} {incr index -1} {
            set pin [lindex $pins $index]
            if {[get_property $pin direction] eq "input" && [get_property $pin slack_max] > $setup_reserve} {
                set load $pin
                break
            }
        }
        if {$load eq "" || [dict exists $buffered [get_full_name $load]]} {
            continue
        }
        dict set buffered [get_full_name $load] 1
        insert_buffer -buffer_cell $buffer_cell -load_pins $load \
            -buffer_name hold_eco_ -net_name hold_eco_net_
        incr added
    }
    incr total $added
    utl::info FLW 76 "hold eco: pass $pass, [llength $paths] endpoints under $margin ps, $added buffers"
    if {$added == 0} {
        break
    }
}
report_slack after

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Only the new buffers move in legalisation. Fillers leave only after the
# buffers are in, since their removal left the parasitics in a state that
# insert_buffer refused (EST-0104).
remove_fillers
set added_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend added_cells $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

# The buffers' nets lose their wires, and with them the nets of the cells
# beside each buffer in its row, whose pins can otherwise lose their access
# point (DRT-1231). The 1 um square of the routed repair took 4,008 nets for
# 79 cells, and an hour of detailed routing.
set touched {}
set near [um 0.2]
foreach inst $added_cells {
    set box [$inst getBBox]
    set xmin [expr {[$box xMin] - $near}]
    set xmax [expr {[$box xMax] + $near}]
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $xmin || [$other_box xMin] > $xmax
            || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
            continue
        }
        # Clock nets keep their wires. Routed again, the gated clocks beside
        # the new buffers kept 254 spacing misses against the rails.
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
utl::info FLW 77 "hold eco: $total buffers, [dict size $touched] nets to route again"

global_route -end_incremental -allow_congestion

# A pin that still loses its access point has its net routed again. The
# error returns only its code, so the router's messages are kept in a
# string (the stage's log lags behind in the pipe's buffer), and every pin
# named so far is taken in each attempt.
set pins {}
for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_5_hold_eco_drc.rpt -verbose 1} message]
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
            error "hold eco: no instance for $pin_name"
        }
        set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
        utl::warn FLW 78 "hold eco: $pin_name has no access point, [$net getName] is routed again"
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

orfs_write_db $::env(RESULTS_DIR)/5_5_hold_eco.odb
file copy -force $::env(RESULTS_DIR)/5_5_hold_eco.odb $::env(RESULTS_DIR)/5_route.odb
