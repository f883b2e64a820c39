# Top routing

source [file join [file dirname [info script]] .. common setup.tcl]
load_stage rxbf_top cts $repair_corners
set_routing_layers -signal $top_signal_layers

# Route globally with room kept on Metal2
# Metal3 keeps less room than in the partition, because the top's wires run
# east and west in the north strip, where the table SRAMs close Metal3 over
# most of the width.
set_layer_adjustments $route_adjustments_top
global_route -allow_congestion -congestion_report_file $::out_dir/route_congestion.rpt

# Repair timing on the global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -allow_congestion -congestion_report_file $::out_dir/route_congestion.rpt
estimate_parasitics -global_routing
judge_global_route [write_stage_checks rxbf_top global [global_route_overflow $::out_dir/route_congestion.rpt]]

# Repair antennas
# The partition's abstract gives the gate and diffusion areas behind its pins,
# so the nets across its edge are judged too.
repair_antennas $antenna_cell -ratio_margin $antenna_margin

# Route in detail
detailed_route -output_drc $::out_dir/route_drc.rpt -verbose 1

# Repair timing on the extracted routes
repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $::platform_dir/$::rules_file] \
    -route_args [list -output_drc $::out_dir/route_drc.rpt]

# Fill the rows
filler_placement $fill_cells
global_connect

save_stage route

# Report the routed block
time_with_tree extracted
write_stage_checks rxbf_top route [routed_checks $::out_dir/route_drc.rpt]
