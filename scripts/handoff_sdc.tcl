# Hand-off constraints of one mode

source [file join [file dirname [info script]] .. flow common setup.tcl]
set level [env_or LEVEL ""]
set mode [env_or MODE ""]
set sdc_file [env_or HANDOFF_SDC ""]
set slack_file [env_or SLACK_FILE ""]
if {$level eq "" || $mode eq "" || $sdc_file eq "" || $slack_file eq ""} {
    error "set LEVEL, MODE, HANDOFF_SDC and SLACK_FILE"
}
set ::env(SDC) constraints/${level}_$mode.sdc

# Take the speed grade of the file, 150 or 165, or none where it serves both grades
set grade [env_or GRADE ""]
if {$grade ni {"" 150 165}} {
    error "GRADE is '$grade', a grade is 150 or 165, or empty for a file that serves both"
}
if {$grade ne ""} {
    set ::env(RXBF_GRADE) $grade
}
set corners {slow typ fast}
source [file join [file dirname [info script]] handoff_ports.tcl]

# Record each constraint as the project's files set it
# read_sdc evaluates the named file a command at a time, so a command of that
# file is found by its text; a command of a sourced file carries its line.
set recorded {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_clock_sense set_sense set_driving_cell set_drive set_load
    set_input_transition set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay
    set_false_path set_multicycle_path set_case_analysis set_disable_timing set_max_transition
    set_max_capacitance set_max_fanout set_logic_zero set_logic_one set_logic_dc
}
set ::constraint_calls {}
set ::sdc_texts {}
set ::sdc_cursor 0
foreach command $recorded {
    rename ::$command ::handoff_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set site [constraint_site]
        if {$site ne ""} {
            lappend ::constraint_calls [list COMMAND $site $args]
        }
        uplevel 1 [list ::handoff_COMMAND {*}$args]
    }]
}
rename ::read_sdc ::handoff_read_sdc
proc ::read_sdc {args} {
    set ::constraint_calls {}
    set ::read_file [file normalize [lindex $args end]]
    set ::sdc_cursor 0
    uplevel 1 [list ::handoff_read_sdc {*}$args]
}

proc file_text {path} {
    if {![dict exists $::sdc_texts $path]} {
        set handle [open $path]
        dict set ::sdc_texts $path [read $handle]
        close $handle
    }
    return [dict get $::sdc_texts $path]
}

# Find the file and line of the constraint being set
# A constraint that a procedure sets, such as the sign-off's arrival procedure's clock
# settings, or that a file outside constraints/ sets, is not recorded.
proc constraint_site {} {
    set constraints_dir [file normalize constraints]
    for {set level [expr {[info frame] - 2}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        switch [dict get $frame type] {
            proc {
                return ""
            }
            source {
                set path [file normalize [dict get $frame file]]
                if {[file dirname $path] ne $constraints_dir} {
                    return ""
                }
                return [list $path [dict get $frame line]]
            }
            eval {
                set text [file_text $::read_file]
                set at [string first [dict get $frame cmd] $text $::sdc_cursor]
                if {$at < 0} {
                    error "no line of $::read_file reads [dict get $frame cmd]"
                }
                set ::sdc_cursor [expr {$at + 1}]
                set line [expr {[regexp -all \n [string range $text 0 $at]] + 1}]
                return [list $::read_file $line]
            }
        }
    }
    return ""
}

# Read the comment block that a constraint stands under
# It is the run of comment lines above the constraint's group, which ends at
# a blank line.
proc comment_block {path line} {
    set lines [split [file_text $path] \n]
    set found {}
    for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
        set text [string trim [lindex $lines $index]]
        if {$text eq ""} {
            break
        }
        if {[string index $text 0] eq "#"} {
            set found [linsert $found 0 $text]
        } elseif {[llength $found]} {
            break
        }
    }
    return $found
}

# Name a list of design objects as the SDC would select them
proc object_words {objects} {
    set kinds {}
    foreach object $objects {
        if {![regexp {^_[0-9a-f]+_p_(\w+)$} $object -> kind]} {
            return ""
        }
        dict lappend kinds $kind $object
    }
    set words {}
    dict for {kind members} $kinds {
        switch $kind {
            Port {
                set names [lmap port $members {get_full_name $port}]
                set inputs [lmap port [all_inputs] {get_full_name $port}]
                set outputs [lmap port [all_outputs] {get_full_name $port}]
                if {[lsort $names] eq [lsort $inputs]} {
                    lappend words {[all_inputs]}
                } elseif {[lsort $names] eq [lsort $outputs]} {
                    lappend words {[all_outputs]}
                } else {
                    lappend words "\[get_ports [braced [bus_patterns $names]]\]"
                }
            }
            Pin { lappend words "\[get_pins [braced [lmap pin $members {get_full_name $pin}]]\]" }
            Clock { lappend words "\[get_clocks [braced [lmap clock $members {get_name $clock}]]\]" }
            Instance { lappend words "\[get_cells [braced [lmap cell $members {get_full_name $cell}]]\]" }
            Net { lappend words "\[get_nets [braced [lmap net $members {get_full_name $net}]]\]" }
            default { error "no SDC name for a $kind" }
        }
    }
    return [join $words " "]
}

