# Port slacks of the hand-off checks

# Write the worst setup and hold slack of each port path at each corner
# The timer gives a path for each path group, the recovery checks among them.
# A session of one corner names no scenes, so its corner is only a label.
# Clock ports are left out: their paths are the clocks' own.
proc write_port_slacks {path corners} {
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
    close $handle
}
