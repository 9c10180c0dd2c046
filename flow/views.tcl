# Hand-off views at one corner and mode

set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set corners [list $corner]
source [file join [file dirname [info script]] corners.tcl]
set tag [dict get $corner_tags $corner]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extract the final wires once a corner, in the functional session, and read
# that SPEF in the shift session
set spef $stage_dir/${design}_$tag.spef
set_wire_rc -clock -layer M5
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    puts "views: wrote $spef"
}
read_spef $spef

# Read the mode's constraints without their driving cells. A timing view that
# counts the clock port's driver in every arc reads hold too well at the top.
set source_sdc [open $::env(FLOW_SDC)]
set view_sdc [open $stage_dir/${design}_${mode}_$tag.input.sdc w]
foreach line [split [read $source_sdc] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $view_sdc $line
    }
}
close $source_sdc
close $view_sdc
set ::clock_tree_built 1
set reading_sdc 1
read_sdc $stage_dir/${design}_${mode}_$tag.input.sdc
set reading_sdc 0
set_propagated_clock [all_clocks]

# Write the timing view of this corner and mode
set lib $stage_dir/${design}_${mode}_$tag.lib
write_timing_model -library_name ${design}_${mode}_$tag $lib
puts "views: wrote $lib"

# Print the clock insertion that the view carries
foreach clock {clk hclk} {
    report_insertion "views: $mode" $clock $corner
}

# Write the constraints of the mode once, with the typical corner
if {$corner eq "typical"} {
    set sdc $stage_dir/${design}_$mode.sdc
    write_sdc $sdc
    puts "views: wrote $sdc"
}

# Return a length in database units as microns
proc microns {value} {
    global dbu
    return [format %.3f [expr {$value / double($dbu)}]]
}

# Count the pins and write the abstract once, with the functional typical session
proc write_abstract {} {
    global block dbu design stage_dir strap_layer

    # Count the signal pins on each side
    set sides {north 0 east 0 south 0 west 0}
    foreach port [$block getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} { continue }
        set box [$port getBBox]
        if {[$box yMax] == [[$block getDieArea] yMax]} {
            dict incr sides north
        } elseif {[$box xMax] == [[$block getDieArea] xMax]} {
            dict incr sides east
        } elseif {[$box yMin] == [[$block getDieArea] yMin]} {
            dict incr sides south
        } elseif {[$box xMin] == [[$block getDieArea] xMin]} {
            dict incr sides west
        } else {
            error "views: port [$port getName] is not on the die's edge"
        }
    }
    puts "views: signal pins north [dict get $sides north], east [dict get $sides east], south [dict get $sides south], west [dict get $sides west]"

    # Write the abstract. The chip feeds the supply pins, the M9 straps, from its
    # own grid above them, so the obstruction leaves the pins' tops open: it
    # covers M1 to M8 over the whole block and M9 beside and beyond the straps.
    set lef $stage_dir/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef.raw
    set die [$block getDieArea]
    set spacing [expr {round(0.04 * $dbu)}]
    set straps {}
    foreach net {VDD VSS} {
        foreach wire [[$block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} { continue }
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set straps [lsort -integer -index 0 $straps]
    if {[llength $straps] == 0} {
        error "views: no $strap_layer straps on VDD or VSS"
    }
    set obstruction "  OBS\n"
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
        append obstruction "    LAYER $layer ;\n"
        append obstruction "      RECT 0 0 [microns [$die xMax]] [microns [$die yMax]] ;\n"
    }
    append obstruction "    LAYER $strap_layer ;\n"
    set left [$die xMin]
    foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        append obstruction "      RECT [microns $left] 0 [microns [expr {$x0 - $spacing}]] [microns [$die yMax]] ;\n"
        append obstruction "      RECT [microns [expr {$x0 - $spacing}]] 0 [microns [expr {$x1 + $spacing}]] [microns [expr {$y0 - $spacing}]] ;\n"
        append obstruction "      RECT [microns [expr {$x0 - $spacing}]] [microns [expr {$y1 + $spacing}]] [microns [expr {$x1 + $spacing}]] [microns [$die yMax]] ;\n"
        set left [expr {$x1 + $spacing}]
    }
    append obstruction "      RECT [microns $left] 0 [microns [$die xMax]] [microns [$die yMax]] ;\n"
    append obstruction "  END\n"

    # Swap the writer's obstruction for this one
    set raw [open $lef.raw]
    set text [read $raw]
    close $raw
    if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text range]} {
        error "views: no obstruction in $lef.raw"
    }
    set text [string replace $text [expr {[lindex $range 0] + 1}] [lindex $range 1] $obstruction]
    set out [open $lef w]
    puts -nonewline $out $text
    close $out
    file delete $lef.raw
    puts "views: wrote $lef with [llength $straps] supply straps on $strap_layer, open from above"
}

if {$corner eq "typical" && $mode eq "func"} {
    write_abstract
}
