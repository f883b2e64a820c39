# Scan netlist of a layout copy

source [file join [file dirname [info script]] .. .. flow common setup.tcl]
set level [env_or LEVEL rxbf_partition]
set source [env_or SCAN_SOURCE flow]
set stage [env_or STAGE [expr {$source eq "grid" ? "grid" : "place"}]]
load_stage $level $stage

# Place a copy of the grid as the flow does
if {$source eq "grid"} {
    set_routing_layers -signal [expr {$level eq "rxbf_top" ? $top_signal_layers : $partition_signal_layers}]
    global_placement -density [expr {$level eq "rxbf_top" ? $place_density_top : $place_density_partition}]
}

# Stitch the copy, unless the flow's own chains are wanted as they stand
if {$source ne "flow"} {
    # Cut one flop's clock for the negative run, which the stitch must refuse
    if {[env_or CUT_CLOCK 0]} {
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
                [$inst findITerm CLK] disconnect
                puts "cut the clock of [$inst getName]"
                break
            }
        }
    }
    source [file join [file dirname [info script]] .. .. flow common scan_stitch.tcl]

    # Repair the new loads and legalize
    estimate_parasitics -placement
    repair_design
    detailed_placement
    check_placement
    estimate_parasitics -placement
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    save_stage stitched
}

write_verilog $::out_dir/stitched.v
puts "wrote $::out_dir/stitched.v from $stage"
