# Clock trees

set corners {slow fast}
source [file join [file dirname [info script]] corners.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Release the lane regions. They held each lane together through global
# placement, but they also keep every clock buffer out of the lanes, whose
# leaves then hang on 40 um wires with 85 ps edges and 130 ps of skew.
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Price clock wires on M5
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} { continue }
    set clock_pin [$inst findITerm clk]
    $clock_pin disconnect
    lappend srams $inst
}
puts "cts: [llength $srams] SRAM clock pins taken off the tree"

# Build the trees, 24 registers a leaf at most unless the settings say otherwise
if {![info exists clock_cluster_size]} {
    set clock_cluster_size 24
    set clock_cluster_diameter 30
}
set tree_options {}
if {[info exists clock_sink_slew]} {
    lappend tree_options -max_sink_slew $clock_sink_slew
}
estimate_parasitics -placement
# Take out the buffers of the tree under a clock net, with its registers
# and gates back on that net, and the same behind each clock gate on it.
# Returns the number of buffers taken out.
proc unbuffer_net {root} {
    set buffers {}
    set gates {}
    set front [list $root]
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} { continue }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match BUF* $master]} {
                    lappend buffers $inst
                    set out [[$inst findITerm Y] getNet]
                    if {$out ne "NULL"} { lappend next $out }
                } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend gates $inst
                }
            }
        }
        set front $next
    }
    foreach inst $buffers {
        set out [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$out eq "NULL"} { continue }
        foreach iterm [$out getITerms] {
            $iterm disconnect
            $iterm connect $root
        }
        odb::dbNet_destroy $out
    }
    set count [llength $buffers]
    foreach gate $gates {
        set gated [[$gate findITerm GCLK] getNet]
        if {$gated ne "NULL"} { incr count [unbuffer_net $gated] }
    }
    return $count
}

# Drive the registers on a clock net from leaf buffers, one for each of
# two halves about their median across their longer spread, or for each of
# four quarters about their median heights and widths, each buffer at the
# centre of its registers. Clock gates on the net stay on it. Returns the
# leaf buffers' input pins.
proc leaf_buffers {net cell parts prefix} {
    set block [ord::get_db_block]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} { continue }
        lassign [centre [$iterm getInst]] x y
        lappend sinks [list $x $y [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
    if {$parts == 2} {
        set xs [lmap sink $sinks {lindex $sink 0}]
        set ys [lmap sink $sinks {lindex $sink 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set sorted [lsort -integer -index $axis $sinks]
        set cut [expr {[llength $sorted] / 2}]
        set groups [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
    } else {
        set groups {}
        set sorted [lsort -integer -index 1 $sinks]
        set middle [expr {[llength $sorted] / 2}]
        foreach half [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]] {
            set by_x [lsort -integer -index 0 $half]
            set cut [expr {[llength $by_x] / 2}]
            lappend groups [lrange $by_x 0 [expr {$cut - 1}]] [lrange $by_x $cut end]
        }
    }
    set index 0
    set leaf_pins {}
    foreach group $groups {
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            set sum_x [expr {$sum_x + [lindex $sink 0]}]
            set sum_y [expr {$sum_y + [lindex $sink 1]}]
        }
        set name ${prefix}_leaf_$index
        set leaf [insert_buffer -buffer_cell $cell -load_pins [lmap sink $group {lindex $sink 2}] \
            -buffer_name $name -net_name $name]
        set leaf [$block findInst [get_full_name $leaf]]
        $leaf setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        [[$leaf findITerm Y] getNet] setSigType CLOCK
        lappend leaf_pins [get_pins [$leaf getName]/A]
        puts "cts: [$net getName] leaf $index of [llength $group] registers"
        incr index
    }
    return $leaf_pins
}

# Build the tree of a clock port by hand in two levels, as release 2.0's
# tree builder built the fabric clock's: four leaf buffers over the
# registers and a root buffer by the port that drives them, and behind each
# clock gate on the port two leaf buffers. The tree builder gave the fabric
# clock's compact bridge three levels, and 12 ps more insertion.
proc two_level_tree {port root_cell leaf_cell gate_leaf_cell} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    unbuffer_net $net
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set root_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set root_y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
    foreach iterm [$net getITerms] {
        set gate [$iterm getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} { continue }
        leaf_buffers [[$gate findITerm GCLK] getNet] $gate_leaf_cell 2 [$gate getName]
    }
    set leaf_pins [leaf_buffers $net $leaf_cell 4 $port]
    set name ${port}_root
    set root [insert_buffer -buffer_cell $root_cell -load_pins $leaf_pins -buffer_name $name -net_name $name]
    set root [$block findInst [get_full_name $root]]
    $root setLocation $root_x $root_y
    [[$root findITerm Y] getNet] setSigType CLOCK
}

# Give every clock gate on a port's net, ahead of any buffer, the cell named:
# the gate is the first stage of its branch, as the root is of the free
# branch, and its size sets how soon the gated registers follow
proc size_port_gates {port cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "cts: no cell $cell for the clock gates of $port"
    }
    set front [list [[$block findBTerm $port] getNet]]
    set seen {}
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set name [[$inst getMaster] getName]
                if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]]} { continue }
                dict set seen [$inst getName] 1
                if {[string match ICG* $name]} {
                    $inst swapMaster $master
                } elseif {[string match BUF* $name]} {
                    set out [[$inst findITerm Y] getNet]
                    if {$out ne "NULL"} { lappend next $out }
                }
            }
        }
        set front $next
    }
}

