# ============================================================================
# write_netlist.tcl : Verilog netlist of a database, without physical cells
# ============================================================================

# Run as openroad -exit scripts/write_netlist.tcl with ODB and NETLIST set.

read_db $::env(ODB)

# Taps, fillers and decaps have no signal pins and no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
