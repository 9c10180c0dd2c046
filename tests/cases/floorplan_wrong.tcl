# Wrong floorplan for the floorplan check

# Read a good layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(WRONG_INPUT)
set block [ord::get_db_block]

# Turn the westmost SRAM so that its pins face the core edge
set west {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ($west eq "" || [[$inst getBBox] xMin] < [[$west getBBox] xMin])} {
        set west $inst
    }
}
set x [[$west getBBox] xMin]
set y [[$west getBBox] yMin]
$west setPlacementStatus PLACED
$west setOrient R0
$west setLocation $x $y
puts "floorplan_wrong: [$west getName] turned to R0"

# Move a sample port to the north edge
set pin [lindex [[$block findBTerm {smp_data[0]}] getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
set die [$block getDieArea]
odb::dbBox_destroy $shape
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $pin [[$layer getTech] findLayer M5] [expr {$x - 12}] [expr {[$die yMax] - 200}] [expr {$x + 12}] [$die yMax]
puts "floorplan_wrong: smp_data\[0\] moved to the north edge"

write_def $::env(WRONG_OUTPUT)
