# ============================================================================
# resize_done.tcl : bannerfish_tlb pin wires released after repair_design
# ============================================================================

# Each held wire crosses a slice unbuffered (about 110 um of M7 and its
# pin), so its driver is made strong here: repair_design skips a held net,
# and at the placement of 26 Dec timing repair left the response outputs'
# INVx1 drivers (26 fF, 413 ps slew) and BUFx2 port buffers (38 fF) as they
# were, 145 ps short. Buffers become BUFx12f and inverters INVx8, each in
# its own threshold flavour; a driver of another kind is left to timing
# repair.
set strong_cells {BUF BUFx12f INV INVx8}
set sized 0
foreach net $::pin_wires {
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV)x[0-9]+f?_ASAP7_75t_(L|R|SL)$} $master -> kind flavour]} {
            continue
        }
        set strong "[dict get $strong_cells $kind]_ASAP7_75t_$flavour"
        if {$master eq $strong} {
            continue
        }
        set new_master [[ord::get_db] findMaster $strong]
        if {$new_master eq "NULL"} {
            utl::error FLW 63 "no master $strong for [$inst getName]"
        }
        $inst swapMaster $new_master
        incr sized
    }
}
utl::info FLW 62 "[llength $::pin_wires] pin wires released for timing repair, $sized drivers made strong"
