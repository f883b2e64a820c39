# Spare cells

# Pick the cluster sites from the rows
# Points along the rows, outside the macros, stand for every place where a
# cell can land, now or in a later repair. A site is the point nearest each
# node of a square grid, and each point still out of reach then gets a site of
# its own, so that the spares reach the whole of the rows and none lies on a
# partition or an SRAM.
proc spare_sites {pitch reach} {
    set block [ord::get_db_block]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set step [um 20]
    set points {}
    set row_index 0
    foreach row [$block getRows] {
        if {[incr row_index] % 5} {
            continue
        }
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
            set inside 0
            foreach macro $macros {
                lassign $macro x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                lappend points [list $x $y]
            }
        }
    }
    if {![llength $points]} {
        error "spares: no row to spread them over"
    }

    set core [$block getCoreArea]
    set sites {}
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
            set best ""
            set best_distance [expr {double($reach)}]
            foreach point $points {
                lassign $point px py
                set distance [expr {hypot($px - $x, $py - $y)}]
                if {$distance < $best_distance} {
                    set best $point
                    set best_distance $distance
                }
            }
            if {$best ne ""} {
                lappend sites $best
            }
        }
    }
    set from_grid [llength $sites]

    # Add a site at each point still out of reach
    foreach point [lsort -integer -index 1 [lsort -integer -index 0 $points]] {
        lassign $point px py
        set covered 0
        foreach site $sites {
            lassign $site sx sy
            if {hypot($px - $sx, $py - $sy) <= $reach} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend sites $point
        }
    }
    puts "spares: [llength $sites] clusters over [llength $points] row points, $from_grid from the grid"
    return $sites
}

# Tie a group of input pins to a new tie cell
proc spare_tie {block cluster x y master_name pin_name iterms} {
    set db [ord::get_db]
    set index [incr ::spare_tie_count($cluster)]
    set tie [odb::dbInst_create $block [$db findMaster $master_name] "${cluster}_tie$index"]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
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
# on the level's clock, with the scan enable, so that the clock tree and the
# scan chains take them in like any other register; their data pins are tied
# low and their resets high. The gates and tie cells are dont_touch, so that
# the repairs neither size nor remove them. The flip-flops stay free, because
# the tree builder stops on a dont_touch sink.
proc insert_spare_cells {clock_name} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set clock_net [$block findNet $clock_name]
    set scan_en [$block findNet scan_en]
    if {$clock_net eq "NULL" || $scan_en eq "NULL"} {
        error "spares: no $clock_name or scan_en net"
    }

    set sites [spare_sites [um $::spare_pitch] [um $::spare_plan_reach]]
    set site_width [um $::site_width]
    set cluster_index 0
    set cells 0
    foreach site $sites {
        lassign $site x y
        set cluster "spare_$cluster_index"
        set ::spare_tie_count($cluster) -1
        set low {}
        set high {}
        set members {}

        # Create the members in a line centred on the site
        set width 0
        foreach {master_name count} $::spare_cells {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares: no master $master_name"
            }
            set width [expr {$width + $count * [$master getWidth]}]
        }
        set left [expr {$x - $width / 2}]
        foreach {master_name count} $::spare_cells {
            set master [$db findMaster $master_name]
            set kind [string map {sg13g2_ ""} $master_name]
            for {set i 0} {$i < $count} {incr i} {
                set inst [odb::dbInst_create $block $master "${cluster}_${kind}_$i"]
                $inst setLocation [expr {$left / $site_width * $site_width}] $y
                $inst setPlacementStatus PLACED
                set left [expr {$left + [$master getWidth]}]
                lappend members $inst
                incr cells
            }
        }

        # Connect each member
        set groups {}
        foreach inst $members {
            set is_flop [string match sg13g2_sdf* [[$inst getMaster] getName]]
            set pins {}
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set pin [[$iterm getMTerm] getName]
                if {$is_flop} {
                    switch $pin {
                        CLK { $iterm connect $clock_net }
                        SCE { $iterm connect $scan_en }
                        RESET_B { lappend high $iterm }
                        SCD { }
                        default { lappend pins $iterm }
                    }
                } else {
                    lappend pins $iterm
                }
            }
            if {$is_flop} {
                set q_net [odb::dbNet_create $block "[$inst getName]_q"]
                [$inst findITerm Q] connect $q_net
                [$inst findITerm SCD] connect $q_net
            }
            lappend groups $pins
        }

        # Tie the inputs low, a few gates to each tie cell within its fanout limit
        set batch {}
        foreach pins $groups {
            if {[llength $batch] + [llength $pins] > $::spare_tie_fanout} {
                spare_tie $block $cluster $x $y sg13g2_tielo L_LO $batch
                set batch {}
            }
            lappend batch {*}$pins
        }
        if {[llength $batch]} {
            spare_tie $block $cluster $x $y sg13g2_tielo L_LO $batch
        }
        spare_tie $block $cluster $x $y sg13g2_tiehi L_HI $high
        foreach inst $members {
            if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 1
            }
        }
        incr cluster_index
    }
    global_connect
    puts "spares: $cells cells in $cluster_index clusters"
    return $cluster_index
}

# Hold the spares in place
# Once the chains are stitched, the clusters are legalized and set FIRM, so
# that the later legalizations and the placement improvement leave them
# together, and the flip-flops become dont_touch as well, so that no repair
# sizes them into their neighbours. spare_flops_free takes that off for the
# tree builder, which stops on a dont_touch sink.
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
        if {[string match spare_* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch [expr {!$free}]
        }
    }
}
