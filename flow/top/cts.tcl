# Top clock trees

source [file join [file dirname [info script]] .. common setup.tcl]
load_stage rxbf_top place $repair_corners
set_max_transition $top_repair_slew [current_design]
set_routing_layers -signal $top_signal_layers
set block [ord::get_db_block]

# Take the table SRAMs off the clock before the trees
set tables [lsort -unique [concat [find_macros $apod_master] [find_macros $delay_master]]]
foreach inst $tables {
    [$inst findITerm A_CLK] disconnect
}

# Build the trees of clk, axi_aclk and tck
# The partitions' clk pins count with the insertion delay of their timing
# view, so the top's own registers meet the partitions' registers.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -distance_between_buffers $cts_buffer_distance \
    -max_skew $cts_max_skew
report_cts

# Give every clock a tree
# The tree builder may leave a clock of a few registers on its port net.
foreach clock {clk axi_aclk tck} {
    set net [[$block findBTerm $clock] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "BLOCK"
            && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]
            && ![string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
            insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -buffer_name ${clock}_root \
                -net_name ${clock}_root
            puts "clock trees: $clock drove [[$iterm getInst] getName] from its port, now buffered"
            break
        }
    }
}

# Time the ports against the trees
time_with_tree placement

# Delay the axi_aclk tree to the clk registers it exchanges data with
set axi_port_net [[$block findBTerm axi_aclk] getNet]

# The delay cells take every load of the port net, so first share those loads
# among buffers within the fanout limit (the port once drove 12 tree buffers,
# which a single delay cell then drove against a limit of 8)
set port_loads {}
foreach iterm [$axi_port_net getITerms] {
    if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        lappend port_loads [list [$box xMin] [$box yMin] [get_full_name [get_pins -of_objects \
            [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]]]
    }
}
if {[llength $port_loads] > $cts_cluster_size} {
    set port_loads [lsort -integer -index 0 $port_loads]
    set groups [expr {int(ceil([llength $port_loads] / double($cts_cluster_size)))}]
    set size [expr {int(ceil([llength $port_loads] / double($groups)))}]
    for {set first 0} {$first < [llength $port_loads]} {incr first $size} {
        set group [lrange $port_loads $first [expr {$first + $size - 1}]]
        set x 0
        set y 0
        set pins {}
        foreach load $group {
            incr x [lindex $load 0]
            incr y [lindex $load 1]
            lappend pins [lindex $load 2]
        }
        insert_buffer -buffer_cell $clock_trim_cell -load_pins [get_pins $pins] \
            -location [list [microns [expr {$x / [llength $group]}]] [microns [expr {$y / [llength $group]}]]] \
            -buffer_name axi_aclk_share -net_name axi_aclk_share
    }
    estimate_parasitics -placement
    puts "clock trees: the axi_aclk port's [llength $port_loads] loads shared among $groups buffers"
}
balance_axi_clock placement

# Collect the top's clk registers, without SRAMs, blocks and clock gates
# The SRAMs lead the mean of these, as the flat check judges them.
set macro_masters [list rxbf_partition $apod_master $delay_master $fifo_master]
set core_registers {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $output is_clock]} {
            set gate 1
        }
    }
    if {!$gate && [get_property $cell ref_name] ni $macro_masters} {
        lappend core_registers [get_full_name $pin]
    }
}

set sram_references {}
foreach inst $tables {
    dict set sram_references [$inst getName] $core_registers
}

# Clock the table SRAMs early
# SRAM_CLOCK_OFFSET replaces the offset for one run, such as the gate's
# bad-input case.
set top_sram_clock_offset [env_or SRAM_CLOCK_OFFSET $top_sram_clock_offset]
hang_clock_pins $tables A_CLK clk $top_sram_clock_offset $sram_clock_window $sram_clock_reach $sram_references

# Repair setup, then hold with a margin for the SRAM inputs
detailed_placement
finish_cts rxbf_top

# Hold the clock windows
# Each window is the specification's flat limit less what routing and
# extraction moved the same figure on the signed-off layouts, so the stage
# stops here rather than at the flat checks after routing.
set lead_windows {slow {0.20 0.55} fast {0.10 0.55}}
set pair_window 0.20
set skew_window 0.30
set window_items {}
set window_failures 0
puts "clock windows: the table SRAMs' leads, the clk to axi_aclk pairs and the top's register skew"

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

proc top_register_clock {pin} {
    if {[llength [get_ports -quiet [get_full_name $pin]]]} {
        return ""
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] != 1 || [get_property $cell ref_name] in $::macro_masters} {
        return ""
    }
    return [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
}

# Find the clk and axi_aclk register pairs joined by a path
set clock_pairs {}
foreach {from to} {clk axi_aclk axi_aclk clk} {
    foreach path [find_timing_paths -path_delay max -scenes $timing_corner -from [get_clocks $from] \
                      -to [get_clocks $to] -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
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
set file [open $out_dir/cts_checks.rpt a]
dict for {name value} $window_items {
    puts $file [format "%-32s %s" $name $value]
}
close $file
if {$window_failures} {
    puts "clock windows: $window_failures items outside their window, the stage fails"
    exit 1
}
puts "clock windows: every item within its window"
