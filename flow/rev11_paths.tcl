# Paths through the cells of the release 1.1 ECO at one corner, on the wires
# that the corner's timing run extracted

set corner $::env(FLOW_CORNER)
set corners [list $corner]
source [file join [file dirname [info script]] corners.tcl]
set block [ord::get_db_block]

set mode [file rootname [file tail $::env(FLOW_SDC)]]
set spef $::env(FLOW_SPEF)
if {![file exists $spef]} {
    error "rev11_paths: no parasitics $spef"
}
read_spef $spef
set ::clock_tree_built 1
set reading_sdc 1
read_sdc $::env(FLOW_SDC)
set reading_sdc 0
set_propagated_clock [all_clocks]

# The cells that the ECO added: the shift flops under the names of the
# synthesis, every other one under the prefix rev11_
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match rev11_* $name] || [regexp {^g_lane\\?\[\d\\?\]\.u_lane\.shift[1-6]\\?\[} $name]} {
        lappend added $inst
    }
}
if {[llength $added] == 0} {
    error "rev11_paths: the layout holds no cell of the ECO"
}
set pins [get_pins -of_objects [get_cells {rev11_* g_lane*shift*}]]

set report_dir $stage_dir/reports
file mkdir $report_dir
foreach {kind delay} {setup max hold min} {
    report_checks -path_delay $delay -through $pins -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $report_dir/${kind}_new_$corner.txt
    set worst [lindex [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} {
        error "rev11_paths: no $kind path through the ECO's cells"
    }
    puts [format "rev11_paths: %s mode, %s corner, worst %s path through the ECO's %d cells %.1f ps, %s to %s" \
        $mode $corner $kind [llength $added] [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
