# Clock leaf and paths of a metal change at one corner

set corner $::env(FLOW_CORNER)
set corners [list $corner]
source [file join [file dirname [info script]] corners.tcl]
set block [ord::get_db_block]

# Time on the wires that the timing stage extracted
set_wire_rc -clock -layer M5
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1
set reading_sdc 1
read_sdc $::env(FLOW_SDC)
set reading_sdc 0
set_propagated_clock [all_clocks]

# Arrival at every sink of the leaf, and the leaf driver's load
set leaf [$block findNet $::env(FLOW_LEAF)]
if {$leaf eq "NULL"} {
    error "leaf_report: no net $::env(FLOW_LEAF)"
}
set times {}
foreach iterm [$leaf getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set time [clock_arrival [get_pins $pin] $corner]
    if {$time eq ""} { continue }
    lappend times $time
    puts [format "leaf_report: %s %s arrival %.1f ps" $corner $pin $time]
}
if {[llength $times] == 0} {
    error "leaf_report: no timed sink on [$leaf getName]"
}
set times [lsort -real $times]
puts [format "leaf_report: %s corner, %s: %d sinks, arrival %.1f to %.1f ps, mean %.1f, spread %.1f ps" \
    $corner [$leaf getName] [llength $times] [lindex $times 0] [lindex $times end] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {[lindex $times end] - [lindex $times 0]}]]
report_net -digits 2 [$leaf getName]

# Worst setup and hold through each named pin
foreach pin $::env(FLOW_THROUGH) {
    foreach {kind delay} {setup max hold min} {
        set path [find_timing_paths -through [get_pins $pin] -path_delay $delay -group_path_count 1]
        if {[llength $path] == 0} {
            puts "leaf_report: $corner $kind through $pin: no path"
            continue
        }
        puts [format "leaf_report: %s %s through %s: %.1f ps, from %s to %s" $corner $kind $pin \
            [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
}
