# Chip route trial of the top's abstract

source [file join [file dirname [info script]] .. flow common setup.tcl]
set abstract [env_or ABSTRACT ""]
set trial_dir [env_or TRIAL_DIR ""]
if {$abstract eq "" || $trial_dir eq ""} {
    error "set ABSTRACT and TRIAL_DIR"
}
file mkdir $trial_dir
set margin 60.0

# Give each supply tap a pin of its own in a copy of the abstract
# The router reaches one shape of a pin, and so one tap of a rail. The copy
# keeps every shape, direction and obstruction of the abstract and makes each
# tap a pin of its own, which a net of its own then reaches.
set handle [open $abstract]
set text [read $handle]
close $handle
set taps 0
foreach rail {VDD VSS} {
    if {![regexp -indices "\n  PIN $rail\n.*?\n  END $rail\n" $text span]} {
        error "$abstract has no pin $rail"
    }
    set pin_text [string range $text {*}$span]
    set split ""
    set index 0
    foreach {port body} [regexp -all -inline {\n    PORT\n(.*?)\n    END} $pin_text] {
        append split "\n  PIN ${rail}_tap$index\n    DIRECTION INOUT ;\n    USE SIGNAL ;\n    PORT\n$body\n    END\n"
        append split "  END ${rail}_tap$index"
        incr index
    }
    if {$index != 6} {
        error "$rail has $index taps in $abstract, not 6"
    }
    incr taps $index
    set text "[string range $text 0 [lindex $span 0]][string range $split 1 end]\n[string range $text \
        [expr {[lindex $span 1] + 1}] end]"
}
set trial_lef $trial_dir/rxbf_top_taps.lef
set handle [open $trial_lef w]
puts -nonewline $handle $text
close $handle
puts "chip route: wrote $trial_lef with $taps taps as pins of their own"

# Read the technology and the abstract
start_session
read_lef $::platform_dir/lef/sg13g2_tech.lef
read_lef $trial_lef
set master [[ord::get_db] findMaster rxbf_top]
if {$master eq "NULL"} {
    error "the abstract holds no rxbf_top"
}
set width [$master getWidth]
set height [$master getHeight]

# Make a chip die with the block in its middle
set chip [odb::dbChip_create [ord::get_db]]
set block [odb::dbBlock_create $chip rxbf_chip]
set die_width [expr {$width + 2 * [um $margin]}]
set die_height [expr {$height + 2 * [um $margin]}]
$block setDieArea [odb::new_Rect 0 0 $die_width $die_height]
make_layout_tracks
set inst [odb::dbInst_create $block $master u_rxbf]
$inst setLocation [um $margin] [um $margin]
$inst setPlacementStatus FIRM
puts [format "chip route: die %.2f x %.2f um, rxbf_top at %.2f %.2f" [microns $die_width] [microns $die_height] \
    $margin $margin]