# Return the distance from a point to the nearest pin of a net, in microns
proc net_distance {net x y} {
    set best 1e9
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] pin_x pin_y
        set best [expr {min($best, abs($pin_x - $x) + abs($pin_y - $y))}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set best [expr {min($best, abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y))}]
    }
    return [expr {$best / double($::dbu)}]
}

# Give each SRAM a clock driver of its own beside its clock pin, and feed
# it from the point of the free-running tree that clocks the SRAM about
# sram_clock_lead ahead of the flops that drive its inputs, at the fast
# corner. That lead carries the SRAM's hold at FF without hold buffers.
set sram_clock_lead 40.0
set sram_clock_reach 40.0
proc clock_srams {srams} {
    global block db sram_clock_cells sram_clock_lead sram_clock_reach
    # The nets of the free-running compute tree, from the port down to the
    # clock gates, with the output pin that drives each
    set tree_nets {}
    set front [list [[$block findBTerm clk] getNet]]
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            set driver ""
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm getIoType] eq "OUTPUT"} {
                    set driver [$inst getName]/[[$iterm getMTerm] getName]
                } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
            lappend tree_nets $net $driver
        }
        set front $next
    }
    puts "cts: [expr {[llength $tree_nets] / 2}] nets on the free-running tree of clk"

    foreach sram $srams {
        set name [$sram getName]
        set slot [sram_slot $name]
        set clock_pin [$sram findITerm clk]

        # Place the driver at the pin
        set box [$clock_pin getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set driver [odb::dbInst_create $block [$db findMaster [lindex $sram_clock_cells end]] sram_clock_${slot}_driver]
        $driver setLocation $pin_x $pin_y
        $driver setPlacementStatus PLACED
        set net [odb::dbNet_create $block sram_clock_$slot]
        $net setSigType CLOCK
        [$driver findITerm Y] connect $net
        $clock_pin connect $net

        # Find the mean arrival at the flops that drive the SRAM
        set flops [driving_clock_pins $name]
        set flop_arrival [mean_arrival $flops fast]
        set target [expr {$flop_arrival - $sram_clock_lead}]

        # Try the tree nets in reach whose arrival lies nearest the target, each
        # with drivers of four sizes, and keep the pair that comes nearest
        set ranked {}
        foreach {tree_net tree_driver} $tree_nets {
            if {[net_distance $tree_net $pin_x $pin_y] > $sram_clock_reach} { continue }
            set time [expr {$tree_driver eq "" ? 0.0 : [clock_arrival [get_pins $tree_driver] fast]}]
            lappend ranked [list [expr {abs($time + 12.0 - $target)}] $tree_net]
        }
        set best {}
        set best_error 1e9
        foreach candidate [lrange [lsort -real -index 0 $ranked] 0 4] {
            set tree_net [lindex $candidate 1]
            [$driver findITerm A] connect $tree_net
            foreach cell $sram_clock_cells {
                $driver swapMaster [$db findMaster $cell]
                estimate_parasitics -placement
                set time [clock_arrival [get_pins $name/clk] fast]
                if {$time ne "" && abs($time - $target) < $best_error} {
                    set best [list $tree_net $cell]
                    set best_error [expr {abs($time - $target)}]
                }
            }
            [$driver findITerm A] disconnect
        }
        if {$best eq ""} {
            error "cts: no tree net within $sram_clock_reach um of the clock pin of $name"
        }
        lassign $best tree_net cell
        [$driver findITerm A] connect $tree_net
        $driver swapMaster [$db findMaster $cell]
        estimate_parasitics -placement
        set slow_lead [expr {[mean_arrival $flops slow] - [clock_arrival [get_pins $name/clk] slow]}]
        set fast_lead [expr {$flop_arrival - [clock_arrival [get_pins $name/clk] fast]}]
        puts [format "cts: %s clocked from %s by %s, %.1f ps ahead of its %d flops at the fast corner and %.1f at the slow" \
            $slot [$tree_net getName] $cell $fast_lead [llength $flops] $slow_lead]
    }
}