# Brace a list of names, which hold brackets and dollars but no braces
proc braced {names} {
    foreach name $names {
        if {[regexp {[{}\\\s]} $name]} {
            error "$name can't be written between braces"
        }
    }
    return "\{[join $names " "]\}"
}

# Shorten whole buses to a pattern
proc bus_patterns {names} {
    set bits {}
    set singles {}
    foreach name $names {
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
            dict lappend bits $base $bit
        } else {
            lappend singles $name
        }
    }
    set patterns {}
    dict for {base members} $bits {
        set width [llength [get_ports -quiet "$base\[*\]"]]
        if {$width == [llength $members]} {
            lappend patterns "$base\[*\]"
        } else {
            foreach bit [lsort -integer $members] {
                lappend patterns "$base\[$bit\]"
            }
        }
    }
    return [concat $patterns $singles]
}

proc command_text {command words} {
    set text $command
    foreach word $words {
        set objects [object_words $word]
        if {$objects ne ""} {
            append text " $objects"
        } elseif {[string is double -strict $word] || [regexp {^-?[A-Za-z_][\w.]*$} $word]} {
            append text " $word"
        } else {
            append text " [list $word]"
        }
    }
    return $text
}

# Record the grade each time the constraints read the grade file
set ::grades_read {}
rename ::source ::handoff_source
proc ::source {args} {
    set result [uplevel 1 [list ::handoff_source {*}$args]]
    if {[file tail [lindex $args end]] eq "rxbf_grade.tcl"} {
        lappend ::grades_read [uplevel 1 {set rxbf_grade}]
    }
    return $result
}

# Time the final layout at every corner with the project's constraints
load_stage $level final $corners
rename ::source {}
rename ::handoff_source ::source
if {![llength $::constraint_calls]} {
    error "no constraints were recorded from $::env(SDC)"
}

# Check the grade against what the constraints read
# Constraints that read the grade need a file for each grade, and a file for one grade must hold that grade.
set grades_read [lsort -unique $::grades_read]
if {$grade eq "" && [llength $grades_read]} {
    error "$::env(SDC) reads the speed grade ($grades_read), so each grade needs a hand-off SDC of its own"
}
if {$grade ne "" && $grades_read ne [list $grade]} {
    error "$::env(SDC) read the speed grade as '$grades_read', not $grade"
}
set periods [join [lmap clock [all_clocks] {format "%s %.3f ns" [get_name $clock] [get_property $clock period]}] ", "]

# Write the constraints, each group under its comments
set exceptions {set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis set_disable_timing
    set_clock_groups set_clock_sense set_sense set_logic_zero set_logic_one set_logic_dc}
set sources [lsort -unique [lmap call $::constraint_calls {file tail [lindex $call 1 0]}]]
set handle [open $sdc_file w]
puts $handle "# $level constraints, [expr {$mode eq "func" ? "functional" : "scan shift"} ] mode"
puts $handle ""
if {$grade eq ""} {
    puts $handle "# Speed grade: both. The constraints do not read the grade, so this file serves 150 and 165 MHz."
} else {
    puts $handle "# Speed grade: $grade MHz. The figures below are this grade's, from constraints/rxbf_grade.tcl."
}
puts $handle "# Clock periods: $periods"
puts $handle "# Generated by scripts/handoff_sdc.tcl from [join [lmap name $sources {string cat constraints/ $name}] " and "]"
puts $handle "# on the final layout of $level, timed at the slow, typ and fast corners with extracted parasitics."
puts $handle "# The port budgets count from the mean clock arrival at the block's registers: each names as its"
puts $handle "# -reference_pin the register whose clock arrives nearest that mean at every corner."
puts $handle "# set_driving_cell and set_load stand for the chip's drivers and loads at the block's ports."
set last_block ""
set written 0
foreach call $::constraint_calls {
    lassign $call command site words
    lassign $site path line
    set block [comment_block $path $line]
    if {$command in $exceptions && ![llength $block]} {
        error "$command at [file tail $path]:$line has no reason above it"
    }
    if {$block ne $last_block} {
        set last_block $block

        # Keep only the label of a block that speaks of the flow's settings or the grade variable
        if {[regexp {RXBF_VIEW_SDC|RXBF_GRADE|::env} $block]} {
            set block [lrange $block 0 0]
        }
        puts $handle ""
        foreach text $block {
            puts $handle $text
        }
    }
    puts $handle [command_text $command $words]
    incr written
}
puts $handle ""
puts $handle "# Time the clocks through the block's trees"
puts $handle "set_propagated_clock \[all_clocks\]"
close $handle
puts "handoff: wrote $written constraints to $sdc_file"

# Write the port slacks to compare with a reading of the written file
write_port_slacks $slack_file $corners 1
puts "handoff: wrote port and crossing slacks to $slack_file"
