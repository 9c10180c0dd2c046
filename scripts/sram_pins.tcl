# SRAM power at each pin

set run [file normalize $::env(SRAM_RUN)]
set out $::env(SRAM_PINS)
puts "sram_pins: run $run"

proc fail {message} {
    puts "sram_pins: FAIL $message"
    exit 1
}

foreach file {power/power.tcl power/instances.tsv power/ports.sdc layout/final.odb parasitics/TT.spef
    activity/activity.tcl} {
    if {![file readable $run/$file]} {
        fail "$run/$file is missing"
    }
}

# The Liberty list of the run's power step: the TT libraries and the run's
# own SRAM model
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
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
source $run/activity/activity.tcl

# The run's figure for each instance
set figures {}
set table [open $run/power/instances.tsv]
gets $table
while {[gets $table line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        fail "$run/power/instances.tsv: unparsed line $line"
    }
    dict set figures [lindex $fields 0] [lrange $fields 1 5]
}
close $table

# The SRAMs are the instances of the macro masters in the layout
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [$inst getName]
    }
}
if {[llength $srams] == 0} {
    fail "the layout has no SRAM"
}
set srams [lsort -dictionary $srams]
puts "sram_pins: [llength $srams] SRAMs"

set scene [sta::cmd_scene]

# Each SRAM's power as it stands, against the run's figure
proc sram_power {names} {
    set powers {}
    foreach name $names {
        dict set powers $name [sta::instance_power [get_cells $name] $::scene]
    }
    return $powers
}
set whole [sram_power $srams]
foreach name $srams {
    set key [string map {\\ {}} $name]
    if {![dict exists $figures $key]} {
        fail "$key is not in $run/power/instances.tsv"
    }
    set reference [lrange [dict get $figures $key] 1 4]
    foreach value [dict get $whole $name] expected $reference {
        if {abs($value - $expected) > 1e-12 + 1e-6 * abs($expected)} {
            fail "$key draws [dict get $whole $name] here, the run gives $reference"
        }
    }
}
puts "sram_pins: every SRAM's power equals the run's"

# One row for each signal pin
proc cells_on {net pin} {
    set cells {}
    foreach other [get_pins -of_objects $net] {
        if {$other eq $pin} {
            continue
        }
        set cell [get_cells -of_objects $other]
        lappend cells "[string map {\\ {}} [get_full_name $cell]]:[get_property $cell ref_name]:[get_property $other lib_pin_name]"
    }
    foreach port [get_ports -quiet -of_objects $net] {
        lappend cells "port:[get_full_name $port]"
    }
    return [join $cells ,]
}

set rows {}
set groups {}
foreach name $srams {
    set inst [get_cells $name]
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd]} {
            continue
        }
        set lib_pin [get_property $pin lib_pin_name]
        regsub {\[\d+\]$} $lib_pin {} group
        set direction [get_property $pin direction]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            lappend rows [list $name $lib_pin $group $direction unconnected 0 0 - 0 0 0 - -]
            continue
        }
        set activity [get_property $pin activity]
        if {[lindex $activity 2] ne "user"} {
            fail "[get_full_name $pin] has no activity from the workload ($activity)"
        }
        dict lappend groups $group $pin
        set net_name [string map {\\ {}} [get_full_name $net]]
        set total [$net capacitance $scene max]
        set wire [$net wire_capacitance $scene max]
        set pins [$net pin_capacitance $scene max]
        set drivers {}
        foreach other [get_pins -of_objects $net] {
            if {$other ne $pin && [get_property $other direction] eq "output"} {
                set cell [get_cells -of_objects $other]
                lappend drivers "[string map {\\ {}} [get_full_name $cell]]:[get_property $cell ref_name]:[get_property $other lib_pin_name]"
            }
        }
        foreach port [get_ports -quiet -of_objects $net] {
            lappend drivers "port:[get_full_name $port]"
        }
        if {$direction eq "input" && [llength $drivers] != 1} {
            fail "[get_full_name $pin] has [llength $drivers] drivers"
        }
        lappend rows [list $name $lib_pin $group $direction $net_name [lindex $activity 0] [lindex $activity 1] \
            [get_property $pin slew_max] $total $wire $pins [join $drivers ,] [cells_on $net $pin]]
    }
}
puts "sram_pins: [llength $rows] pins in [dict size $groups] groups"

# The gates that the read data drives: every cell in the combinational
# fan-out of the SRAMs' outputs, up to the registers, with its power as
# the run computes it. Their power and the read data pins' switching
# together are what a placement or structure of the read paths costs.
set outputs {}
foreach name $srams {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        lappend outputs $pin
    }
}
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set sram_names {}
foreach name $srams {
    dict set sram_names [get_full_name [get_cells $name]] 1
}
set cone {}
foreach cell [get_fanout -from $outputs -only_cells] {
    if {[dict exists $registers [get_full_name $cell]] || [dict exists $sram_names [get_full_name $cell]]} {
        continue
    }
    set key [string map {\\ {}} [get_full_name $cell]]
    if {![dict exists $figures $key]} {
        fail "$key is not in $run/power/instances.tsv"
    }
    set reads {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} { continue }
        foreach driver [get_pins -of_objects $net -filter "direction == output"] {
            set owner [get_full_name [get_cells -of_objects $driver]]
            if {[dict exists $sram_names $owner]} {
                lappend reads [string map {\\ {}} $owner]
            }
        }
    }
    lappend cone [list $key [get_property $cell ref_name] [join [lsort -unique $reads] ,] \
        {*}[lrange [dict get $figures $key] 1 4]]
}
puts "sram_pins: [llength $cone] cells in the read data's fan-out"

# Silence one group at a time on every SRAM and measure again
set shares {}
foreach group [lsort [dict keys $groups]] {
    set saved {}
    foreach pin [dict get $groups $group] {
        lappend saved $pin [get_property $pin activity]
        sta::set_power_pin_activity $pin 0 0
    }
    set silent [sram_power $srams]
    foreach name $srams {
        dict set shares $name $group [lmap a [dict get $whole $name] b [dict get $silent $name] {expr {$a - $b}}]
    }
    foreach {pin activity} $saved {
        sta::set_power_pin_activity $pin [lindex $activity 0] [lindex $activity 1]
    }
    puts "sram_pins: group $group measured"
}
set again [sram_power $srams]
foreach name $srams {
    if {[dict get $again $name] ne [dict get $whole $name]} {
        fail "$name draws [dict get $again $name] once its activity is restored, [dict get $whole $name] before"
    }
}

set table [open $out w]
puts $table "# SRAM pins of the sign-off run $run, written by scripts/sram_pins.tcl"
puts $table [join {row instance pin group direction net density_per_s duty slew_ns net_cap_f wire_cap_f pin_cap_f
    drivers cells} \t]
foreach row $rows {
    puts $table [join [linsert $row 0 pin] \t]
}
puts $table [join {row instance cell reads internal_w switching_w leakage_w total_w} \t]
foreach row $cone {
    puts $table [join [linsert $row 0 cone] \t]
}
puts $table [join {row instance group internal_w switching_w leakage_w total_w} \t]
foreach name $srams {
    puts $table [join [list power $name whole {*}[dict get $whole $name]] \t]
    dict for {group share} [dict get $shares $name] {
        puts $table [join [list share $name $group {*}$share] \t]
    }
}
close $table
puts "sram_pins: wrote $out"
