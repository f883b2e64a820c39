# Outline of both levels

source [file join [file dirname [info script]] .. common setup.tcl]
start_session

# Read the netlists
read_libraries rxbf_partition
set partition_netlist [env_or PARTITION_NETLIST ""]
set top_netlist [env_or TOP_NETLIST ""]
read_verilog $partition_netlist
set have_top [expr {$top_netlist ne "" && [file exists $top_netlist]}]
if {$have_top} {
    read_verilog $top_netlist
    link_design -hier rxbf_top
} else {
    link_design rxbf_partition
}

# Split the instances by level
proc module_insts {module} {
    set insts [$module getInsts]
    foreach child [$module getChildren] {
        set insts [concat $insts [module_insts [$child getMaster]]]
    }
    return $insts
}

set block [ord::get_db_block]
if {$have_top} {
    set top_insts [[$block getTopModule] getInsts]
    set partition_insts {}
    set partition_count 0
    foreach child [[$block getTopModule] getChildren] {
        set below [module_insts [$child getMaster]]
        if {[string match rxbf_partition* [[$child getMaster] getName]]} {
            incr partition_count
            if {$partition_insts eq ""} {
                set partition_insts $below
            }
        } else {
            set top_insts [concat $top_insts $below]
        }
    }
    if {$partition_count != 4} {
        error "the top holds $partition_count partitions, not 4"
    }
} else {
    set partition_insts [$block getInsts]
    set top_insts {}
}

set partition_area [area_of $partition_insts]
set top_area [area_of $top_insts]
set cp [dict get $partition_area cells]
set mp [dict get $partition_area macros]
set ap [expr {($cp + $mp) / $util_partition}]
if {$have_top} {
    set ct [dict get $top_area cells]
    set mt [dict get $top_area macros]
    set at [expr {($ct + $mt) / $util_top}]
} else {
    set ct 0.0
    set mt 0.0
    set at $top_area_estimate
    puts "plan: no top netlist, the top's own area is taken as [format %.0f $at] um2"
}

# Size the die from the areas
set die_area_target [expr {4 * $ap + $at}]
set die_h_target [expr {sqrt($die_area_target / $die_aspect)}]
set die_w_target [expr {$die_aspect * $die_h_target}]

# Size the columns from their cells
set west_area [dict get [area_of [insts_matching $west_column_cells]] cells]
set east_area [dict get [area_of [insts_matching $east_column_cells]] cells]
set part_h_guess [expr {$die_h_target - 2 * $top_core_y - $sram_height - $table_sram_gap - $sram_halo_pins - $north_logic_min}]
for {set round 0} {$round < 5} {incr round} {
    set west_w [expr {max($column_min_width, $west_area / ($util_top * $part_h_guess))}]
    set east_w [expr {max($column_min_width, $east_area / ($util_top * $part_h_guess))}]
    set west_w [snap_up $west_w $site_width]
    set east_w [snap_up $east_w $site_width]
    set part_w_raw [expr {($die_w_target - 2 * $top_core_x - $west_w - $east_w - 3 * $channel_width) / 4.0}]
    set part_h_guess [expr {$ap / $part_w_raw}]
}

# Find the north strip's height
set north_min [expr {$table_sram_gap + $sram_height + $sram_halo_pins + $north_logic_min}]
set north_from_area [expr {$die_h_target - 2 * $top_core_y - $ap / $part_w_raw}]
set case area
if {$north_from_area < $north_min} {
    # The 3:1 die at these areas leaves the north strip too low: widen the die
    # until it holds the least north strip, so the top gets more room than its target.
    set case aspect
    set fixed_x [expr {2 * $top_core_x + $west_w + $east_w + 3 * $channel_width}]
    set fixed_y [expr {2 * $top_core_y + $north_min}]
    set b [expr {$fixed_x - $die_aspect * $fixed_y}]
    set part_w_raw [expr {(-$b + sqrt($b * $b + 16.0 * $die_aspect * $ap)) / 8.0}]
}

