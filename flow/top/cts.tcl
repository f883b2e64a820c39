# Top clock trees

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common clock_windows.tcl]
load_stage rxbf_top place $repair_corners
spare_flops_free 1
set_max_transition $top_repair_slew [current_design]
set_routing_layers -signal $top_signal_layers
set block [ord::get_db_block]

# Take the table SRAMs and the partitions off the clock before the trees
# The builder would take each partition's clk pin as a sink with the
# insertion of its timing view and make up that latency for the top's own
# registers with chains of small buffers. The partitions get a spine of their
# own below, and the top's registers are delayed to them as one tree.
set tables [lsort -unique [concat [find_macros $apod_master] [find_macros $delay_master]]]
foreach inst $tables {
    [$inst findITerm A_CLK] disconnect
}
set partitions [find_macros rxbf_partition]
foreach inst $partitions {
    [$inst findITerm clk] disconnect
}

# Build the trees of clk, axi_aclk and tck over the top's own registers
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -distance_between_buffers $top_cts_buffer_distance \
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

# Hang the top's clk tree on one root buffer at the port
set clk_port_net [[$block findBTerm clk] getNet]
set port_box [[$block findBTerm clk] getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set core_top [microns [[$block getCoreArea] yMax]]
set table_top 0.0
foreach inst $tables {
    set table_top [expr {max($table_top, [microns [[$inst getBBox] yMax]])}]
}
set spine_y [snap [expr {($table_top + $sram_halo_pins + $core_top) / 2.0}] $row_height]
set root_loads {}
foreach iterm [$clk_port_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend root_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}
set core_root [get_full_name [insert_buffer -buffer_cell $spine_cell -load_pins [get_pins $root_loads] \
    -location [list $port_x $spine_y] -buffer_name clk_core_root -net_name clk_core_root]]

# Build the spine to the partitions' clk pins
# It is an H-tree over the four pins along the north strip: a root at the
# port, a trunk to the middle of the four pins, a branch each way to the
# middle of each pair and one buffer beside each pin, so every copy sees the
# same cells and wire lengths.
set pins {}
foreach inst $partitions {
    [$inst findITerm clk] connect $clk_port_net
    set box [[$inst findITerm clk] getBBox]
    lappend pins [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [$inst getName]]
}
set pins [lsort -real -index 0 $pins]
if {[llength $pins] != 4} {
    error "clock spine: expected 4 partition clk pins, found [llength $pins]"
}
set partition_top [microns [[[lindex $partitions 0] getBBox] yMax]]
set leaves {}
foreach pin $pins {
    lassign $pin x name
    lappend leaves [get_full_name [insert_buffer -buffer_cell $spine_leaf_cell -load_pins [get_pins $name/clk] \
        -location [list $x [expr {$partition_top + $row_height}]] -buffer_name clk_spine_leaf \
        -net_name clk_spine_leaf]]
}
set branches {}
foreach pair {{0 1} {2 3}} {
    set pair_x [expr {([lindex $pins [lindex $pair 0] 0] + [lindex $pins [lindex $pair 1] 0]) / 2.0}]
    set branch [get_full_name [insert_buffer -buffer_cell $spine_cell \
        -load_pins [get_pins [list [lindex $leaves [lindex $pair 0]]/A [lindex $leaves [lindex $pair 1]]/A]] \
        -location [list $pair_x $spine_y] -buffer_name clk_spine_pair -net_name clk_spine_pair]]
    lappend branches [list $pair_x $branch]
}
set middle_x [expr {([lindex $branches 0 0] + [lindex $branches 1 0]) / 2.0}]
set halves {}
foreach entry $branches {
    lassign $entry pair_x branch
    lappend halves [get_full_name [insert_buffer -buffer_cell $spine_cell -load_pins [get_pins $branch/A] \
        -location [list [expr {($pair_x + $middle_x) / 2.0}] $spine_y] -buffer_name clk_spine_half \
        -net_name clk_spine_half]]
}
set middle [get_full_name [insert_buffer -buffer_cell $spine_cell \
    -load_pins [get_pins [list [lindex $halves 0]/A [lindex $halves 1]/A]] -location [list $middle_x $spine_y] \
    -buffer_name clk_spine_middle -net_name clk_spine_middle]]
set spine_root [get_full_name [insert_buffer -buffer_cell $spine_cell -load_pins [get_pins $middle/A] \
    -location [list $port_x $spine_y] -buffer_name clk_spine_root -net_name clk_spine_root]]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach pin $pins {
    set name [lindex $pin 1]
    puts [format "clock spine: %s/clk at %.3f ns, slew %.3f ns (%s)" $name \
        [clock_rise_arrival [get_pins $name/clk] clk $timing_corner] \
        [get_property [get_pins $name/clk] slew_max_rise] $timing_corner]
}

# Delay the top's own registers to the partitions' registers
# A partition's registers arrive at its clk pin's arrival plus the longest
# clock path of its timing view, less the spread of its own registers
# (clock_sinks.tcl, from its final layout). The top's tree gets a chain of
# delay cells and trim buffers ahead of its root until the means meet.
set part_dir [env_or PARTITION_DIR $layout_dir/rxbf_partition]
source $part_dir/clock_sinks.tcl
proc partition_mean {partitions part_dir corner} {
    set sum 0.0
    foreach inst $partitions {
        set pin [get_pins [$inst getName]/clk]
        set sinks [dict get $::partition_sinks $corner]
        set sum [expr {$sum + [clock_rise_arrival $pin clk $corner] + [block_clock_insertion \
            $part_dir/rxbf_partition_$corner.lib [get_property $pin slew_max_rise]] \
            - [dict get $sinks latest] + [dict get $sinks mean]}]
    }
    return [expr {$sum / [llength $partitions]}]
}
proc core_mean {registers corner} {
    set sum 0.0
    foreach pin $registers {
        set arrival [clock_rise_arrival [get_pins $pin] clk $corner]
        if {$arrival eq ""} {
            error "clock spine: no clk arrival at $pin"
        }
        set sum [expr {$sum + $arrival}]
    }
    return [expr {$sum / [llength $registers]}]
}

# Set a chain of delay cells and trim buffers ahead of a tree root
# The chain's delay is set on placement parasitics, which read these short
# nets as extraction does. Delay cells cover the bulk, and each trim step
# takes whichever of the trim cells, or none, lands closest.
proc set_chain_delay {chain root clock delay} {
    upvar #0 $chain cells
    if {[llength $cells]} {
        remove_buffers {*}$cells
    }
    set cells {}
    estimate_parasitics -placement
    set location [[[ord::get_db_block] findInst $root] getLocation]
    set place [list [microns [lindex $location 0]] [microns [lindex $location 1]]]
    set head $root
    for {set count 0} {$count < 40} {incr count} {
        set missing [expr {$delay - [chain_delay $chain $root $clock]}]
        if {$missing > 0.8} {
            set head [get_full_name [insert_buffer -buffer_cell $::clock_delay_cell -load_pins [get_pins $head/A] \
                -location $place -buffer_name ${clock}_delay -net_name ${clock}_delay]]
            lappend cells $head
            estimate_parasitics -placement
            continue
        }
        set best [list [expr {abs($missing)}] ""]
        foreach cell $::clock_trim_cells {
            set trial [get_full_name [insert_buffer -buffer_cell $cell -load_pins [get_pins $head/A] \
                -location $place -buffer_name ${clock}_delay -net_name ${clock}_delay]]
            lappend cells $trial
            estimate_parasitics -placement
            set miss [expr {abs($delay - [chain_delay $chain $root $clock])}]
            if {$miss < [lindex $best 0]} {
                set best [list $miss $cell]
            }
            remove_buffers $trial
            set cells [lrange $cells 0 end-1]
            estimate_parasitics -placement
        }
        if {[lindex $best 1] eq ""} {
            break
        }
        set head [get_full_name [insert_buffer -buffer_cell [lindex $best 1] -load_pins [get_pins $head/A] \
            -location $place -buffer_name ${clock}_delay -net_name ${clock}_delay]]
        lappend cells $head
        estimate_parasitics -placement
    }
}
proc chain_delay {chain root clock} {
    upvar #0 $chain cells
    if {![llength $cells]} {
        return 0.0
    }
    return [expr {[clock_rise_arrival [get_pins $root/A] $clock $::timing_corner] \
        - [clock_rise_arrival [get_pins [lindex $cells end]/A] $clock $::timing_corner]}]
}

# Time the ports against the trees
time_with_tree placement

# Share the axi_aclk port's loads among buffers within the fanout limit
# The port once drove 12 tree buffers, which a single delay cell then drove
# against a limit of 8.
set axi_port_net [[$block findBTerm axi_aclk] getNet]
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
set axi_box [[$block findBTerm axi_aclk] getBBox]
set axi_root [get_full_name [insert_buffer -buffer_cell $spine_leaf_cell -net [get_nets [$axi_port_net getName]] \
    -location [list [microns [expr {([$axi_box xMin] + [$axi_box xMax]) / 2}]] $spine_y] \
    -buffer_name axi_aclk_tree_root -net_name axi_aclk_tree_root]]

# Align the top's registers with the partitions', and axi_aclk with the clk registers it exchanges data with
# Each axi_aclk register meets the earliest and the latest of those, so its
# tree aims at their middle rather than at their mean. Both chains are set
# on placement parasitics first.
set core_registers [top_core_registers]
set exchange [exchange_registers]
proc clock_gaps {partitions part_dir core_registers exchange} {
    set corner $::timing_corner
    set core [expr {[partition_mean $partitions $part_dir $corner] - [core_mean $core_registers $corner]}]
    set axi [expr {[exchange_middle $exchange $corner] - [mean_clock_arrival axi_aclk $corner]}]
    return [list $core $axi]
}
# Delay whichever side is early: the top's tree ahead of its root, or the
# spine ahead of its own root where the top's tree alone is already later
# than the partitions' registers
proc align_core {gap} {
    set lead [expr {[chain_delay core_delays $::core_root clk] - [chain_delay spine_delays $::spine_root clk] + $gap}]
    set_chain_delay core_delays $::core_root clk [expr {max($lead, 0.0)}]
    set_chain_delay spine_delays $::spine_root clk [expr {max(-$lead, 0.0)}]
}
set core_delays {}
set spine_delays {}
set axi_delays {}
lassign [clock_gaps $partitions $part_dir $core_registers $exchange] core_gap axi_gap
align_core $core_gap
lassign [clock_gaps $partitions $part_dir $core_registers $exchange] core_gap axi_gap
set_chain_delay axi_delays $axi_root axi_aclk $axi_gap

# Lead the top's own registers with the table SRAMs
# SRAM_CLOCK_OFFSET replaces the offset for one run, such as the gate's
# bad-input case.
set sram_references {}
foreach inst $tables {
    dict set sram_references [$inst getName] $core_registers
}
set top_sram_clock_offset [env_or SRAM_CLOCK_OFFSET $top_sram_clock_offset]

# Align both again on a trial route
# Placement parasitics read the top's clk tree about 0.3 ns early against
# extraction, and global routes about 0.15 ns late, while both read the
# axi_aclk tree within 0.05 ns. So the chains are set on the extracted wires
# of a trial route, whose wires are then taken out again. Trial routes of the
# same cells differ by up to 0.05 ns in either gap, which sets the tolerance.
proc route_trial {} {
    global_route -allow_congestion
    detailed_route
    extract_corner_parasitics
}
proc remove_trial {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $net clearGuides
    }
}

