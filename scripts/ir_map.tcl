# Static drop maps of a level

source [file join [file dirname [info script]] .. flow settings.tcl]

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "$name is not set"
    }
    return $default
}

proc um {value} {
    return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

set level [setting LEVEL rxbf_partition]
set def_file [setting DEF]
set sources_file [setting SOURCES]
set power_file [setting POWER]
set scale [setting SCALE 1.25]
set block_mw [setting BLOCK_MW 0]
set supply [setting SUPPLY 1.2]
set source_size [setting SOURCE_SIZE 6.0]
set out [setting OUT]
set tile [setting TILE 20.0]
file mkdir $out

foreach input [list $def_file $sources_file $power_file] {
    if {![file readable $input]} {
        error "$input cannot be read"
    }
}

# Read the feed points
set points [dict create]
set source_text [open $sources_file]
foreach line [split [read $source_text] \n] {
    if {[llength $line] == 0 || [string index $line 0] eq "#"} {
        continue
    }
    if {[llength $line] != 4 || ![string is double [lindex $line 2]] || ![string is double [lindex $line 3]]} {
        error "$sources_file: '$line' is not NET LAYER X Y"
    }
    dict lappend points [lindex $line 0] [lrange $line 1 3]
}
close $source_text
foreach net_name {VDD VSS} {
    if {![dict exists $points $net_name]} {
        error "$sources_file feeds no $net_name"
    }
}

# Check the power table's columns
set power_text [open $power_file]
set header [split [gets $power_text] \t]
set power_column [lsearch -regexp $header {^(total_w|power_w)$}]
if {[lindex $header 0] ne "instance" || $power_column < 0} {
    error "$power_file: no instance and total_w or power_w columns"
}

# Read the layout without Liberty
# With Liberty loaded the solver adds a default-activity power of its own to
# the power set for each cell: the partition dropped 2.8 mV with every cell
# set to 0 W.
set_thread_count [setting THREADS 4]
set masters [lsort -unique [list $fifo_master $apod_master $delay_master]]
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $masters {
    read_lef $sram_dir/lef/$master.lef
}
if {$level eq "rxbf_top"} {
    read_lef [setting PARTITION_DIR build/layout/rxbf_partition]/rxbf_partition.lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Replace the supply pins by the feed points
# The partition's pins run the whole height of its straps, and feeding them
# whole would hide the drop along them, so their metal is kept as plain wire
# and only the crossings feed.
set half [expr {[um $source_size] / 2}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
        $bterm setIoType INOUT
        $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    }
    set wire [odb::dbSWire_create $net ROUTED]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $bpin
    }
    foreach point [dict get $points $net_name] {
        lassign $point layer_name x y
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "$sources_file: no layer $layer_name"
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer [expr {[um $x] - $half}] [expr {[um $y] - $half}] \
            [expr {[um $x] + $half}] [expr {[um $y] + $half}]
        $pin setPlacementStatus FIRM
    }
    puts "ir_map: $net_name fed at [llength [dict get $points $net_name]] points"
}

