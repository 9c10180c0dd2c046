# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set core [$block getCoreArea]

# Order items {x y object} along a serpentine of horizontal bands, south to north
proc serpentine {items band} {
    set ordered {}
    set rows {}
    foreach item $items {
        dict lappend rows [expr {int([lindex $item 1] / $band)}] $item
    }
    foreach row [lsort -integer [dict keys $rows]] {
        set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
        foreach item [lsort -real $direction -index 0 [dict get $rows $row]] {
            lappend ordered [lindex $item 2]
        }
    }
    return $ordered
}

# Sort the scan flops by clock domain
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
        error "scan_stitch: cannot trace the clock of [$inst getName]"
    }
    set domain_of([$inst getName]) $port
    dict lappend flops $port $inst
}
set domains [dict keys $flops]
foreach domain $domains {
    puts "scan_stitch: [llength [dict get $flops $domain]] flops on $domain"
}

# Take the domain with the most flops as the main one
set main_domain ""
set total 0
foreach domain $domains {
    set count [llength [dict get $flops $domain]]
    if {$main_domain eq "" || $count > [llength [dict get $flops $main_domain]]} {
        set main_domain $domain
    }
    incr total $count
}

# Each other domain heads the chain whose column holds its flops
set core_width [expr {[$core xMax] - [$core xMin]}]
set head {}
set quota {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend quota [expr {($total * ($chain + 1)) / $scan_chains - ($total * $chain) / $scan_chains}]
}
foreach domain $domains {
    if {$domain eq $main_domain} { continue }
    set sum 0
    foreach inst [dict get $flops $domain] {
        set sum [expr {$sum + [lindex [centre $inst] 0]}]
    }
    set chain [expr {min($scan_chains - 1, int(($sum / [llength [dict get $flops $domain]] - [$core xMin]) * $scan_chains / $core_width))}]
    dict lappend head $chain $domain
    lset quota $chain [expr {[lindex $quota $chain] - [llength [dict get $flops $domain]]}]
}

# Cut the main domain into columns of the chains' lengths, west to east
set main {}
foreach inst [dict get $flops $main_domain] {
    lappend main [list {*}[centre $inst] $inst]
}
set main [lsort -real -index 0 $main]

# Walk each column north along its west half and back south along its east half
set band [expr {round(2.7 * $dbu)}]
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set column [lrange $main $start [expr {$start + [lindex $quota $chain] - 1}]]
    incr start [lindex $quota $chain]
    set half [expr {[llength $column] / 2}]
    set order [serpentine [lrange $column 0 [expr {$half - 1}]] $band]
    lappend order {*}[lreverse [serpentine [lrange $column $half end] $band]]
    set segments {}
    if {[dict exists $head $chain]} {
        foreach domain [dict get $head $chain] {
            set items {}
            foreach inst [dict get $flops $domain] {
                lappend items [list {*}[centre $inst] $inst]
            }
            lappend segments [serpentine $items $band]
        }
    }
    lappend segments $order
    set chain_segments($chain) $segments
}

# Collect the compute reset net and the buffers and inverters below it
set reset_nets {}
set pending [list [[[$block findInst u_reset_sync.u_bypass] findITerm Y] getNet]]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    dict set reset_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
}

# Tell whether the gate in front of a flop's D pin reads the reset
proc reset_flop {inst} {
    global reset_nets
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        foreach input [[$iterm getInst] getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} { continue }
            if {[dict exists $reset_nets [[$input getNet] getName]]} { return 1 }
        }
    }
    return 0
}

# End each chain on a flop that the reset clears, so that scan_out is known
# after reset in functional mode, and never on a synchronizer stage. A
# column that holds no such flop trades its last flop for the nearest one of
# a later chain, which keeps the chain lengths.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chain_segments($chain) end]
    set last [expr {[llength $order] - 1}]
    while {$last > 0} {
        set inst [lindex $order $last]
        if {![synchronizer_stage $inst] && [reset_flop $inst]} { break }
        incr last -1
    }
    if {$last == 0} {
        set end_flop [lindex $order end]
        lassign [centre $end_flop] end_x end_y
        set best ""
        for {set other [expr {$chain + 1}]} {$other < $scan_chains} {incr other} {
            set other_order [lindex $chain_segments($other) end]
            for {set index 0} {$index < [llength $other_order]} {incr index} {
                set inst [lindex $other_order $index]
                if {[synchronizer_stage $inst] || ![reset_flop $inst]} { continue }
                lassign [centre $inst] x y
                set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $other $index $inst]
                }
            }
        }
        # The last chain has no later one to trade with: take the nearest
        # such flop of an earlier chain, short of that chain's own end
        if {$best eq ""} {
            for {set other 0} {$other < $chain} {incr other} {
                set other_order [lindex $chain_segments($other) end]
                for {set index 0} {$index < [llength $other_order] - 1} {incr index} {
                    set inst [lindex $other_order $index]
                    if {[synchronizer_stage $inst] || ![reset_flop $inst]} { continue }
                    lassign [centre $inst] x y
                    set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $other $index $inst]
                    }
                }
            }
        }
        if {$best eq ""} {
            error "scan_stitch: chain $chain holds no flop that the reset clears"
        }
        lassign $best distance other index inst
        lset order end $inst
        lset chain_segments($chain) end $order
        set other_order [lindex $chain_segments($other) end]
        lset other_order $index $end_flop
        lset chain_segments($other) end $other_order
        set last [expr {[llength $order] - 1}]
        puts [format "scan_stitch: chain %d takes %s from chain %d, %.1f um away, for [$end_flop getName]" \
            $chain [$inst getName] $other [expr {$distance / double($dbu)}]]
    }
    if {$last < [llength $order] - 1} {
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
        lset chain_segments($chain) end $order
    }
    puts "scan_stitch: chain $chain ends on [[lindex $order end] getName]"
}

