# ============================================================================
# write_abstract.tcl : slice LEF and one corner's Liberty
# ============================================================================

# openroad -exit scripts/write_abstract.tcl, with ODB (the placed slice, for
# CI), SDC, OUT and CORNER (SS, TT or FF) set. One corner a session: with
# several loaded, the fast view gets the slow clock-to-output, which hides
# hold misses at the top.

set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavour {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_$::env(CORNER)_nldm_*.lib*]] {
        read_liberty $lib
    }
}
foreach lib [lsort [glob $platform/lib/NLDM/fakeram7_*.lib]] {
    read_liberty $lib
}
read_db $::env(ODB)

# Propagated clocks and no port drivers, so that the model's clock latency
# is the tree's and its arcs hold no driver delay
set ::clock_tree_built 1
set port_drivers 0
source $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

file mkdir $::env(OUT)
set corner [string tolower $::env(CORNER)]
write_timing_model -library_name tlb_slice_$corner $::env(OUT)/tlb_slice_$corner.lib

# LEF once, from the slow session
if {$corner ne "ss"} {
    exit
}
write_abstract_lef -bloat_occupied_layers $::env(OUT)/tlb_slice.lef

# The top turns the slice R0, MX, MY or R180, so the abstract allows flips
set channel [open $::env(OUT)/tlb_slice.lef]
set text [read $channel]
close $channel
regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;" text
set channel [open $::env(OUT)/tlb_slice.lef w]
puts -nonewline $channel $text
close $channel
