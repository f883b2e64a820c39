# Flat timing across the hierarchy

source [file join [file dirname [info script]] flat_design.tcl]

set mode [env_or MODE func]
set corner [env_or CORNER slow]
set report [file join [env_or FLAT_REPORT_DIR $::flat_dir] flat_timing_${mode}_$corner.rpt]
puts "flat timing: $::flat_grade MHz grade, mode $mode, corner $corner"
read_flat_design $corner $mode
set note [estimate_note]

proc path_line {path} {
    format "%8.3f  %-12s %s -> %s" [get_property $path slack] [$path path_group] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# Pick the worst of several paths
proc worst_path {paths} {
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# Time setup and hold over the whole block
foreach {check delay} {setup max hold min} {
    set failing [find_timing_paths -path_delay $delay -slack_max 0.0 -group_path_count 1000000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint]
    set tns 0.0
    foreach path $failing {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    set heads [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    set worst [get_property [worst_path $heads] slack]
    flat_item $check [expr {$worst >= 0.0}] [format "WNS %.3f ns, TNS %.3f ns, %d failing endpoints%s" \
        $worst $tns [llength $failing] $note]
    foreach path $heads {
        puts "      worst of group [path_line $path]"
    }
}

# List the worst paths
foreach {check delay} {setup max hold min} {
    puts "flat timing: worst $check paths (slack ns, group, startpoint -> endpoint)"
    set ranked {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1] {
        lappend ranked [list [get_property $path slack] $path]
    }
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 4] {
        puts "      [path_line [lindex $entry 1]]"
    }
}

# Time the paths into and out of each partition copy
set boundary_paths {}
foreach copy [get_cells -filter "ref_name == rxbf_partition"] {
    set name [get_full_name $copy]
    foreach {side direction} {into input "out of" output} {
        set pins [get_pins -of_objects $copy -filter "direction == $direction"]
        foreach {check delay} {setup max hold min} {
            set path [worst_path [find_timing_paths -path_delay $delay -through $pins -group_path_count 1]]
            if {$path eq ""} {
                flat_item "$check $side $name" 0 "no timed path"
                continue
            }
            lappend boundary_paths $delay $path
            flat_item "$check $side $name" [expr {[get_property $path slack] >= 0.0}] [path_line $path]
            if {[$path path_group] ne "clk"} {
                set data [worst_path [find_timing_paths -path_delay $delay -through $pins -path_group clk \
                                          -group_path_count 1]]
                if {$data ne ""} {
                    puts "      worst of clk   [path_line $data]"
                }
            }
        }
    }
}

# Measure the skew between the clk and axi_aclk registers that exchange data
set pairs {}
foreach {from to} {clk axi_aclk axi_aclk clk} {
    foreach path [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
                      -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
        set launch [register_clock_pin [get_property $path startpoint]]
        set capture [register_clock_pin [get_property $path endpoint]]
        if {[llength $launch] != 1 || [llength $capture] != 1} {
            continue
        }
        set pin($from,[get_full_name $launch]) $launch
        set pin($to,[get_full_name $capture]) $capture
        dict set pairs [list $from [get_full_name $launch] $to [get_full_name $capture]] 1
    }
}
set worst_gap ""
set unclocked {}
set clk_total 0.0
set clk_pins {}
set axi_total 0.0
set axi_pins {}
foreach pair [dict keys $pairs] {
    lassign $pair from launch to capture
    foreach {clock name} [list $from $launch $to $capture] {
        if {![info exists arrival($clock,$name)]} {
            set arrival($clock,$name) [clock_arrival $pin($clock,$name) $clock]
            if {$arrival($clock,$name) eq ""} {
                lappend unclocked "$name ($clock)"
                continue
            }
            if {$clock eq "clk"} {
                set clk_total [expr {$clk_total + $arrival($clock,$name)}]
                lappend clk_pins $name
            } else {
                set axi_total [expr {$axi_total + $arrival($clock,$name)}]
                lappend axi_pins $name
            }
        }
    }
    if {$arrival($from,$launch) eq "" || $arrival($to,$capture) eq ""} {
        continue
    }
    set gap [expr {$arrival($to,$capture) - $arrival($from,$launch)}]
    if {$worst_gap eq "" || abs($gap) > abs([lindex $worst_gap 0])} {
        set worst_gap [list $gap $launch $capture]
    }
}
if {[llength $unclocked]} {
    flat_item "clock arrivals at the crossing" 0 "[llength $unclocked] registers without one, such as [lindex $unclocked 0]"
}
if {$worst_gap eq ""} {
    flat_item "clk to axi_aclk skew" 0 "no register pairs between clk and axi_aclk"
} else {
    lassign $worst_gap gap launch capture
    flat_item "clk to axi_aclk skew" [expr {abs($gap) <= 0.3}] [format \
        "worst %.3f ns over %d register pairs, limit 0.3 ns (%s -> %s)%s" $gap [dict size $pairs] $launch $capture $note]
    puts [format "      mean arrival: %d clk registers %.3f ns, %d axi_aclk registers %.3f ns" \
        [llength $clk_pins] [expr {$clk_total / [llength $clk_pins]}] \
        [llength $axi_pins] [expr {$axi_total / [llength $axi_pins]}]]
}

# Write the worst paths in full
set file [open $report w]
puts $file "Flat timing at the $::flat_grade MHz grade, mode $mode, corner $corner$note"
close $file
foreach delay {max min} {
    report_checks -path_delay $delay -group_path_count 5 -format end >> $report
    report_checks -path_delay $delay -fields {capacitance slew fanout} >> $report
}
foreach {delay path} $boundary_paths {
    if {[get_property $path slack] < 0.0} {
        report_checks -path_delay $delay -to [get_property $path endpoint] >> $report
    }
}
puts "flat timing: paths in $report"
flat_finish "flat timing $mode $corner"
