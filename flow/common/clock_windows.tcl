# Clock windows of the top

# Collect the top's clk registers, without SRAMs, blocks and clock gates
proc top_core_registers {} {
    set macros [list rxbf_partition $::apod_master $::delay_master $::fifo_master]
    set registers {}
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[get_property $output is_clock]} {
                set gate 1
            }
        }
        if {!$gate && [get_property $cell ref_name] ni $macros} {
            lappend registers [get_full_name $pin]
        }
    }
    return $registers
}

# Find the register clock pin of a top register, empty for ports and macros
proc top_register_clock {pin} {
    if {[llength [get_ports -quiet [get_full_name $pin]]]} {
        return ""
    }
    set cell [get_cells -quiet -of_objects $pin]
    set macros [list rxbf_partition $::apod_master $::delay_master $::fifo_master]
    if {[llength $cell] != 1 || [get_property $cell ref_name] in $macros} {
        return ""
    }
    return [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
}

proc window_item {key label value low high detail} {
    if {$value eq ""} {
        puts [format "FAIL  %-52s not measured, %s" $label $detail]
        dict set ::window_items window/$key missing
        incr ::window_failures
        return
    }
    set pass [expr {$value >= $low && $value <= $high}]
    puts [format "%s  %-52s %.3f ns, window %.2f to %.2f ns, %s" [expr {$pass ? "PASS" : "FAIL"}] $label $value \
        $low $high $detail]
    dict set ::window_items window/$key [format "%.3f:%.2f:%.2f" $value $low $high]
    if {!$pass} {
        incr ::window_failures
    }
}

# Judge the table SRAMs' leads, the clk to axi_aclk pairs and the top's register skew at every corner
# Each item goes to the stage's check report as window/NAME VALUE:LOW:HIGH, and the stage exits with 1 when one
# lies outside its window.
proc hold_clock_windows {stage tables lead_windows pair_window skew_window} {
    set ::window_items {}
    set ::window_failures 0
    puts "clock windows: the table SRAMs' leads, the clk to axi_aclk pairs and the top's register skew ($stage)"
    set core_registers [top_core_registers]

    # Find the clk and axi_aclk register pairs joined by a path
    set clock_pairs {}
    foreach {from to} {clk axi_aclk axi_aclk clk} {
        foreach path [find_timing_paths -path_delay max -scenes $::timing_corner -from [get_clocks $from] \
                          -to [get_clocks $to] -group_path_count 1000000 -endpoint_path_count 1000 \
                          -unique_paths_to_endpoint] {
            set launch [top_register_clock [get_property $path startpoint]]
            set capture [top_register_clock [get_property $path endpoint]]
            if {[llength $launch] == 1 && [llength $capture] == 1} {
                dict set clock_pairs [list $from [get_full_name $launch] $to [get_full_name $capture]] 1
            }
        }
    }

    foreach scene [sta::scenes] {
        set corner [$scene name]
        lassign [dict get $lead_windows $corner] lead_low lead_high

        # Measure the top's registers
        set arrivals {}
        foreach pin $core_registers {
            set arrival [clock_rise_arrival [get_pins $pin] clk $corner]
            if {$arrival ne ""} {
                lappend arrivals $arrival
            }
        }
        set timed [expr {[llength $arrivals] && [llength $arrivals] == [llength $core_registers]}]

        # Measure each table SRAM's lead over them
        foreach inst $tables {
            set name [$inst getName]
            set sram [clock_rise_arrival [get_pins $name/A_CLK] clk $corner]
            set lead ""
            if {$timed && $sram ne ""} {
                set lead [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $sram}]
            }
            window_item sram_lead/[string map {\\ ""} $name]/$corner "$name clock lead at $corner" $lead $lead_low \
                $lead_high [format "over %d of the top's %d registers" [llength $arrivals] [llength $core_registers]]
        }

        # Measure the worst clk to axi_aclk pair
        set worst ""
        set unclocked 0
        foreach pair [dict keys $clock_pairs] {
            lassign $pair from launch to capture
            set launch_arrival [clock_rise_arrival [get_pins $launch] $from $corner]
            set capture_arrival [clock_rise_arrival [get_pins $capture] $to $corner]
            if {$launch_arrival eq "" || $capture_arrival eq ""} {
                incr unclocked
                continue
            }
            set gap [expr {$capture_arrival - $launch_arrival}]
            if {$worst eq "" || abs($gap) > abs([lindex $worst 0])} {
                set worst [list $gap $launch $capture]
            }
        }
        lassign $worst gap launch capture
        if {$unclocked} {
            set gap ""
        }
        window_item clock_pairs/$corner "clk to axi_aclk pairs at $corner" $gap -$pair_window $pair_window \
            [format "worst of %d pairs, %d without an arrival (%s -> %s)" [dict size $clock_pairs] $unclocked $launch \
                $capture]

        # Measure the top's register skew
        set skew ""
        if {$timed} {
            set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        }
        window_item register_skew/$corner "top register skew at $corner" $skew 0.0 $skew_window \
            [format "%d of %d registers timed" [llength $arrivals] [llength $core_registers]]
    }

    # Add the windows to the stage's checks, then stop the stage outside one
    set file [open $::out_dir/${stage}_checks.rpt a]
    dict for {name value} $::window_items {
        puts $file [format "%-32s %s" $name $value]
    }
    close $file
    if {$::window_failures} {
        puts "clock windows: $::window_failures items outside their window, the stage fails"
        exit 1
    }
    puts "clock windows: every item within its window"
}
