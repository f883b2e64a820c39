# Shared layout procedures

source [file join [file dirname [info script]] .. settings.tcl]

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set ::layout_dir [env_or LAYOUT_DIR build/layout]
set ::out_dir [env_or OUT $::layout_dir]
set ::common_dir [file dirname [file normalize [info script]]]
file mkdir $::out_dir

source [file join $::common_dir spares.tcl]

# Read the router's own commands
if {[info exists ::env(LAYOUT_COMMANDS)]} {
    source $::env(LAYOUT_COMMANDS)
}

proc start_session {} {
    set_thread_count [env_or THREADS 4]
}

# Read the technology, cells and macros at one corner or several
proc read_libraries {level {corners ""}} {
    if {$corners eq ""} {
        set corners $::timing_corner
    }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    set ::timing_corners $corners
    set corner_tags {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
    set masters [lsort -unique [list $::fifo_master $::apod_master $::delay_master]]

    read_lef $::platform_dir/lef/sg13g2_tech.lef
    set ::via_resistance {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "CUT"} {
            dict set ::via_resistance [$layer getName] [$layer getResistance]
        }
    }
    read_lef $::platform_dir/lef/sg13g2_stdcell.lef
    foreach master $masters {
        read_lef $::sram_dir/lef/$master.lef
    }
    set part_dir [env_or PARTITION_DIR $::layout_dir/rxbf_partition]
    if {$level eq "rxbf_top"} {
        read_lef $part_dir/rxbf_partition.lef
    }

    foreach corner $corners {
        set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        set sram_tag [dict get $corner_tags $corner]
        set cell_tag [string map {m55C m40C} $sram_tag]
        read_liberty {*}$scene $::platform_dir/lib/sg13g2_stdcell_${cell_tag}.lib
        foreach master $masters {
            read_liberty {*}$scene $::sram_dir/lib/${master}_${sram_tag}.lib
        }
        if {$level eq "rxbf_top"} {
            read_liberty {*}$scene $part_dir/rxbf_partition_${corner}.lib
        }
    }
}

proc read_constraints {} {
    set sdc [env_or SDC ""]
    if {$sdc eq ""} {
        error "SDC is not set"
    }
    read_counted_sdc $sdc
    read_layout_constraints
    source $::platform_dir/setRC.tcl

    # Put back the LEF's via resistances
    # setRC.tcl sets most cuts to a tenth of them for the estimates, in the
    # database, where the extraction reads them too: routes up to TopMetal1
    # then came out with a third of the sign-off's resistance.
    dict for {layer ohms} $::via_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    set_dont_use $::dont_use_cells
}

# Read constraints, counting the names that match nothing
# Only lookups by name count, because one by -of_objects or with -quiet may
# rightly find nothing.
proc read_counted_sdc {sdc} {
    set commands {get_ports get_pins get_cells get_nets get_clocks}
    foreach command $commands {
        rename ::$command ::counted_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [uplevel 1 [list ::counted_COMMAND {*}$args]]
            if {![llength $found] && "-quiet" ni $args && "-of_objects" ni $args} {
                lappend ::unmatched_constraints "COMMAND $args"
            }
            return $found
        }]
    }
    set ::unmatched_constraints {}
    set failed [catch {read_sdc $sdc} message options]
    foreach command $commands {
        rename ::$command {}
        rename ::counted_$command ::$command
    }
    if {$failed} {
        return -options $options $message
    }
    foreach lookup $::unmatched_constraints {
        puts "constraints: $lookup matches nothing"
    }
}

proc load_stage {level stage {corners ""}} {
    start_session
    read_libraries $level $corners
    read_db $::out_dir/$stage.odb
    read_constraints
    if {$stage in {cts route eco final}} {
        time_with_tree [expr {$stage eq "cts" ? "placement" : "extracted"}]
    }
}

# Time the clocks through the tree
# The constraints are read again with the tree in place, so that the port
# budgets count from the registers' mean clock arrival.
proc time_with_tree {parasitics} {
    set_propagated_clock [all_clocks]
    switch $parasitics {
        placement { estimate_parasitics -placement }
        extracted { extract_corner_parasitics }
    }
    set ::clock_tree_built 1
    read_counted_sdc [env_or SDC ""]
    read_layout_constraints
    set_propagated_clock [all_clocks]
}

# Read the constraints that only the layout stages hold, in the functional mode
proc read_layout_constraints {} {
    set sdc [env_or LAYOUT_SDC ""]
    if {$sdc ne "" && [string match *_func.sdc [env_or SDC ""]]} {
        read_counted_sdc $sdc
    }
}

