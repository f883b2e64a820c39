# Top placement

source [file join [file dirname [info script]] .. common setup.tcl]
load_stage rxbf_top grid
set_max_transition $top_repair_slew [current_design]
set_routing_layers -signal $top_signal_layers
set_layer_adjustments $route_adjustments_top

# Pad cells behind the table SRAMs for hold buffers
set tables [get_cells -filter "ref_name == $apod_master || ref_name == $delay_master"]
set table_nets [get_nets -of_objects [get_pins -of_objects $tables -filter "direction == output"]]
set table_loads [get_cells -of_objects [get_pins -of_objects $table_nets -filter "direction == input"]]
set_placement_padding -instances $table_loads -left $hold_padding_sites -right $hold_padding_sites
puts "hold room beside [llength $table_loads] cells behind the table SRAMs"

# Split the tie nets: one tie cell once fed the apod0 and delay0 read registers
# through a chain of single-strength buffers, at a slew of 3.27 ns at the slow
# corner against the 2.51 ns limit. Keep the port buffers too.
place_design $place_density_top {split_ties keep_port_buffers}

save_stage place

# Report timing
report_placed_timing rxbf_top
