# Design queries

# Map a flop to its scan twin, or return an empty string
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    return ""
}

# Name an SRAM by its unit: lane0 to lane3, hist_x or hist_y
proc sram_slot {name} {
    if {[regexp {lane[^0-9]*([0-9]+)} $name -> lane]} {
        return lane$lane
    }
    if {[regexp {hist} $name]} {
        if {[regexp {pol[^0-9]*([01])} $name -> pol]} {
            return [lindex {hist_x hist_y} $pol]
        }
        if {[regexp {hist\w*?_?([xy])\M} $name -> pol]} {
            return hist_$pol
        }
    }
    return ""
}

# Return the centre of an instance in database units
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the port that clocks a pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    global clock_port_of
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set key [$net getName]
    if {[info exists clock_port_of($key)]} {
        return $clock_port_of($key)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set port [$bterm getName]
        }
    }
    foreach driver [$net getITerms] {
        if {$port ne "" || [$driver getIoType] ne "OUTPUT"} { continue }
        set inst [$driver getInst]
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$input ne "NULL"} {
            set port [clock_port $input]
        }
    }
    set clock_port_of($key) $port
    return $port
}

# Tell whether a flop samples a flop of another clock domain, as the first
# stage of a synchronizer does. The domain of each flop is in domain_of.
proc samples_other_domain {flop domain} {
    global domain_of
    set front [list [$flop findITerm D]]
    set seen {}
    for {set level 0} {$level < 8 && [llength $front] > 0} {incr level} {
        set next {}
        foreach input $front {
            set net [$input getNet]
            if {$net eq "NULL"} { continue }
            foreach driver [$net getITerms] {
                if {[$driver getIoType] ne "OUTPUT"} { continue }
                set inst [$driver getInst]
                set name [$inst getName]
                if {[dict exists $seen $name]} { continue }
                dict set seen $name 1
                if {[info exists domain_of($name)]} {
                    if {$domain_of($name) ne $domain} { return 1 }
                    continue
                }
                foreach pin [$inst getITerms] {
                    if {[$pin isInputSignal]} { lappend next $pin }
                }
            }
        }
        set front $next
    }
    return 0
}

# Tell whether a flop may not end a scan chain
proc synchronizer_stage {flop} {
    global domain_of
    set name [$flop getName]
    return [expr {[regexp -nocase {sync} $name] || [samples_other_domain $flop $domain_of($name)]}]
}

# Set dont_touch on the nets from the input ports that match the patterns up
# to their first registers, and return the nets that it set
proc keep_input_nets {patterns} {
    set block [ord::get_db_block]
    set pending {}
    foreach pattern $patterns {
        set pattern [string map {[ \\[ ] \\]} $pattern]
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend pending [$bterm getNet]
            }
        }
    }
    set kept {}
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[$net isDoNotTouch]} { continue }
        $net setDoNotTouch 1
        lappend kept $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $kept
}

# Repair hold with the margin given, and the nets from the sample inputs to a
# smaller margin of their own where the settings give one. Delay cells that
# the settings name serve this repair alone.
proc repair_hold {margin stage} {
    global sample_inputs sample_hold_margin hold_delay_cells
    if {[info exists hold_delay_cells]} {
        unset_dont_use $hold_delay_cells
    }
    if {![info exists sample_hold_margin]} {
        repair_timing -hold -hold_margin $margin
    } else {
        set kept [keep_input_nets $sample_inputs]
        repair_timing -hold -hold_margin $margin
        foreach net $kept {
            $net setDoNotTouch 0
        }
        puts "$stage: hold repaired to $margin ps, then [llength $kept] sample input nets to $sample_hold_margin ps"
        repair_timing -hold -hold_margin $sample_hold_margin
    }
    if {[info exists hold_delay_cells]} {
        set_dont_use $hold_delay_cells
    }
}

# Return, for each input port that matches the patterns, the buffers and
# inverters between it and its registers and the registers' data pins
proc input_chains {patterns} {
    set block [ord::get_db_block]
    set chains {}
    foreach pattern $patterns {
        set pattern [string map {[ \\[ ] \\]} $pattern]
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]]} { continue }
            set cells {}
            set ends {}
            set pending [list [$bterm getNet]]
            while {[llength $pending] > 0} {
                set net [lindex $pending 0]
                set pending [lrange $pending 1 end]
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} { continue }
                    set inst [$iterm getInst]
                    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                        lappend cells [$inst getName]
                        lappend pending [[$inst findITerm Y] getNet]
                    } else {
                        lappend ends "[$inst getName]/[[$iterm getMTerm] getName]"
                    }
                }
            }
            lappend chains [list [$bterm getName] $cells $ends]
        }
    }
    return $chains
}
