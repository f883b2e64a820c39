# Top clock tree figures

source [file join [file dirname [info script]] .. flow common setup.tcl]
source [file join [file dirname [info script]] .. flow common clock_windows.tcl]
set stage [env_or STAGE eco]
set report [env_or REPORT $out_dir/clock_tree.txt]
load_stage rxbf_top $stage {slow fast}
set part_dir [env_or PARTITION_DIR $layout_dir/rxbf_partition]
source $part_dir/clock_sinks.tcl

# Measure the top's registers and each partition copy through its view
set lines {}
foreach scene [sta::scenes] {
    set corner [$scene name]
    set arrivals {}
    foreach pin [top_core_registers] {
        set arrival [clock_rise_arrival [get_pins $pin] clk $corner]
        if {$arrival eq ""} {
            error "clock tree report: no clk arrival at $pin"
        }
        lappend arrivals $arrival
    }
    set arrivals [lsort -real $arrivals]
    set top_first [lindex $arrivals 0]
    set top_last [lindex $arrivals end]
    set top_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set sinks [dict get $partition_sinks $corner]
    set spread [expr {[dict get $sinks latest] - [dict get $sinks earliest]}]
    set pins {}
    set part_last 0.0
    set part_first ""
    foreach inst [find_macros rxbf_partition] {
        set pin [get_pins [$inst getName]/clk]
        set arrival [clock_rise_arrival $pin clk $corner]
        if {$arrival eq ""} {
            error "clock tree report: no clk arrival at [$inst getName]/clk"
        }
        lappend pins $arrival
        set latest [expr {$arrival + [block_clock_insertion $part_dir/rxbf_partition_$corner.lib \
            [get_property $pin slew_max_rise]]}]
        set part_last [expr {max($part_last, $latest)}]
        set earliest [expr {$latest - $spread}]
        set part_first [expr {$part_first eq "" ? $earliest : min($part_first, $earliest)}]
    }
    set spine [tcl::mathfunc::max {*}$pins]
    set ahead ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clk_spine_root* [$inst getName]]} {
            set ahead [clock_rise_arrival [get_pins [$inst getName]/A] clk $corner]
        }
    }
    # Count the floor from the port on a layout without a spine, such as release 1.0's
    if {$ahead eq ""} {
        set ahead 0.0
    }
    set insertion [expr {max($top_last, $part_last)}]
    lappend lines [list insertion/$corner $insertion "latest clk register, top or partition (through its view)"]
    set floor [expr {$part_last - $ahead}]
    lappend lines [list floor/$corner $floor \
        "partition pin arrival plus the view's longest clock path, latest copy, from the spine's root"]
    lappend lines [list above_floor/$corner [expr {$insertion - $floor}] "insertion less the floor"]
    lappend lines [list spine_ahead/$corner $ahead "clk at the spine's root, any delay cells ahead of it included"]
    lappend lines [list spine/$corner $spine "latest partition clk pin"]
    lappend lines [list spine_spread/$corner [expr {$spine - [tcl::mathfunc::min {*}$pins]}] "partition clk pins apart"]
    lappend lines [list top_mean/$corner $top_mean "mean of the top's clk registers"]
    lappend lines [list top_skew/$corner [expr {$top_last - $top_first}] "the top's clk registers"]
    lappend lines [list hierarchy_skew/$corner [expr {max($top_last, $part_last) - min($top_first, $part_first)}] \
        "top registers and partition registers through the view and the partition's own spread"]
}

# Write the figures
set file [open $report w]
foreach line $lines {
    lassign $line key value text
    puts $file [format "%-28s %8.3f  %s" $key $value $text]
    puts [format "clock tree: %-28s %8.3f  %s" $key $value $text]
}
close $file
