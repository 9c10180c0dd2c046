# Metal-only ECO on the routed base

set corners slow
source [file join [file dirname [info script]] corners.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set report_dir $stage_dir/reports
file mkdir $report_dir

# Note each cell with its master, place and orientation
proc cell_record {} {
    set record {}
    foreach inst [$::block getInsts] {
        dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $record
}
set cells_before [cell_record]

# Edits of the change description. A pin leaves its old net before it joins
# the new one, and every net that gains or loses a pin is noted, so that only
# those nets are routed again. Spare cells and tie nets may be dont_touch,
# which is lifted for the edit alone.
set touched {}

proc metal_pin {inst_name pin_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "metal_eco: no cell $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "metal_eco: $inst_name has no pin $pin_name"
    }
    return $iterm
}

proc with_touch {objects script} {
    set kept {}
    foreach object $objects {
        lappend kept [$object isDoNotTouch]
        $object setDoNotTouch 0
    }
    uplevel 1 $script
    foreach object $objects flag $kept {
        $object setDoNotTouch $flag
    }
}

proc metal_disconnect {inst_name pin_name} {
    set iterm [metal_pin $inst_name $pin_name]
    dict set ::rewired [[$iterm getInst] getName] 1
    set net [$iterm getNet]
    if {$net eq "NULL"} { return }
    dict set ::touched [$net getName] 1
    dict lappend ::lost [$net getName] [$iterm getInst] [[$iterm getMTerm] getName]
    set ::added [dict map {name iterms} $::added {
        lsearch -all -inline -not -exact $iterms $iterm
    }]
    with_touch [list [$iterm getInst] $net] {
        $iterm disconnect
    }
}

proc metal_connect {inst_name pin_name net_name} {
    metal_disconnect $inst_name $pin_name
    set iterm [metal_pin $inst_name $pin_name]
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $net_name]
        lappend ::created $net_name
    }
    dict set ::touched $net_name 1
    dict lappend ::added $net_name $iterm
    with_touch [list [$iterm getInst] $net] {
        $iterm connect $net
    }
}

# Apply the change. A change that declares its cells and nets has them all
# checked before the first edit, and its edits run only then.
set created {}
set added {}
set lost {}
set rewired {}
set metal_masks {}
set metal_keep_wires 0
set metal_cells {}
set metal_nets {}
source $::env(FLOW_CHANGE)
if {[llength [info procs metal_change]]} {
    set missing {}
    foreach name $metal_cells {
        if {[$block findInst $name] eq "NULL"} { lappend missing "cell $name" }
    }
    foreach name $metal_nets {
        if {[$block findNet $name] eq "NULL"} { lappend missing "net $name" }
    }
    if {[llength $missing]} {
        error "metal_eco: the change names what the base lacks: [join $missing {, }]"
    }
    puts "metal_eco: [llength $metal_cells] cells and [llength $metal_nets] nets of the change found"
    metal_change
}
if {[llength $metal_masks] == 0} {
    error "metal_eco: the change names no masks (metal_masks)"
}
puts "metal_eco: [dict size $touched] nets touched, [llength $created] of them new, on the masks $metal_masks"

# Take the routing range from the change's masks, no lower than the signal layers
set levels {}
foreach name $metal_masks {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "metal_eco: no layer $name"
    }
    if {[$layer getType] eq "ROUTING"} {
        lappend levels [$layer getRoutingLevel]
    }
}
set signal_bottom [[$tech findLayer [lindex [split $signal_layers -] 0]] getRoutingLevel]
set bottom_layer [[$tech findRoutingLayer [expr {max($signal_bottom, [tcl::mathfunc::min {*}$levels])}]] getName]
set top_layer [[$tech findRoutingLayer [tcl::mathfunc::max {*}$levels]] getName]

# Walk the shapes of a wire as {layer box} and {via name x y} items
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]

proc wire_shapes {wire} {
    set shapes {}
    $::walker begin $wire
    while {[$::walker next $::shape]} {
        if {[$::shape isVia]} {
            set via [$::shape getTechVia]
            if {$via eq "NULL"} {
                set via [$::shape getVia]
            }
            lappend shapes [list via $via {*}[$::shape getViaXY]]
        } else {
            lappend shapes [list box [$::shape getTechLayer] [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax]]
        }
    }
    return $shapes
}

proc shape_layers {item} {
    if {[lindex $item 0] eq "box"} {
        return [[lindex $item 1] getName]
    }
    set layers {}
    foreach box [[lindex $item 1] getBoxes] {
        lappend layers [[$box getTechLayer] getName]
    }
    return $layers
}

