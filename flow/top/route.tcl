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

# Route globally with room kept on Metal2
# Metal3 keeps less room than in the partition, because the top's wires run
# east and west in the north strip, where the table SRAMs close Metal3 over
# most of the width.
set_layer_adjustments $route_adjustments_top
global_route -allow_congestion -congestion_report_file $::out_dir/route_congestion.rpt

# Repair timing on the global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -allow_congestion -congestion_report_file $::out_dir/route_congestion.rpt
estimate_parasitics -global_routing
judge_global_route [write_stage_checks rxbf_top global [global_route_overflow $::out_dir/route_congestion.rpt]]

# Repair antennas
# The partition's abstract gives the gate and diffusion areas behind its pins,
# so the nets across its edge are judged too.
repair_antennas $antenna_cell -ratio_margin $antenna_margin

# Route in detail
detailed_route -output_drc $::out_dir/route_drc.rpt -verbose 1

# Repair timing on the extracted routes
repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $::platform_dir/$::rules_file] \
    -route_args [list -output_drc $::out_dir/route_drc.rpt]

# Fill the rows
filler_placement $fill_cells
global_connect

save_stage route

# Report the routed block
time_with_tree extracted
write_stage_checks rxbf_top route [routed_checks $::out_dir/route_drc.rpt]
