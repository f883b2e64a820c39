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
file mkdir $::out_dir

proc start_session {} {
    set_thread_count [env_or THREADS 4]
}

# Read the technology, cells and macros at one corner
proc read_libraries {level {corner ""}} {
    if {$corner eq ""} {
        set corner $::timing_corner
    }
    set corner_tags {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
    set sram_tag [dict get $corner_tags $corner]
    set cell_tag [string map {m55C m40C} $sram_tag]

    read_lef $::platform_dir/lef/sg13g2_tech.lef
    read_lef $::platform_dir/lef/sg13g2_stdcell.lef
    foreach master [lsort -unique [list $::fifo_master $::apod_master $::delay_master]] {
        read_lef $::sram_dir/lef/$master.lef
    }
    read_liberty $::platform_dir/lib/sg13g2_stdcell_${cell_tag}.lib
    foreach master [lsort -unique [list $::fifo_master $::apod_master $::delay_master]] {
        read_liberty $::sram_dir/lib/${master}_${sram_tag}.lib
    }

    # Read the partition's abstract and timing view
    if {$level eq "rxbf_top"} {
        set part_dir [env_or PARTITION_DIR $::layout_dir/rxbf_partition]
        read_lef $part_dir/rxbf_partition.lef
        read_liberty $part_dir/rxbf_partition_${corner}.lib
    }
}

proc read_constraints {} {
    set sdc [env_or SDC ""]
    if {$sdc eq ""} {
        error "SDC is not set"
    }
    read_sdc $sdc
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
}

proc load_stage {level stage} {
    start_session
    read_libraries $level
    read_db $::out_dir/$stage.odb
    read_constraints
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

# Place, repair and legalize
proc place_design {density} {
    global_placement -timing_driven -density $density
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
    report_failing_paths -max_count 50 -file $::out_dir/place_failing.json
    puts [exec head -4 $report]
}
