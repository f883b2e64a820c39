# Power of a layout from simulated activity

source [file join [file dirname [info script]] .. flow settings.tcl]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "$name is not set"
    }
    return $default
}

set level [setting LEVEL rxbf_partition]
set layout_dir [setting LAYOUT_DIR build/layout]
set stage [setting STAGE final]
set vcd [setting VCD ""]
set scope [setting SCOPE ""]
set sdc [setting SDC ""]
set out [setting OUT ""]
file mkdir $out

if {![file readable $vcd]} {
    error "no activity: $vcd cannot be read"
}

# Read the views at the typical corner
set_thread_count [setting THREADS 4]
set masters [lsort -unique [list $fifo_master $apod_master $delay_master]]
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $masters {
    read_lef $sram_dir/lef/$master.lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $masters {
    read_liberty $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
if {$level eq "rxbf_top"} {
    set partition_dir [setting PARTITION_DIR $layout_dir/rxbf_partition]
    read_lef $partition_dir/rxbf_partition.lef
    read_liberty $partition_dir/rxbf_partition_typ.lib
}
read_db $layout_dir/$level/$stage.odb
read_sdc $sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# Extract a routed layout, estimate an unrouted one
if {$stage in {route eco final}} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/$rules_file
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Take the activity of the window
read_vcd -scope $scope $vcd
set window [exec awk {
    /^\$timescale/ { unit = $2 $3 }
    /^#[0-9]+/ { if (first == "") first = substr($0, 2); last = substr($0, 2) }
    END { print last - first, unit }} $vcd]
puts "power: $level $stage, parasitics $parasitics, activity from $vcd ($scope)"

# Count the flops' output transitions per clock cycle
set period_ns [get_property [get_clocks [setting CLOCK clk]] period]
set flops [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_sdfrbp*"]
set transitions 0.0
set annotated 0
set outputs 0
foreach pin [get_pins -quiet -of_objects $flops -filter "direction == output"] {
    lassign [get_property $pin activity] density duty origin
    set transitions [expr {$transitions + $density * $period_ns * 1e-9}]
    incr outputs
    if {$origin eq "vcd"} {
        incr annotated
    }
}
if {$outputs == 0} {
    error "no flop outputs found in $level"
}
if {$annotated < $outputs} {
    error "the activity misses [expr {$outputs - $annotated}] of $outputs flop outputs; check SCOPE"
}
set figures [open $out/figures.txt w]
puts $figures "level $level"
puts $figures "stage $stage"
puts $figures "parasitics $parasitics"
puts $figures "window_ticks [lindex $window 0]"
puts $figures "timescale [lindex $window 1]"
puts $figures "period_ns $period_ns"
puts $figures "flops [llength $flops]"
puts $figures "flop_outputs $outputs"
puts $figures "flop_transitions_per_cycle [format %.5f [expr {$transitions / $outputs}]]"
close $figures

# Report the level and each instance
report_power > $out/power.rpt
report_power -format json > $out/power.json
report_power -highest_power_instances 20 > $out/highest.rpt
set units [[ord::get_db_block] getDbUnitsPerMicron]
set instances [open $out/instances.tsv w]
puts $instances "instance\tmaster\tx_um\ty_um\tpower_w"
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match sg13g2_fill* [$master getName]]} {
        continue
    }
    set cell [get_cells -quiet [$inst getName]]
    if {$cell eq ""} {
        continue
    }
    set total [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
    set box [$inst getBBox]
    puts $instances [format "%s\t%s\t%.3f\t%.3f\t%.6e" [$inst getName] [$master getName] \
        [expr {([$box xMin] + [$box xMax]) / (2.0 * $units)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $units)}] \
        $total]
}
close $instances
puts "power: wrote $out/power.rpt, power.json and instances.tsv"
