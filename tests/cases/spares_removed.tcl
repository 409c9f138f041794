# ============================================================================
# spares_removed.tcl : bad database with half the spare clusters gone
# ============================================================================

# Run as openroad -exit tests/cases/spares_removed.tcl with ODB and BAD_ODB set.
# Every spare cluster with an odd index is deleted, so the spare share
# falls below 2 % and scripts/check_targets.tcl must fail.

read_db $::env(ODB)
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> index] && $index % 2 == 1} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "$removed spare cells removed"
write_db $::env(BAD_ODB)
