# After global placement: spare groups placed and fixed, the scan chains stitched again with the
# spare flip-flops in them, and bank clock gates to their registers
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]
