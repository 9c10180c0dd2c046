# Floorplan

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the scan netlist
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master getName] eq $sram_master} {
            lappend srams $inst
        }
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [[ord::get_db] findMaster $twin]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "floorplan: scan netlist %.1f um2 of cells, %.1f um2 of macros" $cell_area $macro_area]

# Size the core at the starting utilization, on whole rows and sites
set row_height 0.27
set site_width 0.054
if {[info exists core_size]} {

    # Keep the outline that the settings give, at whatever utilization
    lassign $core_size core_width core_height
    set utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
} else {
    set core_area [expr {$macro_area + $cell_area / $utilization}]
    set rows [expr {int(sqrt($core_area / $aspect_ratio) / $row_height)}]
    set best 1.0
    foreach count [list $rows [expr {$rows + 1}]] {
        set height [expr {$count * $row_height}]
        set width [expr {$site_width * round($aspect_ratio * $height / $site_width)}]
        set error [expr {abs($cell_area / ($width * $height - $macro_area) - $utilization)}]
        if {$error < $best} {
            set best $error
            set core_height $height
            set core_width $width
        }
    }
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
    $die_width $die_height $core_width $core_height \
    [expr {100 * $cell_area / ($core_width * $core_height - $macro_area)}]]

# Check the SRAM pin order along its edge: read data, write data, address and clock
set sram_lef [[ord::get_db] findMaster $sram_master]
proc pin_span {master pattern} {
    set low 1e12
    set high -1e12
    foreach mterm [$master getMTerms] {
        if {![string match $pattern [$mterm getName]]} { continue }
        set box [$mterm getBBox]
        set low [expr {min($low, [$box yMin])}]
        set high [expr {max($high, [$box yMax])}]
    }
    return [list $low $high]
}
lassign [pin_span $sram_lef rd_out*] read_low read_high
lassign [pin_span $sram_lef wd_in*] write_low write_high
lassign [pin_span $sram_lef addr_in*] address_low address_high
if {!($read_high < $write_low && $write_high < $address_low)} {
    error "floorplan: $sram_master pins are not in the order read data, write data, address"
}

# Find each SRAM's unit
foreach inst $srams {
    set slot [sram_slot [$inst getName]]
    if {$slot eq ""} {
        error "floorplan: cannot tell the unit of SRAM [$inst getName]"
    }
    set sram($slot) $inst
}
set sram_count [expr {[llength $sram_columns] / 2}]
if {[array size sram] != $sram_count} {
    error "floorplan: expected $sram_count SRAMs by unit, found [lsort [array names sram]]"
}

# Place the SRAMs in one row, backs abutting in pairs and pins facing the streets
set sram_width [expr {[$sram_lef getWidth] / double($dbu)}]
set sram_height [expr {[$sram_lef getHeight] / double($dbu)}]
set street [expr {($core_width - $sram_count * $sram_width) / ($sram_count / 2.0)}]
set sram_bottom [expr {$core_bottom + $row_height * round(($core_height - $sram_height) / (2 * $row_height))}]
set sram_top [expr {$sram_bottom + $sram_height}]
set index 0
foreach {slot orientation} $sram_columns {
    set x [expr {$core_left + $index * $sram_width + (($index + 1) / 2) * $street}]
    set x [expr {floor($x * $dbu + 1e-6) / double($dbu)}]
    place_macro -macro_name [$sram($slot) getName] -location [list $x $sram_bottom] -orientation $orientation -exact
    $sram($slot) setPlacementStatus FIRM
    incr index
}

# Move each SRAM by less than a track so that its M4 pins lie on M4 tracks.
# R0 and R180 pins fall half a pitch apart, so one shared bottom edge can't
# serve both, and off-track pins get no access point in detailed routing.
set m4_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_step
foreach {slot orientation} $sram_columns {
    set box [[$sram($slot) findITerm {addr_in[0]}] getBBox]
    set residue [expr {(([$box yMin] + [$box yMax]) / 2 - $track_origin) % $track_step}]
    set shift [expr {$residue > $track_step / 2 ? $track_step - $residue : -$residue}]
    lassign [$sram($slot) getLocation] sram_x sram_y
    $sram($slot) setPlacementStatus PLACED
    $sram($slot) setLocation $sram_x [expr {$sram_y + $shift}]
    $sram($slot) setPlacementStatus FIRM
}
puts [format "floorplan: streets %.2f um, bands %.2f and %.2f um" $street \
    [expr {$sram_bottom - $core_bottom}] [expr {$core_top - $sram_top}]]