# Extract the routed metal, then time each corner on its own copy
# The rules are nominal only. Each corner's copy has its capacitance scaled by
# the corner's factor, as the sign-off makes its max and min RC; write_spef
# still writes the nominal extraction.
proc extract_corner_parasitics {} {
    extract_parasitics -for_timing -ext_model_file $::platform_dir/$::rules_file
    close [file tempfile nominal rxbf_nominal.spef]
    write_spef $nominal
    foreach corner $::timing_corners {
        set factor [dict get $::corner_capacitance $corner]
        close [file tempfile scaled rxbf_$corner.spef]
        if {[catch {write_scaled_spef $nominal $scaled $factor} message]} {
            file delete $nominal $scaled
            error $message
        }
        set scene [expr {[llength $::timing_corners] > 1 ? [list -corner $corner] : {}}]
        read_spef {*}$scene $scaled
        file delete $scaled
        puts "parasitics: $corner, capacitance times $factor"
    }
    file delete $nominal
}

# Copy a SPEF file with its capacitance unit scaled
proc write_scaled_spef {in_file out_file factor} {
    set in [open $in_file]
    set out [open $out_file w]
    set found 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            puts $out "*C_UNIT [expr {$value * $factor}] $unit"
            set found 1
            break
        }
        puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    if {!$found} {
        error "$in_file has no C_UNIT line"
    }
}

proc save_stage {stage} {
    write_db $::out_dir/$stage.odb
    write_def $::out_dir/$stage.def
    puts "saved $::out_dir/$stage.odb and .def"
}

proc load_plan {} {
    set plan $::layout_dir/plan.tcl
    if {![file exists $plan]} {
        error "$plan is missing: run the plan stage first"
    }
    uplevel #0 [list source $plan]
}

proc um {value} {
    return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc snap {value step} {
    return [expr {round(round($value / $step) * $step * 1000.0) / 1000.0}]
}

proc snap_down {value step} {
    return [expr {round(floor($value / $step + 1e-9) * $step * 1000.0) / 1000.0}]
}

proc snap_up {value step} {
    return [expr {round(ceil($value / $step - 1e-9) * $step * 1000.0) / 1000.0}]
}

# Cut one box out of a list of rectangles
proc cut_box {rects hole} {
    lassign $hole hx0 hy0 hx1 hy1
    set kept {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
            lappend kept $rect
            continue
        }
        set low [expr {max($y0, $hy0)}]
        set high [expr {min($y1, $hy1)}]
        if {$hy0 > $y0} { lappend kept [list $x0 $y0 $x1 $hy0] }
        if {$hy1 < $y1} { lappend kept [list $x0 $hy1 $x1 $y1] }
        if {$hx0 > $x0} { lappend kept [list $x0 $low $hx0 $high] }
        if {$hx1 < $x1} { lappend kept [list $hx1 $low $x1 $high] }
    }
    return $kept
}

proc rect_area {rects} {
    set area 0.0
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
    }
    return $area
}

# Collect the signal pin boxes of the block by layer, in database units
proc signal_pin_boxes {} {
    set boxes {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# Stop where a block's pin on a net lies under or beside an obstruction of its layer
# The router enters a block's pin that lies on its track at the block's edge
# from outside, along the track, whatever the block's obstructions hold there.
# A pin that the abstract covers, or leaves less than the layer's spacing of
# room, would then be reached through metal of the block, so such an abstract
# stops the stage here.
proc check_block_pin_windows {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name to check"
    }
    set obstructions {}
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL"} {
            dict lappend obstructions [[$box getTechLayer] getName] \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # Collect the pins on a net in any instance
    set used {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getMaster] ne $master} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$iterm getNet] eq "NULL" || [$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {![dict exists $used [$mterm getName]]} {
                dict set used [$mterm getName] "[$inst getName]/[$mterm getName]"
            }
        }
    }

    # Check the room round each of their shapes
    set blocked {}
    dict for {name label} $used {
        foreach mpin [[$master findMTerm $name] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || ![dict exists $obstructions [$layer getName]]} {
                    continue
                }
                set spacing [$layer getSpacing]
                set x0 [expr {max([$box xMin] - $spacing, 0)}]
                set y0 [expr {max([$box yMin] - $spacing, 0)}]
                set x1 [expr {min([$box xMax] + $spacing, [$master getWidth])}]
                set y1 [expr {min([$box yMax] + $spacing, [$master getHeight])}]
                foreach rect [dict get $obstructions [$layer getName]] {
                    lassign $rect ox0 oy0 ox1 oy1
                    if {min($x1, $ox1) > max($x0, $ox0) && min($y1, $oy1) > max($y0, $oy0)} {
                        lappend blocked "$label on [$layer getName]"
                        break
                    }
                }
            }
        }
    }
    if {[llength $blocked]} {
        error "pin windows: [llength $blocked] of the pins of $master_name on nets lie under or within spacing of\
            an obstruction of their layer (first: [lindex $blocked 0])"
    }
    puts "pin windows: [dict size $used] pins of $master_name on nets, each with its layer's spacing clear of\
        obstructions"
}

