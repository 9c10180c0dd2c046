# Settings of the 1.25 GHz speed grade

# Outline and pins of release 1.0, so that the grade takes its place
set core_size {157.302 125.820}
if {[info exists ::env(FLOW_PIN_REFERENCE)]} {
    set pin_reference $::env(FLOW_PIN_REFERENCE)
}

# SLVT clock buffers, which shorten the insertion and with it the 5% derate
# that port paths and the unshared part of every path pay on it
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set sram_clock_cells {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# Input registers beside their pins, since the 612 ps input budget leaves
# 160 ps for the wire, setup, hold buffers and the derate on the clock
set port_register_inset 1.5

# Hold repair in scan shift mends only real misses. Its buffers on the sample
# inputs cost functional setup, which that mode does not see.
set shift_hold_margin 0.0

# Utilization of the grade's scan netlist in that outline, which the
# floorplan check holds the placement to
set utilization 0.484