# Take the SRAM clock drivers out again, with the SRAM clock pins off the tree
proc unclock_srams {srams} {
    global block
    foreach sram $srams {
        set clock_pin [$sram findITerm clk]
        set net [$clock_pin getNet]
        odb::dbInst_destroy [$block findInst sram_clock_[sram_slot [$sram getName]]_driver]
        $clock_pin disconnect
        odb::dbNet_destroy $net
    }
}

# Mean insertion of a clock's registers at the slow corner on placement
# wires, after legalizing the tree's buffers
proc slow_mean {clock} {
    detailed_placement
    estimate_parasitics -placement
    return [mean_arrival [register_clock_pins $clock] slow]
}

# Spread of the insertion over a clock's registers at the slow corner, as
# slow_mean leaves the placement
proc slow_spread {clock} {
    set times [lmap pin [register_clock_pins $clock] {clock_arrival $pin slow}]
    return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

# Target of a clock's mean insertion before routing, if the settings give one
proc insertion_target {clock} {
    global clock_insertion_targets
    if {[info exists clock_insertion_targets]} {
        foreach {name port target} $clock_insertion_targets {
            if {$name eq $clock} { return $target }
        }
    }
    return ""
}

# Build the trees of all clocks. Where the settings give candidate clusters
# for one clock, the builder's tree of each candidate is measured in turn,
# and the first whose mean comes within clock_tune_tolerance of that clock's
# target is kept, or else the nearest is built again: the builder's mean
# moves by some ps with any change upstream, and the pad at the root can
# only lengthen a tree.
proc build_trees {size diameter {slew ""}} {
    global clock_buffers tree_options
    set options $tree_options
    if {$slew ne ""} {
        set options [list -max_sink_slew $slew]
    }
    clock_tree_synthesis -buf_list $clock_buffers \
        -sink_clustering_size $size -sink_clustering_max_diameter $diameter -balance_levels {*}$options
}
if {[info exists clock_tree_candidates]} {
    lassign $clock_tree_candidates tune_clock candidates
    set target [insertion_target $tune_clock]
    set best ""
    set best_gap 1e9
    foreach candidate $candidates {
        build_trees {*}$candidate
        detailed_placement
        estimate_parasitics -placement
        clock_srams $srams
        set mean [slow_mean $tune_clock]
        set gap [expr {abs($mean - $target)}]
        puts [format "cts: %s with clusters of %s registers within %s um and edges of %s ps, mean insertion %.1f ps against %.1f" \
            $tune_clock {*}$candidate $mean $target]
        if {$gap < $best_gap} {
            set best $candidate
            set best_gap $gap
        }
        if {$gap <= $clock_tune_tolerance} { break }
        unclock_srams $srams
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                unbuffer_net [[$block findBTerm [get_full_name $source]] getNet]
            }
        }
    }
    if {$gap > $clock_tune_tolerance} {
        build_trees {*}$best
        detailed_placement
        estimate_parasitics -placement
        clock_srams $srams
        puts [format "cts: %s built again with clusters of %s registers within %s um and edges of %s ps, mean insertion %.1f ps" \
            $tune_clock {*}$best [slow_mean $tune_clock]]
    }
} else {
    build_trees $clock_cluster_size $clock_cluster_diameter
    detailed_placement
    estimate_parasitics -placement
    clock_srams $srams
}

