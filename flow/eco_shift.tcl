# Timing ECO in scan shift

# Repair the routed design under the shift constraints too. They time rst_n
# into the reset synchronizer and the lockup latches, which the functional
# constraints leave out, and their hold misses only show in this mode.
set ::env(FLOW_SDC) [file join [file dirname [info script]] .. constraints shift.sdc]
source [file join [file dirname [info script]] eco.tcl]