# Keep cells off the pin edges and the ends of each SRAM
foreach {slot orientation} $sram_columns {
    set box [$sram($slot) getBBox]
    set west [expr {$orientation eq "R0" ? $halo_pin_side : $halo_back_side}]
    set east [expr {$orientation eq "R0" ? $halo_back_side : $halo_pin_side}]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - round($west * $dbu)}] [expr {[$box yMin] - round($halo_end * $dbu)}] \
        [expr {[$box xMax] + round($east * $dbu)}] [expr {[$box yMax] + round($halo_end * $dbu)}]
}

# Keep each lane beside its read pins, in a region sized for the lane at the
# starting utilization, or at region_utilization where the settings give it:
# the read half of its street first, then the band
# beyond the read end over its own column and the street. Left alone, the
# placer puts lanes 0 and 1 halfway to the LLR pins and fills their street
# with the builder of polarization X.
set sram_middle [expr {($sram_bottom + $sram_top) / 2}]
set street_rows [expr {$street - 2 * $halo_pin_side}]
if {$street_rows < $min_row_width} {
    error [format "floorplan: street rows of %.2f um are narrower than %.1f um and get no taps" $street_rows $min_row_width]
}
foreach {slot orientation} $sram_columns {
    if {![string match lane* $slot]} { continue }

    # Collect the lane's cells and their scan area
    set prefix [join [lrange [split [$sram($slot) getName] .] 0 end-2] .].
    set members {}
    set lane_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string first $prefix [$inst getName]] != 0} { continue }
        lappend members $inst
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} {
            set master [[ord::get_db] findMaster $twin]
        }
        set lane_area [expr {$lane_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set target [expr {$lane_area / ([info exists region_utilization] ? $region_utilization : $utilization)}]

    # Size the street part, then the band part
    set box [$sram($slot) getBBox]
    set street_height [expr {min($sram_height / 2, $target / $street_rows)}]
    set band_height 0.0
    if {$orientation eq "R180"} {
        set street_left [expr {[$box xMax] / double($dbu)}]
        set street_right [expr {$street_left + $street}]
        set column_left [expr {[$box xMin] / double($dbu)}]
        set column_right $street_right
    } else {
        set street_right [expr {[$box xMin] / double($dbu)}]
        set street_left [expr {$street_right - $street}]
        set column_left $street_left
        set column_right [expr {[$box xMax] / double($dbu)}]
    }
    set rest [expr {$target - $street_rows * $street_height}]
    if {$rest > 0} {
        set band_height [expr {min($core_top - $sram_top, $halo_end + $rest / ($column_right - $column_left))}]
    }
    if {$orientation eq "R180"} {
        set boxes [list $street_left [expr {$sram_top - $street_height}] $street_right $sram_top \
                        $column_left $sram_top $column_right [expr {$sram_top + $band_height}]]
    } else {
        set boxes [list $street_left $sram_bottom $street_right [expr {$sram_bottom + $street_height}] \
                        $column_left [expr {$sram_bottom - $band_height}] $column_right $sram_bottom]
    }

    # Make the region and its group
    set region [odb::dbRegion_create $block ${slot}_region]
    $region setRegionType INCLUSIVE
    foreach {left low right high} $boxes {
        if {$high - $low <= 0} { continue }
        odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($low * $dbu)}] \
            [expr {round($right * $dbu)}] [expr {round($high * $dbu)}]
    }
    set group [odb::dbGroup_create $region ${slot}_cells]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "floorplan: %s region for %d cells, %.0f um2, street %.1f um and band %.1f um deep" \
        $slot [llength $members] $lane_area $street_height $band_height]
}

