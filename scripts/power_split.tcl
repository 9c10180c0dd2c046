# Register power at the clock pin

set run [file normalize $::env(POWER_RUN)]
set out $::env(POWER_SPLIT)
puts "power_split: run $run"

# Fail with a message and no table
proc fail {message} {
    puts "power_split: FAIL $message"
    exit 1
}

# Find each input of the run
foreach file {power/power.tcl power/instances.tsv power/ports.sdc layout/final.odb parasitics/TT.spef
    activity/activity.tcl} {
    if {![file readable $run/$file]} {
        fail "$run/$file is missing"
    }
}

# Take the Liberty list of the run's power step, the TT libraries and the
# run's own SRAM model
namespace eval ::so {}
set source [open $run/power/power.tcl]
while {[gets $source line] >= 0} {
    if {[string match {set ::so::libs *} $line]} {
        eval $line
    }
}
close $source
if {![info exists ::so::libs] || [llength $::so::libs] == 0} {
    fail "$run/power/power.tcl sets no ::so::libs"
}
foreach lib $::so::libs {
    if {![file readable $lib]} {
        fail "Liberty file $lib is missing"
    }
    read_liberty $lib
}
puts "power_split: [llength $::so::libs] Liberty files"

# Read the layout and its TT parasitics
read_db $run/layout/final.odb
set spef $run/parasitics/TT.spef
set divider /
set header [open $spef]
for {set count 0} {$count < 40 && [gets $header line] >= 0} {incr count} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
        break
    }
}
close $header
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# Load the ports in the units that the run's port file is written in
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc

# Annotate every pin with the workload's activity
source $run/activity/activity.tcl
puts "power_split: [array size ::so::activity] activities"

# Read the run's own figure for each instance
set figures {}
set table [open $run/power/instances.tsv]
gets $table
while {[gets $table line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        fail "$run/power/instances.tsv: unparsed line $line"
    }
    dict set figures [lindex $fields 0] [lrange $fields 2 5]
}
close $table

# Measure every register as it is, against the run's figures
set scene [sta::cmd_scene]
set registers [all_registers -cells]
if {[llength $registers] == 0} {
    fail "the design has no registers"
}
set rows {}
set mismatches {}
foreach inst $registers {
    set name [string map {\\ {}} [get_full_name $inst]]
    set power [sta::instance_power $inst $scene]
    if {![dict exists $figures $name]} {
        fail "$name is not in $run/power/instances.tsv"
    }
    foreach value $power reference [dict get $figures $name] {
        if {abs($value - $reference) > 1e-12 + 1e-6 * abs($reference)} {
            lappend mismatches "$name $power, the run gives [dict get $figures $name]"
            break
        }
    }
    set clock_pins {}
    set data_pins {}
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            fail "[get_full_name $pin] has no activity from the workload"
        }
        if {[get_property $pin is_register_clock]} {
            lappend clock_pins $pin
        } else {
            lappend data_pins $pin
        }
    }
    if {[llength $clock_pins] != 1} {
        fail "$name has [llength $clock_pins] clock pins"
    }
    lappend rows [list $inst $name [get_property $inst ref_name] [get_property [lindex $clock_pins 0] lib_pin_name] \
        $power $data_pins]
}
if {[llength $mismatches] > 0} {
    puts "power_split: [llength $mismatches] registers differ from the run's power, the first [lindex $mismatches 0]"
    fail "the registers' power as it is differs from $run/power/instances.tsv"
}
puts "power_split: [llength $rows] registers equal the run's power as they are"

# Silence every register pin but the clock and measure again
set silenced 0
foreach row $rows {
    foreach pin [lindex $row 5] {
        sta::set_power_pin_activity $pin 0 0
        incr silenced
    }
}
puts "power_split: $silenced data and output pins set to no activity"

# Write both figures of each register
set table [open $out w]
puts $table [join {instance cell clock_pin internal_w switching_w leakage_w total_w
    clock_internal_w clock_switching_w clock_leakage_w clock_total_w} \t]
set whole 0.0
set clocked 0.0
foreach row $rows {
    lassign $row inst name cell clock_pin power
    set clock_power [sta::instance_power $inst $scene]
    puts $table [join [list $name $cell $clock_pin {*}$power {*}$clock_power] \t]
    set whole [expr {$whole + [lindex $power 0] + [lindex $power 1]}]
    set clocked [expr {$clocked + [lindex $clock_power 0] + [lindex $clock_power 1]}]
}
close $table
puts [format "power_split: registers draw %.3f mW dynamic, %.3f mW of it at the clock pin" \
    [expr {$whole * 1e3}] [expr {$clocked * 1e3}]]
puts "power_split: wrote $out"
