# ============================================================================
# slvt_swap.tcl : bad database with too many SLVT cells
# ============================================================================

# Run as openroad -exit tests/cases/slvt_swap.tcl with ODB and BAD_ODB set.
# Every LVT and RVT cell that may be touched takes its SLVT twin, so
# scripts/check_targets.tcl must fail on the SLVT share.

read_db $::env(ODB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> base flavour]} {
        continue
    }
    set twin [$db findMaster ${base}SL]
    if {$twin ne "NULL" && ![$inst isDoNotTouch] && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "$swapped cells now SLVT"
write_db $::env(BAD_ODB)
