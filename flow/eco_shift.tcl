# Timing ECO in scan shift

# Repair the routed design under the shift constraints too. They time rst_n
# into the reset synchronizer and the lockup latches, which the functional
# constraints leave out, and their hold misses only show in this mode.
set ::env(FLOW_SDC) [file join [file dirname [info script]] .. constraints shift.sdc]

# Mend only real hold misses in this mode where a setting asks for it, because
# the buffers it adds lie on functional paths too, where this mode can't see
# their setup
source [file join [file dirname [info script]] settings.tcl]
if {[info exists shift_hold_margin]} {
    set hold_margin $shift_hold_margin
}

# Keep this mode's hold repair off the sample inputs where a setting asks for
# it. Their registers take scan data in shift, and buffers that the repair put
# there on nets that met hold cost functional setup.
if {[info exists shift_hold_kept_inputs]} {
    set hold_kept_inputs $shift_hold_kept_inputs
}
set eco_mode shift
source [file join [file dirname [info script]] eco.tcl]
