# ============================================================================
# place.tcl : tlb_slice spares and scan chains after global placement
# ============================================================================

source flow/common.tcl
source scripts/spare_cells.tcl
source scripts/scan_stitch.tcl

spare_cells 0.022 clk_core L
scan_stitch {{clk_core 4}}

# ----------------------------------------------------------------------------
# Scan port buffers
# ----------------------------------------------------------------------------

# The ports are buffered before the chains exist, so a stitched scan port can
# meet flops directly. Such a port gets a buffer of its own at its pin. An
# input keeps its net, and the flops move to the buffer's output. An output
# moves to a net of its own, since the last flop also has functional loads.
# The nets between the buffers and their pins are kept from timing repair,
# which would otherwise remove the buffers. The buffers themselves stay free,
# because a dont-touch load stops repair from buffering the last flop's net
# (RSZ-3006).
set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
lassign [core_box] core_xmin core_ymin core_xmax core_ymax
set port_nets {}

foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction index]} {
        continue
    }
    set net    [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1} {
        set only [lindex $iterms 0]
        if {[regexp {^BUF} [[[$only getInst] getMaster] getName]]} {
            continue
        }
    }

    set inst [odb::dbInst_create $block $buffer "scan_${direction}_${index}_buffer"]
    if {$direction eq "in"} {
        set buffered [odb::dbNet_create $block "scan_in_${index}_buffered"]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $buffered
        }
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $buffered
    } else {
        set port_net [odb::dbNet_create $block "scan_out_${index}_port"]
        $bterm connect $port_net
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $port_net
    }
    lappend port_nets [expr {$direction eq "in" ? $net : $port_net}]

    set box [$bterm getBBox]
    set x [expr {min(max([dbu_um [$box xMin]], $core_xmin), $core_xmax - 1.0)}]
    set y [expr {min(max([dbu_um [$box yMin]], $core_ymin), $core_ymax - 1.0)}]
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    utl::info FLW 26 "scan port buffer [$inst getName] at $x $y"
}

global_connect
foreach net $port_nets {
    $net setDoNotTouch 1
}
estimate_parasitics -placement
report_worst_slack -max -digits 1