# Rectangles of a wire shape, {layer x0 y0 x1 y1} for each layer it covers
proc shape_pieces {item} {
    if {[lindex $item 0] eq "box"} {
        lassign $item - layer x0 y0 x1 y1
        return [list [list [$layer getName] $x0 $y0 $x1 $y1]]
    }
    lassign $item - via x y
    set pieces {}
    foreach box [$via getBoxes] {
        lappend pieces [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $pieces
}

proc pieces_touch {first second} {
    foreach piece $first {
        lassign $piece layer x0 y0 x1 y1
        foreach other $second {
            lassign $other other_layer u0 v0 u1 v1
            if {$layer eq $other_layer && $x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} {
                return 1
            }
        }
    }
    return 0
}

# Pin rectangles of the pins that a net keeps
proc kept_pin_pieces {net} {
    set pieces {}
    set new [expr {[dict exists $::added [$net getName]] ? [dict get $::added [$net getName]] : {}}]
    foreach iterm [$net getITerms] {
        if {$iterm in $new} { continue }
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend pieces [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pieces [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $pieces
}

# Whether the live shapes still join every shape that lies on a kept pin
proc pins_joined {alive neighbours at_pin} {
    set start [lsearch -exact $at_pin 1]
    if {$start < 0} { return 1 }
    set seen [dict create $start 1]
    set queue [list $start]
    while {[llength $queue]} {
        set i [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach j [lindex $neighbours $i] {
            if {[lindex $alive $j] && ![dict exists $seen $j]} {
                dict set seen $j 1
                lappend queue $j
            }
        }
    }
    foreach i [lsearch -all -exact $at_pin 1] {
        if {[lindex $alive $i] && ![dict exists $seen $i]} { return 0 }
    }
    return 1
}

# Split a net's wire into the shapes it keeps and those that served only the
# pins it lost. Overlapping shapes at a wire's end touch each other, so no
# shape is a leaf there: walk instead from the lost pins, dropping each shape
# whose loss leaves every kept pin connected. Shapes on a held mask stay, so
# a cut branch can keep a stub there.
proc prune_wire {net landing} {
    set items [wire_shapes [$net getWire]]
    set pieces [lmap item $items {shape_pieces $item}]
    set pins [kept_pin_pieces $net]
    set lost_pins {}
    foreach {inst pin} [dict get $::lost [$net getName]] {
        foreach geometry [[$inst findITerm $pin] getGeometries] {
            lassign $geometry layer rect
            lappend lost_pins [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    set count [llength $items]
    set neighbours [lrepeat $count {}]
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            if {[pieces_touch [lindex $pieces $i] [lindex $pieces $j]]} {
                lset neighbours $i [concat [lindex $neighbours $i] $j]
                lset neighbours $j [concat [lindex $neighbours $j] $i]
            }
        }
    }
    set at_pin [lmap piece $pieces {pieces_touch $piece $pins}]
    set held [lmap item $items {
        expr {[llength [lmap layer [shape_layers $item] {expr {$layer in $::metal_masks ? [continue] : $layer}}]] > 0}
    }]
    set alive [lrepeat $count 1]
    set frontier {}
    for {set i 0} {$i < $count} {incr i} {
        if {[pieces_touch [lindex $pieces $i] $lost_pins]} {
            lappend frontier $i
        }
    }
    while {[llength $frontier]} {
        set i [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {![lindex $alive $i] || [lindex $at_pin $i] || [lindex $held $i]} { continue }
        lset alive $i 0
        if {![pins_joined $alive $neighbours $at_pin]} {
            lset alive $i 1
            continue
        }
        foreach j [lindex $neighbours $i] {
            if {[lindex $alive $j]} { lappend frontier $j }
        }
    }
    # Where a net gains pins, leave it the stripped metal that lands on a
    # kept stub of a held mask, so that its new connection can reach the stub
    # rather than a farther part of the wire
    if {$landing} {
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $alive $i] || [pieces_touch [lindex $pieces $i] $lost_pins]} { continue }
            foreach j [lindex $neighbours $i] {
                if {[lindex $alive $j] && [lindex $held $j]} {
                    lset alive $i 1
                    break
                }
            }
        }
    }
    foreach piece $pieces flag $alive {
        if {$flag && [pieces_touch $piece $lost_pins]} {
            error "metal_eco: net [$net getName] needs its wire on a pin that it loses"
        }
    }
    set kept {}
    set removed {}
    foreach item $items flag $alive {
        if {$flag} { lappend kept $item } else { lappend removed $item }
    }
    return [list $kept $removed]
}

# Whether a net's wire joins all its pins by metal
proc net_joined {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set pieces [lmap item [wire_shapes $wire] {shape_pieces $item}]
    set pins {}
    foreach iterm [$net getITerms] {
        set geometry {}
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            lappend geometry [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        lappend pins $geometry
    }
    set nodes [concat $pieces $pins]
    set count [llength $nodes]
    set seen [dict create [llength $pieces] 1]
    set queue [list [llength $pieces]]
    while {[llength $queue]} {
        set i [lindex $queue 0]
        set queue [lrange $queue 1 end]
        for {set j 0} {$j < $count} {incr j} {
            if {![dict exists $seen $j] && [pieces_touch [lindex $nodes $i] [lindex $nodes $j]]} {
                dict set seen $j 1
                lappend queue $j
            }
        }
    }
    for {set j [llength $pieces]} {$j < $count} {incr j} {
        if {![dict exists $seen $j]} { return 0 }
    }
    return 1
}

# Write a net's wire again from shapes: a path for each segment of the
# layer's width, a patch for any other rectangle and a path for each via
proc encode_wire {net items} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    if {[llength $items] == 0} { return }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach item $items {
        if {[lindex $item 0] eq "via"} {
            lassign $item - via x y
            $encoder newPath [$via getBottomLayer] ROUTED
            $encoder addPoint $x $y
            if {[string match *dbTechVia $via]} {
                $encoder addTechVia $via
            } else {
                $encoder addVia $via
            }
            continue
        }
        lassign $item - layer x0 y0 x1 y1
        set width [$layer getWidth]
        set half [expr {$width / 2}]
        $encoder newPath $layer ROUTED
        if {$y1 - $y0 == $width && $x1 - $x0 > $width} {
            $encoder addPoint [expr {$x0 + $half}] [expr {$y0 + $half}]
            $encoder addPoint [expr {$x1 - $half}] [expr {$y0 + $half}]
        } elseif {$x1 - $x0 == $width && $y1 - $y0 > $width} {
            $encoder addPoint [expr {$x0 + $half}] [expr {$y0 + $half}]
            $encoder addPoint [expr {$x0 + $half}] [expr {$y1 - $half}]
        } else {
            set x [expr {($x0 + $x1) / 2}]
            set y [expr {($y0 + $y1) / 2}]
            $encoder addPoint $x $y
            $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
        }
    }
    $encoder end
}

# Layers on which a kept wire can take a new connection: the routing range
# and the cuts inside it, so never the cells' M1 pins
set anchor_layers {}
for {set level [[$tech findLayer $bottom_layer] getRoutingLevel]} {$level <= [[$tech findLayer $top_layer] getRoutingLevel]} {incr level} {
    set layer [$tech findRoutingLayer $level]
    lappend anchor_layers [$layer getName]
    set upper [$layer getUpperLayer]
    if {$level < [[$tech findLayer $top_layer] getRoutingLevel] && $upper ne "NULL"} {
        lappend anchor_layers [$upper getName]
    }
}

# Keep the wires of touched nets: strip what served only their lost pins,
# then join each new pin to what is left through an anchor net whose port
# is that wire, so that the router makes only the new connections
set kept_nets {}
set anchors {}
set anchor_ports {}
set anchor_reach 3.0
set stripped 0
if {$metal_keep_wires} {
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {[$net getWire] eq "NULL"} { continue }
        if {[dict exists $lost $name]} {
            lassign [prune_wire $net [expr {[dict exists $added $name] && [llength [dict get $added $name]] > 0}]] kept removed
        } else {
            set kept [wire_shapes [$net getWire]]
            set removed {}
        }
        foreach item $removed {
            foreach layer [shape_layers $item] {
                if {$layer ni $metal_masks} {
                    error "metal_eco: net $name loses wire on $layer, a mask that the change holds"
                }
            }
        }
        incr stripped [llength $removed]
        set new [expr {[dict exists $added $name] ? [dict get $added $name] : {}}]
        set anchor NULL
        if {[llength $new]} {
            set anchor [odb::dbNet_create $block metal_anchor_[llength $anchors]]
            foreach iterm $new {
                with_touch [list [$iterm getInst] $net] {
                    $iterm disconnect
                    $iterm connect $anchor
                }
            }
            set port [odb::dbBTerm_create $anchor [$anchor getName]]
            $port setIoType INPUT
            set bpin [odb::dbBPin_create $port]
            $bpin setPlacementStatus PLACED
            # Offer the router only the kept metal near the new pins, since
            # global routing aims at a port as a whole and would otherwise
            # join a far end of the wire
            set candidates {}
            foreach item $kept index [lsearch -all $kept *] {
                foreach piece [shape_pieces $item] {
                    lassign $piece layer x0 y0 x1 y1
                    if {$layer ni $anchor_layers} { continue }
                    set distance Inf
                    foreach iterm $new {
                        set box [$iterm getBBox]
                        set x [expr {([$box xMin] + [$box xMax]) / 2}]
                        set y [expr {([$box yMin] + [$box yMax]) / 2}]
                        set gap [expr {max($x0 - $x, $x - $x1, 0) + max($y0 - $y, $y - $y1, 0)}]
                        set distance [expr {min($distance, $gap)}]
                    }
                    lappend candidates [list $distance $layer $x0 $y0 $x1 $y1 $index]
                }
            }
            set reach [expr {[lindex [lsort -real -index 0 $candidates] 0 0] + $anchor_reach * [$block getDbUnitsPerMicron]}]
            set boxes 0
            set port_items {}
            foreach candidate $candidates {
                lassign $candidate distance layer x0 y0 x1 y1 index
                if {$distance <= $reach} {
                    odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
                    dict set port_items $index 1
                    incr boxes
                }
            }
            dict set anchor_ports $name $port_items
            if {$boxes == 0} {
                error "metal_eco: net $name keeps no wire on $anchor_layers to join its new pins to"
            }
            lappend anchors $anchor
        }
        lappend kept_nets $net $kept $new $anchor
        puts "metal_eco: net $name keeps [llength $kept] shapes, loses [llength $removed], gains [llength $new] pins"
    }
} else {
    # Stop if a touched net has wire on a held mask, which removing it would change
    foreach name [dict keys $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire eq "NULL"} { continue }
        foreach item [wire_shapes $wire] {
            foreach layer [shape_layers $item] {
                if {$layer ni $metal_masks} {
                    error "metal_eco: net $name has wire on $layer, a mask that the change holds"
                }
            }
        }
    }
}

# Hold every other net: set its wire aside and let its shapes stand in as
# special wires, which the router keeps as they are. Left routed, such nets
# are moved to make way, dont_touch or not. With both copies in place, the
# router's check counts every via of theirs as a cut short.
set held {}
set held_shapes 0
set keep_wire [dict create]
set anchored [dict create]
foreach {net kept new anchor} $kept_nets {
    dict set keep_wire [$net getName] $kept
    dict set anchored [$net getName] [expr {$anchor ne "NULL"}]
}
foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    if {[dict exists $keep_wire [$net getName]]} {
        # Hold a kept wire whole, but for the anchor's port above M1
        set swire [odb::dbSWire_create $net ROUTED]
        set port_items [expr {[dict exists $anchor_ports [$net getName]] ? [dict get $anchor_ports [$net getName]] : {}}]
        foreach item [dict get $keep_wire [$net getName]] index [lsearch -all [dict get $keep_wire [$net getName]] *] {
            if {![dict exists $port_items $index]} {
                if {[lindex $item 0] eq "via"} {
                    odb::dbSBox_create $swire {*}[lrange $item 1 3] NONE
                } else {
                    odb::dbSBox_create $swire {*}[lrange $item 1 5] NONE
                }
                incr held_shapes
                continue
            }
            foreach piece [shape_pieces $item] {
                lassign $piece layer x0 y0 x1 y1
                if {$layer ni $anchor_layers && [[$tech findLayer $layer] getType] eq "ROUTING"
                    && [[$tech findLayer $layer] getRoutingLevel] < [[$tech findLayer $bottom_layer] getRoutingLevel]} {
                    odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
                    incr held_shapes
                }
            }
        }
        odb::dbWire_destroy [$net getWire]
        $net setSpecial
        continue
    }
    if {[dict exists $touched [$net getName]] || $net in $anchors} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        foreach item [wire_shapes $wire] {
            if {[lindex $item 0] eq "via"} {
                odb::dbSBox_create $swire {*}[lrange $item 1 3] NONE
            } else {
                odb::dbSBox_create $swire {*}[lrange $item 1 5] NONE
            }
            incr held_shapes
        }
        $wire detach
    }
    $net setSpecial
    lappend held $net $wire
}
puts "metal_eco: [expr {[llength $held] / 2}] nets held with $held_shapes shapes"

# Route the touched nets afresh on the change's masks, or only their anchors
foreach name [dict keys $touched] {
    if {[dict exists $keep_wire $name]} { continue }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
global_route -congestion_report_file $report_dir/congestion.rpt
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/drc.rpt -verbose 1
set violations [count_violations $report_dir/drc.rpt]
puts "metal_eco: routed on $bottom_layer to $top_layer, $violations routing violations"

# Give each kept wire its new connections, and its pins back from the anchor
set new_wire {}
foreach {net kept new anchor} $kept_nets {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    set items $kept
    if {$anchor ne "NULL"} {
        set wire [$anchor getWire]
        if {$wire eq "NULL"} {
            error "metal_eco: the router did not join the new pins of [$net getName]"
        }
        set joined [wire_shapes $wire]
        dict set new_wire [$net getName] $joined
        set items [concat $items $joined]
        foreach iterm $new {
            with_touch [list [$iterm getInst] $net] {
                $iterm disconnect
                $iterm connect $net
            }
        }
        odb::dbBTerm_destroy [$block findBTerm [$anchor getName]]
        odb::dbNet_destroy $anchor
    }
    encode_wire $net $items
}

# Give the held nets their wires back
foreach {net wire} $held {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {$wire ne "NULL"} {
        $wire attach $net
    }
}

# Check the routed nets' masks, and that no cell was added, moved or changed
set length 0
set vias 0
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} { continue }
    set items [wire_shapes $wire]
    if {[dict exists $keep_wire $name]} {
        set items [expr {[dict exists $new_wire $name] ? [dict get $new_wire $name] : {}}]
    }
    foreach item $items {
        foreach layer [shape_layers $item] {
            if {$layer ni $metal_masks} {
                error "metal_eco: the router put wire of $name on $layer, a mask that the change holds"
            }
        }
        if {[lindex $item 0] eq "via"} {
            incr vias
        } else {
            lassign [lrange $item 2 5] x0 y0 x1 y1
            incr length [expr {max($x1 - $x0, $y1 - $y0)}]
        }
    }
}
set cells_after [cell_record]
if {$cells_after ne $cells_before} {
    error "metal_eco: the cells changed in the ECO, which must only rewire them"
}
puts [format "metal_eco: touched nets have %.2f um of wire and %d vias, all on the change's masks; %d cells kept in place" \
    [expr {$length / double([$block getDbUnitsPerMicron])}] $vias [dict size $cells_after]]

