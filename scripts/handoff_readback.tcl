# Read-back of the top's hand-off views

source [file join [file dirname [info script]] .. flow common setup.tcl]
source [file join [file dirname [info script]] handoff_ports.tcl]
set step [env_or STEP ""]
set corner [env_or CORNER ""]
set mode [env_or MODE func]
set handoff_dir [env_or HANDOFF_DIR ""]
set readback_dir [env_or READBACK_DIR ""]
if {$step ni {flow chip time} || $corner ni {slow typ fast} || $mode ni {func shift} || $handoff_dir eq ""
        || $readback_dir eq ""} {
    error "set STEP (flow, chip or time), CORNER, MODE (func or shift), HANDOFF_DIR and READBACK_DIR"
}
set view [env_or VIEW $handoff_dir/rxbf_top_${mode}_$corner]
set ::env(SDC) constraints/rxbf_top_$mode.sdc

# Take the grade of the mode's hand-off SDC, or none where one SDC serves both grades
# The timing views serve both grades, so only the constraints and the file names carry it.
set grade [env_or GRADE ""]
if {$grade ni {"" 150 165}} {
    error "GRADE is '$grade', a grade is 150 or 165, or empty for the SDC that serves both"
}
set sdc_tag [expr {$grade eq "" ? $mode : "${mode}_$grade"}]
if {$grade ne ""} {
    set ::env(RXBF_GRADE) $grade
}
set tag ${sdc_tag}_$corner
set chip_netlist $readback_dir/chip_$tag.v
set moved_sdc $readback_dir/chip_$tag.sdc
set cell_tags {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
file mkdir $readback_dir
set latency_file $readback_dir/latency_$tag.tsv

# Read a clock's early and late arrival at a pin, less the edge's own time
proc edge_latency {pin clock edge} {
    set period [get_property [get_clocks $clock] period]
    set edge_time [expr {$edge eq "rise" ? 0.0 : $period / 2.0}]
    set mark [expr {$edge eq "rise" ? "\\^" : "v"}]
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    foreach line [split $text \n] {
        if {![regexp "^\\($clock $mark\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> rise_early rise_late fall_early fall_late]} {
            continue
        }
        set early [expr {$rise_early ne "---" ? $rise_early : $fall_early}]
        set late [expr {$rise_late ne "---" ? $rise_late : $fall_late}]
        if {$early eq "---" || $late eq "---"} {
            break
        }
        return [list [expr {$early - $edge_time}] [expr {$late - $edge_time}]]
    }
    error "no $clock $edge arrival at [get_full_name $pin]"
}

if {$step eq "flow"} {
    # Time the full layout with the project's constraints of the mode
    load_stage rxbf_top final $corner
    write_port_slacks $readback_dir/flow_$tag.tsv $corner

    # Write the reference registers' clock arrivals, which the port budgets count from
    set handle [open $latency_file w]
    puts $handle "clock\tedge\tearly\tlate\tpin"
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set pin [lindex [at_mean_arrival $name] 3]
        foreach edge {rise fall} {
            lassign [edge_latency $pin $name $edge] early late
            puts $handle [format "%s\t%s\t%.6f\t%.6f\t%s" $name $edge $early $late [get_full_name $pin]]
        }
    }
    close $handle

    # Write the credit that each output path gets for the clock path it shares with its reference register
    set handle [open $readback_dir/credit_$tag.tsv w]
    puts $handle "port\tcheck\tcredit"
    foreach port [all_outputs] {
        foreach {delay check} {max setup min hold} {
            puts $handle [format "%s\t%s\t%.6f" [get_full_name $port] $check [path_credit $port -to $delay]]
        }
    }
    close $handle

    # Write the worst path between each pair of clocks, and how many of them start or end at a port
    # A timing view holds no path inside the block, so a bound between two
    # clocks reaches the chip through the view only where such a path meets a port.
    set handle [open $readback_dir/crossing_$tag.tsv w]
    puts $handle "from\tto\tcheck\tpaths\tport_paths\tslack"
    foreach launch [all_clocks] {
        foreach capture [all_clocks] {
            if {$launch eq $capture} {
                continue
            }
            foreach {delay check} {max setup min hold} {
                set paths [find_timing_paths -from $launch -to $capture -path_delay $delay -group_path_count 100000 \
                    -endpoint_path_count 1]
                set worst ""
                set at_ports 0
                foreach path $paths {
                    set slack [get_property $path slack]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                    foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
                        if {[llength [get_ports -quiet [get_full_name $point]]]} {
                            incr at_ports
                            break
                        }
                    }
                }
                puts $handle [format "%s\t%s\t%s\t%d\t%d\t%s" [get_name $launch] [get_name $capture] $check \
                    [llength $paths] $at_ports [expr {$worst eq "" ? "-" : [format %.4f $worst]}]]
            }
        }
    }
    close $handle
    puts "handoff: wrote flow_$tag.tsv, latency_$tag.tsv, credit_$tag.tsv and crossing_$tag.tsv"
} elseif {$step eq "chip"} {
    # Read the technology, the cells and the top's abstract alone
    start_session
    read_lef $::platform_dir/lef/sg13g2_tech.lef
    read_lef $::platform_dir/lef/sg13g2_stdcell.lef
    read_lef $handoff_dir/rxbf_top.lef
    set master [[ord::get_db] findMaster rxbf_top]
    if {$master eq "NULL"} {
        error "the abstract holds no rxbf_top"
    }
    read_liberty $::platform_dir/lib/sg13g2_stdcell_[dict get $cell_tags $corner].lib
    read_liberty ${view}_max.lib

    # Write a chip with one block, each of its signal pins on a chip port of the same name
    set buses {}
    set scalars {}
    set directions {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$mterm getName]
        set direction [string tolower [$mterm getIoType]]
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
            dict set directions $base $direction
        } else {
            lappend scalars $name
            dict set directions $name $direction
        }
    }
    set handle [open $chip_netlist w]
    set names [concat [dict keys $buses] $scalars]
    puts $handle "module rxbf_chip ([join $names {, }]);"
    dict for {base bits} $buses {
        set bits [lsort -integer $bits]
        puts $handle "  [dict get $directions $base] \[[lindex $bits end]:[lindex $bits 0]\] $base;"
    }
    foreach name $scalars {
        puts $handle "  [dict get $directions $name] $name;"
    }
    puts $handle "  rxbf_top u_rxbf ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $chip_netlist
    link_design rxbf_chip

    # Place the block in a die with a margin of whole sites and rows around it
    set margin_x [expr {209 * $site_width}]
    set margin_y [expr {27 * $row_height}]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]] \
        -core_area [list $margin_x $margin_y [expr {$width + $margin_x}] [expr {$height + $margin_y}]] -site CoreSite
    place_macro -macro_name u_rxbf -location [list $margin_x $margin_y] -orientation R0 -exact
    set inst [[ord::get_db_block] findInst u_rxbf]
    $inst setPlacementStatus FIRM
    set placement_faults [catch {check_placement -verbose} message]
    if {$placement_faults} {
        puts "check_placement: $message"
    }
    set box [$inst getBBox]

    # Move the hand-off budgets onto the chip's ports
    # Each budget counts from its reference register's clock arrival, which is
    # the flow's: the early arrival for an input's hold and an output's setup, the late one otherwise.
    set latency {}
    set handle [open $latency_file]
    gets $handle
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] clock edge early late
        dict set latency $clock,$edge [list $early $late]
    }
    close $handle
    set handle [open $handoff_dir/rxbf_top_$sdc_tag.sdc]
    set text [read $handle]
    close $handle
    set out [open $moved_sdc w]
    set moved 0
    foreach line [split $text \n] {
        set pattern {^set_(input|output)_delay -clock (\S+) -reference_pin \[get_pins \{[^\}]*\}\] (.*)-(max|min) (\S+) (\[.*\])$}
        if {[regexp $pattern $line -> kind clock options side value ports]} {
            set edge [expr {[string match *-clock_fall* $options] ? "fall" : "rise"}]
            lassign [dict get $latency $clock,$edge] early late
            set reference [expr {($kind eq "input") == ($side eq "max") ? $late : $early}]
            set value [expr {$kind eq "input" ? $value + $reference : $value - $reference}]
            set line [format "set_%s_delay -clock %s %s-%s %.6f %s" $kind $clock $options $side $value $ports]
            incr moved
        }
        puts $out $line
    }
    close $out
    puts "handoff: reading $moved_sdc"
    read_sdc $moved_sdc
    puts "handoff: read $moved_sdc, $moved budgets moved"

    # Write what the chip read
    set handle [open $readback_dir/facts_$tag.txt w]
    puts $handle "corner $corner"
    puts $handle "mode $mode"
    puts $handle "grade [expr {$grade eq "" ? "both" : $grade}]"
    puts $handle "view $view"
    puts $handle "macro_size [format %.3f $width] [format %.3f $height]"
    puts $handle "macro_class [$master getType]"
    puts $handle "macro_pins [llength [$master getMTerms]]"
    puts $handle "chip_ports [llength [get_ports *]]"
    puts $handle "instance_pins [llength [get_pins u_rxbf/*]]"
    puts $handle "liberty_cells [lmap cell [get_lib_cells */rxbf_top] {get_full_name $cell}]"
    puts $handle "placed [format %.3f [microns [$box xMin]]] [format %.3f [microns [$box yMin]]] [$inst getOrient] [$inst getPlacementStatus]"
    puts $handle "placement_faults $placement_faults"
    puts $handle "moved_budgets $moved"
    close $handle
    puts "handoff: wrote $chip_netlist, [file tail $moved_sdc] and facts_$tag.txt"
} else {
    # Time the chip through the block's late and early views, read as the chip's timer reads them
    read_liberty $::platform_dir/lib/sg13g2_stdcell_[dict get $cell_tags $corner].lib
    read_liberty -max ${view}_max.lib
    read_liberty -min ${view}_min.lib
    read_verilog $chip_netlist
    link_design rxbf_chip
    read_sdc $moved_sdc
    write_port_slacks $readback_dir/chip_$tag.tsv $corner
    puts "handoff: wrote chip_$tag.tsv"
}
