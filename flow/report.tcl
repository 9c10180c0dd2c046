# Placement reports

source [file join [file dirname [info script]] setup.tcl]
set report_dir $stage_dir

# Route globally to judge congestion
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose

# Time on the global routes at the slow corner
estimate_parasitics -global_routing
report_worst_slack -max > $report_dir/setup_groute.txt
report_tns >> $report_dir/setup_groute.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report_dir/setup_groute.txt
puts "report: worst slack on global routes [format %.1f [sta::worst_slack -max]] ps, total [format %.1f [sta::total_negative_slack -max]] ps"

# Report the worst slack at each SRAM's pin groups and at the port groups
proc worst_slack {args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        return "untimed"
    }
    set path [lindex $paths 0]
    return [format "%7.1f ps from %s" [expr {[$path slack] * 1e12}] [get_full_name [[$path startpoint] pin]]]
}
set report [open $report_dir/interfaces.txt w]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} { continue }
    set name [$inst getName]
    set slot [sram_slot $name]
    set cell [get_cells -quiet [string map {\\ {}} $name]]
    puts $report [format "%-7s write data  %s" $slot [worst_slack -to [get_pins -of_objects $cell -filter "name =~ wd_in*"]]]
    puts $report [format "%-7s address     %s" $slot [worst_slack -to [get_pins -of_objects $cell -filter "name =~ addr_in*"]]]
    puts $report [format "%-7s read data   %s" $slot [worst_slack -from [get_pins -of_objects $cell -filter "name == clk"]]]
}
foreach {label ports} {samples smp_* llrs llr_* bus ahb_*} {
    puts $report [format "%-7s ports       %s" $label [worst_slack -through [get_ports $ports]]]
}
close $report