# Sort the signal pins by side and layer, and find the taps
set sides {}
set tap_pins {}
foreach mterm [$master getMTerms] {
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set layer [[$box getTechLayer] getName]
    set name [$mterm getName]
    if {[regexp {^(VDD|VSS)_tap[0-9]$} $name]} {
        lappend tap_pins [list $name $layer $rect]
        continue
    }
    lassign $rect x0 y0 x1 y1
    if {$x0 == 0} {
        dict lappend sides west/$layer [list $y0 $name $layer $rect]
    } elseif {$x1 == $width} {
        dict lappend sides east/$layer [list $y0 $name $layer $rect]
    } elseif {$y1 == $height} {
        dict lappend sides north/$layer [list $x0 $name $layer $rect]
    } elseif {$y0 == 0} {
        dict lappend sides south/$layer [list $x0 $name $layer $rect]
    } else {
        error "signal pin $name does not reach the block's edge"
    }
}
foreach side {west east north south} {
    if {![llength [dict filter $sides key $side/*]]} {
        puts "chip route: the $side side has no signal pins"
    }
}

# Add a net from a port on the die's edge to one pin of the block
proc add_trial_net {kind name layer_name port_rect} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block trial_$name]
    set bterm [odb::dbBTerm_create $net trial_$name]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer_name] {*}$port_rect
    $bpin setPlacementStatus FIRM
    [[$block findInst u_rxbf] findITerm $name] connect $net
    lappend ::trial_nets [list $kind $name $layer_name $net]
}

# Take the first, middle and last pin of each side and layer, each from the facing edge
set offset [um $margin]
set depth [um 0.72]
set ::trial_nets {}
dict for {key pins} $sides {
    lassign [split $key /] side layer
    set pins [lsort -integer -index 0 $pins]
    set count [llength $pins]
    foreach index [lsort -unique -integer [list 0 [expr {$count / 2}] [expr {$count - 1}]]] {
        lassign [lindex $pins $index] - name - rect
        lassign $rect x0 y0 x1 y1
        switch $side {
            west { set port [list 0 [expr {$y0 + $offset}] $depth [expr {$y1 + $offset}]] }
            east {
                set port [list [expr {$die_width - $depth}] [expr {$y0 + $offset}] $die_width [expr {$y1 + $offset}]]
            }
            north {
                set port [list [expr {$x0 + $offset}] [expr {$die_height - $depth}] [expr {$x1 + $offset}] $die_height]
            }
            south { set port [list [expr {$x0 + $offset}] 0 [expr {$x1 + $offset}] $depth] }
        }
        add_trial_net "$side side" $name $layer $port
    }
}

# Feed each tap on TopMetal2 from the west edge, or from the east for taps in the east third
# Two taps of a strap west of the middle would start at the same place, so the
# one nearer the middle starts half-way to the next strap above.
set port_width [[[ord::get_db_tech] findLayer TopMetal2] getWidth]
set channel [um [expr {$top_tm2_pitch / 4.0}]]
foreach tap $tap_pins {
    lassign $tap name layer rect
    lassign $rect x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2 + $offset}]
    if {$x > 2 * $width / 3} {
        set port [list [expr {$die_width - $port_width}] [expr {$y - $port_width / 2}] $die_width \
            [expr {$y + $port_width / 2}]]
    } else {
        if {$x > $width / 3} {
            set y [expr {$y + $channel}]
        }
        set port [list 0 [expr {$y - $port_width / 2}] $port_width [expr {$y + $port_width / 2}]]
    }
    add_trial_net tap $name $layer $port
}
puts "chip route: [llength $::trial_nets] nets, [expr {[llength $::trial_nets] - $taps}] to signal pins and $taps\
    to taps"

# Route, held to the block's obstructions
# The feeds of the taps keep to TopMetal2 and the other nets to the layers of
# their pins, as far as the router can, so that little but the feeds crosses
# the block's outline.
set_routing_layers -signal Metal2-TopMetal2
foreach entry $::trial_nets {
    lassign $entry kind name layer net
    set_net_routing -layers $layer [$net getName]
}
check_block_pin_windows rxbf_top
hold_to_block_obstructions rxbf_top
check_pin_entry
global_route -congestion_report_file $trial_dir/chip_route_congestion.rpt
set drc_report $trial_dir/chip_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
release_block_obstructions

# Check the route against the block's own obstructions alone
set check_report $trial_dir/chip_route_check.rpt
drt::check_drc -output_file $check_report
set violations [report_violations $drc_report]
set checked [report_violations $check_report]
set faults [count_wiring_faults]

# Measure a net's wire inside the block's outline, by layer
proc wire_inside {net outline} {
    lassign $outline ox0 oy0 ox1 oy1
    set inside {}
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $itr begin [$net getWire]
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} {
                continue
            }
            set x0 [expr {max([$box xMin], $ox0)}]
            set y0 [expr {max([$box yMin], $oy0)}]
            set x1 [expr {min([$box xMax], $ox1)}]
            set y1 [expr {min([$box yMax], $oy1)}]
            if {$x1 > $x0 && $y1 > $y0} {
                dict incr inside [[$shape cget -layer] getName] [expr {max($x1 - $x0, $y1 - $y0)}]
            }
        }
    }
    set text {}
    dict for {layer length} $inside {
        lappend text [format "%s %.2f" $layer [microns $length]]
    }
    return [expr {[llength $text] ? [join $text {, }] : "none"}]
}

# Report each net
set outline [list [um $margin] [um $margin] [expr {[um $margin] + $width}] [expr {[um $margin] + $height}]]
set report $trial_dir/chip_route.txt
set handle [open $report w]
puts $handle [format "%-12s %-20s %-9s %10s  %-6s %s" kind pin layer "wire (um)" result "inside the outline (um)"]
set failed 0
foreach entry $::trial_nets {
    lassign $entry kind name layer net
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        incr failed
        puts $handle [format "%-12s %-20s %-9s %10.2f  %-6s %s" $kind $name $layer 0.0 FAIL none]
        continue
    }
    puts $handle [format "%-12s %-20s %-9s %10.2f  %-6s %s" $kind $name $layer [microns [$wire getLength]] PASS \
        [wire_inside $net $outline]]
}
puts $handle "router violations $violations"
puts $handle "rule check violations $checked"
puts $handle "wiring faults $faults"
close $handle
puts [exec cat $report]
write_def $trial_dir/chip_route.def
if {$failed || $violations || $checked || $faults} {
    error "chip route: $failed nets unrouted, $violations router violations, $checked rule check violations,\
        $faults wiring faults"
}
puts "chip route: [llength $::trial_nets] nets routed, no violations"
