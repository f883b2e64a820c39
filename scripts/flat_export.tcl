# Level netlist and parasitics for flat timing

source [file join [file dirname [info script]] .. flow common setup.tcl]

# Find the level's last layout stage
set design [env_or LEVEL ""]
if {$design eq ""} {
    error "LEVEL is not set (rxbf_partition or rxbf_top)"
}
set layout [file join $::layout_dir $design]
set stage [env_or FLAT_STAGE ""]
if {$stage eq ""} {
    foreach candidate {final eco route cts place} {
        if {[file exists $layout/$candidate.odb]} {
            set stage $candidate
            break
        }
    }
}
if {$stage eq "" || ![file exists $layout/$stage.odb]} {
    error "no layout database of $design in $layout"
}
set out [file join [env_or FLAT_DIR build/sta] $design]
file mkdir $out
puts "flat export: $design from $layout/$stage.odb into $out"

# Load the stage with the level's functional constraints
start_session
read_libraries $design
read_db $layout/$stage.odb
set ::env(SDC) constraints/${design}_func.sdc
read_constraints
set_propagated_clock [all_clocks]

# Extract routed metal, else estimate the wires from the placement
if {$stage in {route eco final}} {
    set kind extracted
    extract_parasitics -ext_model_file $::platform_dir/$::rules_file
    write_spef $out/parasitics.spef
} else {
    # Release test_mode first, because the estimate skips constant nets and the shift mode needs them
    set kind estimated
    unset_case_analysis [get_ports test_mode]
    estimate_parasitics -placement -spef_file $out/parasitics.spef
}
write_verilog $out/netlist.v

# Record the source for the reports
set file [open $out/source.txt w]
puts $file "stage $stage"
puts $file "parasitics $kind"
puts $file "database [file normalize $layout/$stage.odb]"
puts $file "database_time [clock format [file mtime $layout/$stage.odb] -format {%Y-%m-%d %H:%M:%S}]"
close $file
puts "flat export: $design at $stage, $kind parasitics"
