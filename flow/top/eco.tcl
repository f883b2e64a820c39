# Top ECO

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common clock_windows.tcl]
load_stage rxbf_top route $repair_corners
set_max_transition $top_repair_slew [current_design]
set_routing_layers -signal $top_signal_layers

# Repair the routed top
eco_level rxbf_top $route_adjustments_top

# Hold the clock windows on the extracted routes
# These are the flat checks' limits for the top's own clocks, so that a flow
# change that breaks them stops the stage where CI runs it.
set tables [lsort -unique [concat [find_macros $apod_master] [find_macros $delay_master]]]
hold_clock_windows eco $tables {slow {0.0 0.6} fast {0.0 0.6}} 0.30 0.70
