# Fill and final checks

set corners slow
source [file join [file dirname [info script]] corners.tcl]
set block [ord::get_db_block]
set report_dir $stage_dir/reports
file mkdir $report_dir

# Fill the rows with plain fillers of both flavours, which the placer
# matches to the neighbours' implant. Decap cells are left out, because they
# break spacing to the wires beside them once the design is routed.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect

# Check placement, supplies, antennas and the design rules
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set antennas [check_antennas -report_file $report_dir/antenna.txt]
drt::check_drc -output_file $report_dir/drc.rpt
set markers [count_violations $report_dir/drc.rpt]
puts "finish: $antennas antenna violations, $markers design rule markers"

# Report area and cells
report_design_area > $report_dir/area.txt
report_cell_usage > $report_dir/cells.txt
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict incr counts macros
    } elseif {[string match FILLER* [$master getName]]} {
        dict incr counts fillers
    } elseif {[string match TAPCELL* [$master getName]]} {
        dict incr counts taps
    } else {
        dict incr counts cells
    }
}
puts "finish: [dict get $counts cells] cells, [dict get $counts taps] taps, [dict get $counts fillers] fillers and [dict get $counts macros] macros"

# Write the database, the DEF and a netlist without physical cells
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog -remove_cells [concat $fillers $tap_master] $stage_dir/$design.v
puts "finish: wrote $stage_dir/$design.odb"
