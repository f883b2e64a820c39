# Scan chain stitching

namespace eval scan_stitch {
    # Chains of each level, as scan port bit and clock port
    variable chains {
        rxbf_partition {0 clk 1 clk 2 clk 3 clk}
        rxbf_top {16 clk 17 clk 18 clk 19 axi_aclk 20 tck}
    }
    variable max_length 1300
    variable flop_pattern sg13g2_sdfrbp*
    variable flop_pins {CLK D Q SCD SCE}
    variable first_stage_name stage1
    variable second_stage_name stage2
    variable tree_fanout 24
    variable leaf_buffer sg13g2_buf_4
    variable trunk_buffer sg13g2_buf_8
    variable port_buffer sg13g2_buf_2
    variable functions {}
}

proc scan_stitch::function_of {master pin} {
    variable functions
    set key "$master/$pin"
    if {![dict exists $functions $key]} {
        set lib_pin [get_lib_pins -quiet */$key]
        set function ""
        if {[llength $lib_pin]} {
            set function [get_property [lindex $lib_pin 0] function]
        }
        dict set functions $key $function
    }
    return [dict get $functions $key]
}

proc scan_stitch::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc scan_stitch::loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

# Find the input that a buffer, inverter or clock gate passes to its output
proc scan_stitch::pass_input {out_iterm} {
    set inst [$out_iterm getInst]
    set master [$inst getMaster]
    set function [function_of [$master getName] [[$out_iterm getMTerm] getName]]
    if {[regexp {^(!?)\(?([A-Za-z0-9_]+)\)?$} $function -> bang pin]} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return [list $iterm [expr {$bang eq "!"}]]
        }
    }
    set cell [get_lib_cells -quiet */[$master getName]]
    if {[llength $cell] && [get_property [lindex $cell 0] is_clock_gate]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                return [list $iterm 0]
            }
        }
    }
    return ""
}

# Trace a net back to its port, counting inversions
proc scan_stitch::trace {net} {
    set inverted 0
    for {set hops 0} {$hops < 64} {incr hops} {
        if {$net eq "NULL"} {
            return ""
        }
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [list [[lindex $bterms 0] getName] $inverted]
        }
        set out [driver $net]
        if {$out eq ""} {
            return ""
        }
        set step [pass_input $out]
        if {$step eq ""} {
            return ""
        }
        set net [[lindex $step 0] getNet]
        set inverted [expr {$inverted ^ [lindex $step 1]}]
    }
    return ""
}

