# Partition routing

source [file join [file dirname [info script]] .. common setup.tcl]
load_stage rxbf_partition cts $repair_corners
set_routing_layers -signal $partition_signal_layers

# Route with room kept on the lower layers
route_level rxbf_partition $route_adjustments_partition
