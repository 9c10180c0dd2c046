# A clock's tree at one corner: every buffer and clock gate from the port to
# the registers, with its cell, place, load and arrival, and every register's
# arrival with the nodes it hangs on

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
set clock $::env(FLOW_CLOCK)
set scene [sta::cmd_scene]

# The arrival of the clock's rising edge at a pin, or fail
proc arrival {pin} {
    set time [clock_arrival $pin $::corner]
    if {$time eq ""} {
        error "tree_report: no arrival of $::clock at [get_full_name $pin]"
    }
    return $time
}

proc microns {dbu} {
    return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The node that drives the clock net of a pin: its instance, or the port
proc node_of {pin} {
    set net [get_nets -of_objects $pin]
    foreach other [get_pins -of_objects $net] {
        if {[get_property $other direction] eq "output"} {
            return [list [get_cells -of_objects $other] $other $net]
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        return [list port $port $net]
    }
    error "tree_report: no driver on the clock net of [get_full_name $pin]"
}

# Walk from each register up to the port and write each node once
set nodes {}
set sinks {}
set registers [register_clock_pins $clock]
if {[llength $registers] == 0} {
    error "tree_report: $clock has no registers"
}
foreach pin $registers {
    set chain {}
    set at $pin
    for {set depth 0} {$depth < 12} {incr depth} {
        lassign [node_of $at] cell out net
        if {$cell eq "port"} {
            lappend chain port:[get_full_name $out]
            break
        }
        set name [get_full_name $cell]
        lappend chain $name
        set input ""
        foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $candidate lib_pin_name] in {A CLK}} {
                set input $candidate
            }
        }
        if {$input eq ""} {
            error "tree_report: $name has no clock input"
        }
        if {![dict exists $nodes $name]} {
            set inst [$block findInst $name]
            set box [$inst getBBox]
            set loads 0
            foreach other [get_pins -of_objects $net] {
                if {[get_property $other direction] eq "input"} { incr loads }
            }
            dict set nodes $name [list [get_property $cell ref_name] \
                [format %.2f [microns [expr {([$box xMin] + [$box xMax]) / 2}]]] \
                [format %.2f [microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
                $loads [format %.2f [expr {[$net wire_capacitance $scene max] * 1e15}]] \
                [format %.2f [expr {[$net pin_capacitance $scene max] * 1e15}]] \
                [format %.1f [arrival $input]] [format %.1f [arrival $out]] \
                [format %.1f [expr {[get_property $out slew_max]}]] [string map {\\ {}} [get_full_name $net]]]
        }
        set at $input
    }
    if {![string match port:* [lindex $chain end]]} {
        error "tree_report: [get_full_name $pin] does not reach a port within 12 nodes"
    }
    set inst [$block findInst [get_full_name [$pin instance]]]
    set box [$inst getBBox]
    lassign [dict get $nodes [lindex $chain 0]] - leaf_x leaf_y
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend sinks [list [get_full_name $pin] [format %.1f [arrival $pin]] \
        [format %.1f [expr {[get_property $pin slew_max]}]] \
        [format %.2f [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]] [join [lreverse $chain] >]]
}
puts "tree_report: $clock at the $corner corner, [dict size $nodes] nodes, [llength $sinks] registers"
puts [join {node name cell x_um y_um loads wire_ff pin_ff in_ps out_ps slew_ps net} \t]
dict for {name node} $nodes {
    puts [join [list node $name {*}$node] \t]
}
puts [join {sink pin arrival_ps slew_ps from_driver_um chain} \t]
foreach sink [lsort -index 1 -real $sinks] {
    puts [join [list sink {*}$sink] \t]
}
