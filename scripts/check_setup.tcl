# ============================================================================
# check_setup.tcl : CI gate on the placed database and its SDC
# ============================================================================

# openroad -exit scripts/check_setup.tcl, with BLOCK, ODB and SDC set; exits 1
# on any finding.

set block_name $::env(BLOCK)
set platform   $::env(FLOW_HOME)/platforms/asap7
set failures   {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL: $message"
}

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

foreach flavour {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_*.lib*]] {
        read_liberty $lib
    }
}
# EXTRA_LIBS: views of hardened blocks, for a top
set libs [lsort [glob $platform/lib/NLDM/fakeram7_*.lib]]
if {[info exists ::env(EXTRA_LIBS)]} {
    lappend libs {*}$::env(EXTRA_LIBS)
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every object query of the SDC must match something.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::ci_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [ci_QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            fail "SDC: QUERY $args matches nothing"
        }
        return $found
    }]
}
read_sdc $::env(SDC)

set report [file join [file dirname $::env(ODB)] check_setup.txt]
check_setup -verbose > $report
set channel [open $report]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
    puts $findings
    fail "check_setup has findings"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} {
            continue
        }
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr loose
            if {$loose <= 10} {
                puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$loose > 0} {
    fail "$loose supply pins are not on their supply net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "check_power_grid $net: $message"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures] > 0} {
    puts "check_setup: $block_name FAILED ([llength $failures] findings)"
    exit 1
}
puts "check_setup: $block_name passed"
