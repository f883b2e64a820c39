# Port slacks of the hand-off checks

# Write the worst setup and hold slack of each port path at each corner
# The timer gives a path for each path group, the recovery checks among them.
# A session of one corner names no scenes, so its corner is only a label.
# Clock ports are left out: their paths are the clocks' own.
# With crossings set, the worst path between each two clocks follows, named
# LAUNCH->CAPTURE, so that the bounds on the crossings are compared too.
proc write_port_slacks {path corners {crossings 0}} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set handle [open $path w]
    puts $handle "port\tdirection\tcorner\tcheck\tslack"
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $clock_ports} {
            continue
        }
        set direction [get_property $port direction]
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach corner $corners {
            set scene [expr {[llength $corners] > 1 ? [list -scenes $corner] : {}}]
            foreach {delay check} {max setup min hold} {
                set worst ""
                foreach path [find_timing_paths $side $port -path_delay $delay {*}$scene -group_path_count 1] {
                    set slack [get_property $path slack]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                }
                puts $handle "$name\t$direction\t$corner\t$check\t[expr {$worst eq "" ? "-" : [format %.4f $worst]}]"
            }
        }
    }
    if {$crossings} {
        foreach launch [all_clocks] {
            foreach capture [all_clocks] {
                if {$launch eq $capture} {
                    continue
                }
                foreach corner $corners {
                    set scene [expr {[llength $corners] > 1 ? [list -scenes $corner] : {}}]
                    foreach {delay check} {max setup min hold} {
                        set worst ""
                        foreach found [find_timing_paths -from $launch -to $capture -path_delay $delay {*}$scene \
                                -group_path_count 1] {
                            set slack [get_property $found slack]
                            if {$worst eq "" || $slack < $worst} {
                                set worst $slack
                            }
                        }
                        set name "[get_name $launch]->[get_name $capture]"
                        set value [expr {$worst eq "" ? "-" : [format %.4f $worst]}]
                        puts $handle "$name\tcrossing\t$corner\t$check\t$value"
                    }
                }
            }
        }
    }
    close $handle
}

# Read the clock reconvergence credit of a port's worst path, of one launching clock if given
proc path_credit {port side delay {clock ""}} {
    set launch [expr {$clock eq "" ? {} : [list -from [get_clocks $clock]]}]
    with_output_to_variable text [list report_checks {*}$launch $side $port -path_delay $delay \
        -format full_clock_expanded -digits 6]
    if {[regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit]} {
        return [expr {abs($credit)}]
    }
    return 0.0
}