# Find the registers and tree cells that a clock net drives
# Registers come with their clock pin's name, tree cells with their input pin
# and output net.
proc tree_loads {net arrivals} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin "[string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]"
        if {[dict exists $arrivals $pin]} {
            lappend loads [list register $pin [dict get $arrivals $pin]]
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
                lappend loads [list cell $pin [$output getNet]]
            }
        }
    }
    return $loads
}
proc subtree_latest {net arrivals} {
    set latest ""
    foreach load [tree_loads $net $arrivals] {
        lassign $load kind pin value
        set arrival [expr {$kind eq "register" ? $value : [subtree_latest $value $arrivals]}]
        if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
            set latest $arrival
        }
    }
    return $latest
}

# List the subtrees to delay so that every one ends with its latest sibling
# Each tree cell whose registers all arrive earlier than the latest register
# of its siblings by more than the tolerance gets that difference ahead of
# its input. The builder balanced the tree on estimates that read the long
# branches to the columns up to 0.34 ns slow against extraction. This is done
# on the first two trial routes, the second time to half the tolerance:
# trial routes of the same cells move arrivals by up to 0.05 ns, so
# balancing finer or more often chases its own steps.
proc early_subtrees {net arrivals tolerance} {
    set cells {}
    set latest ""
    foreach load [tree_loads $net $arrivals] {
        lassign $load kind pin value
        set arrival [expr {$kind eq "register" ? $value : [subtree_latest $value $arrivals]}]
        if {$arrival eq ""} {
            continue
        }
        if {$kind eq "cell"} {
            lappend cells [list $pin $value $arrival]
        }
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
        }
    }
    set early {}
    foreach cell $cells {
        lassign $cell pin output arrival
        if {$latest - $arrival > $tolerance} {
            lappend early [list $pin [expr {$latest - $arrival}]]
        }
        lappend early {*}[early_subtrees $output $arrivals $tolerance]
    }
    return $early
}

