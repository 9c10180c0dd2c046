# Timing ECO on the routed design

set corners {slow fast}
source [file join [file dirname [info script]] corners.tcl]
set block [ord::get_db_block]
set report_dir $stage_dir/reports
file mkdir $report_dir

# Time both corners on extracted wires with the port budgets of the trees
proc time_extracted {name} {
    global platform stage_dir design reading_sdc
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $stage_dir/${design}_$name.spef
    read_spef $stage_dir/${design}_$name.spef
    set ::clock_tree_built 1
    set reading_sdc 1
    read_sdc $::env(FLOW_SDC)
    set reading_sdc 0
    set_propagated_clock [all_clocks]
}
time_extracted before
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "eco: before, setup %.1f ps, total %.1f ps; hold %.1f ps, total %.1f ps" \
    $setup_before [sta::total_negative_slack -max] $hold_before [sta::total_negative_slack -min]]

# Root pads that flow/eco_pads.tcl chose in a session of its own, in the
# functional mode alone
set pads {}
set roots {}
if {![info exists eco_mode] && [file exists $stage_dir/pads.tcl]} {
    source $stage_dir/pads.tcl
}

# Keep the hold margin of the tree stage, unless the caller sets its own,
# and stop here if nothing misses and no clock wants a pad
if {![info exists hold_margin]} {
    set hold_margin 5.0
}
if {$setup_before >= 0.0 && $hold_before >= $hold_margin && [llength $pads] == 0 && [llength $roots] == 0} {
    puts "eco: no violations, the routed design is kept as it is"
    save_stage eco
    exit
}

# Note each cell's master, place and nets before the repair
set before {}
foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets [$net getName]
        }
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# Repair at both corners. Unchanged cells stay locked through legalization,
# so that only new and resized cells move.
remove_fillers
global_route -start_incremental
foreach {clock cell loads root_x root_y} $pads {
    set pad [$block findInst [get_full_name [insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] \
        -buffer_name ${clock}_routed_pad -net_name ${clock}_routed_pad]]]
    $pad setLocation $root_x $root_y
    [[$pad findITerm Y] getNet] setSigType CLOCK
    puts "eco: $clock padded at its root by $cell"
}
foreach {name cell} $roots {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $cell]
    puts "eco: clock root $name now $cell"
}
repair_timing -setup -repair_tns 100

# Keep hold repair off the nets from the inputs that the caller names
if {[info exists hold_kept_inputs]} {
    set kept_nets [keep_input_nets $hold_kept_inputs]
    puts "eco: [llength $kept_nets] nets from the inputs [join $hold_kept_inputs] kept from hold repair"
    repair_timing -hold -hold_margin $hold_margin
    foreach net $kept_nets {
        $net setDoNotTouch 0
    }
} else {
    repair_hold $hold_margin eco
}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Take the wires off every net whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} { continue }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
dict for {name record} $before {
    if {[$block findInst $name] ne "NULL"} { continue }
    foreach net_name [lindex $record 2] {
        dict set touched $net_name 1
    }
}
set rewired 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { continue }
    odb::dbWire_destroy [$net getWire]
    incr rewired
}
puts "eco: [dict size $touched] nets touched, $rewired of them taken up for rerouting"

# Route the touched nets again
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 \
    -output_drc $report_dir/drc.rpt -verbose 1
set antennas [check_antennas -report_file $report_dir/antenna.txt]
puts "eco: [count_violations $report_dir/drc.rpt] routing violations, $antennas antenna violations"

# Write the database before a new extraction drops the router's patches
save_stage eco
time_extracted after
puts [format "eco: after, setup %.1f ps, total %.1f ps; hold %.1f ps, total %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
