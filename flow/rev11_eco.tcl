# Functional ECO of release 1.1

set corners {slow fast}
source [file join [file dirname [info script]] corners.tcl]
set block [ord::get_db_block]
set report_dir $stage_dir/reports
file mkdir $report_dir
set units [$block getDbUnitsPerMicron]

# Note each cell of release 1.0 with its master and place, and each net
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] {
    dict set nets_before [$net getName] 1
}

# Edit procedures of the generated edits. Every net that gains or loses a
# pin is noted, so that its wires can be routed again.
set touched {}

proc eco_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    dict set ::touched $name 1
    return $net
}

# Connect a pin, also to a net that the scan-enable tree keeps untouched
proc eco_attach {iterm net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
}

proc eco_detach {iterm} {
    set net [$iterm getNet]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $kept
}

# A new cell's name keeps its brackets escaped, as the names that the
# netlist reader gave the cells of release 1.0, so that every later reader
# takes the same name for it
proc eco_add {name master x y pins} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "rev11_eco: no master $master"
    }
    if {![string match {*\\\[*} $name]} {
        set name [string map {\[ \\\[ \] \\\]} $name]
    }
    set inst [odb::dbInst_create $::block $cell $name]
    foreach {pin net} $pins {
        eco_attach [$inst findITerm $pin] [eco_net $net]
    }
    $inst setLocation [expr {round($x * $::units)}] [expr {round($y * $::units)}]
    $inst setPlacementStatus PLACED
}

proc eco_connect {name pin net} {
    set iterm [[$::block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        eco_detach $iterm
    }
    eco_attach $iterm [eco_net $net]
}

proc eco_remove {name} {
    set inst [$::block findInst $name]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set ::touched [$net getName] 1
            lappend nets $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            dict unset ::touched [$net getName]
            odb::dbNet_destroy $net
        }
    }
}

# Apply the edits while the global routes follow the changes
global_route -start_incremental
source $::env(FLOW_EDITS)
global_connect
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added $inst
    }
}
puts "rev11_eco: [llength $added] cells added, [expr {[dict size $before] + [llength $added] - [llength [$block getInsts]]}] removed, [dict size $touched] nets touched"

# Place the new cells in free sites beside their hints, with every cell of
# release 1.0 locked
proc legalize {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
set hints {}
foreach inst $added {
    dict set hints [$inst getName] [$inst getLocation]
}
legalize
check_placement
set farthest 0.0
dict for {name hint} $hints {
    lassign $hint x y
    lassign [[$block findInst $name] getLocation] placed_x placed_y
    set farthest [expr {max($farthest, (abs($placed_x - $x) + abs($placed_y - $y)) / double($units))}]
}
puts [format "rev11_eco: new cells placed within %.1f um of their hints" $farthest]

# Time the changed design on placement estimates, the trees as built
set ::clock_tree_built 1
set reading_sdc 1
read_sdc $::env(FLOW_SDC)
set reading_sdc 0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "rev11_eco: edited, setup %.1f ps, total %.1f ps; hold %.1f ps, total %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]

# Repair at both corners, touching only the cells and nets that the ECO
# added, so that no cell or connection of release 1.0 changes
set kept_nets {}
foreach net [$block getNets] {
    if {[dict exists $nets_before [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend kept_nets $net
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net $kept_nets {
    $net setDoNotTouch 0
}
legalize
check_placement
puts [format "rev11_eco: repaired, setup %.1f ps, total %.1f ps; hold %.1f ps, total %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]

# Name every cell and net that the repair added after the release
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] && ![string match rev11_* $name] && ![string match g_lane*shift* $name]} {
        $inst rename rev11_$name
        incr renamed
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $nets_before $name] && ![string match rev11_* $name]} {
        $net rename rev11_$name
    }
}
puts "rev11_eco: $renamed repair cells renamed with the prefix rev11_"

# Take the wires off every net of an added cell and every net that changed
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} { continue }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { continue }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "rev11_eco: $rerouted nets taken up for rerouting"

# Route the touched nets again
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 \
    -output_drc $report_dir/drc.rpt -verbose 1
set antennas [check_antennas -report_file $report_dir/antenna.txt]
set violations [count_violations $report_dir/drc.rpt]
puts "rev11_eco: $violations routing violations, $antennas antenna violations"
if {$violations > 0} {
    write_db $stage_dir/${design}_violations.odb
    error "rev11_eco: $violations routing violations are left, see $report_dir/drc.rpt"
}

# Write the database, then time it on extracted wires
save_stage rev11_eco
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef
set reading_sdc 1
read_sdc $::env(FLOW_SDC)
set reading_sdc 0
set_propagated_clock [all_clocks]
puts [format "rev11_eco: routed, setup %.1f ps, total %.1f ps; hold %.1f ps, total %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
    -through [get_pins -of_objects [get_cells {rev11_* g_lane*shift*}]] > $report_dir/setup_new.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
    -through [get_pins -of_objects [get_cells {rev11_* g_lane*shift*}]] > $report_dir/hold_new.txt