# Return the net on a pin, making one if it has none
proc pin_net {iterm name} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Stitch scan_in to scan_out, with a lockup latch after each segment of another domain
set lockup [$db findMaster $lockup_master]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    set length 0
    set segments $chain_segments($chain)
    foreach segment $segments {
        foreach inst $segment {
            [$inst findITerm SI] connect $net
            set net [pin_net [$inst findITerm QN] "scan_chain${chain}_$length"]
            incr length
        }
        if {$segment eq [lindex $segments end]} { continue }
        set latch [odb::dbInst_create $block $lockup "scan_lockup_${chain}_$length"]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$inst findITerm CLK] getNet]
        $latch setLocation {*}[$inst getLocation]
        $latch setPlacementStatus PLACED
        set net [odb::dbNet_create $block "scan_lockup_${chain}_${length}_q"]
        [$latch findITerm Q] connect $net
        puts "scan_stitch: chain $chain crosses from $domain_of([$inst getName]) with a lockup latch"
    }

    # Free scan_out from its tie, taking out the tie cell and any buffer
    # that synthesis put behind it, then join the last flop
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie [$scan_out getNet]
    if {$tie ne "NULL"} {
        $scan_out disconnect
    }
    while {$tie ne "NULL"} {
        set loads 0
        set driver ""
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || [llength [$tie getBTerms]] > 0} { break }
        set next "NULL"
        if {$driver ne "" && [regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
            if {[string match BUF* [[$driver getMaster] getName]]} {
                set next [[$driver findITerm A] getNet]
            }
            odb::dbInst_destroy $driver
        } elseif {$driver ne ""} {
            break
        }
        odb::dbNet_destroy $tie
        set tie $next
    }
    $scan_out connect $net
    puts "scan_stitch: chain $chain has $length flops"
}
global_connect

# Undo the placer's buffering of scan_en, a chain of wide nets, with the
# inverter pairs that it also puts in
set scan_enable [[$block findBTerm scan_en] getNet]
set nets [list [list $scan_enable 0]]
set buffers {}
set moved {}
while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
            lappend buffers $inst
            lappend nets [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]]
        } elseif {$net ne $scan_enable} {
            if {$inverted} {
                error "scan_stitch: [$inst getName] takes scan_en through an odd number of inverters"
            }
            lappend moved $iterm
        }
    }
}
foreach iterm $moved {
    $iterm disconnect
    $iterm connect $scan_enable
}
foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# Buffer scan_en as a tree, each buffer driving a compact group of loads. The
# tree is kept from repair, which sees a constant net and would unbuffer it.
set buffer [$db findMaster $scan_buffer]
set loads {}
foreach iterm [$scan_enable getITerms] {
    lappend loads [list {*}[centre [$iterm getInst]] $iterm]
}
set band [expr {round(5.4 * $dbu)}]
set level 0
set tree {}
while {[llength $loads] > $scan_fanout} {
    set ordered [serpentine $loads $band]
    set loads {}
    for {set first 0} {$first < [llength $ordered]} {incr first $scan_fanout} {
        set name scan_enable_${level}_[expr {$first / $scan_fanout}]
        set inst [odb::dbInst_create $block $buffer ${name}_buffer]
        set net [odb::dbNet_create $block $name]
        [$inst findITerm Y] connect $net
        set x 0
        set y 0
        set group [lrange $ordered $first [expr {$first + $scan_fanout - 1}]]
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
            lassign [centre [$iterm getInst]] load_x load_y
            incr x $load_x
            incr y $load_y
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $scan_enable
        lappend tree $inst $net
        lappend loads [list $x $y [$inst findITerm A]]
    }
    puts "scan_stitch: scan_en level $level has [llength $loads] buffers"
    set band [expr {$band * 4}]
    incr level
}
foreach {inst net} $tree {
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
}
global_connect
