# Top clock trees

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common clock_windows.tcl]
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

# Lead the top's own registers with the table SRAMs
# The SRAMs lead the mean of these, as the flat check judges them.
set core_registers [top_core_registers]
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
hold_clock_windows cts $tables {slow {0.20 0.55} fast {0.10 0.55}} 0.20 0.30
