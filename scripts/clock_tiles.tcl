# Clock buffers along the SRAM pin edges

source [file join [file dirname [info script]] .. flow common setup.tcl]

set level [env_or LEVEL rxbf_partition]
set def_file [env_or DEF ""]
set tile [env_or TILE 40.0]
set depth [env_or DEPTH 40.0]
set out [env_or REPORT ""]
foreach {name value} [list DEF $def_file REPORT $out] {
    if {$value eq ""} {
        error "$name is not set"
    }
}
if {![file readable $def_file]} {
    error "$def_file cannot be read"
}

# Read the layout
start_session
read_libraries $level
read_def $def_file
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set masters [lsort -unique [list $fifo_master $apod_master $delay_master]]

# Sort the clock cells
# A leaf buffer drives at least one register or SRAM clock pin; a clock gate
# is an integrated clock gating cell.
set leaves {}
set gates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
        lappend gates $inst
        continue
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set load_master [[$load getInst] getMaster]
            if {[$load isInputSignal] && [[$load getMTerm] getName] in {CLK A_CLK}
                && ![string match *lgcp* [$load_master getName]]} {
                lappend leaves $inst
                break
            }
        }
    }
}
if {[llength $leaves] == 0} {
    error "$def_file has no leaf clock buffer"
}
puts "clock_tiles: [llength $leaves] leaf clock buffers and [llength $gates] clock gates in $def_file"

# Count them in tiles along each SRAM's pin edge
# The strip starts at the pin edge and reaches DEPTH into the logic.
file mkdir [file dirname $out]
set report [open $out w]
puts $report "# Leaf clock buffers and clock gates per [format %.0f $tile] um tile, in a strip [format %.0f $depth] um deep along each SRAM pin edge"
puts $report "# sram x_from_um x_to_um y_from_um y_to_um leaf_buffers clock_gates"
set worst 0
set total_leaves 0
set total_gates 0
set tiles 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
        continue
    }
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient in {R0 MY}} {
        set y0 [expr {[$box yMin] - round($depth * $dbu)}]
        set y1 [$box yMin]
    } else {
        set y0 [$box yMax]
        set y1 [expr {[$box yMax] + round($depth * $dbu)}]
    }
    for {set x0 [$box xMin]} {$x0 < [$box xMax]} {incr x0 [expr {round($tile * $dbu)}]} {
        set x1 [expr {min($x0 + round($tile * $dbu), [$box xMax])}]
        set counts {}
        foreach group [list $leaves $gates] {
            set count 0
            foreach cell $group {
                lassign [$cell getLocation] x y
                if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                    incr count
                }
            }
            lappend counts $count
        }
        lassign $counts leaf_count gate_count
        puts $report [format "%s %.2f %.2f %.2f %.2f %d %d" [$inst getName] [expr {$x0 / double($dbu)}] \
            [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] $leaf_count $gate_count]
        set worst [expr {max($worst, $leaf_count + $gate_count)}]
        incr total_leaves $leaf_count
        incr total_gates $gate_count
        incr tiles
    }
}
close $report
puts [format "clock_tiles: %d tiles, %d leaf buffers and %d clock gates along the pin edges, worst tile %d, mean %.2f, in %s" \
    $tiles $total_leaves $total_gates $worst [expr {($total_leaves + $total_gates) / double($tiles)}] $out]
