# Floorplan and scan check

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $flow_dir/query.tcl
set def_file $::env(CHECK_DEF)

# Read the spare flops, which stay off the chains, from the table of the
# settings or of CHECK_SPARES
if {[info exists ::env(CHECK_SPARES)] && $::env(CHECK_SPARES) ne ""} {
    set spare_table $::env(CHECK_SPARES)
}
set spare_flops {}
if {[info exists spare_table]} {
    set table [open $spare_table]
    while {[gets $table line] >= 0} {
        lassign [split $line \t] name cell
        if {[regexp {^(SDF|DFF)} $cell]} {
            dict set spare_flops $name 1
        }
    }
    close $table
    if {[dict size $spare_flops] == 0} {
        error "check_floorplan: $spare_table lists no spare flops"
    }
    puts "check_floorplan: [dict size $spare_flops] spare flops in $spare_table"
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef
read_def $def_file
puts "check_floorplan: $def_file"

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
proc result {item passed text} {
    global failures
    if {$passed} {
        puts "check_floorplan: ok   $item: $text"
    } else {
        puts "check_floorplan: FAIL $item: $text"
        incr failures
    }
}
proc um {value} {
    global dbu
    return [expr {$value / $dbu}]
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set outline_text [format "die %.3f x %.3f um, core %.3f x %.3f um, ratio %.3f" [um [$die dx]] [um [$die dy]] \
    $core_width $core_height [expr {$core_width / $core_height}]]
if {[info exists ::env(CHECK_OUTLINE)] && $::env(CHECK_OUTLINE) ne ""} {

    # Hold the die to the figures that the caller takes from the specification
    lassign [split $::env(CHECK_OUTLINE) x] wanted_width wanted_height
    result outline [expr {abs([um [$die dx]] - $wanted_width) < 0.001 && abs([um [$die dy]] - $wanted_height) < 0.001}] \
        "$outline_text, against a die of $wanted_width x $wanted_height um"
} else {
    result outline [expr {abs($core_width / $core_height - $aspect_ratio) < 0.01}] $outline_text
}

# Utilization of the cells outside the macros, taps and fill left out
set cell_area 0.0
set macro_area 0.0
set srams {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq $sram_master} {
            lappend srams $inst
        }
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set placed_utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
result utilization [expr {$placed_utilization >= $utilization - 0.01 && $placed_utilization <= $utilization + $utilization_growth}] \
    [format "%.1f%% of the core outside the macros, from %.0f%% at the floorplan" \
    [expr {100 * $placed_utilization}] [expr {100 * $utilization}]]

# SRAM columns, orientation and read data
set found {}
foreach inst $srams {
    set slot [sram_slot [$inst getName]]
    set sram($slot) $inst
    lappend found [list [[$inst getBBox] xMin] $slot [$inst getOrient]]
}
set order {}
foreach column [lsort -integer -index 0 $found] {
    lappend order [lindex $column 1] [lindex $column 2]
}
result sram_order [expr {$order eq $sram_columns}] "west to east $order"
set abut 1
set inner [lrange [lmap {slot orientation} $sram_columns {set slot}] 1 end-1]
foreach {west east} $inner {
    if {![info exists sram($west)] || ![info exists sram($east)] || [[$sram($west) getBBox] xMax] != [[$sram($east) getBBox] xMin]} {
        set abut 0
    }
}
set westmost [lindex $sram_columns 0]
set eastmost [lindex $sram_columns end-1]
if {[info exists sram($westmost)] && [info exists sram($eastmost)]} {
    set abut [expr {$abut && [[$sram($westmost) getBBox] xMin] == [$core xMin] && [[$sram($eastmost) getBBox] xMax] == [$core xMax]}]
}
result sram_backs $abut "backs abut in pairs, outer SRAMs on the core edges"
foreach {slot orientation} $sram_columns {
    if {![string match lane* $slot] || ![info exists sram($slot)]} { continue }
    set box [$sram($slot) getBBox]
    set read_y [[[$sram($slot) findITerm {rd_out[0]}] getBBox] yMin]
    set read_end [expr {$read_y > ([$box yMin] + [$box yMax]) / 2 ? "north" : "south"}]
    set wanted [expr {$orientation eq "R180" ? "north" : "south"}]
    result read_data_$slot [expr {$read_end eq $wanted}] "read data at the $read_end end"
}

# Keep-outs and row widths
set intrusions 0
foreach inst $srams {
    set box [$inst getBBox]
    set pins_east [expr {[[[$inst findITerm {rd_out[0]}] getBBox] xMin] > ([$box xMin] + [$box xMax]) / 2}]
    set west [expr {$pins_east ? $halo_back_side : $halo_pin_side}]
    set east [expr {$pins_east ? $halo_pin_side : $halo_back_side}]
    set keep_out [odb::Rect]
    $keep_out init [expr {[$box xMin] - round($west * $dbu)}] [expr {[$box yMin] - round($halo_end * $dbu)}] \
        [expr {[$box xMax] + round($east * $dbu)}] [expr {[$box yMax] + round($halo_end * $dbu)}]
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMin] < [$keep_out xMax] && [$cell_box xMax] > [$keep_out xMin] &&
            [$cell_box yMin] < [$keep_out yMax] && [$cell_box yMax] > [$keep_out yMin]} {
            incr intrusions
        }
    }
}
result keep_outs [expr {$intrusions == 0}] "$intrusions cells inside the SRAM keep-outs"
set narrowest 1e9
foreach row [$block getRows] {
    set narrowest [expr {min($narrowest, [um [[$row getBBox] dx]])}]
}
result row_width [expr {$narrowest >= $min_row_width}] [format "narrowest row %.2f um" $narrowest]

