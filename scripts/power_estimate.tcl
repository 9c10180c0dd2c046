# Power estimate of a layout stage

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out_dir $::env(POWER_OUT)
file mkdir $out_dir
set start [clock seconds]

# Read the TT corner of every flavour, as sign-off does
foreach vt {R L SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_TT_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}

# Read the SRAM from a copy in the output folder whose read data is timed
# combinationally from ce_in. The timer spreads activity along every arc but
# clock to output, and a pin that it never reaches keeps none, even one read
# from the file, so the plain view left every load of the read data without
# activity. An arc from clk would carry the clock into the logic instead.
set handle [open $lib_dir/$sram_master.lib]
set text [read $handle]
close $handle
set arc {related_pin\s*:\s*"clk"\s*;(\s*)timing_type\s*:\s*rising_edge\s*;}
if {[regsub -all $arc $text {related_pin : "ce_in" ;\1timing_type : combinational;} text] != 1} {
    error "power_estimate: $lib_dir/$sram_master.lib has no single read arc from clk"
}
set handle [open $out_dir/$sram_master.lib w]
puts -nonewline $handle $text
close $handle
read_liberty $out_dir/$sram_master.lib

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef
read_def $::env(POWER_DEF)
puts "power_estimate: layout $::env(POWER_DEF)"

# Constrain the clocks and ports in the functional mode
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
    puts [format "power_estimate: clock %s at %.3f ns" [get_name $clock] [expr {[get_property $clock period] / 1000.0}]]
}

# Take the extracted wires when given, else estimate them from the placement
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
if {$spef ne ""} {
    read_spef $spef
    set wires "extracted ($spef)"
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set wires placement
}
puts "power_estimate: wires $wires"

# Read the workload's switching activity
set activity $::env(POWER_ACTIVITY)
set scope [expr {[info exists ::env(POWER_SCOPE)] ? $::env(POWER_SCOPE) : "rabaul_hdm_tb/dut"}]
read_saif -scope $scope $activity
puts "power_estimate: activity $activity, scope $scope"

# Write the power of every instance and count the pins that the file annotated
set table [open $out_dir/instances.tsv w]
set left [open $out_dir/unannotated.txt w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set scene [sta::cmd_scene]
set pins 0
set origins {}
set annotated 0
set sram_power 0.0
set srams 0
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    set power [sta::instance_power $inst $scene]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}$power] \t]
    if {$cell eq $sram_master} {
        set sram_power [expr {$sram_power + [lindex $power 3]}]
        incr srams
    }
    if {[$inst liberty_cell] eq "NULL"} { continue }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} { continue }
        incr pins
        set origin [lindex [get_property $pin activity] 2]
        dict incr origins $origin
        if {$origin in {saif vcd}} {
            incr annotated
        } else {
            puts $left "[get_full_name $pin] $origin"
        }
    }
}
close $table
close $left

# Summarize by group as report_power gives them
report_power > $out_dir/power.txt
lassign [sta::design_power $scene] \
    total_internal total_switching total_leakage total \
    sequential_internal sequential_switching sequential_leakage sequential \
    combinational_internal combinational_switching combinational_leakage combinational \
    clock_internal clock_switching clock_leakage clock \
    macro_internal macro_switching macro_leakage macro
set logic [expr {$total - $sram_power}]
set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
set summary [open $out_dir/summary.txt w]
foreach {name value} [list total_mw $total sram_mw $sram_power logic_mw $logic clock_mw $clock \
                          sequential_mw $sequential combinational_mw $combinational macro_mw $macro] {
    puts $summary [format "%s\t%.3f" $name [expr {$value * 1e3}]]
}
puts $summary [format "annotated_pct\t%.2f" $share]
puts $summary "pins\t$pins"
puts $summary "wires\t$wires"
close $summary
puts [format "power_estimate: total %.3f mW, SRAM %.3f mW (%d instances), logic %.3f mW" \
    [expr {$total * 1e3}] [expr {$sram_power * 1e3}] $srams [expr {$logic * 1e3}]]
puts [format "power_estimate: clock %.3f mW, sequential %.3f mW, combinational %.3f mW" \
    [expr {$clock * 1e3}] [expr {$sequential * 1e3}] [expr {$combinational * 1e3}]]
puts "power_estimate: activity origins $origins"
puts "power_estimate: wrote $out_dir/instances.tsv and $out_dir/summary.txt in [expr {[clock seconds] - $start}] s"

# Fail where the SRAMs are not the whole macro group, which would leave
# another macro's power in the logic figure. The groups are summed in
# single precision, so they are held to 0.01 mW.
set groups [expr {$clock + $sequential + $combinational}]
if {$srams == 0 || abs($macro - $sram_power) > 1e-5 || abs($groups - $logic) > 1e-5} {
    puts [format "power_estimate: FAIL the groups do not add up: macro %.4f mW, %d SRAMs %.4f mW, groups %.4f mW, logic %.4f mW" \
        [expr {$macro * 1e3}] $srams [expr {$sram_power * 1e3}] [expr {$groups * 1e3}] [expr {$logic * 1e3}]]
    exit 1
}

# Fail on a file that leaves more than 5% of the pins to propagation
set share_text [format "%.2f%% of %d pins annotated from %s" $share $pins [file tail $activity]]
if {$share <= 95.0} {
    puts "power_estimate: FAIL $share_text, at least 95% needed"
    exit 1
}
puts "power_estimate: PASS $share_text"
