# Partition abstract and timing views

source [file join [file dirname [info script]] .. common setup.tcl]
set corner [env_or CORNER ""]
start_session

# Write the abstract
# It comes from the placed, unrouted block for now.
if {$corner eq ""} {
    read_libraries rxbf_partition
    read_db $::out_dir/place.odb
    set lef $::out_dir/rxbf_partition.lef
    write_abstract_lef -bloat_occupied_layers $lef

    # Obstruct TopMetal1 only under the partition's own straps, so the top's straps fit between them
    set rects {}
    foreach net [[ord::get_db_block] getNets] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1"} {
                    append rects [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [microns [$wire xMin]] \
                        [microns [$wire yMin]] [microns [$wire xMax]] [microns [$wire yMax]]]
                }
            }
        }
    }
    set handle [open $lef]
    set text [read $handle]
    close $handle
    if {![regsub {(\n    LAYER TopMetal1 ;\n)(     RECT [^\n]*\n)+} $text "\\1$rects" text]} {
        error "no TopMetal1 obstruction in $lef"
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
    read_db $::out_dir/place.odb

    # Leave the input drivers out, or the writer folds the clock port's driver into every arc
    set ::env(RXBF_VIEW_SDC) 1
    read_constraints
    estimate_parasitics -placement
    write_timing_model -library_name rxbf_partition_$corner -cell_name rxbf_partition \
        $::out_dir/rxbf_partition_$corner.lib
    puts "wrote $::out_dir/rxbf_partition_$corner.lib"
}
