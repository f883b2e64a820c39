# Partition abstract and timing views

source [file join [file dirname [info script]] .. common setup.tcl]
set corner [env_or CORNER ""]
start_session

# Write the abstract of the routed block
if {$corner eq ""} {
    read_libraries rxbf_partition
    read_db $::out_dir/final.odb
    set lef $::out_dir/rxbf_partition.lef
    write_abstract_lef -bloat_occupied_layers $lef

    # Obstruct TopMetal1 only under the partition's own straps, so the top's straps fit between them
    # Obstruct Metal5 in the band over SRAM 0 only under the partition's own
    # supply shapes, so the top's wires can cross there.
    set band [[lindex [find_macros $fifo_master] $top_band_sram] getBBox]
    set band_low [$band yMin]
    set band_high [$band yMax]
    set tm1_rects {}
    set m5_rects {}
    foreach net [[ord::get_db_block] getNets] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                set rect [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [microns [$wire xMin]] \
                    [microns [expr {max([$wire yMin], $band_low)}]] [microns [$wire xMax]] \
                    [microns [expr {min([$wire yMax], $band_high)}]]]
                if {[$wire isVia]} {
                    set via [expr {[$wire getBlockVia] ne "NULL" ? [$wire getBlockVia] : [$wire getTechVia]}]
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [[$wire getTechLayer] getName]
                }
                if {$layers eq "TopMetal1"} {
                    append tm1_rects [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [microns [$wire xMin]] \
                        [microns [$wire yMin]] [microns [$wire xMax]] [microns [$wire yMax]]]
                }
                if {"Metal5" in $layers && [$wire yMax] > $band_low && [$wire yMin] < $band_high} {
                    append m5_rects $rect
                }
            }
        }
    }
    set die [[ord::get_db_block] getDieArea]
    append m5_rects [format "     RECT  0 0 %.3f %.3f ;\n" [microns [$die xMax]] [microns $band_low]]
    append m5_rects [format "     RECT  0 %.3f %.3f %.3f ;\n" [microns $band_high] [microns [$die xMax]] \
        [microns [$die yMax]]]

    # Obstruct Metal2 to Metal4 whole, less a window round each signal pin
    set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set die_area [rect_area [list $die_rect]]
    set pin_boxes [signal_pin_boxes]
    set rewritten [list TopMetal1 $tm1_rects Metal5 $m5_rects]
    foreach layer {Metal2 Metal3 Metal4} {
        set pins [expr {[dict exists $pin_boxes $layer] ? [dict get $pin_boxes $layer] : {}}]
        set rects [obstruct_around_pins $die_rect $layer $pins]
        set layer_rects ""
        foreach rect [lsort -integer -index 1 [lsort -integer -index 0 $rects]] {
            lassign $rect x0 y0 x1 y1
            append layer_rects [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [microns $x0] [microns $y0] \
                [microns $x1] [microns $y1]]
        }
        lappend rewritten $layer $layer_rects
        puts [format "abstract: %-6s %3d pin windows, obstructed %6.2f%% in %d rectangles" $layer [llength $pins] \
            [expr {100.0 * [rect_area $rects] / $die_area}] [llength $rects]]
    }

    set handle [open $lef]
    set text [read $handle]
    close $handle
    foreach {layer rects} $rewritten {
        if {![regsub "(\n    LAYER $layer ;\n)(     RECT \[^\n\]*\n)+" $text "\\1$rects" text]} {
            error "no $layer obstruction in $lef"
        }
    }
    set handle [open $lef w]
    puts -nonewline $handle $text
    close $handle
    puts "wrote $lef"
} else {
    # Write one corner's timing view
    # Each corner has a session of its own, or the fast view takes the slow
    # corner's clock-to-output.
    read_libraries rxbf_partition $corner
    read_db $::out_dir/final.odb

    # Leave the input drivers out, or the writer folds the clock port's driver into every arc
    set ::env(RXBF_VIEW_SDC) 1
    read_constraints
    time_with_tree extracted
    write_timing_model -library_name rxbf_partition_$corner -cell_name rxbf_partition \
        $::out_dir/rxbf_partition_$corner.lib
    puts "wrote $::out_dir/rxbf_partition_$corner.lib"
}