# Obstruct one layer over the whole die, less a window round each pin
# The window reaches the layer's spacing past the pin on every side, so that
# a wire of the next level meets a pin at the edge from outside, clear of the
# obstruction, and no more of the layer is freed.
proc obstruct_around_pins {die_rect layer pins} {
    set spacing [[[ord::get_db_tech] findLayer $layer] getSpacing]
    set rects [list $die_rect]
    foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        set rects [cut_box $rects [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
            [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]]
    }
    return $rects
}

# Lay tracks on the cells' grid
# The platform's tracks miss the cells' pins, so Metal1 to Metal5 take
# 0.48 um across and 0.42 um along the rows.
proc make_layout_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Find macros by master, in index order
proc find_macros {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set numbers [regexp -all -inline {[0-9]+} [$inst getName]]
        set index [expr {[llength $numbers] ? [lindex $numbers end] : 0}]
        lappend found [list $index [$inst getName] $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -index 1 $found]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# Place and fix one macro by its corner
proc place_fixed {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [um $x] [um $y]
    set box [$inst getBBox]
    set dx [expr {[um $x] - [$box xMin]}]
    set dy [expr {[um $y] - [$box yMin]}]
    if {$dx != 0 || $dy != 0} {
        set origin [$inst getLocation]
        $inst setLocation [expr {[lindex $origin 0] + $dx}] [expr {[lindex $origin 1] + $dy}]
    }
    $inst setPlacementStatus FIRM
}

# Collect instances by name pattern
proc insts_matching {patterns} {
    set matched {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend matched $inst
                break
            }
        }
    }
    return $matched
}

# Swap flops for scan flops
proc swap_scan_flops {} {
    set twins $::scan_twins
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_en [$block findNet scan_en]
    if {$scan_en eq "NULL"} {
        error "no scan_en net to enable the scan flops"
    }

    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $twins $master_name]} {
            continue
        }
        if {[$inst isDoNotTouch]} {
            incr kept
            continue
        }
        set name [$inst getName]
        set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] "${name}__scan"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            $iterm disconnect
            [$twin findITerm $pin] connect $net
        }

        # Loop SCD back to Q until the chains are stitched, so each Q already carries its scan load
        [$twin findITerm SCE] connect $scan_en
        set q_net [[$twin findITerm Q] getNet]
        if {$q_net ne "NULL"} {
            [$twin findITerm SCD] connect $q_net
        } else {
            [$twin findITerm SCD] connect $scan_en
        }
        odb::dbInst_destroy $inst
        $twin rename $name
        incr swapped
    }
    puts "scan swap: $swapped flops replaced, $kept left (dont_touch)"
    return $swapped
}

# Sum cell and macro area, flops at scan size
proc area_of {insts} {
    set twins $::scan_twins
    set db [ord::get_db]
    set cells 0.0
    set synth 0.0
    set macros 0.0
    set count 0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
            continue
        }
        set synth [expr {$synth + $area}]
        if {[dict exists $twins [$master getName]]} {
            set twin [$db findMaster [dict get $twins [$master getName]]]
            set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
        }
        set cells [expr {$cells + $area}]
        incr count
    }
    return [dict create cells $cells synth $synth macros $macros count $count]
}

# Sort ports by bus and bit
proc sort_ports {names} {
    set keyed {}
    foreach name $names {
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
            lappend keyed [list $base $bit $name]
        } else {
            lappend keyed [list $name -1 $name]
        }
    }
    set sorted {}
    foreach entry [lsort -index 0 [lsort -integer -index 1 $keyed]] {
        lappend sorted [lindex $entry 2]
    }
    return $sorted
}

proc port_names {pattern} {
    set names {}
    foreach port [get_ports -quiet $pattern] {
        lappend names [get_full_name $port]
    }
    return [sort_ports $names]
}

# Place west pins and their east twins
proc place_paired_pins {west_names twin_map layer x_west x_east y_low y_high} {
    set east_names {}
    foreach name $west_names {
        set twin [string map $twin_map $name]
        if {[llength [get_ports -quiet $twin]]} {
            lappend east_names $twin
        }
    }
    set count [llength $west_names]
    if {$count == 0} {
        return
    }
    set track 0.42
    set step [snap_down [expr {($y_high - $y_low) / $count}] $track]
    if {$step < $::pin_min_tracks * $track} {
        error "[llength $west_names] pins do not fit between $y_low and $y_high"
    }
    set y [snap_up [expr {$y_low + $step / 2.0}] $track]
    foreach name $west_names {
        place_pin -pin_name $name -layer $layer -location [list $x_west $y] -force_to_die_boundary
        set twin [string map $twin_map $name]
        if {[lsearch -exact $east_names $twin] >= 0} {
            place_pin -pin_name $twin -layer $layer -location [list $x_east $y] -force_to_die_boundary
        }
        set y [expr {$y + $step}]
    }
}