# Lane regions: members inside, and the density of all cells in each
proc inside {box x y} {
    return [expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}]
}
set regions [$block getRegions]
set lane_count [llength [lsearch -all [lmap {slot orientation} $sram_columns {set slot}] lane*]]
if {[info exists unit_regions]} {
    incr lane_count [expr {[llength $unit_regions] / 2}]
}
result lane_regions [expr {[llength $regions] == $lane_count}] "[llength $regions] regions: [lmap region $regions {$region getName}]"
foreach region $regions {
    set boxes [$region getBoundaries]
    set region_area 0.0
    foreach box $boxes {
        set region_area [expr {$region_area + [um [$box getDX]] * [um [$box getDY]]}]
    }
    set members 0
    set outside 0
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            incr members
            lassign [centre $inst] x y
            if {![tcl::mathop::+ 0 {*}[lmap box $boxes {inside $box $x $y}]]} { incr outside }
        }
    }
    set used 0.0
    foreach inst $cells {
        lassign [centre $inst] x y
        foreach box $boxes {
            if {[inside $box $x $y]} {
                set used [expr {$used + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
                break
            }
        }
    }
    result [$region getName] [expr {$outside == 0}] [format "%d of %d cells inside, %.0f um2 at %.0f%% density" \
        [expr {$members - $outside}] $members $region_area [expr {100 * $used / $region_area}]]
}

# Taps, each point of a row within reach of a tap in the same row
set taps_at {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        set tap_box [$inst getBBox]
        dict lappend taps_at [$tap_box yMin] [expr {([$tap_box xMin] + [$tap_box xMax]) / 2}]
    }
}
set worst 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set taps {}
    if {[dict exists $taps_at [$box yMin]]} {
        foreach x [dict get $taps_at [$box yMin]] {
            if {$x >= [$box xMin] && $x <= [$box xMax]} { lappend taps $x }
        }
    }
    if {[llength $taps] == 0} {
        set worst 1e9
        continue
    }
    set taps [lsort -integer $taps]
    set reach [expr {max([lindex $taps 0] - [$box xMin], [$box xMax] - [lindex $taps end])}]
    for {set index 1} {$index < [llength $taps]} {incr index} {
        set reach [expr {max($reach, ([lindex $taps $index] - [lindex $taps $index-1]) / 2)}]
    }
    set worst [expr {max($worst, [um $reach])}]
}
result taps [expr {$worst <= 30.0}] [format "farthest point of a row %.2f um from a tap" $worst]

