# Hand-off netlists

source [file join [file dirname [info script]] .. flow common setup.tcl]
set level [env_or LEVEL ""]
set handoff_dir [env_or HANDOFF_DIR ""]
if {$level eq "" || $handoff_dir eq ""} {
    error "set LEVEL and HANDOFF_DIR"
}
file mkdir $handoff_dir
start_session
read_libraries $level
read_db $::out_dir/final.odb

# Leave out the cells without function for simulation and equivalence
# Fill cells and antenna diodes have no logic (the kit's models of them have
# no output), so they matter only to LVS. Tie cells stay, because they drive
# the constants.
set physical [concat $::fill_cells [list $::antenna_cell]]
write_verilog -remove_cells $physical $handoff_dir/$level.v

# Write every cell with its supply pins for LVS
write_verilog -include_pwr_gnd $handoff_dir/${level}_lvs.v

# Count the cells in each netlist against the layout's
proc netlist_cells {path masters} {
    set handle [open $path]
    set count 0
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(\S+)\s+\S+\s*\(} $line -> master] && [dict exists $masters $master]} {
            incr count
        }
    }
    close $handle
    return $count
}
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [[$inst getMaster] getName]
}
set all [llength [[ord::get_db_block] getInsts]]
set left_out 0
foreach master $physical {
    if {[dict exists $counts $master]} {
        incr left_out [dict get $counts $master]
    }
}
foreach {file wanted} [list $level.v [expr {$all - $left_out}] ${level}_lvs.v $all] {
    set found [netlist_cells $handoff_dir/$file $counts]
    if {$found != $wanted} {
        error "$file holds $found cells, not $wanted"
    }
    puts "handoff: $file holds $found cells"
}