# Trees built by hand, each from the root, leaf and gate leaf cells whose
# mean insertion at the slow corner comes nearest its target, with any
# spread over clock_hand_spread counted against it: the registers behind a
# gate hang on the gate and their leaf, the others on the root and theirs.
# Where the settings also name clock gate cells, each gate on the port's net
# is tried in each of them too.
if {[info exists clock_trees_by_hand]} {
    foreach {clock port roots leaves gate_leaves} $clock_trees_by_hand {
        set target [insertion_target $clock]
        set gate_cells {""}
        if {[info exists clock_hand_gate_cells]} {
            set gate_cells $clock_hand_gate_cells
        }
        set best ""
        set best_cost 1e9
        foreach gate_cell $gate_cells {
            if {$gate_cell ne ""} {
                size_port_gates $port $gate_cell
            }
            foreach root $roots {
                foreach leaf $leaves {
                    foreach gate_leaf $gate_leaves {
                        two_level_tree $port $root $leaf $gate_leaf
                        set mean [slow_mean $clock]
                        set spread [slow_spread $clock]
                        set cost [expr {abs($mean - $target) + max(0.0, $spread - $clock_hand_spread)}]
                        puts [format "cts: %s by hand with %s%s, %s and %s, mean insertion %.1f ps against %.1f, spread %.1f ps" \
                            $clock [expr {$gate_cell eq "" ? "" : "$gate_cell, "}] $root $leaf $gate_leaf $mean $target $spread]
                        if {$cost < $best_cost} {
                            set best [list $gate_cell $root $leaf $gate_leaf]
                            set best_cost $cost
                        }
                    }
                }
            }
        }
        if {[lindex $best 0] ne ""} {
            size_port_gates $port [lindex $best 0]
        }
        two_level_tree $port {*}[lrange $best 1 end]
        puts [format "cts: %s by hand kept with %s, mean insertion %.1f ps, spread %.1f ps" \
            $clock [join [lsearch -all -inline -not -exact $best ""] ", "] [slow_mean $clock] [slow_spread $clock]]
    }
}
detailed_placement
check_placement

# Pad each clock that the settings name at its root, with the buffer that
# brings its mean insertion at the slow corner nearest the target, where that
# comes nearer than the tree alone. The pad delays the registers and the
# SRAM clocks alike.
if {[info exists clock_insertion_targets]} {
    estimate_parasitics -placement
    foreach {clock port target} $clock_insertion_targets {
        set pins [register_clock_pins $clock]
        set best_mean [mean_arrival $pins slow]
        set best_cell ""
        set root_net [[$block findBTerm $port] getNet]
        set loads {}
        foreach iterm [$root_net getITerms] {
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
        puts [format "cts: %s at the slow corner, mean insertion %.1f ps against %.1f" $clock $best_mean $target]
        foreach cell $clock_pad_cells {
            set pad [insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name ${clock}_pad -net_name ${clock}_pad]
            estimate_parasitics -placement
            set mean [mean_arrival $pins slow]
            if {abs($mean - $target) < abs($best_mean - $target)} {
                set best_mean $mean
                set best_cell $cell
            }
            set pad [$block findInst [get_full_name $pad]]
            set pad_net [[$pad findITerm Y] getNet]
            foreach iterm [$pad_net getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $root_net
                }
            }
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $pad_net
        }
        if {$best_cell ne ""} {
            insert_buffer -buffer_cell $best_cell -load_pins $loads -buffer_name ${clock}_pad -net_name ${clock}_pad
            puts [format "cts: %s padded at its root by %s, mean insertion %.1f ps" $clock $best_cell $best_mean]
        }
    }
    detailed_placement
    check_placement
}

# Report insertion and skew of each clock at both corners
estimate_parasitics -placement
set report_dir $stage_dir/reports
file mkdir $report_dir
foreach clock {clk hclk} {
    foreach corner $corners {
        report_insertion cts $clock $corner
    }
}
report_cts -out_file $report_dir/cts.txt
report_clock_latency > $report_dir/latency.txt
report_clock_skew >> $report_dir/latency.txt
report_clock_skew -hold >> $report_dir/latency.txt

save_stage cts
