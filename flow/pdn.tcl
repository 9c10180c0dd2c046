# Power grid

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 and straps of both nets on M9. No M8 runs over the
# rows, because a horizontal strap there would cover the other net's rails
# and block their stacks to M9.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Put one strap of each net a third and two thirds across every SRAM column
# and street. This keeps the stacks away from the SRAM pin edges, where the
# pin wires come in on M4 to M6.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set edges [list [$core xMin] [$core xMax]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }
}
set edges [lsort -integer -unique $edges]
for {set index 1} {$index < [llength $edges]} {incr index} {
    set left [lindex $edges $index-1]
    set right [lindex $edges $index]
    foreach net {VDD VSS} share {0.33 0.67} {
        set centre [expr {($left + ($right - $left) * $share - [$core xMin]) / double($dbu)}]
        add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch [expr {[$core dx] / double($dbu)}] \
            -offset $centre -number_of_straps 1 -nets $net -extend_to_core_ring
    }
}
add_pdn_connect -grid core -layers {M1 M2}

# Stack from the rails to M9. The cut pitch keeps the V6 and V8 cuts of the
# stack at the deck's spacing, which the default arrays break.
add_pdn_connect -grid core -layers [list M2 $strap_layer] -cut_pitch 0.114

# Stack from the M9 straps to the SRAMs' M4 supply pins
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo 0
add_pdn_connect -grid sram -layers [list M4 $strap_layer] -cut_pitch 0.114

pdngen

# Check that every shape of each net joins its pins
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
