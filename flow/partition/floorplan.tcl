# Partition floorplan

source [file join [file dirname [info script]] .. common setup.tcl]
start_session
read_libraries rxbf_partition
read_verilog $::env(NETLIST)
link_design rxbf_partition
read_constraints
load_plan

# Make the outline and rows
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $plan_part_w $plan_part_h] \
    -core_area [list $partition_core_x $partition_core_y \
        [expr {$plan_part_w - $partition_core_x}] [expr {$plan_part_h - $partition_core_y}]]
make_layout_tracks
set_routing_layers -signal $partition_signal_layers

# Stack the FIFO SRAMs, pins towards the bands
set fifos [find_macros $fifo_master]
if {[llength $fifos] != 4} {
    error "expected 4 $fifo_master, found [llength $fifos]"
}
foreach inst $fifos y [list $plan_sram0_y $plan_sram1_y $plan_sram2_y $plan_sram3_y] orient {R0 MX R0 MX} {
    place_fixed $inst $plan_sram_x $y $orient
    puts "placed [$inst getName] at $plan_sram_x $y $orient"
}

# Cut rows around the SRAMs
cut_rows -halo_width_x $sram_halo_side -halo_width_y $sram_halo_pins

# Place the channel bus in band A, the sum in band B
set twin_map {chan_in_ chan_out_ sum_in_ sum_out_}
place_paired_pins [port_names chan_in_*] $twin_map $partition_pin_layer_we 0 $plan_part_w \
    [expr {[lindex $plan_band_a 0] + $pin_edge_clearance}] [expr {[lindex $plan_band_a 1] - $pin_edge_clearance}]
place_paired_pins [port_names sum_in_*] $twin_map $partition_pin_layer_we 0 $plan_part_w \
    [expr {[lindex $plan_band_b 0] + $pin_edge_clearance}] [expr {[lindex $plan_band_b 1] - $pin_edge_clearance}]

# Place the north pins, clk in their middle
set north_low [expr {$plan_column_x + $pin_edge_clearance}]
set north_high [expr {$plan_part_w - $pin_edge_clearance}]
place_pin -pin_name clk -layer [lindex $partition_pin_layers_north 0] \
    -location [list [snap [expr {($north_low + $north_high) / 2.0}] 0.48] $plan_part_h] -force_to_die_boundary
set north_names {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![regexp {^(chan|sum)_(in|out)_} $name] && $name ne "clk"} {
        lappend north_names $name
    }
}
set_io_pin_constraint -pin_names $north_names -region top:$north_low-$north_high
place_pins -hor_layers $partition_pin_layer_we -ver_layers $partition_pin_layers_north \
    -exclude left:* -exclude right:* -exclude bottom:* \
    -exclude top:0-$north_low -exclude top:$north_high-$plan_part_w

# Hold the pins of release 1.2, which the chip's floorplan takes as fixed
# The table is written from that release's final DEF by scripts/release_pins.py.
source [file join $::common_dir .. pins rxbf_partition_release.tcl]

save_stage floorplan
