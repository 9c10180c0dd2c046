# Design at several corners

# Read every library that setup.tcl names at the slow corner once for each
# corner in $corners, so that one session can time them all. The SRAM has
# only a typical view, which then serves every corner.
set corner_tags {slow SS fast FF typical TT}
define_corners {*}$corners
rename read_liberty read_liberty_once
proc read_liberty {file} {
    foreach corner $::corners {
        read_liberty_once -corner $corner [string map [list _SS_ _[dict get $::corner_tags $corner]_] $file]
    }
}
source [file join [file dirname [info script]] setup.tcl]
rename read_liberty {}
rename read_liberty_once read_liberty

# Return the arrival of a rising clock edge at a pin, midway between early and late
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(\w+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

# Return the mean arrival over the clock pins of a list of registers
proc mean_arrival {pins corner} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set time [clock_arrival $pin $corner]
        if {$time eq ""} { continue }
        set sum [expr {$sum + $time}]
        incr count
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

# Return the clock pins of the registers of a clock, without macros and clock gates
proc register_clock_pins {clock} {
    set block [ord::get_db_block]
    set pins {}
    foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock] -edge_triggered] {
        set cell [$pin instance]
        if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} { continue }
        if {[string match ICG* [get_property $cell ref_name]]} { continue }
        lappend pins $pin
    }
    return $pins
}

# Return the clock pins of the registers that drive the inputs of an instance
proc driving_clock_pins {name} {
    set pins {}
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    foreach pin [get_fanin -to $inputs -startpoints_only] {
        if {[string match */CLK [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Print the insertion and skew of a clock at one corner, and the largest
# distance of a port register from the mean
proc report_insertion {stage clock corner} {
    set times {}
    set arrival_of {}
    foreach pin [register_clock_pins $clock] {
        set time [clock_arrival $pin $corner]
        if {$time eq ""} { continue }
        lappend times $time
        dict set arrival_of [get_full_name [$pin instance]] $time
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {clk ahb_hclk}} {
            lappend inputs $port
        }
    }
    set port_spread 0.0
    set port_count 0
    set ends [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]]
    foreach pin $ends {
        if {[catch {get_full_name [$pin instance]} name] || ![dict exists $arrival_of $name]} { continue }
        set port_spread [expr {max($port_spread, abs([dict get $arrival_of $name] - $mean))}]
        incr port_count
    }
    set times [lsort -real $times]
    puts [format "%s: %s at the %s corner, %d registers, insertion %.1f to %.1f ps, mean %.1f, skew %.1f, port registers within %.1f ps of the mean" \
        $stage $clock $corner [llength $times] [lindex $times 0] [lindex $times end] $mean \
        [expr {[lindex $times end] - [lindex $times 0]}] $port_spread]
}

# Return the number of violations in a report of the router's checker
proc count_violations {file} {
    set count 0
    if {![file exists $file]} {
        return $count
    }
    set report [open $file]
    while {[gets $report line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr count
        }
    }
    close $report
    return $count
}