# Fit a whole number of grid pitches to partition and channel
set repeat_raw [expr {$part_w_raw + $channel_width}]
set pitch_count [expr {max(1, round($repeat_raw / $tm1_pitch_target))}]
set tm1_pitch [snap [expr {$repeat_raw / $pitch_count}] $site_width]
set part_w [expr {$pitch_count * $tm1_pitch - $channel_width}]
set part_h [expr {[snap_up [expr {$ap / $part_w - 2 * $partition_core_y}] $row_height] + 2 * $partition_core_y}]

# Snap the die to rows and sites
set die_w [expr {2 * $top_core_x + $west_w + 4 * $part_w + 3 * $channel_width + $east_w}]
set die_w [snap $die_w $site_width]
set east_w [expr {$die_w - 2 * $top_core_x - $west_w - 4 * $part_w - 3 * $channel_width}]
if {$die_fit eq "least"} {
    # Keep the least rows and sites, and leave the exact 3:1 only as far as the
    # aspect window allows. The exact fit can cost a row and the width with it.
    set die_h [snap_up [expr {$part_h + 2 * $top_core_y + $north_min}] $row_height]
    set die_w [expr {max($die_w, [snap_up [expr {$die_aspect_min * $die_h}] $site_width])}]
    while {$die_w / $die_h > $die_aspect_max} {
        set die_h [expr {$die_h + $row_height}]
    }
} elseif {$die_fit eq "exact"} {
    set die_h [snap_down [expr {$die_w / $die_aspect}] $row_height]
    if {$die_h - 2 * $top_core_y - $part_h < $north_min} {
        set die_h [snap_up [expr {$part_h + 2 * $top_core_y + $north_min}] $row_height]
    }
    set die_w [snap_up [expr {$die_aspect * $die_h}] $site_width]
} else {
    error "die fit $die_fit is neither exact nor least"
}

# Hold the outline of the release that the chip's floorplan was made with
if {[llength $plan_frozen_outline]} {
    dict with plan_frozen_outline {}
    set east_w [expr {$die_w - 2 * $top_core_x - $west_w - 4 * $part_w - 3 * $channel_width}]
    set case frozen
}
set extra_w [expr {$die_w - 2 * $top_core_x - $west_w - 4 * $part_w - 3 * $channel_width - $east_w}]
while {$extra_w < 0} {
    set die_h [expr {$die_h + $row_height}]
    set die_w [snap_up [expr {$die_aspect * $die_h}] $site_width]
    set extra_w [expr {$die_w - 2 * $top_core_x - $west_w - 4 * $part_w - 3 * $channel_width - $east_w}]
}
set west_w [snap [expr {$west_w + $extra_w / 2.0}] $site_width]
set east_w [expr {$die_w - 2 * $top_core_x - $west_w - 4 * $part_w - 3 * $channel_width}]
set north_h [expr {$die_h - 2 * $top_core_y - $part_h}]
set north_logic_h [expr {$north_h - $table_sram_gap - $sram_height - $sram_halo_pins}]

# Stack the partition's SRAMs, 3 south to 0 north
set stack_h [expr {$part_h - 2 * $partition_core_y}]
set band_h [snap_down [expr {($stack_h - 4 * $sram_height - $sram_back_gap) / 2.0}] $row_height]
set sram_x $partition_core_x
set sram3_y $partition_core_y
set sram2_y [expr {$sram3_y + $sram_height + $band_h}]
set sram1_y [expr {$sram2_y + $sram_height + $sram_back_gap}]
set sram0_y [expr {$part_h - $partition_core_y - $sram_height}]
set band_b [list [expr {$sram3_y + $sram_height}] $sram2_y]
set band_a [list [expr {$sram1_y + $sram_height}] $sram0_y]
set fifo_width [microns [[[ord::get_db] findMaster $fifo_master] getWidth]]
set column_x [expr {$sram_x + $fifo_width + $sram_halo_side}]

