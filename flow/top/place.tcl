# Top placement

source [file join [file dirname [info script]] .. common setup.tcl]
load_stage rxbf_top grid
set_routing_layers -signal $top_signal_layers
set_layer_adjustments $route_adjustments_top

# Pad cells behind the table SRAMs for hold buffers
set tables [get_cells -filter "ref_name == $apod_master || ref_name == $delay_master"]
set table_nets [get_nets -of_objects [get_pins -of_objects $tables -filter "direction == output"]]
set table_loads [get_cells -of_objects [get_pins -of_objects $table_nets -filter "direction == input"]]
set_placement_padding -instances $table_loads -left $hold_padding_sites -right $hold_padding_sites
puts "hold room beside [llength $table_loads] cells behind the table SRAMs"

place_design $place_density_top

save_stage place

# Report timing
report_placed_timing rxbf_top
