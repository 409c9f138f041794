# ============================================================================
# keepout_intrusion.tcl : bad top database with shapes in the keep-out
# ============================================================================

# Run as openroad -exit tests/cases/keepout_intrusion.tcl with ODB and
# BAD_ODB set. One buffer is moved into the monitor's square and one signal
# net gets an M3 wire across it, so scripts/check_targets.tcl must fail.

source flow/common.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
lassign [die_box] die_xmin die_ymin die_xmax die_ymax
set centre_x [expr {$die_xmin + 0.4 * ($die_xmax - $die_xmin)}]
set centre_y [expr {$die_ymin + 0.5 * ($die_ymax - $die_ymin)}]

# A buffer into the square
foreach inst [$block getInsts] {
    if {[regexp {^BUFx2_} [[$inst getMaster] getName]]} {
        $inst setLocation [um $centre_x] [um $centre_y]
        puts "moved [$inst getName] into the keep-out"
        break
    }
}

# An M3 wire through the square on a net that has none yet
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} {
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        $encoder newPath [[ord::get_db_tech] findLayer M3] ROUTED
        $encoder addPoint [um [expr {$centre_x - 20.0}]] [um $centre_y]
        $encoder addPoint [um [expr {$centre_x + 20.0}]] [um $centre_y]
        $encoder end
        puts "wired [$net getName] on M3 across the keep-out"
        break
    }
}

write_db $::env(BAD_ODB)