proc scan_stitch::center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_stitch::pin_center {block name} {
    set box [[$block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_stitch::iterm_center {iterm} {
    set average [$iterm getAvgXY]
    if {[lindex $average 0]} {
        return [lrange $average 1 2]
    }
    return [center [$iterm getInst]]
}

proc scan_stitch::distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc scan_stitch::unit_size {units} {
    set size 0
    foreach unit $units {
        incr size [llength [lindex $unit 2]]
    }
    return $size
}

# Order units in bands, each band run from the end nearer the last unit
# The band height follows the density, so that a band holds a few units
# across its width.
proc scan_stitch::serpentine {units down start row_height} {
    if {![llength $units]} {
        return {}
    }
    set xs [lmap unit $units {lindex $unit 0}]
    set ys [lmap unit $units {lindex $unit 1}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set area [expr {max(1.0, $x1 - $x0) * max(1.0, $y1 - $y0)}]
    set height [expr {max($row_height, sqrt(2.0 * $area / [llength $units]))}]

    set bands {}
    foreach unit $units {
        set y [lindex $unit 1]
        set band [expr {int($down ? ($y1 - $y) / $height : ($y - $y0) / $height)}]
        dict lappend bands $band $unit
    }
    set order {}
    set here $start
    foreach band [lsort -integer [dict keys $bands]] {
        set run [lsort -integer -index 0 [dict get $bands $band]]
        if {[distance $here [lindex $run end]] < [distance $here [lindex $run 0]]} {
            set run [lreverse $run]
        }
        lappend order {*}$run
        set here [lrange [lindex $run end] 0 1]
    }
    return $order
}

# Cut units sorted by x into pieces of nearly equal flop count
proc scan_stitch::cut {units count} {
    set sorted [lsort -integer -index 0 $units]
    set total [unit_size $sorted]
    set pieces {}
    set piece {}
    set done 0
    foreach unit $sorted {
        lappend piece $unit
        incr done [llength [lindex $unit 2]]
        if {[llength $pieces] < $count - 1 && $done >= round(double([llength $pieces] + 1) * $total / $count)} {
            lappend pieces $piece
            set piece {}
        }
    }
    lappend pieces $piece
    return $pieces
}

proc scan_stitch::permutations {items} {
    if {[llength $items] <= 1} {
        return [list $items]
    }
    set result {}
    foreach item $items {
        set rest [lsearch -all -inline -not -exact $items $item]
        foreach tail [permutations $rest] {
            lappend result [concat [list $item] $tail]
        }
    }
    return $result
}

proc scan_stitch::end_cost {order in_xy out_xy} {
    return [expr {[distance $in_xy [lrange [lindex $order 0] 0 1]] + [distance [lrange [lindex $order end] 0 1] $out_xy]}]
}

proc scan_stitch::wire {block bit flops} {
    set here [pin_center $block "scan_in\[$bit\]"]
    set length 0
    foreach flop $flops {
        set next [center $flop]
        incr length [distance $here $next]
        set here $next
    }
    incr length [distance $here [pin_center $block "scan_out\[$bit\]"]]
    return $length
}

# Remove buffers and ties that drive nothing any more
proc scan_stitch::prune {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [loads $net]]} {
        return 0
    }
    set out [driver $net]
    if {$out eq ""} {
        odb::dbNet_destroy $net
        return 0
    }
    set inst [$out getInst]
    set function [function_of [[$inst getMaster] getName] [[$out getMTerm] getName]]
    if {$function in {0 1}} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        return 1
    }
    set step [pass_input $out]
    if {$step eq ""} {
        return 0
    }
    set upstream [[lindex $step 0] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    return [expr {1 + [prune $upstream]}]
}

proc scan_stitch::q_net {block flop} {
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
        $q connect $net
    }
    return $net
}

proc scan_stitch::new_buffer {block master_name name xy} {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set x [expr {[lindex $xy 0] - [$master getWidth] / 2}]
    set y [expr {[lindex $xy 1] - [$master getHeight] / 2}]
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input $iterm
        } elseif {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    return [list $inst $input $output]
}

# Drive a scan output from the last flop, in place of its tie
proc scan_stitch::drive_port {block bit net} {
    variable port_buffer
    set name "scan_out\[$bit\]"
    set bterm [$block findBTerm $name]
    set port_net [$bterm getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block $name]
        $bterm connect $port_net
    }
    set removed 0
    set out [driver $port_net]
    if {$out ne ""} {
        set step [pass_input $out]
        if {$step ne "" && ![lindex $step 1]} {
            set input [lindex $step 0]
            set old [$input getNet]
            $input disconnect
            $input connect $net
            return [prune $old]
        }
        set inst [$out getInst]
        $out disconnect
        set outputs 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                incr outputs
            }
        }
        if {$outputs == 0} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    lassign [new_buffer $block $port_buffer "scan_out_buffer_$bit" [pin_center $block $name]] inst input output
    $input connect $net
    $output connect $port_net
    return $removed
}

# Split loads by location into groups of at most fanout
proc scan_stitch::bisect {items fanout} {
    if {[llength $items] <= $fanout} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 $half-1] $fanout] [bisect [lrange $sorted $half end] $fanout]]
}

