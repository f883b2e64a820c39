# Worst setup paths with their clock paths

source [file join [file dirname [info script]] .. flow common setup.tcl]

set level [env_or LEVEL rxbf_top]
set mode [env_or MODE func]
set database [env_or DATABASE $::layout_dir/$level/final.odb]
set report [env_or REPORT $::out_dir/${level}_setup_paths.rpt]
set count [env_or COUNT 20]
puts "setup paths: $level, mode $mode, $database"
if {![file exists $database]} {
    error "$database is missing"
}

# Load the final database at the slow corner alone, as the sign-off times it
set ::env(SDC) [file join constraints ${level}_$mode.sdc]
start_session
read_libraries $level slow
read_db $database
read_constraints
time_with_tree extracted

# Write the worst paths with both clock paths expanded
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint \
    -sort_by_slack -format full_clock_expanded -digits 4 > $report
puts "setup paths: $count worst in $report"
