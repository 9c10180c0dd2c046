# Platform and design

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] query.tcl]
set_thread_count $threads

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Read the technology and the cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef

# Read the slow corner, every flavour
foreach vt $vt_flavours {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $lib_dir/$sram_master.lib

# Read the design, as a netlist or from the previous stage
set design_input $::env(FLOW_INPUT)
if {[string match *.v $design_input]} {
    read_verilog $design_input
    link_design $design
} else {
    read_db $design_input
}
puts "setup: $design from $design_input"

# Stop on a pattern of the SDC that matches nothing. STA only warns and
# drops the pattern, which leaves its ports or pins unconstrained.
set reading_sdc 0
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::sdc_$command
    proc $command {args} [format {
        set objects [::sdc_%1$s {*}$args]
        if {!$::reading_sdc} {
            return $objects
        }
        set patterns [lindex $args end]
        if {[lsearch -regexp $args {^-(of_objects|filter|quiet)$}] < 0 && [llength $patterns] > 1} {
            foreach pattern $patterns {
                if {[llength [::sdc_%1$s {*}[lrange $args 0 end-1] $pattern]] == 0} {
                    error "setup: %1$s $pattern matches nothing in the constraints"
                }
            }
        }
        if {[llength $objects] == 0} {
            error "setup: %1$s $args matches nothing in the constraints"
        }
        return $objects
    } $command]
}

# Constraints and wire values
set reading_sdc 1
read_sdc $::env(FLOW_SDC)
set reading_sdc 0
source $platform/setRC.tcl

# Give M8 and M9 the extraction rules' resistance, which the platform leaves
# out and without which the grid analysis stops
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Keep repair to plain cells of the platform's choice
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DLL* DHL*}

# Output folder
set stage_dir $::env(FLOW_STAGE_DIR)
file mkdir $stage_dir

# Write the stage's database and a DEF for the other tools
proc save_stage {name} {
    global stage_dir design
    write_db $stage_dir/$design.odb
    write_def $stage_dir/$design.def
    write_verilog $stage_dir/$design.v
    puts "$name: wrote $stage_dir/$design.odb"
}