# Pin edges and layers
set sram_low [expr {[$core yMax]}]
set sram_high [expr {[$core yMin]}]
foreach inst $srams {
    set sram_low [expr {min($sram_low, [[$inst getBBox] yMin])}]
    set sram_high [expr {max($sram_high, [[$inst getBBox] yMax])}]
}
set pin_layers [concat $pin_layers_horizontal $pin_layers_vertical]
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : [$box yMin] <= [$die yMin] ? "south" : "north"}]
    set in_band [expr {$y < $sram_low || $y > $sram_high}]
    switch -glob -- $name {
        smp_* { set wanted west }
        llr_* { set wanted east }
        ahb_* { set wanted north }
        default { set wanted south }
    }
    if {$edge ne $wanted || [lsearch -exact $pin_layers $layer] < 0 || ($wanted in {west east} && !$in_band)} {
        lappend misplaced "$name on the $edge edge on $layer"
    }
}
result pins [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? [join [lrange $misplaced 0 4] ", "] : "every port on its edge and band, on $pin_layers"}]

# Supply wires: rails on M1 and M2, M8 only over the SRAMs, M9 straps of both nets over every column
set stray {}
foreach net {VDD VSS} {
    set straps($net) {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getWireShapeType] ni {STRIPE FOLLOWPIN RING}} { continue }
            set layer [[$wire getTechLayer] getName]
            if {$layer eq "M9"} {
                lappend straps($net) [list [$wire xMin] [$wire xMax]]
            } elseif {[info exists mesh_vertical_layer] && $layer in [list $mesh_horizontal_layer $mesh_vertical_layer]} {
                incr mesh($layer)
            } elseif {$layer eq "M8"} {
                set over 0
                foreach inst $srams {
                    set box [$inst getBBox]
                    if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
                        set over 1
                    }
                }
                if {!$over} { lappend stray "$net M8 outside the SRAMs" }
            } elseif {$layer ni {M1 M2}} {
                lappend stray "$net on $layer"
            }
        }
    }
}
set mesh_text ""
if {[info exists mesh_vertical_layer]} {
    set mesh_text [format ", a mesh of %d %s and %d %s straps" [expr {[info exists mesh($mesh_horizontal_layer)] ? $mesh($mesh_horizontal_layer) : 0}] \
        $mesh_horizontal_layer [expr {[info exists mesh($mesh_vertical_layer)] ? $mesh($mesh_vertical_layer) : 0}] $mesh_vertical_layer]
}
result supply_layers [expr {[llength $stray] == 0}] \
    [expr {[llength $stray] ? [join [lsort -unique $stray] ", "] : [expr {$mesh_text eq "" ? "rails on M1 and M2, straps on M9, M8 only over the SRAMs" : "rails on M1 and M2, straps on M9$mesh_text"}]}]
set edges [list [$core xMin] [$core xMax]]
foreach inst $srams {
    lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}
set edges [lsort -integer -unique $edges]
set bare {}
for {set index 1} {$index < [llength $edges]} {incr index} {
    set left [lindex $edges $index-1]
    set right [lindex $edges $index]
    foreach net {VDD VSS} {
        set covered 0
        foreach strap $straps($net) {
            if {[lindex $strap 0] >= $left && [lindex $strap 1] <= $right} { set covered 1 }
        }
        if {!$covered} { lappend bare [format "%s %.1f-%.1f um" $net [um $left] [um $right]] }
    }
}
result supply_straps [expr {[llength $bare] == 0}] \
    [expr {[llength $bare] ? "no M9 strap over [join $bare {, }]" : "M9 straps of both nets over each of [expr {[llength $edges] - 1}] columns"}]

# Signal layers of the flow and of any routed wire
result signal_layers [expr {$signal_layers eq "M2-M7" && $supply_layers eq {M8 M9}}] \
    "signals on $signal_layers, supplies alone on $supply_layers"

