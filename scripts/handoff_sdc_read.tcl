# Read-back of a hand-off SDC

source [file join [file dirname [info script]] .. flow common setup.tcl]
set level [env_or LEVEL ""]
set handoff_sdc [env_or HANDOFF_SDC ""]
set slack_file [env_or SLACK_FILE ""]
if {$level eq "" || $handoff_sdc eq "" || $slack_file eq ""} {
    error "set LEVEL, HANDOFF_SDC and SLACK_FILE"
}
set corners {slow typ fast}
source [file join [file dirname [info script]] handoff_ports.tcl]

# Load the final layout with the flow's resistances and no constraints yet
start_session
read_libraries $level $corners
read_db $::out_dir/final.odb
close [file tempfile empty_sdc rxbf_empty.sdc]
set ::env(SDC) $empty_sdc
read_constraints
file delete $empty_sdc

# Extract, then read the hand-off file once, with the trees in place
extract_corner_parasitics
set ::clock_tree_built 1
puts "handoff: reading $handoff_sdc"
read_counted_sdc $handoff_sdc
puts "handoff: read $handoff_sdc"
set_propagated_clock [all_clocks]

write_port_slacks $slack_file $corners 1
puts "handoff: wrote port and crossing slacks to $slack_file"
