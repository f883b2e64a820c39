# Top timing at placement

source [file join [file dirname [info script]] .. common setup.tcl]
load_stage rxbf_top place
report_placed_timing rxbf_top
