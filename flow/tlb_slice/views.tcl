# ============================================================================
# views.tcl : tlb_slice hand-off views from the routed database
# ============================================================================

# openroad -exit flow/tlb_slice/views.tcl, with ODB, SPEF, SDC, OUT and
# CORNER (SS, TT or FF) set. One corner a session: with several loaded, the
# fast view gets the slow clock-to-output, which hides hold misses at the
# top.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   [string tolower $::env(CORNER)]

foreach flavour {LVT RVT SLVT} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120} {
        lassign [split $group _] kind date
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${flavour}_$::env(CORNER)_nldm_${date}.lib*]
    }
}
foreach ram {fakeram7_64x256 fakeram7_128x64 fakeram7_256x34} {
    read_liberty $platform/lib/NLDM/$ram.lib
}
read_db $::env(ODB)

# The kit has one set of extraction rules, so one SPEF serves every corner.
# It is read ahead of the constraints, whose port delays count from the mean
# clock arrival.
read_spef $::env(SPEF)

# Propagated clocks and no port drivers, so that the model's clock latency
# is the tree's and its arcs hold no driver delay
set ::clock_tree_built 1
set port_drivers 0
source $::env(SDC)

file mkdir $::env(OUT)
write_timing_model -library_name tlb_slice_$corner $::env(OUT)/tlb_slice_$corner.lib

if {$corner ne "ss"} {
    exit
}

# ----------------------------------------------------------------------------
# Abstract, netlist, parasitics and constraints, from the slow session
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $::env(OUT)/tlb_slice.lef

# The top turns the slice R0, MX, MY or R180, so the abstract allows flips
set channel [open $::env(OUT)/tlb_slice.lef]
set text [read $channel]
close $channel
regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;" text
set channel [open $::env(OUT)/tlb_slice.lef w]
puts -nonewline $channel $text
close $channel

# Taps, fillers and decaps have no signal pins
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
write_verilog -remove_cells $physical $::env(OUT)/tlb_slice.v
file copy -force $::env(SPEF) $::env(OUT)/tlb_slice.spef

# The constraints go out with their port drivers
set port_drivers 1
source $::env(SDC)
write_sdc -no_timestamp $::env(OUT)/tlb_slice.sdc
