# Synthesis of one level

# Read the NAME=VALUE words of the command line
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} { error "synth.tcl: '$word' is not NAME=VALUE" }
    set arg($key) $value
}
foreach key {top out sdc sdc_dir files libs lefs} {
    if {![info exists arg($key)]} { error "synth.tcl: $key=... is missing" }
}
foreach {key default} {macro_libs {} block_libs {} blackbox {} dont_use {} threads 4 effort high} {
    if {![info exists arg($key)]} { set arg($key) $default }
}
set started [clock milliseconds]
file mkdir $arg(out)
puts "synth: $arg(top) into $arg(out)"

# Libraries, cells first since the first one sets the units
read_liberty {*}$arg(libs) {*}$arg(macro_libs) {*}$arg(block_libs)
if {[llength $arg(dont_use)]} { set_dont_use $arg(dont_use) }
read_lef {*}$arg(lefs)
set_thread_count $arg(threads)

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Group the cells by module so that area can be given for each unit
set_keep_hierarchy -all -across

# Design and constraints
set rtl_options [list -top $arg(top)]
foreach box $arg(blackbox) { lappend rtl_options -blackbox $box }
read_rtl {*}$rtl_options {*}$arg(files)
read_sdc -read_dir $arg(sdc_dir) $arg(sdc)

synthesize -effort $arg(effort)
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]

# Reports
report_results > $arg(out)/results.txt
report_cell_usage > $arg(out)/cells_by_module.txt
report_estimate -path_count 4 > $arg(out)/estimate.txt
report_checks -path_count 20 -format end > $arg(out)/endpoints.txt
report_checks > $arg(out)/worst_path.txt

# Count cells and area by unit
set registers {}
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
array set tally {}
set units {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {$area eq ""} { set area 0.0 }
    if {[get_property $cell is_macro]} {
        set kind [expr {$area > 0 ? "macro" : "block"}]
    } elseif {[string match sg13g2_tie* $master]} {
        set kind tie
    } elseif {[get_property $cell is_buffer]} {
        set kind buffer
    } elseif {[dict exists $registers $name]} {
        set kind register
    } else {
        set kind logic
    }
    set place [expr {$kind in {macro block} ? "macro_area" : "area"}]
    set path [lrange [split $name /] 0 end-1]
    for {set depth 0} {$depth <= [llength $path]} {incr depth} {
        set unit [join [lrange $path 0 [expr {$depth - 1}]] /]
        if {![info exists tally($unit,area)]} {
            lappend units $unit
            foreach figure {logic register buffer tie macro block area macro_area} { set tally($unit,$figure) 0 }
        }
        incr tally($unit,$kind)
        set tally($unit,$place) [expr {$tally($unit,$place) + $area}]
    }
}

set report [open $arg(out)/units.txt w]
puts $report "# $arg(top): cells and area by unit, synthesized in [format %.1f $seconds] s"
puts $report "# cells are standard cells; logic counts gates, registers and clock gates, without buffers and ties"
puts $report [format "%-44s %8s %8s %9s %7s %5s %13s %6s %11s %6s" \
    unit cells logic registers buffers ties std_area_um2 macros macro_um2 blocks]
foreach unit [lsort $units] {
    set label [expr {$unit eq "" ? $arg(top) : "[string repeat {  } [llength [split $unit /]]][lindex [split $unit /] end]"}]
    set logic [expr {$tally($unit,logic) + $tally($unit,register)}]
    puts $report [format "%-44s %8d %8d %9d %7d %5d %13.1f %6d %11.1f %6d" $label \
        [expr {$logic + $tally($unit,buffer) + $tally($unit,tie)}] $logic $tally($unit,register) \
        $tally($unit,buffer) $tally($unit,tie) $tally($unit,area) $tally($unit,macro) $tally($unit,macro_area) \
        $tally($unit,block)]
}
close $report

# Netlist for layout, flat, with each cell named by its unit
write_netlist -flat -paths $arg(out)/$arg(top).v
puts "synth: $arg(top) done in [format %.1f $seconds] s"
