# Timing at one corner

set corner $::env(FLOW_CORNER)
set corners [list $corner]
source [file join [file dirname [info script]] corners.tcl]
set block [ord::get_db_block]

# Time the clocks through the trees on the stage's wires
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set wires $::env(FLOW_WIRES)
switch $wires {
    placement { estimate_parasitics -placement }
    global { estimate_parasitics -global_routing }
    extracted {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $stage_dir/${design}_$corner.spef
        read_spef $stage_dir/${design}_$corner.spef
    }
    default { error "corner_report: FLOW_WIRES is placement, global or extracted, not $wires" }
}

# Read the constraints again for the port budgets of the trees
set ::clock_tree_built 1
set reading_sdc 1
read_sdc $::env(FLOW_SDC)
set reading_sdc 0
set_propagated_clock [all_clocks]

# Write the paths
set report_dir $stage_dir/reports
file mkdir $report_dir
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $report_dir/setup_$corner.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $report_dir/hold_$corner.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical_$corner.txt

# Print slack and the limits
puts [format "corner_report: %s corner on %s wires, setup %.1f ps, total %.1f ps, %d ends; hold %.1f ps, total %.1f ps, %d ends" \
    $corner $wires [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::endpoint_violation_count max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min] [sta::endpoint_violation_count min]]
puts [format "corner_report: %s corner, %d slew, %d capacitance and %d fanout violations" $corner \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# Print the trees
foreach clock {clk hclk} {
    report_insertion corner_report $clock $corner
}
set worst 0.0
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "corner_report: %s corner, clock pin slew at most %.1f ps (%s)" $corner $worst $worst_pin]

# Print the lead of each SRAM over the flops that drive it
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} { continue }
    set name [$inst getName]
    set lead [expr {[mean_arrival [driving_clock_pins $name] $corner] - [clock_arrival [get_pins $name/clk] $corner]}]
    puts [format "corner_report: %s corner, %s clocked %.1f ps ahead of the flops that drive it" $corner [sram_slot $name] $lead]
}
