# Timing repair behind the clock trees

set corners {slow fast}
source [file join [file dirname [info script]] corners.tcl]
set block [ord::get_db_block]

# Time the clocks through the trees
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read the constraints again, so that the port budgets count from the
# mean arrival at the registers of the built trees
set ::clock_tree_built 1
set reading_sdc 1
read_sdc $::env(FLOW_SDC)
set reading_sdc 0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "cts_repair: before repair, setup %.1f ps, hold %.1f ps" \
    [sta::worst_slack -max] [sta::worst_slack -min]]

# Keep the SRAM clock drivers as the tree stage chose them
foreach inst [$block getInsts] {
    if {[string match sram_clock_* [$inst getName]]} {
        $inst setDoNotTouch 1
        [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
}

# Buffer the data ports, because sign-off wants a buffer between every
# switching port and its logic. The placement stages leave about 40 bus and
# control ports bare, and the buffers go in here with the repair below.
buffer_ports -inputs -outputs -buffer_cell BUFx3_ASAP7_75t_L

# Repair slew and load, then setup, then hold with a few ps in hand
repair_design
repair_timing -setup -repair_tns 100

# Give the setup slack beyond the margin back as smaller and slower cells,
# where the settings ask for it
if {[info exists power_recovery]} {
    repair_timing -recover_power $power_recovery -setup_margin $power_recovery_margin
    puts [format "cts_repair: power recovered on %d%% of the paths with slack, setup %.1f ps" \
        $power_recovery [sta::worst_slack -max]]
}
repair_hold 5 cts_repair

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report timing on placement wires, the worst of both corners
estimate_parasitics -placement
set report_dir $stage_dir/reports
file mkdir $report_dir
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $report_dir/setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $report_dir/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt
report_design_area > $report_dir/area.txt
puts [format "cts_repair: setup %.1f ps, total %.1f ps; hold %.1f ps, total %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]

save_stage cts_repair
