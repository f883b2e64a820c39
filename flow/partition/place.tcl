# Partition placement

source [file join [file dirname [info script]] .. common setup.tcl]
load_stage rxbf_partition grid
set_routing_layers -signal $partition_signal_layers
set_layer_adjustments $route_adjustments_partition

# Pad cells behind the FIFOs for hold buffers
# The cells that take the read data sit at the SRAM pins, where the hold
# buffers of the SRAM inputs must also find room.
set fifos [get_cells -filter "ref_name == $fifo_master"]
set fifo_nets [get_nets -of_objects [get_pins -of_objects $fifos -filter "direction == output"]]
set fifo_loads [get_cells -of_objects [get_pins -of_objects $fifo_nets -filter "direction == input"]]
set_placement_padding -instances $fifo_loads -left $hold_padding_sites -right $hold_padding_sites
puts "hold room beside [llength $fifo_loads] cells behind the FIFOs"

# Clear both ends of band A
# The channel bus registers and port buffers gather at the west and east
# edges, where the rails run about 45 um to their first strap of one net,
# and these were the partition's worst drop. The blockages are partial, but
# the rows under them come out empty after legalization all the same.
load_plan
set block [ord::get_db_block]
foreach {x0 x1} [list $partition_core_x $spread_end_width \
                     [expr {$plan_part_w - $spread_end_width}] [expr {$plan_part_w - $partition_core_x}]] {
    set spread [odb::dbBlockage_create $block [um $x0] [um [lindex $plan_band_a 0]] [um $x1] [um [lindex $plan_band_a 1]]]
    $spread setMaxDensity $spread_end_density
}

place_design $place_density_partition

save_stage place

# Report timing
report_placed_timing rxbf_partition

# Report where the planned groups landed
load_plan
set right [expr {$plan_part_w - $partition_core_x}]
set boxes [dict create \
    band_a [list $partition_core_x [lindex $plan_band_a 0] $right [lindex $plan_band_a 1]] \
    band_b [list $partition_core_x [lindex $plan_band_b 0] $right [lindex $plan_band_b 1]] \
    column [list $plan_column_x $partition_core_y $right [expr {$plan_part_h - $partition_core_y}]]]
set groups [dict create band_a [insts_matching $band_a_cells] band_b [insts_matching $band_b_cells] \
    column [insts_matching $column_cells]]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    foreach key [list $lane_key $fifo_key] {
        if {[regexp "^(.*?(^|\[./_\])$key\[^./\]*)\[./\]" $name -> prefix]} {
            set index [lindex [regexp -all -inline {[0-9]+} $prefix] end]
            if {$index ne ""} {
                dict lappend groups [expr {$index < 2 ? "band_a" : "band_b"}] $inst
            }
            break
        }
    }
}
set report [open $::out_dir/place_groups.rpt w]
foreach group [dict keys $groups] {
    lassign [lmap value [dict get $boxes $group] {um $value}] x0 y0 x1 y1
    set inside 0
    set members [dict get $groups $group]
    foreach inst $members {
        lassign [$inst getLocation] x y
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            incr inside
        }
    }
    set line [format "%-8s %6d cells, %5.1f%% inside its area" $group [llength $members] \
        [expr {[llength $members] ? 100.0 * $inside / [llength $members] : 0}]]
    puts $report $line
    puts $line
}
close $report