# Load each instance with its power times the factor
set loaded 0
set total 0.0
set missing 0.0
while {[gets $power_text line] >= 0} {
    set fields [split $line \t]
    set name [lindex $fields 0]
    set power [lindex $fields $power_column]
    if {![string is double -strict $power]} {
        error "$power_file: '$power' is not a power in watts for $name"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        set missing [expr {$missing + $power}]
        continue
    }
    if {[[$inst getMaster] getName] eq "rxbf_partition" && $block_mw > 0} {
        set power [expr {$block_mw * 1e-3}]
    }
    set power [expr {$power * $scale}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set loaded_names([$inst getName]) 1
    set total [expr {$total + $power}]
    incr loaded
}
close $power_text
if {$loaded == 0} {
    error "$power_file names no instance of the layout"
}
if {$missing * $scale > 0.001 * $total} {
    error [format "%s: %.3f mW belongs to instances that the layout lacks" $power_file [expr {$missing * 1e3}]]
}

# Load the rest, fill and the like, with nothing
# Otherwise the solver gives them a power of its own from default activity.
set unloaded 0
foreach inst [$block getInsts] {
    if {![info exists loaded_names([$inst getName])]} {
        set_pdnsim_inst_power -inst [$inst getName] -power 0.0
        incr unloaded
    }
}
puts [format "ir_map: %d instances loaded, %.3f mW in all at %.2f times their power, %d without power" $loaded \
    [expr {$total * 1e3}] $scale $unloaded]

# Solve each net
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set summary [open $out/ir.txt w]
puts $summary [format "level %s\nscale %.3f\nload_mw %.3f" $level $scale [expr {$total * 1e3}]]
set options {}
foreach group {Layers Instances Nets "Shape Types" Misc Tracks "Heat Maps"} {
    lappend options -display_option [list "$group/*" false]
}
lappend options -display_option {Instances/Macro true} -display_option {"Heat Maps/IR Drop" true}
foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv -source_type FULL

    # Draw the drop over the macros' outlines while the solution is at hand
    if {[setting IMAGES 1]} {
        gui::set_heatmap IRDrop Net $net_name
        gui::set_heatmap IRDrop Layer Metal1
        gui::set_heatmap IRDrop ShowLegend 1
        gui::set_heatmap IRDrop rebuild
        set image [file normalize $out/$net_name.png]
        file delete $image
        save_image -width [setting IMAGE_WIDTH 600] {*}$options $image
        if {![file exists $image]} {
            error "no map written to $image"
        }
        puts "ir_map: drew $image"

        # Draw each named region closer
        foreach {name x0 y0 x1 y1} [setting ZOOM none] {
            if {$name eq "none"} {
                break
            }
            set image [file normalize $out/${net_name}_$name.png]
            file delete $image
            save_image -area [list $x0 $y0 $x1 $y1] -width [setting ZOOM_WIDTH 400] {*}$options $image
            if {![file exists $image]} {
                error "no map written to $image"
            }
            puts "ir_map: drew $image"
        }
    }
}

# Find the worst drop of each net at the instances' pins, by tile
foreach net_name {VDD VSS} {
    set worst [dict create]
    set text [open $out/$net_name.voltage.csv]
    gets $text
    while {[gets $text line] >= 0} {
        lassign [lrange [split $line ,] end-3 end] layer x y voltage
        set drop [expr {$net_name eq "VDD" ? $supply - $voltage : $voltage}]
        set key [expr {int($x / $tile)}],[expr {int($y / $tile)}]
        if {![dict exists $worst $key] || [dict get $worst $key] < $drop} {
            dict set worst $key $drop
        }
    }
    close $text
    if {[dict size $worst] == 0} {
        error "$net_name: the solver wrote no pin voltages"
    }
    set ranked [lsort -real -decreasing -stride 2 -index 1 $worst]
    set peak [lindex $ranked 1]
    puts $summary [format "%s_worst_mv %.3f\n%s_worst_pct %.4f" $net_name [expr {$peak * 1e3}] $net_name \
        [expr {100.0 * $peak / $supply}]]
    set hot [open $out/$net_name.hotspots.txt w]
    puts $hot "# tiles of $tile um, worst first: x_um y_um drop_mv drop_pct"
    foreach {key drop} [lrange $ranked 0 39] {
        lassign [split $key ,] column row
        puts $hot [format "%8.1f %8.1f %8.3f %7.4f" [expr {($column + 0.5) * $tile}] [expr {($row + 0.5) * $tile}] \
            [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply}]]
    }
    close $hot
    puts [format "ir_map: %s worst drop %.3f mV (%.4f%%)" $net_name [expr {$peak * 1e3}] \
        [expr {100.0 * $peak / $supply}]]
}
close $summary
