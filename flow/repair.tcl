# Repair and detailed placement

source [file join [file dirname [info script]] setup.tcl]

# Keep the scan enable tree as the stitch built it, where a setting asks for
# it. Setup repair otherwise rebuffers its leaves with pairs of inverters,
# which the scan checks refuse.
if {[info exists scan_enable_kept] && $scan_enable_kept} {
    set kept 0
    foreach net [[ord::get_db_block] getNets] {
        if {[string match scan_enable_* [$net getName]]} {
            $net setDoNotTouch 1
            incr kept
        }
    }
    puts "repair: $kept scan enable nets kept from repair"
}

# Fix slew, capacitance and fanout on placement wires
estimate_parasitics -placement
repair_design

# Legalize before timing repair
detailed_placement
estimate_parasitics -placement

# Repair setup at the slow corner
repair_timing -setup -repair_tns 100

# Legalize and tidy
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# Check that every cell joins the grid
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Report timing at the slow corner
estimate_parasitics -placement
set report_dir $stage_dir/reports
file mkdir $report_dir
report_worst_slack -max > $report_dir/setup.txt
report_tns >> $report_dir/setup.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report_dir/setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt
report_design_area > $report_dir/area.txt
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [expr {[[$inst getMaster] isBlock] ? "macros" : [[$inst getMaster] getType] eq "CORE" ? "cells" : "taps"}]
}
puts "repair: [dict get $counts cells] cells, [dict get $counts taps] taps and [dict get $counts macros] macros"
puts "repair: worst slack [format %.1f [sta::worst_slack -max]] ps, total [format %.1f [sta::total_negative_slack -max]] ps"

save_stage repair
