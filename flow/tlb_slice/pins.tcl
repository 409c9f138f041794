# ============================================================================
# pins.tcl : tlb_slice pin group on the spine-facing edge
# ============================================================================

source flow/common.tcl

# Every signal pin stands in one group at the east end of the north edge,
# above the pixel SRAM's compare column, sized for two M5 tracks a pin with
# a fifth to spare. Only M5 carries pins: a mirrored slice cannot put both
# M3 (offset 9 nm) and M5 (offset 12 nm) pins on the top's tracks at once.
set pin_pitch 0.096
set pin_layers 1

set names {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {SIGNAL CLOCK}} {
        lappend names [$bterm getName]
    }
}

lassign [die_box] die_xmin die_ymin die_xmax die_ymax
set length [expr {1.2 * [llength $names] * $pin_pitch / $pin_layers}]
set group_east [expr {$die_xmax - 2.0}]
set group_west [expr {$group_east - $length}]

set_io_pin_constraint -region top:${group_west}-${group_east} -pin_names $names
utl::info FLW 3 "pins: [llength $names] on the north edge from $group_west to $group_east um"
