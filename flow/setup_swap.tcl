# ============================================================================
# setup_swap.tcl : threshold swaps on the extracted routed block
# ============================================================================

# The routed repair reads setup on its own estimates, and the extraction can
# leave a few endpoints a few ps short. A cell swapped to its SLVT twin keeps
# its footprint and pins, so the routing stays as it is.
set input 5_5_hold_eco.odb
set ::env(ECO_INPUT) $input
exec {*}$::env(OPENROAD_CMD) -no_splash flow/eco_extract.tcl >@ stdout 2>@ stderr

source $::env(SCRIPTS_DIR)/load.tcl
load_design $input 5_route.sdc
set_propagated_clock [all_clocks]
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
            utl::info FLW 120 [format "setup swap %-6s %-4s %-3s worst %7.1f ps" \
                $title $corner $delay [worst_slack $corner $delay]]
        }
    }
}
report_slack before

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# The slow corner is the first in CORNERS and the fast one the last. Every
# cell on a path under the margin goes to SLVT. A swap that breaks hold at
# the fast corner is taken back.
set margin       5.0
set slow         [lindex $::env(CORNERS) 0]
set fast         [lindex $::env(CORNERS) end]
set swapped      {}
set gates        {}
set db           [ord::get_db]

proc slvt_master {master_name} {
    if {![regsub {_ASAP7_75t_(R|L)$} $master_name {_ASAP7_75t_SL} twin]} {
        return ""
    }
    set master [[ord::get_db] findMaster $twin]
    if {$master eq "NULL"} {
        return ""
    }
    return $master
}

for {set pass 0} {$pass < 4} {incr pass} {
    set paths [sta::find_timing_paths -path_delay max -scenes $slow -slack_max $margin \
        -group_path_count 1000 -endpoint_path_count 1]
    set cells {}
    foreach path_end $paths {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "NULL" || [[$inst getMaster] isBlock]} {
                continue
            }
            dict set cells [$inst getName] $inst
        }
        # A clock gate's enable setup is the gate's own: its SLVT twin
        # needs less, and passes the clock sooner to its registers
        set end_pin [get_property [lindex [get_property $path_end points] end] pin]
        if {![catch {sta::sta_to_db_inst [$end_pin instance]} inst] && $inst ne "NULL"
            && [string match ICG* [[$inst getMaster] getName]]} {
            dict set cells [$inst getName] $inst
            dict set gates [$inst getName] 1
        }
    }
    set count 0
    foreach inst [dict values $cells] {
        set twin [slvt_master [[$inst getMaster] getName]]
        if {$twin eq ""} {
            continue
        }
        dict set swapped [$inst getName] [[$inst getMaster] getName]
        $inst swapMaster $twin
        incr count
    }
    utl::info FLW 121 "setup swap: pass $pass, [llength $paths] endpoints under $margin ps, $count cells to SLVT"
    if {$count == 0} {
        break
    }
}

# Hold at the fast corner: the swapped cells on each failing path go back
set hold_margin 0.0
set paths [sta::find_timing_paths -path_delay min -scenes $fast -slack_max $hold_margin \
    -group_path_count 1000 -endpoint_path_count 1]
set restored 0
foreach path_end $paths {
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "NULL"} {
            continue
        }
        if {[dict exists $swapped [$inst getName]]} {
            $inst swapMaster [$db findMaster [dict get $swapped [$inst getName]]]
            dict unset swapped [$inst getName]
            incr restored
        }
    }
}
# A swapped clock gate moves its registers' clock, which no data path above
# shows: if fast hold still fails, every swapped gate goes back
if {[worst_slack $fast min] < $hold_margin} {
    foreach name [dict keys $gates] {
        if {[dict exists $swapped $name]} {
            set inst [[ord::get_db_block] findInst $name]
            $inst swapMaster [$db findMaster [dict get $swapped $name]]
            dict unset swapped $name
            incr restored
        }
    }
}
set gate_count 0
foreach name [dict keys $gates] {
    if {[dict exists $swapped $name]} {
        incr gate_count
    }
}
utl::info FLW 122 "setup swap: [dict size $swapped] cells to SLVT ($gate_count clock gates), $restored taken back for hold"
report_slack after

orfs_write_db $::env(RESULTS_DIR)/5_6_setup_swap.odb
file copy -force $::env(RESULTS_DIR)/5_6_setup_swap.odb $::env(RESULTS_DIR)/5_route.odb
