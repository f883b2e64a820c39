# Top ECO

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common clock_windows.tcl]
load_stage rxbf_top route $repair_corners
set_max_transition $top_repair_slew [current_design]
set_routing_layers -signal $top_signal_layers

# Take out the delay cells that the top's outputs no longer need
# The repairs before routing left two delay cells on each scan output, whose
# paths then held by 0.66 to 0.71 ns at fast on the routed top; at 165 MHz the
# 1.27 ns that they add at slow left scan_out[11] 0.02 ns of setup. A cell
# goes only where its fan-out ends at that port alone and the port keeps the
# routed repair's hold margin without it.
set trimmed {}
foreach port [get_ports -filter "direction == output"] {
    set setup_path [lindex [find_timing_paths -to $port -path_delay max -scenes slow] 0]
    if {$setup_path eq "" || [get_property $setup_path slack] >= $port_trim_setup} {
        continue
    }
    set hold [get_property [lindex [find_timing_paths -to $port -path_delay min -scenes fast] 0] slack]
    with_output_to_variable text [list report_checks -to $port -path_delay min -scenes fast -digits 4]
    foreach line [split $text \n] {
        if {![regexp {^\s+([-0-9.]+)\s+[-0-9.]+\s+[v^]\s+(\S+)/X \((sg13g2_dlygate\S+)\)} $line -> delay name]} {
            continue
        }
        set ends [get_fanout -from [get_pins $name/X] -endpoints_only -flat]
        if {[llength $ends] == 1 && [get_full_name [lindex $ends 0]] eq [get_full_name $port]
            && $hold - $delay >= $eco_hold_margin} {
            lappend trimmed $name
            set hold [expr {$hold - $delay}]
        }
    }
}
if {[llength $trimmed]} {
    global_route -start_incremental
    set nets {}
    foreach name $trimmed {
        lappend nets [get_full_name [get_nets -of_objects [get_pins $name/A]]] \
            [get_full_name [get_nets -of_objects [get_pins $name/X]]]
    }
    remove_buffers {*}$trimmed
    set block [ord::get_db_block]
    foreach name [lsort -unique $nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $out_dir/eco_trim_drc.rpt
    time_with_tree extracted
}
puts "trimmed [llength $trimmed] delay cells from output ports: [join $trimmed {, }]"

# Repair the routed top
eco_level rxbf_top $route_adjustments_top

# Hold the clock windows on the extracted routes
# These are the flat checks' limits for the top's own clocks, so that a flow
# change that breaks them stops the stage where CI runs it.
set tables [lsort -unique [concat [find_macros $apod_master] [find_macros $delay_master]]]
hold_clock_windows eco $tables {slow {0.0 0.6} fast {0.0 0.6}} 0.30 0.70