# Scan chains from scan_in to scan_out, through the buffers of the repair
set domain_count {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name] || [string match DLL* $master_name]} {
        set domain_of([$inst getName]) [clock_port [$inst findITerm CLK]]
    }
    if {[string match SDFH* $master_name] && ![dict exists $spare_flops [$inst getName]]} {
        dict incr domain_count [expr {$domain_of([$inst getName]) eq "" ? "unclocked" : $domain_of([$inst getName])}]
    }
}
proc scan_sinks {net} {
    set sinks {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend sinks [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {([string match SDFH* $master_name] && $pin eq "SI") || ([string match DLL* $master_name] && $pin eq "D")} {
            lappend sinks [list pin $iterm]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
            lappend sinks {*}[scan_sinks [[$inst findITerm Y] getNet]]
        }
    }
    return $sinks
}
set lengths {}
set chain_faults {}
set chained 0
set on_chains {}
# A chain longer than the design's cell count must loop; count the cells
# once, since a routed layout holds some 200,000 with its fill
set cell_count [llength [$block getInsts]]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend chain_faults "chain $chain has no scan_in"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set domain ""
    set latched 0
    set last ""
    set end ""
    while {$length <= $cell_count} {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
            lappend chain_faults "chain $chain forks or stops after $length flops"
            break
        }
        lassign [lindex $sinks 0] kind sink
        if {$kind eq "port"} {
            set end [$sink getName]
            break
        }
        set inst [$sink getInst]
        if {[string match DLL* [[$inst getMaster] getName]]} {
            set latched 1
            set net [[$inst findITerm Q] getNet]
            continue
        }
        set flop_domain $domain_of([$inst getName])
        if {$domain ne "" && $flop_domain ne $domain && !$latched} {
            lappend chain_faults "chain $chain crosses from $domain to $flop_domain without a lockup latch"
        }
        set domain $flop_domain
        set latched 0
        set last $inst
        dict set on_chains [$inst getName] 1
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends at '$end'"
    }
    if {$last ne "" && [synchronizer_stage $last]} {
        lappend chain_faults "chain $chain ends on the synchronizer flop [$last getName]"
    }
    lappend lengths $length
    incr chained $length
}
set flop_total [tcl::mathop::+ 0 {*}[dict values $domain_count]]
result scan_chains [expr {[llength $chain_faults] == 0 && [llength $lengths] == $scan_chains}] \
    [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 3] ", "] : "$scan_chains chains, each in one domain or crossing with a lockup latch, none ending on a synchronizer"}]
set coverage "$chained of $flop_total scan flops in chains ([join [lmap {domain count} $domain_count {format "%s %d" $domain $count}] {, }])"

# Leave out the spare flops of the table, each of which must stand off every chain
set spare_faults {}
if {[dict size $spare_flops] > 0} {
    set left_out 0
    foreach name [dict keys $spare_flops] {
        if {[$block findInst $name] eq "NULL"} {
            lappend spare_faults "spare flop $name missing"
        } elseif {[dict exists $on_chains $name]} {
            lappend spare_faults "spare flop $name on a chain"
        } else {
            incr left_out
        }
    }
    append coverage ", $left_out of [dict size $spare_flops] spare flops of the table left out"
    if {[llength $spare_faults] > 0} {
        append coverage ", [join [lrange $spare_faults 0 3] {, }]"
    }
}
result scan_coverage [expr {$chained == $flop_total && $flop_total > 0 && [llength $spare_faults] == 0}] $coverage
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
result scan_balance [expr {$spread >= 0 && $spread <= 1}] "lengths $lengths"

# Every flop a scan flop
set plain 0
foreach inst $cells {
    if {[regexp {^(DFF|SDFL|DHL)} [[$inst getMaster] getName]]} { incr plain }
}
result scan_flops [expr {$plain == 0}] "$plain flops without scan"

# Scan enable buffered as a tree
set widest 0
set buffers 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            incr buffers
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
    set widest [expr {max($widest, $loads)}]
}
result scan_enable_tree [expr {$buffers > 0 && $widest <= 2 * $scan_fanout}] "$buffers buffers, widest net $widest loads"

puts "check_floorplan: [expr {$failures ? "FAIL, $failures items" : "PASS"}]"
if {$failures} {
    exit 1
}
