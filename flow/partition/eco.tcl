# Partition ECO

source [file join [file dirname [info script]] .. common setup.tcl]
load_stage rxbf_partition route $repair_corners
set_routing_layers -signal $partition_signal_layers

# Repair the routed block
eco_level rxbf_partition $route_adjustments_partition
