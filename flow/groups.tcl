# Slack by endpoint group

source [file join [file dirname [info script]] setup.tcl]
set report_dir $stage_dir
file mkdir $report_dir

# Time through the clock trees once they are built
if {[info exists ::env(FLOW_TREE)] && $::env(FLOW_TREE) eq "built"} {
    set_wire_rc -clock -layer M5
    set ::clock_tree_built 1
    set reading_sdc 1
    read_sdc $::env(FLOW_SDC)
    set reading_sdc 0
    set_propagated_clock [all_clocks]
}

# Time on extracted wires, on global routes, or on placement wires
if {[info exists ::env(FLOW_SPEF)]} {
    read_spef $::env(FLOW_SPEF)
} elseif {[info exists ::env(FLOW_WIRES)] && $::env(FLOW_WIRES) eq "global"} {
    set_global_routing_layer_adjustment $signal_layers 0.25
    global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Name the group of an endpoint or a path
proc endpoint_group {start end} {
    set groups {
        "min* level 1"     {*u_network*level1[[]*}
        "min* level 2"     {*u_network*level2[[]*}
        "min* level 3"     {*u_network*level3[[]*}
        "LLR registers"    {*u_lane*llr*}
        "lane SRAM inputs" {*u_lane*u_table*}
        "histogram SRAM inputs" {*u_histogram.u_sram.u_macro*}
        "builders"         {*u_builder*}
        "histograms"       {*u_hist*}
        "lanes, other"     {*u_lane*}
        "ingress"          {*u_ingress*}
        "register file"    {*u_regs*}
        "bridge"           {*u_bridge*}
    }
    if {[llength [get_ports -quiet $end]] > 0} {
        return "output ports"
    }
    if {[llength [get_ports -quiet $start]] > 0} {
        return "input ports"
    }
    foreach {name pattern} $groups {
        if {[string match $pattern $end]} {
            return $name
        }
    }
    return "other"
}

proc clock_name {clock} {
    if {$clock eq "NULL" || $clock eq ""} {
        return ""
    }
    return [get_name $clock]
}

# Walk every setup endpoint from the worst, keeping each group's worst path
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set worst {}
set counts {}
foreach path $paths {
    set end [get_full_name [$path pin]]
    set start [get_full_name [[$path startpoint] pin]]
    set start_clock [clock_name [$path startpoint_clock]]
    set end_clock [clock_name [$path endpoint_clock]]
    set group [endpoint_group $start $end]
    if {$start_clock ne $end_clock && $start_clock ne "" && $end_clock ne ""} {
        set group "crossings $start_clock to $end_clock"
    }
    set slack [expr {[$path slack] * 1e12}]
    dict lappend counts $group $slack
    if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $slack $path]
    }
}

# Print each group's worst slack, its endpoints under 0 and under 50 ps, and its worst path
set summary [open $report_dir/groups.txt w]
puts $summary [format "%-28s %9s %9s %7s %7s" group worst_ps endpoints "< 0" "< 50"]
dict for {group slacks} $counts {
    set negative 0
    set near 0
    foreach slack $slacks {
        incr negative [expr {$slack < 0}]
        incr near [expr {$slack < 50}]
    }
    set line [format "%-28s %9.1f %9d %7d %7d" $group [lindex [dict get $worst $group] 0] [llength $slacks] $negative $near]
    puts $summary $line
    puts "groups: $line"
}
close $summary
set detail [open $report_dir/group_paths.txt w]
dict for {group record} $worst {
    puts $detail "==== $group"
    close $detail
    report_checks -path_delay max -to [[lindex $record 1] pin] -fields {slew cap fanout} -digits 1 >> $report_dir/group_paths.txt
    set detail [open $report_dir/group_paths.txt a]
}
close $detail
