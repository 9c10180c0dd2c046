# Settings of the power-recovery release of the six-lane derivative

source [file join [file dirname [info script]] lanes6.tcl]

# Pins of release 2.0, whose place the release takes
if {[info exists ::env(FLOW_PIN_REFERENCE)] && $::env(FLOW_PIN_REFERENCE) ne ""} {
    set pin_reference $::env(FLOW_PIN_REFERENCE)
}

# Power levers of the layout. A trial build may name a subset in
# FLOW_LEVERS to measure one lever on its own.
set power_levers {tree hold sizing}
if {[info exists ::env(FLOW_LEVERS)]} {
    set power_levers $::env(FLOW_LEVERS)
}

# Clock tree of smaller leaf drivers on softer edges. Release 2.0's tree
# reached 24 ps at the registers with nothing below BUFx8, far under the
# 60 ps that the clock check allows.
if {"tree" in $power_levers} {
    set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
    set clock_sink_slew 45.0
}

# Hold repair with the delay cells, which give two to three times a small
# buffer's delay for a third of its internal power
if {"hold" in $power_levers} {
    set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
}

# Smaller cells where setup has slack beyond 25 ps
if {"sizing" in $power_levers} {
    set power_recovery 100
    set power_recovery_margin 25.0
}
