# ============================================================================
# spare_cells.tcl : spare gates and scan flops on a regular grid
# ============================================================================

# One cluster of spares, by library cell base name. The library has no MUX2,
# so the mux spares are AO22 gates (select and its inverse from the INV).
proc spare_cluster {} {
    return {
        NAND2x1  nand
        NOR2x1   nor
        INVx1    inv
        AO21x1   ao21
        OA21x2   oa21
        AO22x1   mux
        OA22x2   oa22
        SDFHx1   flop
    }
}

proc spare_master {base flavour} {
    set master [[ord::get_db] findMaster "${base}_ASAP7_75t_${flavour}"]
    if {$master eq "NULL"} {
        utl::error FLW 30 "spare_cells: no ${base}_ASAP7_75t_${flavour}"
    }
    return $master
}

# global_connect skips dont_touch instances, so supplies are joined here
proc spare_supply {inst power ground} {
    [$inst findITerm VDD] connect $power
    [$inst findITerm VSS] connect $ground
}

proc inside_any {x y boxes} {
    foreach box $boxes {
        lassign $box xmin ymin xmax ymax
        if {$x >= $xmin && $x <= $xmax && $y >= $ymin && $y <= $ymax} {
            return 1
        }
    }
    return 0
}

# Spares of at least share of the standard-cell area, on a grid over the core
# outside the macros and keep-outs (boxes in um). Gate inputs go to a tie per
# cluster, flops to the clock net, the tie and scan_en.
proc spare_cells {share clock_net flavour {keep_outs {}}} {
    set block [ord::get_db_block]

    set cell_area 0.0
    set boxes $keep_outs
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[dbu_um [$box xMin]] - 3}] [expr {[dbu_um [$box yMin]] - 3}] \
                                [expr {[dbu_um [$box xMax]] + 3}] [expr {[dbu_um [$box yMax]] + 3}]]
        } elseif {[$master getType] eq "CORE"} {
            set cell_area [expr {$cell_area + [dbu_um [$master getWidth]] * [dbu_um [$master getHeight]]}]
        }
    }

    set cluster_area 0.0
    foreach {base kind} [spare_cluster] {
        set master [spare_master $base $flavour]
        set cluster_area [expr {$cluster_area + [dbu_um [$master getWidth]] * [dbu_um [$master getHeight]]}]
    }
    set tie [spare_master TIELOx1 $flavour]
    set cluster_area [expr {$cluster_area + [dbu_um [$tie getWidth]] * [dbu_um [$tie getHeight]]}]
    set needed [expr {int(ceil($share * $cell_area / $cluster_area))}]

    # grid of candidate sites, finer until enough lie outside the boxes
    lassign [core_box] xmin ymin xmax ymax
    set width  [expr {$xmax - $xmin}]
    set height [expr {$ymax - $ymin}]
    for {set columns 2} {$columns < 200} {incr columns} {
        set rows [expr {max(2, int(round($columns * $height / $width)))}]
        set sites {}
        for {set row 0} {$row < $rows} {incr row} {
            for {set column 0} {$column < $columns} {incr column} {
                set x [expr {$xmin + ($column + 0.5) * $width / $columns}]
                set y [expr {$ymin + ($row + 0.5) * $height / $rows}]
                if {![inside_any $x $y $boxes]} {
                    lappend sites [list $x $y]
                }
            }
        }
        if {[llength $sites] >= $needed} {
            break
        }
    }

    set clock  [$block findNet $clock_net]
    set enable [$block findNet scan_en]
    set power  [$block findNet VDD]
    set ground [$block findNet VSS]
    set added_area 0.0
    set index 0
    foreach site $sites {
        lassign $site x y
        set tie_inst [odb::dbInst_create $block $tie "spare_${index}_tie"]
        set tie_net  [odb::dbNet_create $block "spare_${index}_low"]
        [$tie_inst findITerm L] connect $tie_net
        spare_supply $tie_inst $power $ground
        $tie_inst setLocation [um $x] [um $y]
        $tie_inst setPlacementStatus PLACED
        $tie_inst setDoNotTouch 1
        set offset 0.0
        foreach {base kind} [spare_cluster] {
            set master [spare_master $base $flavour]
            set inst [odb::dbInst_create $block $master "spare_${index}_${kind}"]
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {![$iterm isInputSignal]} {
                    continue
                }
                switch $pin {
                    CLK     { $iterm connect $clock }
                    SE      { $iterm connect $enable }
                    SI      { }
                    default { $iterm connect $tie_net }
                }
            }
            spare_supply $inst $power $ground
            $inst setLocation [um [expr {$x + $offset}]] [um $y]
            $inst setPlacementStatus PLACED
            # spare flops stay free, since a dont_touch flop stops the tree builder
            if {$kind ne "flop"} {
                $inst setDoNotTouch 1
            }
            set offset [expr {$offset + [dbu_um [$master getWidth]]}]
            set added_area [expr {$added_area + [dbu_um [$master getWidth]] * [dbu_um [$master getHeight]]}]
        }
        incr index
    }
    utl::info FLW 31 [format "spare_cells: %d clusters, %.1f um2 on %.1f um2 of cells (%.2f %%)" \
        $index $added_area $cell_area [expr {100.0 * $added_area / $cell_area}]]
}