# Measure the clk edge at a tree pin, whether the tree has inverted it or not
proc tree_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene $::timing_corner -digits 4 [get_pins $pin]]
    foreach line [split $text \n] {
        if {[regexp {^\(clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> rise_early rise_late fall_early fall_late]} {
            if {$rise_early ne "---"} {
                return [expr {($rise_early + $rise_late) / 2.0}]
            }
            if {$fall_early ne "---"} {
                return [expr {($fall_early + $fall_late) / 2.0}]
            }
        }
    }
    error "clock trees: no clk arrival at $pin"
}

# Delay a tree cell's input on placement parasitics
# Each step takes the trim cell that comes closest to the delay still wanted
# without passing it by more than the tolerance's fifth, so that a delayed
# subtree does not end later than the sibling it was matched to.
proc delay_pin {pin delay} {
    set location [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getLocation]
    set place [list [microns [lindex $location 0]] [microns [lindex $location 1]]]
    set before [tree_arrival $pin]
    set head $pin
    set added 0.0
    for {set count 0} {$count < 20} {incr count} {
        set wanted [expr {$delay - $added}]
        set cells [expr {$wanted > 0.8 ? [list $::clock_delay_cell] : $::clock_trim_cells}]
        set best ""
        foreach cell $cells {
            set buffer [get_full_name [insert_buffer -buffer_cell $cell -load_pins [get_pins $head] -location $place \
                -buffer_name clk_balance -net_name clk_balance]]
            estimate_parasitics -placement
            set step [expr {[tree_arrival $pin] - $before - $added}]
            remove_buffers $buffer
            estimate_parasitics -placement
            if {$step <= $wanted + $::clock_balance_tolerance / 5.0
                && ($best eq "" || abs($wanted - $step) < abs($wanted - [lindex $best 1]))} {
                set best [list $cell $step]
            }
        }
        if {$best eq "" || abs($wanted - [lindex $best 1]) >= $wanted} {
            break
        }
        set buffer [get_full_name [insert_buffer -buffer_cell [lindex $best 0] -load_pins [get_pins $head] \
            -location $place -buffer_name clk_balance -net_name clk_balance]]
        set head $buffer/A
        estimate_parasitics -placement
        set added [expr {[tree_arrival $pin] - $before}]
    }
    return $added
}

set_layer_adjustments $route_adjustments_top
for {set round 1} {$round <= 8} {incr round} {
    detailed_placement
    route_trial
    lassign [clock_gaps $partitions $part_dir $core_registers $exchange] core_gap axi_gap
    set arrivals {}
    foreach pin $core_registers {
        dict set arrivals [string map {\\ ""} $pin] [clock_rise_arrival [get_pins $pin] clk $timing_corner]
    }
    set spread [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
    set early {}
    if {$round <= 2} {
        set early [early_subtrees [[[$block findInst $core_root] findITerm X] getNet] $arrivals \
            [expr {$clock_balance_tolerance / $round}]]
    }
    puts [format "clock trees: trial route %d at %s, the top's registers %.3f ns early against the partitions' (%d cells\
        ahead of the top's root, %d of the spine's), axi_aclk %.3f ns early against its clk registers (%d cells), the\
        top's registers %.3f ns apart, %d early subtrees" $round $timing_corner $core_gap [llength $core_delays] \
        [llength $spine_delays] $axi_gap [llength $axi_delays] $spread [llength $early]]
    remove_trial
    set core_aligned [expr {abs($core_gap) < $clock_spine_window / 2.0}]
    if {$round > 2 && $core_aligned && abs($axi_gap) < $axi_clock_window / 2.0} {
        break
    }
    estimate_parasitics -placement

    # Balance the subtrees, then hang the table SRAMs, on the second trial route
    # The SRAMs lead the mean of the top's registers, as the flat check judges
    # them, so they are hung once both rounds of subtree delays have moved
    # that mean: hung after the first, one SRAM's lead grew by 0.13 ns to
    # 0.562 ns when the second delayed a first-level buffer by 0.108 ns. The
    # chains are set again on the later trial routes, which then carry their
    # load. Each hangs behind a buffer beside its net's driver: hung straight
    # on a tree net, one SRAM pin's wire made that net's registers 0.27 ns
    # later.
    foreach entry $early {
        lassign $entry pin delay
        puts [format "clock trees: %s delayed by %.3f ns for %.3f ns" $pin [delay_pin $pin $delay] $delay]
    }
    if {$round == 2} {
        hang_clock_pins $tables A_CLK clk $top_sram_clock_offset $sram_clock_window $top_sram_clock_reach \
            $sram_references 1 [[[[[ord::get_db_block] findInst $core_root] findITerm X] getNet] getName]
        continue
    }

    # Align the top's registers, then axi_aclk to them
    if {!$core_aligned} {
        align_core $core_gap
    } else {
        set_chain_delay axi_delays $axi_root axi_aclk [expr {[chain_delay axi_delays $axi_root axi_aclk] + $axi_gap}]
    }
}
estimate_parasitics -placement

# Repair setup, then hold with a margin for the SRAM inputs
detailed_placement
spare_flops_free 0
finish_cts rxbf_top

# Hold the clock windows on a trial route of the saved stage
# Each window is the specification's flat limit less what the routing stage
# moved the same figure against this trial route (up to 0.05 ns), and the
# top's register skew is held to 0.5 ns so that a later change has room under
# the flat limit of 0.7 ns.
route_trial
hold_clock_windows cts $tables {slow {0.20 0.55} fast {0.10 0.55}} 0.25 0.50
