# Spare cells

# Pick the cluster sites from the rows
# Points along the rows, outside the macros, stand for every place where a
# cell can land, now or in a later repair. Sites are taken from candidate
# points one by one, each the one that reaches the most points still out of
# reach, until the spares reach the whole of the rows with as few clusters as
# the reach allows. Candidates keep a clearance from every macro, because the rows along
# an SRAM's pin edge and beside a partition carry the densest wiring of the
# level, and a cluster there sits under the wires that leave the pins. They
# also keep 20 um from every placement blockage, since the clusters are laid
# before any legalization could move them out of one.
proc spare_sites {reach clearance} {
    set block [ord::get_db_block]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set blockages {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set step [um 20]
    set points {}
    set candidates {}
    set row_index 0
    foreach row [$block getRows] {
        if {[incr row_index] % 5} {
            continue
        }
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
            set inside 0
            set near 0
            foreach macro $macros {
                lassign $macro x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set inside 1
                    break
                }
                if {$x >= $x0 - $clearance && $x <= $x1 + $clearance && $y >= $y0 - $clearance
                    && $y <= $y1 + $clearance} {
                    set near 1
                }
            }
            if {$inside} {
                continue
            }
            foreach blockage $blockages {
                lassign $blockage x0 y0 x1 y1
                if {$x >= $x0 - $step && $x <= $x1 + $step && $y >= $y0 - $step && $y <= $y1 + $step} {
                    set near 1
                }
            }
            lappend points [list $x $y]
            if {!$near} {
                lappend candidates [list $x $y]
            }
        }
    }
    if {![llength $candidates]} {
        error "spares: no row to spread them over"
    }

    # List the points that each candidate reaches
    set reached {}
    foreach candidate $candidates {
        lassign $candidate cx cy
        set indices {}
        set index 0
        foreach point $points {
            lassign $point px py
            if {abs($px - $cx) <= $reach && abs($py - $cy) <= $reach && hypot($px - $cx, $py - $cy) <= $reach} {
                lappend indices $index
            }
            incr index
        }
        lappend reached $indices
    }

    # Take the candidate that reaches the most points still out of reach, until every point is reached
    # Gains only fall as sites are taken, so a candidate whose gain, counted
    # again, still leads the others' last counts is the best one.
    set queue {}
    set index 0
    foreach indices $reached {
        lappend queue [list [llength $indices] $index]
        incr index
    }
    set queue [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $queue]]
    set covered [lrepeat [llength $points] 0]
    set banned [lrepeat [llength $candidates] 0]
    set room [um 40]
    set left [llength $points]
    set sites {}
    while {$left > 0 && [llength $queue]} {
        lassign [lindex $queue 0] gain index
        set queue [lrange $queue 1 end]
        if {[lindex $banned $index]} {
            continue
        }
        set fresh 0
        foreach point [lindex $reached $index] {
            if {![lindex $covered $point]} {
                incr fresh
            }
        }
        if {$fresh == 0} {
            continue
        }
        if {[llength $queue] && $fresh < [lindex $queue 0 0]} {
            set position [lsearch -integer -index 0 -bisect -decreasing $queue $fresh]
            set queue [linsert $queue [expr {$position + 1}] [list $fresh $index]]
            continue
        }
        lappend sites [lindex $candidates $index]

        # Keep a cluster's room round each site
        lassign [lindex $candidates $index] sx sy
        set other 0
        foreach candidate $candidates {
            if {abs([lindex $candidate 0] - $sx) < $room && abs([lindex $candidate 1] - $sy) < $room} {
                lset banned $other 1
            }
            incr other
        }
        foreach point [lindex $reached $index] {
            if {![lindex $covered $point]} {
                lset covered $point 1
                incr left -1
            }
        }
    }
    if {$left > 0} {
        error "spares: $left row points out of reach of every site clear of the macros"
    }
    puts "spares: [llength $sites] clusters over [llength $points] row points ([llength $candidates] clear of\
        the macros)"
    return $sites
}

