# ============================================================================
# flat_timing.tcl : top and slices timed flat in one sta session
# ============================================================================

# Run as sta -exit scripts/flat_timing.tcl with CORNER, MODE, STAGE (final
# or placed), TOP_NETLIST, SLICE_NETLIST, TOP_SPEF, SLICE_SPEF and REPORT
# set, and SDC in place of the mode's own where given. It exits 1 on a
# negative slack or on anything that could not be read.

set corner  $::env(CORNER)
set mode    $::env(MODE)
set stage   $::env(STAGE)
set report  $::env(REPORT)
set slices  {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL: $message"
}

# Loads of a driver pin or input port: -1 if the name does not resolve
proc driver_loads {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set port [get_ports -quiet $name]
        if {[llength $port] != 1} {
            return -1
        }
        # A port's net carries the port's name
        set net [get_nets -quiet $name]
    }
    if {[llength $net] == 0 || $net eq "NULL"} {
        return 0
    }
    set loads 0
    foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] eq "input"} {
            incr loads
        }
    }
    # A net that carries an output port's name drives that port
    set port [get_ports -quiet [get_full_name $net]]
    if {[llength $port] == 1 && [get_property $port direction] eq "output"} {
        incr loads
    }
    return $loads
}

proc need_file {path} {
    if {![file readable $path] || [file size $path] == 0} {
        puts "FLAT TIMING FAIL: cannot read $path"
        exit 1
    }
}

file mkdir $report
set prefix [file join $report ${mode}_${corner}]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The kit's standard cells at this corner in the three flavours, with the
# library dates that the platform uses, and the typical-only SRAM views
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach flavour {LVT RVT SLVT} {
    dict for {group date} $dates {
        set matches [glob -nocomplain $kit/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib*]
        if {[llength $matches] != 1} {
            puts "FLAT TIMING FAIL: no single $group $flavour library at $corner"
            exit 1
        }
        read_liberty [lindex $matches 0]
    }
}
foreach ram {fakeram7_64x256 fakeram7_128x64 fakeram7_256x34} {
    need_file $kit/$ram.lib
    read_liberty $kit/$ram.lib
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

need_file $::env(SLICE_NETLIST)
need_file $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design bannerfish_tlb]} {
    puts "FLAT TIMING FAIL: the top does not link with the slice netlist"
    exit 1
}
foreach slice $slices {
    set inst [get_cells -quiet $slice]
    if {[llength $inst] != 1 || [get_property $inst ref_name] ne "tlb_slice"} {
        puts "FLAT TIMING FAIL: $slice is not a linked tlb_slice"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# The SDC propagates the clocks once the tree is built. Its loads are set
# before the parasitics are read, since a load set later is timed wrongly.
set sdc constraints/bannerfish_tlb/$mode.sdc
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
    set sdc $::env(SDC)
}
need_file $sdc
if {$stage eq "final"} {
    set ::clock_tree_built 1
} elseif {$stage ne "placed"} {
    puts "FLAT TIMING FAIL: STAGE is $stage, not final or placed"
    exit 1
}
read_sdc $sdc

if {$stage eq "final"} {
    need_file $::env(TOP_SPEF)
    need_file $::env(SLICE_SPEF)
    read_spef $::env(TOP_SPEF)
    foreach slice $slices {
        read_spef -path $slice $::env(SLICE_SPEF)
    }

    # Names that the SPEF and the netlist spell differently leave nets bare.
    # A driver with no load (a clock tree's dummy load, a spare gate, an
    # unread SRAM bit or input port) has no wire to extract, so only bare
    # drivers with a load, or whose name does not resolve, fail.
    report_parasitic_annotation -report_unannotated > ${prefix}_annotation.txt
    set channel [open ${prefix}_annotation.txt]
    set text [read $channel]
    close $channel
    if {![regexp {Found (\d+) unannotated drivers} $text -> bare] || ![regexp {Found (\d+) partially} $text -> partial]} {
        fail "no parasitic annotation summary"
    } else {
        set loaded {}
        set unloaded 0
        foreach line [split $text \n] {
            set name [string trim $line]
            if {$name eq "" || [string match "Found *" $name]} {
                continue
            }
            if {[driver_loads $name] == 0} {
                incr unloaded
            } else {
                lappend loaded $name
            }
        }
        puts "note: $unloaded of $bare drivers without parasitics drive no load"
        if {[llength $loaded] + $partial > 0} {
            fail "[llength $loaded] drivers with a load have no parasitics (first: [lrange $loaded 0 4]) and $partial have some"
        }
    }
} else {
    puts "note: placed netlists without parasitics and with ideal clocks, so wires count as zero"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# Worst path of one kind, overall or through the slice boundary pins
proc worst {side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
    if {[llength $ends] == 0} {
        return ""
    }
    return [lindex $ends 0]
}

set boundary [get_pins -quiet [lmap slice $slices { string cat $slice /* }]]
if {[llength $boundary] == 0} {
    puts "FLAT TIMING FAIL: no slice boundary pins"
    exit 1
}

set rows {}
foreach {side check} {max setup min hold} {
    foreach {scope extra} [list overall {} boundary [list -through $boundary]] {
        set path [worst $side {*}$extra]
        if {$path eq ""} {
            fail "$check $scope: no constrained path"
            continue
        }
        set slack [expr {[$path slack] * 1e12}]
        set endpoint [get_full_name [$path pin]]
        lappend rows [format "%-6s %-9s %9.1f ps  %s" $check $scope $slack $endpoint]
        if {$slack < 0} {
            fail [format "%s %s slack %.1f ps at %s" $check $scope $slack $endpoint]
        }
        report_checks -path_delay $side -group_path_count 5 {*}$extra -format full_clock_expanded \
            -fields {slew capacitance fanout} -digits 1 > ${prefix}_${check}_${scope}.txt
    }
}

# ----------------------------------------------------------------------------
# Clock arrival at the registers
# ----------------------------------------------------------------------------

# Insertion delay and skew of each clock at the registers of the top and of
# the slices, as figures for the run records. The specification sets no
# limit on them, and the flat slack above is where they count.
set clock_rows {}
if {$stage eq "final"} {
    foreach clock [all_clocks] {
        set name [get_full_name $clock]
        set arrivals {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set level [expr {[string match u_slice?/* [get_full_name $pin]] ? "slice" : "top"}]
            set early [get_property $pin arrival_min_rise]
            set late  [get_property $pin arrival_max_rise]
            if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
                continue
            }
            dict lappend arrivals $level $early $late
        }
        if {[dict size $arrivals] == 0} {
            fail "no register of $name has a propagated clock arrival"
            continue
        }
        dict for {level values} $arrivals {
            set low  [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            lappend clock_rows [format "%-9s %-6s %6d pins  insertion %7.1f to %7.1f ps  skew %6.1f ps" \
                $name $level [expr {[llength $values] / 2}] $low $high [expr {$high - $low}]]
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set channel [open ${prefix}_summary.txt w]
foreach line [concat [list "mode $mode, corner $corner, $stage"] $rows $clock_rows] {
    puts $line
    puts $channel $line
}
close $channel

if {[llength $failures] > 0} {
    puts "FLAT TIMING FAIL: $mode $corner, [llength $failures] findings"
    exit 1
}
puts "FLAT TIMING PASS: $mode $corner"
