# ============================================================================
# scan_replace.tcl : swap every plain flip-flop for its SDFH twin
# ============================================================================

# Each DFFHQNxN becomes SDFHxN of the same threshold flavour, with CLK, D and
# QN on their old nets and SE on scan_en. SI stays open until the chains are
# stitched after global placement. Flops with an asynchronous reset (the
# reset synchronisers' DFFASRHQN) have no scan twin and stay as they are.

proc scan_replace {} {
    set db    [ord::get_db]
    set block [ord::get_db_block]

    set enable [$block findNet scan_en]
    if {$enable eq "NULL"} {
        utl::error FLW 10 "scan_replace: no scan_en net"
    }

    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive flavour]} {
            continue
        }
        set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
        if {$twin eq "NULL"} {
            utl::error FLW 11 "scan_replace: no SDFHx${drive} in flavour $flavour"
        }

        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            set iterm [$inst findITerm $pin]
            dict set nets $pin [$iterm getNet]
        }

        # dbInst swapMaster needs matching pins, so the twin is a new instance
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        incr count
    }

    set left 0
    foreach inst [$block getInsts] {
        if {[regexp {^DFF} [[$inst getMaster] getName]] && ![regexp {^DFFASRHQN} [[$inst getMaster] getName]]} {
            incr left
        }
    }
    if {$left > 0} {
        utl::error FLW 12 "scan_replace: $left flip-flops have no scan twin"
    }
    utl::info FLW 13 "scan_replace: $count flip-flops now scan flops"
}
