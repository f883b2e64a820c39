# Partition clock sinks

source [file join [file dirname [info script]] .. common setup.tcl]
load_stage rxbf_partition final {slow typ fast}

# Measure the registers' clk arrivals at each corner
# The SRAMs lead the registers on purpose, and clock gates are no leaves of
# the tree, so both are left out. The top aligns its own registers with the
# mean of these.
set sinks {}
foreach scene [sta::scenes] {
    set corner [$scene name]
    set arrivals {}
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] eq $fifo_master} {
            continue
        }
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[get_property $output is_clock]} {
                set gate 1
            }
        }
        if {$gate} {
            continue
        }
        set arrival [clock_rise_arrival [get_pins [get_full_name $pin]] clk $corner]
        if {$arrival eq ""} {
            error "clock sinks: no clk arrival at [get_full_name $pin]"
        }
        lappend arrivals $arrival
    }
    set arrivals [lsort -real $arrivals]
    dict set sinks $corner [list registers [llength $arrivals] earliest [format %.4f [lindex $arrivals 0]] \
        mean [format %.4f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]] \
        latest [format %.4f [lindex $arrivals end]]]
    puts "clock sinks: $corner [dict get $sinks $corner]"
}

# Write them for the top's clock tree
set file [open $out_dir/clock_sinks.tcl w]
puts $file "# Register clock arrivals inside the partition, from its final layout (flow/partition/sinks.tcl)"
puts $file [list set partition_sinks $sinks]
close $file
puts "wrote $out_dir/clock_sinks.tcl"
