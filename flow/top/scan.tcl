# Top scan flops

source [file join [file dirname [info script]] .. common setup.tcl]
load_stage rxbf_top floorplan

# Swap flops before the grid
# The tool's own scan replacement crashes on IHP once the grid is built.
swap_scan_flops
report_design_area

save_stage scan
