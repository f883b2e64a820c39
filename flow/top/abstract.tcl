# Top abstract and timing views

source [file join [file dirname [info script]] .. common setup.tcl]
set corner [env_or CORNER ""]
start_session

# Read one layer's obstructions from an abstract, as {x0 y0 x1 y1} in database units
proc lef_obstructions {text layer} {
    set start [string first "\n  OBS\n" $text]
    if {$start < 0} {
        error "no obstructions in the abstract"
    }
    set rects {}
    set current ""
    foreach line [split [string range $text $start end] \n] {
        if {[regexp {^\s+LAYER (\S+) ;} $line -> current]} {
            continue
        }
        if {$current eq $layer && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
            lappend rects [list [um $x0] [um $y0] [um $x1] [um $y1]]
        }
    }
    return $rects
}

if {$corner eq ""} {
    read_libraries rxbf_top
    read_db $::out_dir/final.odb
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set die_area [rect_area [list $die_rect]]
    set lef $::out_dir/rxbf_top.lef

    # Write the shapes as laid, merged but not bloated
    close [file tempfile shapes_lef rxbf_top_shapes.lef]
    write_abstract_lef -bloat_factor 0 $shapes_lef
    set handle [open $shapes_lef]
    set shapes [read $handle]
    close $handle
    file delete $shapes_lef

    # Collect the signal pins and the supply taps
    set pin_boxes [signal_pin_boxes]
    set taps {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend taps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {[llength $taps] != 12} {
        error "expected six taps on each rail, found [llength $taps] in all"
    }

    # Obstruct each layer as the chip may use it
    # Metal1 to Metal5 hold the rails, the cells, the SRAMs, the partitions'
    # own obstructions and the top's routes, with little but slivers left
    # between them, so each is obstructed whole. The signal pins on Metal2 to
    # Metal4 keep a window of the layer's spacing around them, so that the
    # chip's wire can meet each pin at the edge. TopMetal1 holds only the
    # top's straps at 3/8 and 7/8 of each grid pitch, the partitions' straps
    # and some routes, and TopMetal2 only the supply straps, so both are
    # obstructed under their shapes alone and the chip can route over the
    # block between them. Each tap is cut out of its strap with a window of
    # the layer's spacing, as the pins are, and the gaps between straps lead
    # to the taps from the block's edges. Without the window the strap's
    # obstruction met the tap's ends, and a feed on the tap could not keep
    # its spacing from it.
    set obstructions {}
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        set pins [expr {[dict exists $pin_boxes $layer] ? [dict get $pin_boxes $layer] : {}}]
        dict set obstructions $layer [obstruct_around_pins $die_rect $layer $pins]
    }
    foreach layer {TopMetal1 TopMetal2} {
        set rects [lef_obstructions $shapes $layer]
        if {![llength $rects]} {
            error "no $layer shapes in the laid abstract"
        }
        if {$layer eq "TopMetal2"} {
            foreach tap $taps {
                lassign $tap x0 y0 x1 y1
                set spacing [[[ord::get_db_tech] findLayer $layer] getSpacing]
                set rects [cut_box $rects [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
                    [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]]
            }
        }
        dict set obstructions $layer $rects
    }

    # Report the share of each layer that is laid and that is obstructed
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
        set laid [rect_area [lef_obstructions $shapes $layer]]
        set rects [dict get $obstructions $layer]
        puts [format "abstract: %-9s laid over %5.1f%%, obstructed %5.1f%% in %d rectangles" $layer \
            [expr {100.0 * $laid / $die_area}] [expr {100.0 * [rect_area $rects] / $die_area}] [llength $rects]]
    }

    # Put the obstructions into the abstract
    write_abstract_lef -bloat_occupied_layers $lef
    set handle [open $lef]
    set text [read $handle]
    close $handle
    set start [string first "\n  OBS\n" $text]
    set end [string first "\n  END\nEND rxbf_top" $text]
    if {$start < 0 || $end < 0} {
        error "no obstructions in $lef"
    }
    set block_text "\n  OBS\n"
    dict for {layer rects} $obstructions {
        append block_text "    LAYER $layer ;\n"
        foreach rect [lsort -integer -index 1 [lsort -integer -index 0 $rects]] {
            lassign $rect x0 y0 x1 y1
            append block_text [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [microns $x0] [microns $y0] \
                [microns $x1] [microns $y1]]
        }
    }
    set text "[string range $text 0 [expr {$start - 1}]]$block_text[string range $text [expr {$end + 1}] end]"
    set handle [open $lef w]
    puts -nonewline $handle $text
    close $handle
    puts "wrote $lef"
} else {
    # Write one corner's timing view of one mode
    # Each corner has a session of its own, or the fast view takes the slow
    # corner's clock-to-output.
    source [file join [file dirname [info script]] .. .. scripts handoff_ports.tcl]
    set mode [env_or MODE func]
    set ::env(SDC) constraints/rxbf_top_$mode.sdc
    set view $::out_dir/rxbf_top_${mode}_$corner
    read_libraries rxbf_top $corner
    read_db $::out_dir/final.odb

    # Record the inputs that a maximum delay bounds without clock latency
    set ::view_bounded {}
    rename ::set_max_delay ::view_set_max_delay
    proc ::set_max_delay {args} {
        set from [lsearch -exact $args -from]
        if {"-ignore_clock_latency" in $args && $from >= 0} {
            foreach object [lindex $args $from+1] {
                if {[string match *_p_Port $object] && [get_property $object direction] eq "input"} {
                    lappend ::view_bounded [get_full_name $object]
                }
            }
        }
        uplevel 1 [list ::view_set_max_delay {*}$args]
    }

    # Record the derates of cell delays, which the chip's timer puts on the view's arcs
    set ::view_derates {early 1.0 late 1.0}
    rename ::set_timing_derate ::view_set_timing_derate
    proc ::set_timing_derate {args} {
        set values [lsearch -all -inline -not -glob $args -*]
        set kinds [lsearch -all -inline -regexp $args {^-(cell_delay|net_delay|cell_check)$}]
        if {[llength $values] == 1 && (![llength $kinds] || "-cell_delay" in $kinds)} {
            foreach side {early late} {
                if {"-$side" in $args || ("-early" ni $args && "-late" ni $args)} {
                    dict set ::view_derates $side $values
                }
            }
        }
        uplevel 1 [list ::view_set_timing_derate {*}$args]
    }

    # Leave the input drivers out, or the writer folds the clock port's driver into every arc
    set ::env(RXBF_VIEW_SDC) 1
    read_constraints
    time_with_tree extracted
    close [file tempfile base_lib rxbf_top_base.lib]
    write_timing_model -library_name rxbf_top_${mode}_$corner -cell_name rxbf_top $base_lib

    # Report the inputs bounded without clock latency
    set bounded [lsort -unique $::view_bounded]
    puts "view: inputs bounded by a maximum delay without clock latency: [join $bounded {, }]"

    # Write the reconvergence credit of each output's worst path from each clock
    # The layout's timer credits each output path with the late less the
    # early delay of the clock path that it shares with its budget's
    # reference register. The chip's timer sees the clock only at the block's
    # pin and can't, so the credit is taken into the arcs.
    close [file tempfile credit_file rxbf_top_credit.tsv]
    set handle [open $credit_file w]
    foreach port [all_outputs] {
        foreach clock [all_clocks] {
            if {![llength [find_timing_paths -from $clock -to $port -path_delay max]]} {
                continue
            }
            foreach {delay check} {max setup min hold} {
                puts $handle [format "%s\t%s\t%s\t%.6f" [get_full_name $port] [get_name $clock] $check \
                    [path_credit $port -to $delay [get_name $clock]]]
            }
        }
    }
    close $handle

    # Time the bounded inputs with ideal clocks
    # Their bound leaves clock latency out, but the writer puts the clock
    # insertion into every setup arc, so through the view they would read
    # better by it.
    unset_propagated_clock [all_clocks]
    close [file tempfile ideal_lib rxbf_top_ideal.lib]
    write_timing_model -library_name rxbf_top_${mode}_$corner -cell_name rxbf_top $ideal_lib

    # Write the late and the early model, with the credit and a guard band
    # The arcs are written without derates, which the chip's timer applies,
    # so the credit is taken less them. Every check and clock-to-output arc is
    # moved 0.025 ns against the chip, because the chip's timer lumps each
    # pin's load and interpolates the tables, which read up to 0.02 ns better
    # than the layout without it.
    exec python3 scripts/handoff_liberty.py --base $base_lib --credit $credit_file --ideal $ideal_lib \
        --bounded [join $bounded ,] --derates [dict get $::view_derates early],[dict get $::view_derates late] \
        --guard 0.025 --max ${view}_max.lib --min ${view}_min.lib >@ stdout 2>@ stderr
    file delete $base_lib $credit_file $ideal_lib
    puts "wrote ${view}_max.lib and ${view}_min.lib"
}