# Keep routing room on each layer
# The placer reads the same reserve, so it spreads cells where the routes
# would exceed it.
proc set_layer_adjustments {adjustments} {
    foreach {layer adjustment} $adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# Place, repair and legalize
proc place_design {density {options {}}} {
    set split_ties [expr {"split_ties" in $options}]
    # Lay the spares first, so that the placement spreads round them and the chains take in their flops
    insert_spare_cells clk
    global_placement -timing_driven -routability_driven -routability_target_rc_metric 0.9 -density $density
    stitch_scan_chains
    hold_spare_cells

    # Give each tied pin its own tie cell beside it
    # Otherwise one tie cell can feed registers far apart through a chain of
    # repair buffers, whose slew the repairs leave alone on a constant net.
    if {$split_ties} {
        # The timing-driven placement may already have buffered a tie net: take
        # those buffers out first, so that each register gets its own tie cell
        set tie_buffers {}
        set nets {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match sg13g2_tie* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        lappend nets [$iterm getNet]
                    }
                }
            }
        }
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    lappend tie_buffers [$inst getName]
                    lappend nets [[$inst findITerm X] getNet]
                }
            }
        }
        if {[llength $tie_buffers]} {
            remove_buffers {*}$tie_buffers
        }
        puts "tie nets: [llength $tie_buffers] buffers taken out"
        foreach port {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO} {
            repair_tie_fanout $port -separation 1.0
        }
    }

    # Buffer the ports
    # A register or a long wire behind a port leaves its timing to the level
    # above, whose repairs then put buffers wherever it has rows.
    buffer_ports
    if {"keep_port_buffers" in $options} {
        # Keep each port's buffer through the repairs, which otherwise take out
        # the one on a port whose path is short of setup (adc_valid at the top)
        set kept {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set net [$bterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    lappend kept [$inst getName]
                }
            }
        }
        if {[llength $kept]} {
            set_dont_touch [get_cells $kept]
        }
        puts "port buffers: [llength $kept] kept through the repairs"
    }
    estimate_parasitics -placement
    repair_design
    detailed_placement
    improve_placement

    # Repair the limits again after the annealer's moves, then setup
    estimate_parasitics -placement
    repair_design
    detailed_placement
    if {$::place_repair_timing} {
        estimate_parasitics -placement
        repair_timing -setup
        detailed_placement
    }
    check_placement
    estimate_parasitics -placement
    report_design_area
    report_worst_slack -max
    report_tns
}

