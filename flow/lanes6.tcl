# Settings of the six-lane derivative

source [file join [file dirname [info script]] base_1g25.tcl]

# Outline, fixed at the RTL freeze. The SRAM row sets the width: eight
# 16.72 um columns and four 19.0 um streets on whole sites. The height is
# that of 46% starting utilization for the 6,462 um2 scan netlist and the
# 77.3 um2 of spares, on whole rows, and leaves both bands over 14 um.
set core_size {209.790 121.500}
set utilization 0.46

# SRAM columns west to east, pins facing the four streets
set sram_columns {lane0 R180 lane1 R0 lane2 R180 hist_x R0 hist_y R180 lane3 R0 lane4 R180 lane5 R0}

# Revision ties in street C, beside histogram Y's unit
set revision_tie_x 131.1

# Spare cells from the derivative's own table
set spare_table [file join [file dirname [file normalize [info script]]] spares_l6.tsv]

# Pins of its own, since the derivative goes into another chip: those of
# releases 2.0 and 2.1 from flow/pins_l6.tsv, which the Makefile passes as
# the pin reference, so that a later netlist keeps their place

# Compute clock at the centre of the south edge
set clock_pin_x [expr {$core_margin + [lindex $core_size 0] / 2}]