# Keep the units that the settings name inside boxes of their own, in
# microns from the die's corner
if {[info exists unit_regions]} {
    foreach {unit box} $unit_regions {
        set region [odb::dbRegion_create $block ${unit}_region]
        $region setRegionType INCLUSIVE
        lassign $box left low right high
        odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($low * $dbu)}] \
            [expr {round($right * $dbu)}] [expr {round($high * $dbu)}]
        set group [odb::dbGroup_create $region ${unit}_cells]
        set count 0
        foreach inst [$block getInsts] {
            if {[string first $unit. [$inst getName]] == 0} {
                $group addInst $inst
                incr count
            }
        }
        puts [format "floorplan: %s region for %d cells, %.1f to %.1f um across, %.1f to %.1f um up" \
            $unit $count $left $right $low $high]
    }
}

# Cut the rows and place taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo_pin_side -halo_width_y $halo_end -row_min_width $min_row_width

# Place the revision tie cells in one row of the centre street, a quarter of
# the way up the SRAMs, each bit's tie-high beside its tie-low, so that a
# metal change moves a bit net by one cell width. Left to the placer, the
# open ties land in a corner of the die. Keep them and their nets from
# repair, which would remove the open ties and may buffer or resize the rest.
set revision_ties {}
foreach inst [$block getInsts] {
    if {[string match u_regs.u_revision.* [$inst getName]]} {
        lappend revision_ties [list [$inst getName] $inst]
    }
}
if {[llength $revision_ties] > 0} {
    if {[llength $revision_ties] != 8} {
        error "floorplan: expected 8 revision tie cells, found [llength $revision_ties]"
    }
    set core [$block getCoreArea]
    set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
    if {[info exists revision_tie_x]} {
        set middle_x [expr {[$core xMin] + round($revision_tie_x * $dbu)}]
    }
    set quarter_y [expr {round(($sram_bottom + $sram_height / 4) * $dbu)}]
    set tie_row ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] <= $middle_x && $middle_x < [$box xMax] && [$box yMin] >= $quarter_y
            && ($tie_row eq "" || [$box yMin] < [[$tie_row getBBox] yMin])} {
            set tie_row $row
        }
    }
    if {$tie_row eq ""} {
        error "floorplan: no row in the centre street for the revision tie cells"
    }
    set row_box [$tie_row getBBox]
    set step [$tie_row getSpacing]
    set width 0
    foreach pair $revision_ties {
        incr width [[[lindex $pair 1] getMaster] getWidth]
    }
    set x [expr {[$row_box xMin] + $step * round(($middle_x - $width / 2.0 - [$row_box xMin]) / $step)}]
    set y [$row_box yMin]
    if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
        error "floorplan: the revision tie cells do not fit in their row"
    }

    # Check that no tap or keep-out lies in the way
    set obstacles {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed]} {
            lappend obstacles [$inst getName] [$inst getBBox]
        }
    }
    foreach blockage [$block getBlockages] {
        lappend obstacles "a keep-out" [$blockage getBBox]
    }
    foreach {name box} $obstacles {
        if {[$box xMin] < $x + $width && $x < [$box xMax] && [$box yMin] < $y + [$row_box dy] && $y < [$box yMax]} {
            error "floorplan: the revision tie cells would overlap $name"
        }
    }

    # Place and keep the cells, bit 0 at the west end
    set bit_nets 0
    foreach pair [lsort -index 0 $revision_ties] {
        set inst [lindex $pair 1]
        if {![string match TIE* [[$inst getMaster] getName]]} {
            error "floorplan: revision cell [$inst getName] is a [[$inst getMaster] getName], not a tie cell"
        }
        $inst setOrient [$tie_row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        set x [expr {$x + [[$inst getMaster] getWidth]}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                $net setDoNotTouch 1
                incr bit_nets [expr {[llength [$net getITerms]] > 1}]
            }
        }
    }
    if {$bit_nets != 4} {
        error "floorplan: the revision tie cells drive $bit_nets bit nets, not 4"
    }
    puts [format "floorplan: 8 revision tie cells at (%.3f, %.3f) um, set dont_touch with their nets" \
        [expr {($x - $width) / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Find which end of each lane SRAM holds the address and which the read data
proc pin_end {inst pattern} {
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set iterm [$inst findITerm $pattern]
    return [expr {[[$iterm getBBox] yMin] > $middle ? "north" : "south"}]
}

# Group the ports by edge and band
set band(north) [format "%.3f-%.3f" [expr {$sram_top + $halo_end}] $core_top]
set band(south) [format "%.3f-%.3f" $core_bottom [expr {$sram_bottom - $halo_end}]]
set port_groups {}
foreach slot [lsort [array names sram lane*]] {
    set lane [string range $slot 4 end]
    set address_end [pin_end $sram(lane$lane) {addr_in[0]}]
    set read_end [pin_end $sram(lane$lane) {rd_out[0]}]
    set samples {}
    set llrs {}
    for {set bit [expr {16 * $lane}]} {$bit < 16 * ($lane + 1)} {incr bit} {
        lappend samples "smp_data\[$bit\]"
    }
    for {set bit [expr {4 * $lane}]} {$bit < 4 * ($lane + 1)} {incr bit} {
        lappend samples "smp_dec\[$bit\]"
    }
    for {set bit [expr {24 * $lane}]} {$bit < 24 * ($lane + 1)} {incr bit} {
        lappend llrs "llr_data\[$bit\]"
    }
    if {$lane == 0} {
        lappend samples smp_valid
        lappend llrs llr_valid
    }
    lappend port_groups left:$band($address_end) $samples right:$band($read_end) $llrs
    puts "floorplan: lane $lane samples on the west edge $address_end, LLRs on the east edge $read_end"
}

# Keep the bus on the north edge and the clock, reset and test ports on the south edge
set bus_ports {}
foreach port [get_ports ahb_*] {
    lappend bus_ports [get_full_name $port]
}
set south_ports {clk rst_n scan_en test_mode}
if {[info exists clock_pin_x]} {
    set south_ports [lrange $south_ports 1 end]
}
lappend port_groups top:* $bus_ports bottom:* $south_ports

# Check that every port has a group
set grouped {}
foreach {region names} $port_groups {
    lappend grouped {*}$names
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[lsearch -exact $grouped $name] < 0 && ![string match scan_in* $name] && ![string match scan_out* $name]
        && !($name eq "clk" && [info exists clock_pin_x])} {
        error "floorplan: port $name has no edge"
    }
}

if {[info exists pin_reference]} {

    # Copy every signal pin from the reference layout: its shape, layer and status
    set reference [open $pin_reference]
    set text [read $reference]
    close $reference
    regexp {UNITS DISTANCE MICRONS (\d+)} $text -> reference_units
    set scale [expr {$dbu / $reference_units}]
    set pins_text [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
    set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
    set count 0
    foreach {match name layer left low right high status x y} [regexp -all -inline -- $pattern $pins_text] {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "floorplan: pin $name of $pin_reference is not a port of the design"
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer $layer] \
            [expr {($x + $left) * $scale}] [expr {($y + $low) * $scale}] \
            [expr {($x + $right) * $scale}] [expr {($y + $high) * $scale}]
        $pin setPlacementStatus [string map {FIXED FIRM} $status]
        incr count
    }
    set signal_ports 0
    foreach bterm [$block getBTerms] {
        incr signal_ports [expr {[$bterm getSigType] eq "SIGNAL"}]
    }
    if {$count != $signal_ports} {
        error "floorplan: $pin_reference places $count pins of the $signal_ports signal ports"
    }
    puts "floorplan: $count pins placed as in $pin_reference"
} else {
    # Spread the scan ports in pairs along the south edge, one pair for each chain's column
    set chain_width [expr {$core_width / double($scan_chains)}]
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set left [expr {$core_left + $chain * $chain_width}]
        place_pin -pin_name "scan_in\[$chain\]" -layer M5 -force_to_die_boundary \
            -location [list [expr {$left + 0.3 * $chain_width}] 0]
        place_pin -pin_name "scan_out\[$chain\]" -layer M5 -force_to_die_boundary \
            -location [list [expr {$left + 0.7 * $chain_width}] 0]
    }

    # Put the compute clock where a setting asks for it
    if {[info exists clock_pin_x]} {
        place_pin -pin_name clk -layer M5 -force_to_die_boundary -location [list $clock_pin_x 0]
        puts [format "floorplan: clk on the south edge at x %.2f um" $clock_pin_x]
    }

    # Place the other ports
    foreach {region names} $port_groups {
        set_io_pin_constraint -region $region -pin_names $names
    }
    place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 2
}

# Build the power grid
source [file join [file dirname [info script]] pdn.tcl]

# Swap the flops for scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

save_stage floorplan