# Report setup timing and worst paths
proc report_placed_timing {level} {
    estimate_parasitics -placement
    set worst [sta::worst_slack_cmd max]
    set wns [expr {min(0.0, $worst)}]
    set tns [sta::total_negative_slack_cmd max]
    set report $::out_dir/place_timing.rpt
    set file [open $report w]
    puts $file "$level at placement, corner $::timing_corner"
    puts $file "worst slack [sta::format_time $worst 3] ns"
    puts $file "wns [sta::format_time $wns 3] ns (target $::wns_target_placed)"
    puts $file "tns [sta::format_time $tns 3] ns"
    puts $file ""
    puts $file [format "%8s  %-8s  %s" slack group "startpoint -> endpoint"]
    foreach path [find_timing_paths -path_delay max -group_path_count 30 -sort_by_slack] {
        puts $file [format "%8s  %-8s  %s -> %s" [sta::format_time [$path slack] 3] \
            [string map {" " _} [$path path_group]] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    }
    puts $file ""
    close $file
    report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    write_failing_paths 50 $::out_dir/place_failing.json
    puts [exec head -4 $report]
}

# Stitch the scan chains by location
# The chains are stitched once a first global placement stands. Until the
# stitching script is there, SCD stays looped to Q and scan_out tied low.
proc stitch_scan_chains {} {
    set script [file join $::common_dir scan_stitch.tcl]
    if {![file exists $script]} {
        puts "scan stitch: $script is not there yet, the chains stay open"
        return
    }
    uplevel #0 [list source $script]
}

# Measure a clock's rising edge at a pin, midway between early and late
# It is empty where the pin carries the clock inverted or not at all.
proc clock_rise_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    foreach line [split $text \n] {
        if {[regexp "^\\($clock \\^\\) r (\\S+):(\\S+) f" $line -> early late] && $early ne "---"} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    return ""
}

# Tell whether a clock net comes from the root through buffers and inverters alone
proc ungated_clock_net {net root_name} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[$net getName] eq $root_name} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} {
            return 0
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# Hang macros' clock pins on the tree, ahead of the registers
# Each pin goes on the tree net nearest to the wanted arrival, among the
# ungated nets within reach that drive fewer than the fanout limit. The
# arrival is measured after each try, and the closest try is kept. Where
# references names a macro's own register clock pins, its lead counts from
# their mean arrival, else from the mean of all registers. With isolate set,
# a buffer beside the net's driver takes the pin and its wire, so that the
# tree net sees one buffer's input only. A root net other than the clock
# port's keeps the pins on the tree below it.
proc hang_clock_pins {insts pin_name clock offset window reach {references {}} {isolate 0} {root ""}} {
    set corner $::timing_corner
    set level_mean [mean_clock_arrival $clock $corner]
    set block [ord::get_db_block]
    if {$root eq ""} {
        set root [[[$block findBTerm $clock] getNet] getName]
    }
    puts [format "clock pins: mean register arrival %.3f ns at %s" $level_mean $corner]

    foreach inst $insts {
        set mean $level_mean
        if {[dict exists $references [$inst getName]]} {
            set arrivals {}
            foreach reference [dict get $references [$inst getName]] {
                set arrival [clock_rise_arrival [get_pins $reference] $clock $corner]
                if {$arrival eq ""} {
                    error "clock pins: no $clock arrival at $reference"
                }
                lappend arrivals $arrival
            }
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        }
        set target [expr {$mean - $offset}]
        set iterm [$inst findITerm $pin_name]
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set pin [get_pins "[$inst getName]/$pin_name"]

        # Rank the tree nets within reach
        set ranked {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > $::cts_cluster_size} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set driver_box [$driver getBBox]
            set distance [microns [expr {abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $pin_x) \
                + abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $pin_y)}]]
            if {$distance > $reach || ![ungated_clock_net $net $root]} {
                continue
            }
            set arrival [clock_rise_arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] \
                $clock $corner]
            if {$arrival eq ""} {
                continue
            }
            lappend ranked [list [expr {abs($arrival - $target)}] [$net getName] $net $arrival]
        }
        if {![llength $ranked]} {
            error "no tree net within $reach um of [$inst getName]/$pin_name"
        }

        # Rank an isolated pin's nets again by where the pin lands behind its buffer and wire, as the nearest
        # net in time shows it
        if {$isolate} {
            set first [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
            $iterm connect [lindex $first 2]
            set tap [isolate_clock_pin $pin [lindex $first 2]]
            estimate_parasitics -placement
            set extra [expr {[clock_rise_arrival $pin $clock $corner] - [lindex $first 3]}]
            remove_buffers $tap
            $iterm disconnect
            set ranked [lmap entry $ranked {
                lreplace $entry 0 0 [expr {abs([lindex $entry 3] + $extra - $target)}]
            }]
        }

        # Try the nearest in time and keep the closest. Routing moved leads by up to 0.06 ns from this estimate, so
        # landing anywhere in the window is not enough: stop early only within a fifth of it.
        set best {}
        foreach entry [lrange [lsort -real -index 0 [lsort -index 1 $ranked]] 0 9] {
            set net [lindex $entry 2]
            $iterm connect $net
            set tap [expr {$isolate ? [isolate_clock_pin $pin $net] : ""}]
            estimate_parasitics -placement
            set arrival [clock_rise_arrival $pin $clock $corner]
            set miss [expr {abs($arrival - $target)}]
            if {$best eq "" || $miss < [lindex $best 0]} {
                set best [list $miss $net $arrival]
            }
            if {$tap ne ""} {
                remove_buffers $tap
            }
            $iterm disconnect
            if {$miss <= $window / 5.0} {
                break
            }
        }
        lassign $best miss net arrival
        $iterm connect $net
        if {$isolate} {
            isolate_clock_pin $pin $net
            estimate_parasitics -placement
        }

        # A pin still early by more than a fifth of the window gets a trim buffer beside it, kept only if it lands
        # closer; there may be no tree net at the wanted arrival within reach
        set how "on [$net getName]"
        if {$target - $arrival > $window / 5.0} {
            set trim [insert_buffer -buffer_cell $::clock_trim_cell -load_pins [list $pin] \
                -location [list [microns $pin_x] [microns $pin_y]] -buffer_name sram_clock_trim \
                -net_name sram_clock_trim]
            estimate_parasitics -placement
            set trimmed [clock_rise_arrival $pin $clock $corner]
            set trim_name [get_full_name $trim]
            if {$trim_name eq ""} {
                error "clock pins: no name for the trim buffer of [$inst getName]/$pin_name"
            }
            if {abs($trimmed - $target) < $miss} {
                set arrival $trimmed
                set how "on [$net getName] through $trim_name"
            } else {
                remove_buffers $trim_name
                estimate_parasitics -placement
            }
        }
        puts [format "clock pins: %s/%s %s, %.3f ns, %.3f ns ahead of the registers" \
            [$inst getName] $pin_name $how $arrival [expr {$mean - $arrival}]]
    }
    estimate_parasitics -placement
}

# Put a buffer beside a clock net's driver ahead of one of its pins
proc isolate_clock_pin {pin net} {
    set box [[$net getFirstOutput] getBBox]
    return [get_full_name [insert_buffer -buffer_cell $::clock_isolate_cell -load_pins [list $pin] \
        -location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [microns [expr {([$box yMin] + [$box yMax]) / 2}]]] -buffer_name clock_pin_tap -net_name clock_pin_tap]]
}