# Tie a group of input pins to a new tie cell
proc spare_tie {block cluster master_name pin_name iterms} {
    set db [ord::get_db]
    set index [incr ::spare_tie_count($cluster)]
    set tie [odb::dbInst_create $block [$db findMaster $master_name] "${cluster}_tie$index"]
    set net [odb::dbNet_create $block "${cluster}_tie${index}_net"]
    [$tie findITerm $pin_name] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    $net setDoNotTouch 1
    $tie setDoNotTouch 1
    return $tie
}

# Lay the spare clusters, inputs tied
# Each cluster holds the cells of spare_cells. The flip-flops are scan flops
# behind the cluster's own clock gate, whose SCE is on scan_en, so that the
# scan chains shift through them and the clock tree balances them as any
# gated register. Their data pins are tied low and their resets high.
# The cells go in spare_rows rows round the site, each tie cell among the
# pins that it holds, so that every tie net stays a few microns long. They
# are laid FIRM ahead of the global placement, which then spreads the logic
# round them instead of legalization pushing it aside afterwards.
proc insert_spare_cells {clock_name} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set clock_net [$block findNet $clock_name]
    set scan_en [$block findNet scan_en]
    if {$clock_net eq "NULL" || $scan_en eq "NULL"} {
        error "spares: no $clock_name or scan_en net"
    }

    set sites [spare_sites [um $::spare_plan_reach] [um $::spare_macro_clearance]]
    set site_width [um $::site_width]
    set row_height [um $::row_height]
    set orients {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend orients [$box yMin] [list [$row getOrient] [$box xMin] [$box xMax]]
    }
    set cluster_index 0
    set cells 0
    foreach site $sites {
        lassign $site x y
        set cluster "spare_$cluster_index"
        set ::spare_tie_count($cluster) -1

        # Create the members, the flip-flops round their clock gate
        set flops {}
        set gate ""
        set others {}
        foreach {master_name count} $::spare_cells {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares: no master $master_name"
            }
            set kind [string map {sg13g2_ ""} $master_name]
            for {set i 0} {$i < $count} {incr i} {
                set inst [odb::dbInst_create $block $master "${cluster}_${kind}_$i"]
                if {[string match sg13g2_sdf* $master_name]} {
                    lappend flops $inst
                } elseif {[string match sg13g2_slgcp* $master_name]} {
                    set gate $inst
                } else {
                    lappend others $inst
                }
                incr cells
            }
        }
        if {[llength $flops] && $gate eq ""} {
            error "spares: no clock gate for the flip-flops of $cluster"
        }

        # Clock the flip-flops through the gate
        # The pins to tie low are listed by cell, the gate's and the
        # flip-flops' first, in the order in which the cells are laid.
        set low {}
        set high {}
        if {$gate ne ""} {
            set gated_clock [odb::dbNet_create $block "${cluster}_clock"]
            $gated_clock setSigType CLOCK
            [$gate findITerm CLK] connect $clock_net
            [$gate findITerm SCE] connect $scan_en
            [$gate findITerm GCLK] connect $gated_clock
            lappend low $gate [list [$gate findITerm GATE]]
        }
        foreach flop $flops {
            [$flop findITerm CLK] connect $gated_clock
            [$flop findITerm SCE] connect $scan_en
            set q_net [odb::dbNet_create $block "[$flop getName]_q"]
            [$flop findITerm Q] connect $q_net
            [$flop findITerm SCD] connect $q_net
            lappend high [$flop findITerm RESET_B]
            lappend low $flop [list [$flop findITerm D]]
        }
        foreach inst $others {
            set pins {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend pins $iterm
                }
            }
            lappend low $inst $pins
        }

        # Hold the gate open
        # With GATE tied low the timer takes the gate's output for a constant
        # in both modes, and the scan hops out of the spare flip-flops are
        # left unconstrained. GATE counts among the pins of the first tie-low
        # cell, which keeps the cells' order, but goes to the tie-high net.
        set gate_pin ""
        if {$gate ne ""} {
            set gate_pin [$gate findITerm GATE]
            lappend high $gate_pin
        }

        # Order the cells: the gate and the tie-high cell between the
        # flip-flops, then the other cells, each tie-low cell in the middle of
        # the cells whose pins it holds
        set order [list [lindex $flops 0]]
        if {$gate ne ""} {
            lappend order $gate
        }
        set tie_high [spare_tie $block $cluster sg13g2_tiehi L_HI $high]
        lappend order $tie_high {*}[lrange $flops 1 end]
        set batch {}
        set batch_cells {}
        foreach {inst pins} [concat $low [list {} {}]] {
            if {[llength $batch] && ($inst eq "" || [llength $batch] + [llength $pins] > $::spare_tie_fanout)} {
                set tie [spare_tie $block $cluster sg13g2_tielo L_LO [lsearch -all -inline -exact -not $batch $gate_pin]]
                set fresh {}
                foreach cell $batch_cells {
                    if {[lsearch -exact $order $cell] < 0} {
                        lappend fresh $cell
                    }
                }
                set middle [expr {[llength $fresh] / 2}]
                lappend order {*}[lrange $fresh 0 [expr {$middle - 1}]] $tie {*}[lrange $fresh $middle end]
                set batch {}
                set batch_cells {}
            }
            lappend batch {*}$pins
            lappend batch_cells $inst
        }

        # Lay them in rows round the site, each row back the way the last one came
        set width 0
        foreach inst $order {
            incr width [[$inst getMaster] getWidth]
        }
        set row_width [expr {int(ceil(double($width) / $::spare_rows / $site_width)) * $site_width}]
        set bottom [expr {$y - $row_height / 2 - ($::spare_rows / 2) * $row_height}]
        set rows {}
        set current {}
        set current_width 0
        foreach inst $order {
            set cell_width [[$inst getMaster] getWidth]
            if {[llength $current] && $current_width + $cell_width / 2 > $row_width
                && [llength $rows] < $::spare_rows - 1} {
                lappend rows [list $current $current_width]
                set current {}
                set current_width 0
            }
            lappend current $inst
            incr current_width $cell_width
        }
        lappend rows [list $current $current_width]
        set row_index 0
        foreach row $rows {
            lassign $row insts row_cells_width
            if {$row_index % 2} {
                set insts [lreverse $insts]
            }
            set row_y [expr {$bottom + $row_index * $row_height}]
            if {![dict exists $orients $row_y]} {
                error "spares: $cluster has no row at [microns $row_y]"
            }
            set segment ""
            foreach entry [dict get $orients $row_y] {
                lassign $entry orient row_left row_right
                set gap [expr {max($row_left - $x, $x - $row_right, 0)}]
                if {$segment eq "" || $gap < [lindex $segment 0]} {
                    set segment [list $gap {*}$entry]
                }
            }
            lassign $segment gap orient row_left row_right
            set left [expr {max($row_left, min($x - $row_cells_width / 2, $row_right - $row_cells_width))}]
            set left [expr {$row_left + ($left - $row_left) / $site_width * $site_width}]
            foreach inst $insts {
                $inst setOrient $orient
                $inst setLocation $left $row_y
                $inst setPlacementStatus FIRM
                incr left [[$inst getMaster] getWidth]
            }
            incr row_index
        }
        foreach inst $order {
            if {![string match sg13g2_sdf* [[$inst getMaster] getName]] && $inst ne $gate} {
                $inst setDoNotTouch 1
            }
        }
        incr cluster_index
    }
    global_connect
    puts "spares: $cells cells in $cluster_index clusters of $::spare_rows rows"
    return $cluster_index
}

# Hold the spares in place
# Once the chains are stitched, the clusters are legalized and kept FIRM, so
# that the later legalizations and the placement improvement leave them
# together, and the flip-flops and clock gates become dont_touch as well, so
# that no repair sizes them into their neighbours. spare_flops_free takes
# that off for the tree builder, which stops on a dont_touch sink.
proc hold_spare_cells {} {
    detailed_placement
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setPlacementStatus FIRM
            $inst setDoNotTouch 1
            incr count
        }
    }
    puts "spares: $count cells held"
}

proc spare_flops_free {free} {
    foreach inst [[ord::get_db_block] getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[string match spare_* [$inst getName]]
            && ([string match sg13g2_sdf* $master_name] || [string match sg13g2_slgcp* $master_name])} {
            $inst setDoNotTouch [expr {!$free}]
        }
    }
}
