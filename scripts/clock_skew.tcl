# Core clock skew across the hierarchy

source [file join [file dirname [info script]] flat_design.tcl]

set corner [env_or CORNER slow]
set skew_limit 0.7
set lead_limit [expr {$sram_clock_offset + $sram_clock_window}]
puts "clock skew: $::flat_grade MHz grade, corner $corner"
read_flat_design $corner func
set note [estimate_note]

proc scope_of {name} {
    if {[regexp {^(u_part[0-9]+)/} $name -> copy]} {
        return $copy
    }
    return rxbf_top
}

# Collect the clk registers of the top and of every partition copy
# SRAMs are judged by their lead below, and clock gates are no leaves of the tree.
set srams {}
set registers {}
set unclocked {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in [list $fifo_master $apod_master $delay_master]} {
        lappend srams $pin
        continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $output is_clock]} {
            set gate 1
        }
    }
    if {$gate} {
        continue
    }
    set name [get_full_name $pin]
    set arrival [clock_arrival $pin clk]
    if {$arrival eq ""} {
        lappend unclocked $name
        continue
    }
    lappend registers [list $arrival $name]
    dict lappend scopes [scope_of $name] $arrival
}
flat_item "clk reaches every register" [expr {![llength $unclocked]}] \
    "[llength $registers] registers timed, [llength $unclocked] without a clk arrival[expr {[llength $unclocked] ? ", such as [lindex $unclocked 0]" : ""}]"
if {![llength $registers]} {
    flat_finish "clock skew $corner"
}

# Measure register to register skew over the whole block
set sorted [lsort -real -index 0 $registers]
lassign [lindex $sorted 0] earliest earliest_name
lassign [lindex $sorted end] latest latest_name
set skew [expr {$latest - $earliest}]
flat_item "register skew" [expr {$skew <= $skew_limit}] [format \
    "%.3f ns over %d registers, limit %.1f ns%s" $skew [llength $registers] $skew_limit $note]
puts [format "      earliest %.3f ns at %s" $earliest $earliest_name]
puts [format "      latest   %.3f ns at %s" $latest $latest_name]
foreach scope [lsort [dict keys $scopes]] {
    set times [dict get $scopes $scope]
    set mean($scope) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "      %-14s %5d registers, %.3f to %.3f ns, mean %.3f ns" $scope [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean($scope)]
}

# Judge the SRAM clock pins against the registers of their own copy
# Each SRAM is clocked early on purpose, so its lead on the mean register arrival of its own copy is judged
# instead of its skew. It must be ahead of those registers, by no more than the planned offset and window.
set leads {}
set bad {}
foreach pin $srams {
    set name [get_full_name $pin]
    set arrival [clock_arrival $pin clk]
    set scope [scope_of $name]
    if {$arrival eq "" || ![info exists mean($scope)]} {
        lappend bad "$name (no clk arrival)"
        continue
    }
    set lead [expr {$mean($scope) - $arrival}]
    lappend leads $lead
    puts [format "      SRAM %-58s %.3f ns, %.3f ns ahead" $name $arrival $lead]
    if {$lead <= 0.0 || $lead > $lead_limit} {
        lappend bad [format "%s (%.3f ns)" $name $lead]
    }
}
if {![llength $leads]} {
    flat_item "SRAM clock lead" 0 "no SRAM clock pins found"
} else {
    flat_item "SRAM clock lead" [expr {![llength $bad]}] [format \
        "%d SRAMs %.3f to %.3f ns ahead of their level's registers, rule above 0 and at most %.1f ns%s%s" \
        [llength $srams] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $lead_limit $note \
        [expr {[llength $bad] ? ", outside: [join $bad {, }]" : ""}]]
}
flat_finish "clock skew $corner"
