# ============================================================================
# spare_gaps.tcl : bannerfish_tlb spare clusters beside far logic
# ============================================================================

# Sourced after scripts/spare_cells.tcl, whose cluster recipe it uses.

# One cluster, named by index, with its cells side by side from x, y (um),
# placed for legalisation. Returns the cluster's cell area in um2.
proc spare_cluster_at {index x y clock_net flavour} {
    set block  [ord::get_db_block]
    set clock  [$block findNet $clock_net]
    set enable [$block findNet scan_en]
    set power  [$block findNet VDD]
    set ground [$block findNet VSS]
    set tie [spare_master TIELOx1 $flavour]
    set added_area [expr {[dbu_um [$tie getWidth]] * [dbu_um [$tie getHeight]]}]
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
    return $added_area
}

# Extra clusters beside logic cells that the grid leaves farther than a
# fraction of the pitch from every cluster: the grid keeps clear of the
# macros, so flops that global placement puts in the edge strips beside the
# pins (the walk link's input registers) had no spare within 100 um. The
# pitch is that of a square grid of as many clusters over the free core.
# Buffers and inverters are left out, as repeaters and port buffers.
proc spare_fill_gaps {clock_net flavour fraction} {
    set block [ord::get_db_block]
    lassign [core_box] xmin ymin xmax ymax
    set free_area [expr {($xmax - $xmin) * ($ymax - $ymin)}]
    set sites {}
    set index 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set box [$inst getBBox]
            set free_area [expr {$free_area - [dbu_um [$box getDX]] * [dbu_um [$box getDY]]}]
        } elseif {[regexp {^spare_([0-9]+)_tie$} [$inst getName] -> number]} {
            lassign [$inst getLocation] x y
            lappend sites [list [dbu_um $x] [dbu_um $y]]
            set index [expr {max($index, $number + 1)}]
        }
    }
    if {[llength $sites] == 0} {
        utl::error FLW 32 "spare_fill_gaps: no spare clusters"
    }
    set added 0
    set added_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
            continue
        }
        if {[regexp {^(BUF|INV|HB|TAP|FILL|DECAP)} [$master getName]]} {
            continue
        }
        set radius [expr {$fraction * sqrt($free_area / [llength $sites])}]
        lassign [$inst getLocation] x y
        set x [dbu_um $x]
        set y [dbu_um $y]
        set near 0
        foreach site $sites {
            lassign $site sx sy
            if {hypot($x - $sx, $y - $sy) <= $radius} {
                set near 1
                break
            }
        }
        if {$near} {
            continue
        }
        set added_area [expr {$added_area + [spare_cluster_at $index $x $y $clock_net $flavour]}]
        lappend sites [list $x $y]
        incr index
        incr added
    }
    utl::info FLW 33 [format "spare_fill_gaps: %d clusters added beside far logic, %.1f um2" $added $added_area]
}
