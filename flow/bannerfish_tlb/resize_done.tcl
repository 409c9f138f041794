# ============================================================================
# resize_done.tcl : bannerfish_tlb pin wires released after repair_design
# ============================================================================

# Each held wire crosses a slice unbuffered (about 110 um of M7 and its
# pin), so its driver is made strong here: repair_design skips a held net,
# and at the placement of 26 Dec timing repair left the response outputs'
# INVx1 drivers (26 fF, 413 ps slew) and BUFx2 port buffers (38 fF) as they
# were, 145 ps short. Buffers become BUFx12f and inverters INVx8, each in
# its own threshold flavour. A gate of another kind takes the strongest
# drive of its function and flavour: the response outputs' fault masks are
# NOR2 gates that drive their pin wires.
set strong_cells {BUF BUFx12f INV INVx8}
set sized 0

proc strongest_master {function flavour} {
    set best ""
    set best_drive 0
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp "^${function}x(\\d+)f?_ASAP7_75t_${flavour}\$" [$master getName] -> drive] && $drive > $best_drive} {
                set best $master
                set best_drive $drive
            }
        }
    }
    return $best
}
foreach net $::pin_wires {
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)x[0-9]+f?_ASAP7_75t_(L|R|SL)$} $master -> kind flavour]} {
            set new_master [[ord::get_db] findMaster "[dict get $strong_cells $kind]_ASAP7_75t_$flavour"]
        } elseif {[regexp {^([A-Z0-9]+)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $master -> function flavour]} {
            set new_master [strongest_master $function $flavour]
        } else {
            continue
        }
        if {$new_master eq "" || $new_master eq "NULL"} {
            utl::error FLW 63 "no strong master for [$inst getName] ($master)"
        }
        if {[$new_master getName] eq $master} {
            continue
        }
        $inst swapMaster $new_master
        incr sized
    }
}
utl::info FLW 62 "[llength $::pin_wires] pin wires released for timing repair, $sized drivers made strong"

# Repeater chains that global placement left on the client and walk inputs
# are taken off, and repair_design buffers the wires again from where their
# loads now stand. At the placement of 26 Dec 16:28 such a chain ran from
# the port buffer at the south edge to the north slice row and back to the
# hold-tag compare, 220 ps more than a direct wire.
set block [ord::get_db_block]
set stale {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT"} {
        continue
    }
    if {![string match client* $name] && ![string match walk_* $name]} {
        continue
    }
    set port_buffer [single_buffer [$bterm getNet] NULL]
    if {$port_buffer eq "NULL"} {
        continue
    }
    set inner [[buffer_pin $port_buffer output] getNet]
    set last $port_buffer
    while {1} {
        set next [single_buffer $inner $last]
        if {$next eq "NULL"} {
            break
        }
        lappend stale [$next getName]
        set inner [[buffer_pin $next output] getNet]
        set last $next
    }
}
if {[llength $stale] > 0} {
    remove_buffers {*}[get_cells $stale]
}
utl::info FLW 64 "[llength $stale] repeaters taken off the client and walk inputs"
repair_design

# Output port buffers drive the pin wire
# An output's port buffer stays a BUFx2 through timing repair, and at the
# placement of 26 Dec 17:26 one stood in the spine 209 um from its pin on
# the south edge: 218 ps with a slew of 479 ps into the pin, 76.5 ps short.
# Each is made a BUFx12f of its own threshold flavour.
set sized 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    if {![string match client* $name] && ![string match walk_* $name]} {
        continue
    }
    set driver NULL
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} {
        continue
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        continue
    }
    set strong "BUFx12f_ASAP7_75t_$flavour"
    if {$master ne $strong} {
        $driver swapMaster [[ord::get_db] findMaster $strong]
        incr sized
    }
}
utl::info FLW 65 "$sized output port buffers made BUFx12f"
