# Timing repair of the release 1.1 ECO on extracted wires

set corners {slow fast}
source [file join [file dirname [info script]] corners.tcl]
set block [ord::get_db_block]
set report_dir $stage_dir/reports
file mkdir $report_dir
set stage [file tail $stage_dir]

# Tell the cells of the ECO from those of release 1.0
proc added_by_eco {name} {
    return [expr {[string match rev11_* $name] || [regexp {^g_lane\\?\[\d\\?\]\.u_lane\.shift[1-6]\\?\[} $name]}]
}

# Time both corners on extracted wires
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
    puts [format "%s: %s, setup %.1f ps, total %.1f ps; hold %.1f ps, total %.1f ps" $::stage $name \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
}
time_extracted before
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
    > $report_dir/hold_before.txt

# Keep the design as it is if nothing misses the margin
set hold_margin 5.0
if {[sta::worst_slack -max] >= 0.0 && [sta::worst_slack -min] >= $hold_margin} {
    puts "$stage: no violations, the routed design is kept as it is"
    save_stage $stage
    exit
}

# Repair with every cell and net of release 1.0 untouched and locked
set release {}
foreach inst [$block getInsts] {
    if {![added_by_eco [$inst getName]]} {
        $inst setDoNotTouch 1
        dict set release [$inst getName] [$inst getLocation]
    }
}
set kept_nets {}
foreach net [$block getNets] {
    if {![string match rev11_* [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend kept_nets $net
    }
}
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
set locked {}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
    if {[dict exists $release [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach net $kept_nets {
    $net setDoNotTouch 0
}
check_placement

# Name the new cells, and take the wires off the nets of every new, resized or moved cell
set touched {}
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
        if {[dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} { continue }
    } else {
        $inst rename rev11_$name
        incr renamed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal] && ![string match rev11_* [$net getName]]} {
                $net rename rev11_[$net getName]
            }
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "$stage: $renamed cells added, [dict size $touched] nets taken up for rerouting"

# Route the touched nets again
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 \
    -output_drc $report_dir/drc.rpt -verbose 1
set violations [count_violations $report_dir/drc.rpt]
puts "$stage: $violations routing violations, [check_antennas -report_file $report_dir/antenna.txt] antenna violations"
if {$violations > 0} {
    error "$stage: $violations routing violations are left, see $report_dir/drc.rpt"
}
save_stage $stage
time_extracted after
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
    > $report_dir/hold_after.txt
