# Global placement

source [file join [file dirname [info script]] setup.tcl]

# Spread the cells for timing and routing
global_placement -density $place_density -timing_driven -routability_driven

# Stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

save_stage place