# Find the clk registers that exchange data with axi_aclk
# Both clocks come from one source with their edges aligned. Each axi_aclk
# register meets the earliest and the latest of these, so the axi_aclk tree
# aims at their middle rather than at their mean.
proc exchange_registers {} {
    set exchange {}
    # Take every path to each endpoint, or a register that launches only
    # second-worst paths is left out of the middle
    foreach path [concat [find_timing_paths -from [get_clocks axi_aclk] -to [get_clocks clk] -group_path_count 100000 \
                             -endpoint_path_count 1000 -unique_paths_to_endpoint] \
                      [find_timing_paths -from [get_clocks clk] -to [get_clocks axi_aclk] -group_path_count 100000 \
                           -endpoint_path_count 1000 -unique_paths_to_endpoint]] {
        foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
            set cell [get_cells -of_objects $point]
            set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
            if {[llength $clock_pin] && [clock_rise_arrival $clock_pin clk $::timing_corner] ne ""} {
                lappend exchange [get_full_name $clock_pin]
            }
        }
    }
    return [lsort -unique $exchange]
}

proc exchange_middle {pins corner} {
    set arrivals {}
    foreach pin $pins {
        lappend arrivals [clock_rise_arrival [get_pins $pin] clk $corner]
    }
    set arrivals [lsort -real $arrivals]
    return [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2.0}]
}

# Repair after the clock tree, then save and report the stage
proc finish_cts {level} {
    estimate_parasitics -placement
    repair_design
    repair_timing -setup -setup_margin [dict get $::setup_margin $level]
    repair_timing -hold -hold_margin $::hold_margin
    detailed_placement
    check_placement

    save_stage cts

    # Report timing and the clock arrivals
    estimate_parasitics -placement
    write_stage_checks $level cts
}

# Route a level: global routes with the level's adjustments, repairs on them,
# antennas, detailed routes and fill; then save and report the stage
proc route_level {level adjustments {on_global_routes ""}} {
    set report $::out_dir/route_congestion.rpt
    set drc_report $::out_dir/route_drc.rpt
    set_layer_adjustments $adjustments
    global_route -allow_congestion -congestion_report_file $report
    if {$on_global_routes ne ""} {
        uplevel #0 $on_global_routes
    }

    # Repair timing on the global routes
    estimate_parasitics -global_routing
    repair_design
    repair_timing -setup -setup_margin [dict get $::setup_margin $level]
    repair_timing -hold -hold_margin $::hold_margin
    detailed_placement
    global_route -allow_congestion -congestion_report_file $report
    estimate_parasitics -global_routing
    judge_global_route [write_stage_checks $level global [global_route_overflow $report]]

    # Repair antennas
    repair_antennas $::antenna_cell -ratio_margin $::antenna_margin

    # Route in detail, then take out the obstructions laid over blocks
    detailed_route -output_drc $drc_report -verbose 1
    release_block_obstructions

    # Fill the rows
    filler_placement $::fill_cells
    global_connect

    save_stage route

    # Report the routed block
    time_with_tree extracted
    write_stage_checks $level route [routed_checks $drc_report]
}

# Repair the last violations on the routed database
# The fill is taken out and laid again around the repair, so that a later
# change goes through this stage on the same terms. Extraction reads hold at
# the SRAM inputs about 0.03 ns below the global routes' estimate, so the
# margin is restored here, on the corners' own extraction.
proc eco_level {level adjustments} {
    set drc_report $::out_dir/eco_drc.rpt
    file delete $drc_report
    set_layer_adjustments $adjustments
    set before [layout_snapshot]

    remove_fillers
    repair_on_routes $::eco_hold_margin $::platform_dir/$::rules_file $drc_report

    filler_placement $::fill_cells
    global_connect

    # Check the rules where the repair routed nothing
    if {![file exists $drc_report]} {
        drt::check_drc -output_file $drc_report -fixed_pairs off
    }

    save_stage eco
    write_eco_report $level $before [layout_snapshot]

    # Report the repaired block
    time_with_tree extracted
    write_stage_checks $level eco [routed_checks $drc_report]
}

# Record every cell's master and place, and every net's wiring, fill left out
proc layout_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $::fill_cells} {
            continue
        }
        dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set nets [$net getName] {}
        } else {
            set box [$wire getBBox]
            dict set nets [$net getName] [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] \
                [$box xMax] [$box yMax]]
        }
    }
    return [dict create cells $cells nets $nets]
}

