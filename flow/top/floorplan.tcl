# Top floorplan

source [file join [file dirname [info script]] .. common setup.tcl]
start_session
read_libraries rxbf_top
read_verilog $::env(NETLIST)
link_design rxbf_top
read_constraints
load_plan

# Make the outline and rows
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $plan_die_w $plan_die_h] \
    -core_area [list $top_core_x $top_core_y [expr {$plan_die_w - $top_core_x}] [expr {$plan_die_h - $top_core_y}]]
make_layout_tracks
set_routing_layers -signal $top_signal_layers

# Place the partitions west to east in beat order
# None is turned, so each one's east pins meet its neighbour's west pins.
set partitions [find_macros rxbf_partition]
if {[llength $partitions] != 4} {
    error "expected 4 partitions, found [llength $partitions]"
}
set master [[lindex $partitions 0] getMaster]
if {abs([microns [$master getWidth]] - $plan_part_w) > 0.001 || abs([microns [$master getHeight]] - $plan_part_h) > 0.001} {
    error "the partition's abstract is [microns [$master getWidth]] x [microns [$master getHeight]], the plan $plan_part_w x $plan_part_h"
}
foreach inst $partitions x $plan_part_x {
    place_fixed $inst $x $plan_part_y R0
    puts "placed [$inst getName] at $x $plan_part_y"
}

# Place the table SRAMs over the stacks, pins north
# A table narrower than the stack goes to the end of the stack away from the
# die's middle, so that the top's own logic around the clk pin gets an open
# stretch of the north strip and its wires east and west do not all pass over
# an SRAM, where only Metal5 is free.
set apod [find_macros $apod_master]
set delay [find_macros $delay_master]
if {[llength $apod] != 2 || [llength $delay] != 2} {
    error "expected 2 $apod_master and 2 $delay_master, found [llength $apod] and [llength $delay]"
}
set tables [list [lindex $apod 0] [lindex $delay 0] [lindex $delay 1] [lindex $apod 1]]
set stack_w [microns [[[ord::get_db] findMaster $fifo_master] getWidth]]
foreach inst $tables x $plan_part_x {
    set table_x [expr {$x + $plan_sram_x}]
    if {$x + $plan_part_w / 2.0 > $plan_die_w / 2.0} {
        set table_x [expr {$table_x + $stack_w - [microns [[$inst getMaster] getWidth]]}]
    }
    place_fixed $inst $table_x $plan_table_y MX
    puts "placed [$inst getName] at $table_x $plan_table_y MX"
}

# Cut rows around the macros
cut_rows -halo_width_x $sram_halo_side -halo_width_y $sram_halo_pins

# Place the pins, clk mid-way along the north edge
set west_names [port_names adc_*]
set east_names [port_names beam_*]
place_pin -pin_name clk -layer [lindex $top_pin_layers_north 0] \
    -location [list [snap [expr {$plan_die_w / 2.0}] 0.48] $plan_die_h] -force_to_die_boundary
set north_names {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[lsearch -exact [concat $west_names $east_names clk] $name] < 0} {
        lappend north_names $name
    }
}
set edge_low [expr {$top_core_x + $pin_edge_clearance}]
set_io_pin_constraint -pin_names $west_names -region left:$edge_low-[expr {$plan_die_h - $edge_low}]
set_io_pin_constraint -pin_names $east_names -region right:$edge_low-[expr {$plan_die_h - $edge_low}]
set_io_pin_constraint -pin_names $north_names -region top:$edge_low-[expr {$plan_die_w - $edge_low}]
place_pins -hor_layers $top_pin_layer_we -ver_layers $top_pin_layers_north -exclude bottom:*

# Hold the pins of release 1.2, which the chip's floorplan takes as fixed
# The table is written from that release's final DEF by scripts/release_pins.py.
source [file join $::common_dir .. pins rxbf_top_release.tcl]

save_stage floorplan
