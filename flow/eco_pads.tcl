# Root pads of the clocks after routing

# For each clock that the settings name, the routed mean insertion of its
# registers at the slow corner on extracted wires, and the change at its
# root that brings that mean nearest the target, where one comes nearer
# than the tree as it is: the root buffer of the tree in another size
# (clock_root_cells), or a pad buffer between the port and the tree
# (clock_pad_cells). A size moves the mean by a few ps either way, a pad by
# 12 ps or more. Each change's effect is taken on placement wires against
# the tree as it is and added to the extracted mean. Trying a pad takes
# the port's routed wire apart, so this session only writes the choice, to
# pads.tcl in the stage folder, and the timing ECO makes it and routes it
# with its own repairs.

set corners {slow fast}
source [file join [file dirname [info script]] corners.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

set plan [open $stage_dir/pads.tcl w]
puts $plan "# Root pads chosen by flow/eco_pads.tcl: clock, cell, loads, place"
puts $plan "set pads {}"
puts $plan "set roots {}"
if {![info exists clock_routed_targets]} {
    close $plan
    puts "eco_pads: no clock has a routed target"
    exit
}

# Extracted wires, with the port budgets of the trees
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/${design}_pads.spef
read_spef $stage_dir/${design}_pads.spef
set ::clock_tree_built 1
set reading_sdc 1
read_sdc $::env(FLOW_SDC)
set reading_sdc 0
set_propagated_clock [all_clocks]
set routed_means {}
foreach {clock port target} $clock_routed_targets {
    dict set routed_means $clock [mean_arrival [register_clock_pins $clock] slow]
}

# Each pad in turn on placement wires
estimate_parasitics -placement
foreach {clock port target} $clock_routed_targets {
    set pins [register_clock_pins $clock]
    set routed [dict get $routed_means $clock]
    set alone [mean_arrival $pins slow]
    set root_net [[$block findBTerm $port] getNet]
    set loads {}
    foreach iterm [$root_net getITerms] {
        lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    lassign [centre [[lindex [$root_net getITerms] 0] getInst]] root_x root_y
    set best_mean $routed
    set best_cell ""
    set best_kind ""

    # The root buffer in each size. Where the settings say so, a root beside
    # a clock gate on the port's net keeps its size: it drives only the free
    # branch, and another size would move that branch alone and spread the
    # registers.
    set root ""
    set beside ""
    foreach iterm [$root_net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set root [$iterm getInst]
        } elseif {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set beside [$iterm getInst]
        }
    }
    if {$root ne "" && $beside ne "" && [info exists clock_root_keep_beside_gate] && $clock_root_keep_beside_gate} {
        puts "eco_pads: $clock keeps its root [$root getName], which [$beside getName] stands beside"
        set root ""
    }
    if {$root ne "" && [info exists clock_root_cells]} {
        set master [$root getMaster]
        foreach cell $clock_root_cells {
            $root swapMaster [$db findMaster $cell]
            estimate_parasitics -placement
            set mean [expr {$routed + [mean_arrival $pins slow] - $alone}]
            puts [format "eco_pads: %s with its root %s as %s would come to %.1f ps" $clock [$root getName] $cell $mean]
            if {abs($mean - $target) < abs($best_mean - $target)} {
                set best_mean $mean
                set best_cell $cell
                set best_kind root
            }
        }
        $root swapMaster $master
    }

    # A pad of each kind
    foreach cell $clock_pad_cells {
        set pad [$block findInst [get_full_name [insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] \
            -buffer_name ${clock}_routed_pad -net_name ${clock}_routed_pad]]]
        $pad setLocation $root_x $root_y
        estimate_parasitics -placement
        set mean [expr {$routed + [mean_arrival $pins slow] - $alone}]
        puts [format "eco_pads: %s padded by %s would come to %.1f ps" $clock $cell $mean]
        if {abs($mean - $target) < abs($best_mean - $target)} {
            set best_mean $mean
            set best_cell $cell
            set best_kind pad
        }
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
    if {$best_kind eq ""} {
        puts [format "eco_pads: %s at the slow corner, routed mean insertion %.1f ps against %.1f, kept" $clock $routed $target]
    } elseif {$best_kind eq "root"} {
        puts [format "eco_pads: %s at the slow corner, routed mean insertion %.1f ps against %.1f, root %s as %s to %.1f ps" \
            $clock $routed $target [$root getName] $best_cell $best_mean]
        puts $plan [list lappend roots [$root getName] $best_cell]
    } else {
        puts [format "eco_pads: %s at the slow corner, routed mean insertion %.1f ps against %.1f, padded by %s to %.1f ps" \
            $clock $routed $target $best_cell $best_mean]
        puts $plan [list lappend pads $clock $best_cell $loads $root_x $root_y]
    }
}
close $plan