# Write the cells added, removed, resized and moved, and the nets rerouted
proc write_eco_report {level before after} {
    set changes {added {} removed {} resized {} moved {} rerouted {} new_nets {}}
    set old_cells [dict get $before cells]
    set new_cells [dict get $after cells]
    dict for {name cell} $new_cells {
        if {![dict exists $old_cells $name]} {
            dict lappend changes added "$name [lindex $cell 0]"
            continue
        }
        set old [dict get $old_cells $name]
        if {[lindex $old 0] ne [lindex $cell 0]} {
            dict lappend changes resized "$name [lindex $old 0] -> [lindex $cell 0]"
        }
        if {[lrange $old 1 end] ne [lrange $cell 1 end]} {
            dict lappend changes moved [format "%s %.3f %.3f -> %.3f %.3f" $name [microns [lindex $old 1]] \
                [microns [lindex $old 2]] [microns [lindex $cell 1]] [microns [lindex $cell 2]]]
        }
    }
    dict for {name cell} $old_cells {
        if {![dict exists $new_cells $name]} {
            dict lappend changes removed "$name [lindex $cell 0]"
        }
    }
    set old_nets [dict get $before nets]
    dict for {name wire} [dict get $after nets] {
        if {![dict exists $old_nets $name]} {
            dict lappend changes new_nets $name
        } elseif {[dict get $old_nets $name] ne $wire} {
            dict lappend changes rerouted $name
        }
    }

    set file [open $::out_dir/eco_changes.rpt w]
    puts $file "$level: changes of the ECO stage, from route.odb to eco.odb (fill left out)"
    foreach {kind label} {added "cells added" removed "cells removed" resized "cells resized" moved "cells moved"
                          rerouted "nets rerouted" new_nets "nets added"} {
        puts $file [format "%-16s %d" $label [llength [dict get $changes $kind]]]
    }
    foreach kind {added removed resized moved rerouted new_nets} {
        puts $file ""
        puts $file "$kind:"
        foreach line [dict get $changes $kind] {
            puts $file "  $line"
        }
    }
    close $file
    puts [exec head -7 $::out_dir/eco_changes.rpt]
}

# Worst slack, total negative slack and failing endpoints at one corner
proc corner_slack {delay corner} {
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0.0] {
        set slack [get_property $path slack]
        set total [expr {$total + $slack}]
        incr failing
    }
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [list [format %.3f $worst] [format %.3f $total] $failing]
}

# List endpoints without a setup check
# The timer's own list also holds pins whose hold check alone is cut, such as
# the scan enables under a bounded delay, and inputs that drive nothing yet
# (scan_in before stitching). Neither counts here.
proc unconstrained_endpoints {} {
    with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
    set found {}
    foreach line [split $text \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set port [get_ports -quiet $name]
        if {[llength $port]} {
            if {[get_property $port direction] eq "input"} {
                continue
            }
            set endpoint $port
        } else {
            set endpoint [get_pins -quiet $name]
        }
        if {![llength $endpoint] || ![llength [find_timing_paths -to $endpoint -path_delay max]]} {
            lappend found $name
        }
    }
    foreach name [lrange $found 0 19] {
        puts "unconstrained: $name"
    }
    return $found
}

# Count macros that are loose, off the grid, outside the core or overlapping
proc illegal_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [um 0.005]
    set macros {}
    set illegal {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set box [$inst getBBox]
        lassign [$inst getLocation] x y
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} || $x % $grid || $y % $grid
            || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend illegal [$inst getName]
            continue
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend illegal [$inst getName]
                break
            }
        }
    }
    return $illegal
}

# Count supply pins of instances that no net reaches
proc open_supply_pins {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                continue
            }
            set iterm [$inst findITerm [$mterm getName]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[$mterm getName]"
            }
        }
    }
    return $open
}

# Count signal nets with two or more pins and no wire
proc unrouted_nets {} {
    set open {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            lappend open [$net getName]
        }
    }
    return $open
}