# Check the whole layout, stopping where a report is missing
drt::check_drc -output_file $report_dir/check_drc.rpt
set markers [count_violations $report_dir/check_drc.rpt]
set antennas [check_antennas -report_file $report_dir/antenna.txt]
check_placement -verbose
foreach report {drc.rpt check_drc.rpt antenna.txt} {
    if {![file exists $report_dir/$report]} {
        error "metal_eco: no report $report_dir/$report"
    }
}
puts "metal_eco: $markers design rule markers, $antennas antenna violations"
# With kept wires the router also counts each anchor's port, whose pieces it
# sees apart, so the whole layout's check judges the change, and each
# touched net must join all its pins by metal. Its wire is written one shape
# a path, which the router's own wiring check takes for dead ends.
if {$metal_keep_wires} {
    set opens 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
        if {![net_joined $net]} {
            puts "metal_eco: net $name is open"
            incr opens
        }
    }
    puts "metal_eco: the router counted $violations markers with the anchors' ports; $opens touched nets open"
    set violations $opens
}
if {$violations > 0 || $markers > 0 || $antennas > 0} {
    write_db $stage_dir/${design}_violations.odb
    error "metal_eco: the change leaves violations, see $report_dir"
}

# Write the database, the layout for the splice and a netlist without physical cells
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
write_db $stage_dir/$design.odb
write_def $stage_dir/eco.def
write_verilog -remove_cells [concat $fillers $tap_master] $stage_dir/$design.v
set listing [open $stage_dir/change.txt w]
puts $listing "masks $metal_masks"
foreach name [dict keys $touched] {
    puts $listing "net $name"
}
foreach name [dict keys $rewired] {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} { continue }
        set net [$iterm getNet]
        puts $listing "pin $name [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
}
close $listing
puts "metal_eco: wrote $stage_dir/$design.odb"
