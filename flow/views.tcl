# Hand-off views at one corner

set corner $::env(FLOW_CORNER)
set corners [list $corner]
source [file join [file dirname [info script]] corners.tcl]

# Extract the final wires
set_wire_rc -clock -layer M5
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/${design}_$corner.spef
read_spef $stage_dir/${design}_$corner.spef

# Read the constraints without their driving cells. A timing view that
# counts the clock port's driver in every arc reads hold too well at the top.
set source_sdc [open $::env(FLOW_SDC)]
set view_sdc [open $stage_dir/${design}_view.sdc w]
foreach line [split [read $source_sdc] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $view_sdc $line
    }
}
close $source_sdc
close $view_sdc
set ::clock_tree_built 1
set reading_sdc 1
read_sdc $stage_dir/${design}_view.sdc
set reading_sdc 0
set_propagated_clock [all_clocks]

# Write the timing view of this corner
write_timing_model -library_name ${design}_$corner $stage_dir/${design}_$corner.lib
puts "views: wrote $stage_dir/${design}_$corner.lib and its SPEF"

# Write the abstract and the constraints once, with the typical corner
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
    write_sdc $stage_dir/$design.sdc
    puts "views: wrote $stage_dir/$design.lef and $stage_dir/$design.sdc"
}