# Write the stage's timing and checks
# STAGE_checks.rpt holds one item a line, name and value, for the gate in
# CI; STAGE_timing.rpt holds the worst paths and the clock arrivals.
proc write_stage_checks {level stage {more {}}} {
    set items [dict create level $level stage $stage]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        lassign [corner_slack max $corner] worst total failing
        dict set items setup_slack/$corner $worst
        dict set items setup_tns/$corner $total
        dict set items setup_failing/$corner $failing
        lassign [corner_slack min $corner] worst total failing
        dict set items hold_slack/$corner $worst
        dict set items hold_tns/$corner $total
        dict set items hold_failing/$corner $failing
    }

    # Report hold into the macros
    set macro_inputs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macro_inputs {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
        }
    }
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set worst ""
        if {[llength $macro_inputs]} {
            foreach path [find_timing_paths -path_delay min -scenes $corner -to $macro_inputs -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
        }
        if {$worst ne ""} {
            dict set items macro_hold_slack/$corner [format %.3f $worst]
        }
    }

    # Report the registers' mean clock arrivals
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach scene [sta::scenes] {
            set corner [$scene name]
            dict set items clock_mean/$name/$corner [format %.3f [mean_clock_arrival $name $corner]]
        }
    }

    # Report the macros' clock arrivals against the registers' mean
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin_name {A_CLK clk} {
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin [get_pins "[$inst getName]/$pin_name"]
            set master_name [[$inst getMaster] getName]
            set part_dir [env_or PARTITION_DIR $::layout_dir/rxbf_partition]
            foreach scene [sta::scenes] {
                set corner [$scene name]
                set arrival [clock_rise_arrival $pin clk $corner]
                if {$arrival ne "" && $master_name eq "rxbf_partition"} {
                    set arrival [expr {$arrival + [block_clock_insertion $part_dir/rxbf_partition_$corner.lib \
                        [get_property $pin slew_max_rise]]}]
                }
                if {$arrival ne ""} {
                    set ahead [expr {[dict get $items clock_mean/clk/$corner] - $arrival}]
                    dict set items macro_clock_ahead/[string map {\\ ""} [$inst getName]]/$corner [format %.3f $ahead]
                }
            }
        }
    }

    # Check constraints, placement and supplies
    dict set items unconstrained_endpoints [llength [unconstrained_endpoints]]
    dict set items unmatched_constraints [llength $::unmatched_constraints]
    dict set items illegal_macros [llength [illegal_macros]]
    dict set items open_supply_pins [llength [open_supply_pins]]
    set placement_faults 0
    if {[catch {check_placement} message]} {
        puts "check_placement: $message"
        set placement_faults 1
    }
    dict set items placement_faults $placement_faults
    foreach net_name {VDD VSS} {
        set faults 0
        if {[catch {check_power_grid -net $net_name} message]} {
            puts "check_power_grid $net_name: $message"
            set faults 1
        }
        dict set items grid_faults/$net_name $faults
    }
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![string match *fill* [$master getName]]} {
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    dict set items cell_area [format %.0f $area]
    dict set items cell_count [llength [[ord::get_db_block] getInsts]]
    set items [dict merge $items $more]

    set file [open $::out_dir/${stage}_checks.rpt w]
    dict for {name value} $items {
        puts $file [format "%-32s %s" $name $value]
    }
    close $file
    puts [exec cat $::out_dir/${stage}_checks.rpt]

    # Report the worst paths at each corner
    set report $::out_dir/${stage}_timing.rpt
    set file [open $report w]
    puts $file "$level after $stage"
    close $file
    foreach scene [sta::scenes] {
        set corner [$scene name]
        report_checks -path_delay max -scenes $corner -group_path_count 3 -format end >> $report
        report_checks -path_delay min -scenes $corner -group_path_count 3 -format end >> $report
        report_checks -path_delay max -scenes $corner -fields {fanout capacitance slew} >> $report
        report_checks -path_delay min -scenes $corner -fields {fanout capacitance slew} >> $report
    }
    report_clock_latency >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    write_failing_paths 50 $::out_dir/${stage}_failing.json
    return $items
}

# Count the last global route's overflow from its congestion report
proc global_route_overflow {report} {
    set edges 0
    set tracks 0
    if {[file exists $report]} {
        set file [open $report]
        foreach {all capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $file]] {
            if {$usage > $capacity} {
                incr edges
                incr tracks [expr {$usage - $capacity}]
            }
        }
        close $file
    }
    return [dict create overflow_gcells $edges overflow_tracks $tracks]
}

# Count violations in a router's report
proc report_violations {report} {
    if {![file exists $report]} {
        error "$report is missing"
    }
    set file [open $report]
    set count [llength [regexp -all -inline -line {^violation type} [read $file]]]
    close $file
    return $count
}

# Check a routed block
proc routed_checks {drc_report} {
    set unrouted [unrouted_nets]
    foreach name [lrange $unrouted 0 19] {
        puts "unrouted: $name"
    }
    return [dict create \
        drc_violations [report_violations $drc_report] \
        unrouted_nets [llength $unrouted] \
        wiring_faults [count_wiring_faults] \
        antenna_violations [check_antennas -report_file $::out_dir/route_antennas.rpt]]
}

# Read the clock insertion delay inside a hardened block from its timing view
# It is the view's latest clock tree path at the given slew.
proc block_clock_insertion {lib_file slew} {
    set file [open $lib_file]
    set text [read $file]
    close $file
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text \
              -> template values]} {
        error "no clock tree path in $lib_file"
    }
    set start [string first "lu_table_template($template)" $text]
    regexp -start $start {index_1\("([^"]+)"\)} $text -> index
    set index [split $index ,]
    set values [split $values ,]
    for {set k 1} {$k < [llength $index]} {incr k} {
        if {$slew <= [lindex $index $k] || $k == [llength $index] - 1} {
            set x0 [lindex $index [expr {$k - 1}]]
            set x1 [lindex $index $k]
            set y0 [lindex $values [expr {$k - 1}]]
            set y1 [lindex $values $k]
            return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        }
    }
}

# Stop before detailed routing where the global route is far off
proc judge_global_route {checks} {
    set worst [expr {min([dict get $checks setup_slack/slow], [dict get $checks hold_slack/fast])}]
    set overflow [dict get $checks overflow_gcells]
    if {$overflow > $::route_overflow_limit || $worst < $::route_slack_floor} {
        error "global route: $overflow gcells over capacity, worst slack $worst ns; stopping before detailed routing"
    }
}
