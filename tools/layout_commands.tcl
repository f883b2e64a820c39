# Router commands of the layout flow

# Repair timing on the detailed routes, rerouting what changed
proc repair_on_routes {hold_margin rules_file drc_report} {
    repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules_file] \
        -route_args [list -output_drc $drc_report]
}

# Write the failing paths of the loaded corners as JSON
proc write_failing_paths {count file} {
    report_failing_paths -max_count $count -file $file
}

# Count open and dangling wires
proc count_wiring_faults {} {
    return [check_wiring]
}

# Hold the router to the obstructions of the blocks of one master
# The router enters a block's pin at the block's edge through the block's own
# obstructions without a word. A routing obstruction of the design stops it at
# a pin off the track grid, unless it belongs to the instance or repeats one
# of the block's own rectangles, which the router then takes for the block's
# own. So the obstructions on each layer of the master's signal pins are
# merged, each rectangle is laid one database unit smaller on every side, so
# that none repeats the block's own, and they go over each instance as routing
# obstructions of no instance. The slits of two units between them hold no
# wire. The copies are listed for release_block_obstructions.
proc hold_to_block_obstructions {master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name to hold the router to"
    }

    # Find the layers of the signal pins
    set layers {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL"} {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
    }
    set layers [lsort -unique $layers]

    # Merge the obstructions of each of these layers
    set shapes {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $layers} {
            dict lappend shapes [$layer getName] [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set merged {}
    dict for {name sets} $shapes {
        dict set merged $name [odb::getRectangles [odb::orSets $sets]]
    }

    # Lay them over each instance
    set copied 0
    set insts 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} {
            continue
        }
        incr insts
        set transform [$inst getTransform]
        dict for {name rects} $merged {
            set layer [[ord::get_db_tech] findLayer $name]
            foreach rect $rects {
                set placed [odb::Rect]
                $placed init [expr {[$rect xMin] + 1}] [expr {[$rect yMin] + 1}] [expr {[$rect xMax] - 1}] \
                    [expr {[$rect yMax] - 1}]
                $transform apply $placed
                lappend ::block_obstruction_copies [odb::dbObstruction_create $block $layer [$placed xMin] \
                    [$placed yMin] [$placed xMax] [$placed yMax]]
                incr copied
            }
        }
    }
    if {$insts == 0} {
        error "no instance of $master_name to hold the router to"
    }
    puts "block obstructions: $copied of $master_name on [join $layers {, }] laid over $insts instances"
    return $copied
}

# Stop where a pin can be entered only through an obstruction
# The router names such pins as it starts (DRT-9934), and stops outright where
# a pin has no way in at all (DRT-0073), so a check run that routes nothing
# finds them before the route. It names only pins off its track grid: one on
# its track at a block's edge is entered along the track, and
# check_block_pin_windows judges those.
proc check_pin_entry {} {
    set categories [llength [[ord::get_db_block] getMarkerCategories]]
    set said ""
    set failed [catch {with_output_to_variable said {detailed_route -check_only -verbose 0}} message]
    foreach category [lrange [[ord::get_db_block] getMarkerCategories] $categories end] {
        odb::dbMarkerCategory_destroy $category
    }
    if {[regexp -line {DRT-(?:9934|0073)\] (.*)$} $said -> text]} {
        error "pin entry: $text"
    }
    if {$failed} {
        error "pin entry: the check stopped: $message"
    }
    puts "pin entry: the router names no pin that it must enter through an obstruction"
}

# Take the copied obstructions out of the design again
proc release_block_obstructions {} {
    if {![info exists ::block_obstruction_copies]} {
        return 0
    }
    set count [llength $::block_obstruction_copies]
    foreach obstruction $::block_obstruction_copies {
        odb::dbObstruction_destroy $obstruction
    }
    unset ::block_obstruction_copies
    puts "block obstructions: $count copies taken out"
    return $count
}
