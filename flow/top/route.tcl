# Top routing

source [file join [file dirname [info script]] .. common setup.tcl]
load_stage rxbf_top cts $repair_corners
set_max_transition $top_repair_slew [current_design]
set_routing_layers -signal $top_signal_layers

# Protect the partitions' inputs
# The router's antenna repair judges a net across a partition's edge without the
# metal behind the partition's pin, so nets from the north strip into the
# partitions passed the flow and broke the rule in sign-off (6 nets, ratios up
# to 324 against 200). Each input on a partition's north edge, and each west or
# east input that the top's own cells drive, gets a diode cell just outside its
# pin, before the nets are routed. The other west and east inputs take short
# nets across a channel from the neighbour, and diodes there crowd the
# channels: placed there too, they left 19,930 gcells over capacity.
proc from_partition {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "rxbf_partition"} {
            return 1
        }
    }
    return 0
}
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rxbf_partition"} {
        continue
    }
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$outline yMax] - $y < [um 2.0]} {
            set y [expr {[$outline yMax] + [um 1.0]}]
        } elseif {[from_partition $net]} {
            continue
        } elseif {$x - [$outline xMin] < [um 2.0]} {
            set x [expr {[$outline xMin] - [um 1.0] - [$diode_master getWidth]}]
        } else {
            set x [expr {[$outline xMax] + [um 1.0]}]
        }
        set diode [odb::dbInst_create $block $diode_master "partition_antenna_[llength $diodes]"]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        lappend diodes [list $diode $x]
    }
}
global_connect
detailed_placement
check_placement
set moved 0.0
foreach entry $diodes {
    lassign $entry diode x
    lassign [$diode getLocation] placed_x placed_y
    set moved [expr {max($moved, [microns [expr {abs($placed_x - $x)}]])}]
}
puts [format "antenna diodes: %d beside the partitions' inputs, moved at most %.1f um along the edge" \
    [llength $diodes] $moved]

# Hold the router to the partitions' own obstructions
# A partition pin that it could reach only through one stops the stage here.
check_block_pin_windows rxbf_partition
hold_to_block_obstructions rxbf_partition
check_pin_entry

# Route with room kept on Metal2
# Metal3 keeps less room than in the partition, because the top's wires run
# east and west in the north strip, where the table SRAMs close Metal3 over
# most of the width.
route_level rxbf_top $route_adjustments_top
