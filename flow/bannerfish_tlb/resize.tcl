# ============================================================================
# resize.tcl : bannerfish_tlb pin wires over the slices
# ============================================================================

# The client and walk pins lie beyond the slices, so the wire between a port
# buffer and the spine crosses a slice on M7. Timing-driven global placement
# buffers that wire, but a repeater has no room over the slice and drifts
# along the 4.32 um edge strip: one client input ran 290 um west along the
# south edge before it turned north. The repeaters on these wires are
# removed here and the wires kept unbuffered, as the floorplan plans them,
# so that only the port buffer and the spine's gates drive them. Timing repair
# may still buffer a wire that is critical.

# Cells whose paths return to a pin group within one cycle, and the client
# port buffers, first
source flow/bannerfish_tlb/anchor.tcl
set block [ord::get_db_block]

proc single_buffer {net skip} {
    set others {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $skip} {
            lappend others $iterm
        }
    }
    if {[llength $others] != 1} {
        return NULL
    }
    if {$skip ne "NULL" && [llength [$net getBTerms]] != 0} {
        return NULL
    }
    set inst [[lindex $others 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        return NULL
    }
    return $inst
}

proc buffer_pin {inst io} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {($io eq "output") == [$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

set repeaters {}
set kept {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match client* $name] && ![string match walk_* $name] && $name ni {rst_core_n rst_walk_n}} {
        continue
    }
    set net [$bterm getNet]
    set port_buffer [single_buffer $net NULL]
    if {$port_buffer eq "NULL"} {
        continue
    }

    # follow the chain of single repeaters away from the port
    set side [expr {[$bterm getIoType] eq "INPUT" ? "output" : "input"}]
    set inner [[buffer_pin $port_buffer $side] getNet]
    set last $port_buffer
    while {1} {
        set next [single_buffer $inner $last]
        if {$next eq "NULL"} {
            break
        }
        lappend repeaters [$next getName]
        set inner [[buffer_pin $next $side] getNet]
        set last $next
    }
    lappend kept $port_buffer
}

if {[llength $kept] == 0} {
    utl::error FLW 60 "no port buffers found on the client and walk pins"
}
if {[llength $repeaters] > 0} {
    remove_buffers {*}[get_cells $repeaters]
}

# the port buffers' spine-side nets, once the repeaters are gone, held for
# repair_design only, because timing repair stops on a dont_touch net
# (ODB-0372, ODB-0373)
set ::pin_wires {}
foreach port_buffer $kept {
    foreach iterm [$port_buffer getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] == 0} {
            $net setDoNotTouch 1
            lappend ::pin_wires $net
        }
    }
}
utl::info FLW 61 "[llength $repeaters] repeaters removed, [llength $::pin_wires] pin wires over the slices kept unbuffered"
