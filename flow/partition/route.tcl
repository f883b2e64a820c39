# Partition routing

source [file join [file dirname [info script]] .. common setup.tcl]
load_stage rxbf_partition cts $repair_corners
set_routing_layers -signal $partition_signal_layers

# Route globally with room kept on the lower layers
set_layer_adjustments $route_adjustments_partition
global_route -allow_congestion -congestion_report_file $::out_dir/route_congestion.rpt

# Repair timing on the global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -allow_congestion -congestion_report_file $::out_dir/route_congestion.rpt
estimate_parasitics -global_routing
judge_global_route [write_stage_checks rxbf_partition global [global_route_overflow $::out_dir/route_congestion.rpt]]

# Repair antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin

# Route in detail
detailed_route -output_drc $::out_dir/route_drc.rpt -verbose 1

# Repair timing on the extracted routes
# Extraction reads hold at the SRAM inputs about 0.03 ns below the global
# routes' estimate, so the margin is restored here.
repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $::platform_dir/$::rules_file] \
    -route_args [list -output_drc $::out_dir/route_drc.rpt]

# Fill the rows
filler_placement $fill_cells
global_connect

save_stage route

# Report the routed block
time_with_tree extracted
write_stage_checks rxbf_partition route [routed_checks $::out_dir/route_drc.rpt]
