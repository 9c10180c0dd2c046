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
