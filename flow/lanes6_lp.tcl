# Settings of the power-recovery release of the six-lane derivative

source [file join [file dirname [info script]] lanes6.tcl]

# Lane regions of release 2.1's size. Its scan netlist filled 45.47% of
# the outline (6,480.9 um2), and the regions follow the utilization, so a
# later netlist of another size would move their edges and the spare
# clusters that the generator fits inside them.
set region_utilization 0.4547

# Keep the bus bridge by the fabric clock pin, where release 2.0's placement
# put it. Left alone, the placer moved it 25 um west, and the fabric tree
# grew 10 ps longer than release 2.0's, whose insertion the chip expects.
# Its east edge stays 0.54 um clear of the spare cluster builder_north, as
# the spare table's generator wants.
set unit_regions {u_bridge {84.0 111.0 135.9 122.58}}

# Power levers of the layout. A trial build may name a subset in
# FLOW_LEVERS to measure one lever on its own.
set power_levers {tree hold sizing}
if {[info exists ::env(FLOW_LEVERS)]} {
    set power_levers $::env(FLOW_LEVERS)
}

# Clock tree of fewer and smaller leaf drivers on softer edges. Release
# 2.0's tree reached 24 ps at the registers with nothing below BUFx8 and 24
# registers a leaf, far sharper than the 60 ps that the clock check allows.
# BUFx4 stays out, because the tree builder took it for the root of the
# fabric tree, which then came 6 ps later than release 2.0's.
if {"tree" in $power_levers} {
    set clock_buffers {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
    set clock_sink_slew 55.0
    set clock_cluster_size 32
    set clock_cluster_diameter 40
    # The compute tree from the first of these clusters (registers, um) and
    # edges (ps) whose mean comes within 1.5 ps of its target, or else the
    # nearest
    set clock_tree_candidates {clk {
        {32 40 55} {32 44 55} {32 36 55} {32 40 50} {32 44 50} {32 40 60} {32 44 60}
        {28 40 55} {36 44 55} {32 48 55} {32 52 55}}}
    set clock_tune_tolerance 1.5
    # The fabric tree is built by hand in two levels, as release 2.0's was,
    # from the root, leaf and gate leaf cells that bring its mean nearest
    # its target with a spread of at most 12 ps
    set clock_trees_by_hand {hclk ahb_hclk
        {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
        {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
        {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}}
    set clock_hand_spread 12.0
}

# Mean insertion of both clocks at the slow corner before routing, where
# the routed trees come to release 2.0's 195.9 and 59.8 ps: the compute
# tree's mean fell by 5.0 to 9.3 ps from this stage to the routed layout in
# three builds, the fabric tree's built by hand by 0.5 to 0.6 ps in three.
# A tree built short is padded at its root.
set clock_insertion_targets {clk clk 203.0 hclk ahb_hclk 60.3}
# Mean insertion of both clocks at the slow corner on the routed layout,
# release 2.0's. The timing stage after routing sizes a clock's root buffer
# again, or pads it at its root, where that brings its mean nearer.
set clock_routed_targets {clk clk 195.9 hclk ahb_hclk 59.8}
set clock_root_cells {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
    BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
    BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
set clock_pad_cells {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
    BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}

# Hold repair with the delay cells, which give two to three times a small
# buffer's delay for a third of its internal power
if {"hold" in $power_levers} {
    set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
}

# Smaller cells where setup has slack beyond 10 ps
if {"sizing" in $power_levers} {
    set power_recovery 100
    set power_recovery_margin 10.0
}