# Buffer a net as a tree by location
proc scan_stitch::build_tree {block net} {
    variable tree_fanout
    variable leaf_buffer
    variable trunk_buffer
    set level {}
    foreach iterm [loads $net] {
        lappend level [list $iterm {*}[iterm_center $iterm]]
    }
    set depth 0
    set buffers 0
    while {[llength $level] > $tree_fanout} {
        incr depth
        set master [expr {$depth == 1 ? $leaf_buffer : $trunk_buffer}]
        set next {}
        foreach group [bisect $level $tree_fanout] {
            set x 0
            set y 0
            foreach item $group {
                incr x [lindex $item 1]
                incr y [lindex $item 2]
            }
            set xy [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
            set name "scan_en_${depth}_$buffers"
            lassign [new_buffer $block $master "${name}_buffer" $xy] inst input output
            set branch [odb::dbNet_create $block $name]
            $output connect $branch
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $branch
            }
            $input connect $net
            lappend next [list $input {*}$xy]
            incr buffers
        }
        set level $next
    }
    return [list $depth $buffers]
}

proc scan_stitch::largest_fanout {net} {
    set largest [llength [loads $net]]
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        set out ""
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal]} {
                set out $pin
            }
        }
        if {$out eq "" || [$out getNet] eq "NULL" || [pass_input $out] eq ""} {
            continue
        }
        set largest [expr {max($largest, [largest_fanout [$out getNet]])}]
    }
    return $largest
}

proc scan_stitch::plain {name} {
    return [string map {\\ ""} $name]
}

