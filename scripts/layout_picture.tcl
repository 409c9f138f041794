# ============================================================================
# layout_picture.tcl : boxes of a placed database for layout_picture.py
# ============================================================================

# openroad -exit scripts/layout_picture.tcl, with ODB and BOXES set. Writes
# one line a box: kind xmin ymin xmax ymax (um).

read_db $::env(ODB)
set block [ord::get_db_block]
set channel [open $::env(BOXES) w]

proc box_line {channel kind box} {
    puts $channel [format "%s %.3f %.3f %.3f %.3f" $kind \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

box_line $channel die [$block getDieArea]
foreach blockage [$block getBlockages] {
    box_line $channel blockage [$blockage getBBox]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match spare_* [$inst getName]]} {
        set kind spare
    } elseif {[regexp {^(SDF|DFF|ICG)} $name]} {
        set kind flop
    } elseif {[regexp {^(BUF|INV|HB)} $name]} {
        set kind buffer
    } elseif {[$master getType] eq "CORE"} {
        set kind logic
    } else {
        continue
    }
    box_line $channel $kind [$inst getBBox]
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        if {[$bterm getSigType] in {SIGNAL CLOCK}} {
            box_line $channel pin [$bpin getBBox]
        }
    }
}
close $channel
