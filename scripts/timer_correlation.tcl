# Endpoint slacks of the flow's timer

source [file join [file dirname [info script]] .. flow common setup.tcl]

set level [env_or LEVEL rxbf_partition]
set mode [env_or MODE func]
set database [env_or DATABASE $::layout_dir/$level/final.odb]
set table [env_or TABLE $::out_dir/${level}_${mode}_flow.tsv]
puts "timer correlation: $level, mode $mode, $database"
if {![file exists $database]} {
    error "$database is missing"
}

# Load the final database as the final stage times it
set ::env(SDC) [file join constraints ${level}_$mode.sdc]
start_session
read_libraries $level $::repair_corners
read_db $database
read_constraints
time_with_tree extracted

# Write every endpoint's worst slack at each corner
set file [open $table.new w]
puts $file [join {corner delay role endpoint slack clock period startpoint} \t]
set count 0
foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach delay {max min} {
        foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set clock [$path target_clk]
            if {$clock eq "NULL" || $clock eq ""} {
                set clock [get_property $path startpoint_clock]
            }
            set clock_name [expr {$clock eq "" ? "none" : [get_name $clock]}]
            set period [expr {$clock eq "" ? 0.0 : [get_property $clock period]}]
            puts $file [join [list $corner $delay [$path check_role] [get_full_name [get_property $path endpoint]] \
                [format %.6f [get_property $path slack]] $clock_name [format %.4f $period] \
                [get_full_name [get_property $path startpoint]]] \t]
            incr count
        }
    }
    puts "timer correlation: $corner done, $count endpoints so far"
}
close $file
file rename -force $table.new $table
puts "timer correlation: $count endpoint slacks in $table"