proc scan_stitch::run {} {
    variable chains
    variable max_length
    variable flop_pattern
    variable flop_pins
    variable first_stage_name
    variable second_stage_name
    variable tree_fanout

    set block [ord::get_db_block]
    set level [$block getName]
    if {![dict exists $chains $level]} {
        error "scan stitch: no chains are defined for $level"
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

    # Find the scan flops and check their pins
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match $flop_pattern [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    if {![llength $flops]} {
        error "scan stitch: no $flop_pattern flops in $level"
    }
    foreach master [lsort -unique [lmap flop $flops {[$flop getMaster] getName}]] {
        foreach pin $flop_pins {
            if {[[[ord::get_db] findMaster $master] findMTerm $pin] eq "NULL" ||
                ![llength [get_lib_pins -quiet */$master/$pin]]} {
                error "scan stitch: $master has no pin $pin in its LEF or Liberty"
            }
        }
    }
    puts "scan stitch: [llength $flops] scan flops in $level"

    # Sort the flops by clock port and edge
    set by_clock {}
    set edge_of {}
    foreach flop $flops {
        set traced [trace [[$flop findITerm CLK] getNet]]
        if {$traced eq ""} {
            error "scan stitch: the clock of [plain [$flop getName]] does not trace to a port"
        }
        lassign $traced port inverted
        dict lappend by_clock $port $flop
        dict set edge_of $flop [expr {$inverted ? "fall" : "rise"}]
    }
    set clock_ports [lsort -unique [dict values [dict get $chains $level]]]
    foreach port [dict keys $by_clock] {
        if {$port ni $clock_ports} {
            error "scan stitch: [llength [dict get $by_clock $port]] flops on $port, which has no chain"
        }
    }
    foreach port $clock_ports {
        if {![dict exists $by_clock $port]} {
            error "scan stitch: no scan flop is clocked by $port"
        }
    }

    # Pair each synchronizer's first stage with its second
    # A chain that ends on a first stage fails the crossings check, so each
    # first stage is stitched straight into its own second stage.
    set partner {}
    foreach flop $flops {
        set name [$flop getName]
        if {![regexp "^(.*\\.)${first_stage_name}(\\\$.*)?$" $name -> prefix]} {
            continue
        }
        set q [[$flop findITerm Q] getNet]
        set second ""
        foreach iterm [loads $q] {
            set inst [$iterm getInst]
            set rest [string range [$inst getName] [string length $prefix] end]
            if {[[$iterm getMTerm] getName] eq "D" && [string first $prefix [$inst getName]] == 0 &&
                [regexp "^${second_stage_name}(\\\$.*)?\$" $rest]} {
                set second $inst
            }
        }
        if {$second eq ""} {
            error "scan stitch: no second stage behind [plain $name]"
        }
        dict set partner $flop $second
        dict set partner $second $flop
        puts "scan stitch: synchronizer [plain $name] keeps [plain [$second getName]] behind it"
    }

    # Order each clock's flops, falling edge first and the rest in U-shaped strips
    # A strip runs south in its west half and back north in its east half, so
    # both ends face the scan ports on the north edge.
    set orders {}
    foreach port $clock_ports {
        set bits {}
        dict for {bit clock} [dict get $chains $level] {
            if {$clock eq $port} {
                lappend bits $bit
            }
        }
        set units {rise {} fall {}}
        foreach flop [dict get $by_clock $port] {
            if {[dict exists $partner $flop]} {
                set first [expr {[string match "*.${first_stage_name}*" [$flop getName]] ? $flop : [dict get $partner $flop]}]
                if {$flop ne $first} {
                    continue
                }
                set members [list $first [dict get $partner $first]]
                if {[dict get $edge_of [lindex $members 0]] ne [dict get $edge_of [lindex $members 1]]} {
                    error "scan stitch: the stages of [plain [$first getName]] take different edges"
                }
            } else {
                set members [list $flop]
            }
            dict lappend units [dict get $edge_of $flop] [list {*}[center [lindex $members 0]] $members]
        }
        set strips {}
        foreach strip [cut [dict get $units rise] [llength $bits]] {
            set sorted [lsort -integer -index 0 $strip]
            set half [expr {[unit_size $sorted] / 2}]
            set west {}
            set east {}
            set done 0
            foreach unit $sorted {
                if {$done < $half} {
                    lappend west $unit
                } else {
                    lappend east $unit
                }
                incr done [llength [lindex $unit 2]]
            }
            set top [tcl::mathfunc::max {*}[lmap unit $strip {lindex $unit 1}]]
            set order [serpentine $west 1 [list [lindex $sorted 0 0] $top] $row_height]
            set start [expr {[llength $order] ? [lrange [lindex $order end] 0 1] : [list [lindex $sorted 0 0] $top]}]
            lappend order {*}[serpentine $east 0 $start $row_height]
            lappend strips $order
        }

        # Give each strip to the port pair that leaves the least wire to its ends
        set best ""
        foreach permutation [permutations [lsearch -all $strips *]] {
            set cost 0
            set plan {}
            foreach bit $bits index $permutation {
                set order [lindex $strips $index]
                set in_xy [pin_center $block "scan_in\[$bit\]"]
                set out_xy [pin_center $block "scan_out\[$bit\]"]
                if {![llength $order]} {
                    lappend plan {}
                    continue
                }
                set forward [end_cost $order $in_xy $out_xy]
                set backward [end_cost [lreverse $order] $in_xy $out_xy]
                if {$backward < $forward} {
                    set order [lreverse $order]
                }
                incr cost [expr {min($forward, $backward)}]
                lappend plan $order
            }
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $plan]
            }
        }
        set plan [lindex $best 1]

        # Lead the shortest chain with the falling-edge flops, so no lockup latch is needed
        set falling [dict get $units fall]
        if {[llength $falling]} {
            set shortest 0
            foreach order $plan index [lsearch -all $plan *] {
                if {[unit_size $order] < [unit_size [lindex $plan $shortest]]} {
                    set shortest $index
                }
            }
            set in_xy [pin_center $block "scan_in\[[lindex $bits $shortest]\]"]
            lset plan $shortest [concat [serpentine $falling 1 $in_xy $row_height] [lindex $plan $shortest]]
        }
        foreach bit $bits order $plan {
            set flat {}
            foreach unit $order {
                lappend flat {*}[lindex $unit 2]
            }
            dict set orders $bit $flat
        }
    }

    # Check lengths, ends and edges before any change
    foreach bit [dict keys [dict get $chains $level]] {
        set chain [dict get $orders $bit]
        if {![llength $chain]} {
            error "scan stitch: chain $bit has no flops"
        }
        if {[llength $chain] > $max_length} {
            error "scan stitch: chain $bit has [llength $chain] flops, over $max_length"
        }
        set last [lindex $chain end]
        if {[dict exists $partner $last] && [string match "*.${first_stage_name}*" [$last getName]]} {
            error "scan stitch: chain $bit ends on the synchronizer stage [plain [$last getName]]"
        }
        set previous rise
        foreach flop $chain {
            set edge [dict get $edge_of $flop]
            if {$previous eq "rise" && $edge eq "fall" && $flop ne [lindex $chain 0]} {
                error "scan stitch: chain $bit passes from a rising to a falling edge at [plain [$flop getName]]"
            }
            set previous $edge
        }
    }

    # Connect each flop's SCD to the Q before it, and the last Q to scan_out
    set stale {}
    set removed 0
    dict for {bit clock} [dict get $chains $level] {
        set bterm [$block findBTerm "scan_in\[$bit\]"]
        set previous [$bterm getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$bit\]"]
            $bterm connect $previous
        }
        foreach flop [dict get $orders $bit] {
            set scd [$flop findITerm SCD]
            set old [$scd getNet]
            if {$old ne "NULL"} {
                $scd disconnect
                lappend stale $old
            }
            $scd connect $previous
            set previous [q_net $block $flop]
        }
        incr removed [drive_port $block $bit $previous]
    }
    foreach net [lsort -unique $stale] {
        incr removed [prune $net]
    }
    puts "scan stitch: $removed buffers and ties left without loads were removed"

    # Tie every SCE to scan_en and check its polarity
    set scan_en [[$block findBTerm scan_en] getNet]
    foreach flop $flops {
        set sce [$flop findITerm SCE]
        if {[$sce getNet] eq "NULL"} {
            $sce connect $scan_en
        }
        set traced [trace [$sce getNet]]
        if {$traced ne [list scan_en 0]} {
            error "scan stitch: SCE of [plain [$flop getName]] is not driven by scan_en ($traced)"
        }
    }

    # Buffer scan_en where no tree exists yet
    set tree kept
    if {[llength [loads $scan_en]] > $tree_fanout} {
        lassign [build_tree $block $scan_en] depth buffers
        set tree "built, $buffers buffers in $depth levels"
    }
    set fanout [largest_fanout $scan_en]
    puts "scan stitch: scan_en tree $tree, largest fanout $fanout"

    # Report the chains
    set report [file join $::out_dir scan_chains.rpt]
    set file [open $report w]
    puts $file "Scan chains of $level"
    puts $file ""
    puts $file [format "%-6s %-9s %7s %7s %7s %10s  %s" chain clock length falling cycles wire_um "first -> last"]
    set total_wire 0
    set name_wire 0
    foreach bit [lsort -integer [dict keys [dict get $chains $level]]] {
        set chain [dict get $orders $bit]
        set falling 0
        foreach flop $chain {
            if {[dict get $edge_of $flop] eq "fall"} {
                incr falling
            }
        }
        set cycles [expr {$falling ? [llength $chain] - 1 : [llength $chain]}]
        set length [wire $block $bit $chain]
        incr total_wire $length
        incr name_wire [wire $block $bit [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $chain]]
        set line [format "%-6s %-9s %7d %7d %7d %10.1f  %s -> %s" $bit [dict get $chains $level $bit] [llength $chain] \
            $falling $cycles [microns $length] [plain [[lindex $chain 0] getName]] [plain [[lindex $chain end] getName]]]
        puts $file $line
        puts "scan stitch: $line"
    }
    puts $file ""
    puts $file [format "wire %.1f um in location order, %.1f um in name order" [microns $total_wire] [microns $name_wire]]
    puts $file "scan_en tree $tree, largest fanout $fanout (limit $tree_fanout)"
    puts $file "synchronizer first stages: [expr {[dict size $partner] / 2}], each followed by its second stage"
    puts $file ""
    puts $file "Order, scan_in first"
    foreach bit [lsort -integer [dict keys [dict get $chains $level]]] {
        set index 0
        foreach flop [dict get $orders $bit] {
            puts $file "$bit $index [dict get $edge_of $flop] [plain [$flop getName]]"
            incr index
        }
    }
    close $file
    puts "scan stitch: wrote $report"
}

scan_stitch::run