# Place partitions and table SRAMs
set part_y $top_core_y
set part_x {}
for {set k 0} {$k < 4} {incr k} {
    lappend part_x [expr {$top_core_x + $west_w + $k * ($part_w + $channel_width)}]
}
set table_y [expr {$part_y + $part_h + $table_sram_gap}]

# Report the figures
set die_area [expr {$die_w * $die_h}]
set part_area [expr {$part_w * $part_h}]
set top_own_area [expr {$die_area - 4 * $part_area}]
set util_partition_got [expr {($cp + $mp) / $part_area}]
set util_top_got [expr {$have_top ? ($ct + $mt) / $top_own_area : $util_top}]
set die_aspect_got [expr {$die_w / $die_h}]
set fits [expr {$die_area <= $die_area_max && $north_logic_h >= $north_logic_min - 0.01
                && $die_aspect_got >= $die_aspect_min && $die_aspect_got <= $die_aspect_max}]

set report [open $layout_dir/plan.rpt w]
foreach {label value} [list \
    "partition cells (synthesized), um2" [format %.0f [dict get $partition_area synth]] \
    "partition cells (scan flops), um2" [format %.0f $cp] \
    "partition cell count" [dict get $partition_area count] \
    "partition macros, um2" [format %.0f $mp] \
    "partition area at [expr {$util_partition * 100}]%, um2" [format %.0f $ap] \
    "top cells (scan flops), um2" [format %.0f $ct] \
    "top cell count" [dict get $top_area count] \
    "top macros, um2" [format %.0f $mt] \
    "top own area at [expr {$util_top * 100}]%, um2" [format %.0f $at] \
    "die area needed, um2" [format %.0f $die_area_target] \
    "west column cells, um2" [format %.0f $west_area] \
    "east column cells, um2" [format %.0f $east_area] \
    "grid pitch (TopMetal1), um" $tm1_pitch \
    "partition width x height, um" "$part_w x $part_h" \
    "partition area, um2" [format %.0f $part_area] \
    "partition utilization" [format %.3f $util_partition_got] \
    "logic bands A and B, um" "[expr {[lindex $band_a 1] - [lindex $band_a 0]}] and [expr {[lindex $band_b 1] - [lindex $band_b 0]}]" \
    "die width x height, um" "$die_w x $die_h" \
    "die area, um2" [format %.0f $die_area] \
    "die aspect" [format %.4f $die_aspect_got] \
    "die fit" $die_fit \
    "top own area, um2" [format %.0f $top_own_area] \
    "top utilization" [format %.3f $util_top_got] \
    "west and east columns, um" "$west_w and $east_w" \
    "channel, um" $channel_width \
    "north strip, um" [format %.2f $north_h] \
    "north logic band, um" [format %.2f $north_logic_h] \
    "outline set by" [dict get {area "the areas" aspect "the aspect (top below its target)" frozen "the release held"} $case] \
    "fits" [expr {$fits ? "yes" : "NO"}]] {
    regsub -all {([0-9]+\.[0-9]{3})[0-9]{3,}} $value {\1} value
    puts $report [format "%-40s %s" $label $value]
}
close $report
puts [exec cat $layout_dir/plan.rpt]
if {!$fits} {
    puts "plan: the outline does not fit: die [format %.0f $die_area] um2 against [format %.0f $die_area_max], aspect [format %.4f $die_aspect_got] against $die_aspect_min to $die_aspect_max, north logic band [format %.2f $north_logic_h] um against $north_logic_min"
}

# Write the plan
set plan [open $layout_dir/plan.tcl w]
puts $plan "# Plan from [file tail $partition_netlist] and [expr {$have_top ? [file tail $top_netlist] : {an estimate of the top}}]"
foreach name {tm1_pitch part_w part_h band_a band_b sram_x sram0_y sram1_y sram2_y sram3_y column_x
              die_w die_h west_w east_w part_x part_y table_y north_h} {
    set value {}
    foreach number [set $name] {
        lappend value [expr {round($number * 1000.0) / 1000.0}]
    }
    puts $plan [list set plan_$name $value]
}
close $plan
