# Flat design across the hierarchy

source [file join [file dirname [info script]] .. flow common setup.tcl]

set ::flat_dir [env_or FLAT_DIR build/sta]
set ::flat_failures 0
set ::flat_estimated 0

# Resolve the speed grade as the constraints read it, which stops on a grade that isn't one
proc speed_grade {} {
    source constraints/rxbf_grade.tcl
    return $rxbf_grade
}
set ::flat_grade [speed_grade]

# Print one item as PASS or FAIL with its grade and figure
proc flat_item {name pass figure} {
    puts [format "%s  %s MHz  %-40s %s" [expr {$pass ? "PASS" : "FAIL"}] $::flat_grade $name $figure]
    if {!$pass} {
        incr ::flat_failures
    }
}

# Stop on an input that can't be read
proc flat_input {name script} {
    if {[catch {uplevel 1 $script} message]} {
        flat_item $name 0 $message
        puts "flat: stopped, $name could not be read"
        exit 2
    }
}

proc flat_finish {script} {
    if {$::flat_failures} {
        puts "$script at $::flat_grade MHz: $::flat_failures item(s) failed"
        exit 1
    }
    puts "$script at $::flat_grade MHz: every item passed"
}

proc read_source {design} {
    set source [dict create stage ? parasitics ?]
    set file [open [file join $::flat_dir $design source.txt]]
    foreach line [split [read $file] \n] {
        if {[llength $line] >= 2} {
            dict set source [lindex $line 0] [lrange $line 1 end]
        }
    }
    close $file
    return $source
}

# Read one corner's libraries, both levels' netlists and parasitics, and the top's constraints of a mode
proc read_flat_design {corner mode} {
    set corner_tags {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
    if {![dict exists $corner_tags $corner]} {
        flat_item "corner $corner" 0 "not one of [dict keys $corner_tags]"
        exit 2
    }
    set sram_tag [dict get $corner_tags $corner]
    set cell_tag [string map {m55C m40C} $sram_tag]
    start_session

    # Read the cell and SRAM libraries without LEF, so that the design is linked for timing alone
    flat_input "libraries at $corner" {
        read_liberty $::platform_dir/lib/sg13g2_stdcell_${cell_tag}.lib
        foreach master [lsort -unique [list $::fifo_master $::apod_master $::delay_master]] {
            read_liberty $::sram_dir/lib/${master}_${sram_tag}.lib
        }
    }

    # Read the netlists, the partition's as a module, so that each copy is timed through its own cells
    foreach design {rxbf_partition rxbf_top} {
        flat_input "netlist of $design" {
            set source [read_source $design]
            read_verilog [file join $::flat_dir $design netlist.v]
        }
        set kind [dict get $source parasitics]
        if {$kind ne "extracted"} {
            set ::flat_estimated 1
        }
        flat_item "inputs of $design" 1 "[dict get $source stage] stage, $kind parasitics"
    }
    flat_input "link of rxbf_top" {
        if {![link_design rxbf_top]} {
            error "link_design failed"
        }
    }

    # Read the parasitics of each partition copy, then of the top
    set copies [get_cells -filter "ref_name == rxbf_partition"]
    if {[llength $copies] != 4} {
        flat_item "partition copies" 0 "[llength $copies] instances of rxbf_partition, not 4"
        exit 2
    }
    set partition_spef [env_or FLAT_PARTITION_SPEF [file join $::flat_dir rxbf_partition parasitics.spef]]
    set top_spef [env_or FLAT_TOP_SPEF [file join $::flat_dir rxbf_top parasitics.spef]]
    foreach {name file} [list FLAT_PARTITION_SPEF $partition_spef FLAT_TOP_SPEF $top_spef] {
        if {[info exists ::env($name)]} {
            puts "      $name: parasitics from $file"
        }
    }
    # Scale the capacitance to the corner, as the sign-off makes its max and min RC from the nominal rules
    set factor [dict get $::corner_capacitance $corner]
    flat_input "parasitics at $corner" {
        foreach level {partition top} {
            set scaled [file join $::flat_dir ${level}_[format %.2f $factor].spef]
            write_scaled_spef [set ${level}_spef] $scaled $factor
            set ${level}_spef $scaled
        }
    }
    puts "      parasitics: capacitance times $factor at $corner"
    foreach copy $copies {
        set path [get_full_name $copy]
        flat_input "parasitics of $path" {
            read_spef -path $path $partition_spef
        }
    }
    flat_input "parasitics of rxbf_top" {
        read_spef $top_spef
    }

    # Read the constraints twice, the second time with the trees propagated, so that the port budgets count from the
    # mean register arrival
    set ::env(SDC) constraints/rxbf_top_$mode.sdc
    flat_input "constraints of $mode" {
        read_counted_sdc $::env(SDC)
        set_propagated_clock [all_clocks]
        set ::clock_tree_built 1
        read_counted_sdc $::env(SDC)
        set_propagated_clock [all_clocks]
    }
    flat_item "constraints of $mode" [expr {![llength $::unmatched_constraints]}] \
        "[llength $::unmatched_constraints] lookups match nothing"

    # Count nets with loads and no parasitics
    # Nets without loads, such as the SRAMs' spare output bits, and constant nets behind ties have none and are
    # left out.
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set missing {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match {Found *} $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        if {![llength $pin]} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            continue
        }
        with_output_to_variable constant {report_constant $pin}
        if {[lindex $constant 1] ni {0 1}} {
            lappend missing $name
        }
    }
    flat_item "parasitics on loaded nets" [expr {![llength $missing]}] \
        "[llength $missing] drivers without parasitics[expr {[llength $missing] ? ", such as [lrange $missing 0 2]" : ""}]"
}

# Mean of the early and late clock arrival at a pin, after the rising edge of the clock
proc clock_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+) f" $text -> early late] && $early ne "---"} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Clock pin of the register behind a path's start or end
proc register_clock_pin {pin} {
    if {[llength [get_ports -quiet [get_full_name $pin]]]} {
        return ""
    }
    set cell [get_cells -of_objects $pin]
    return [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
}

proc estimate_note {} {
    return [expr {$::flat_estimated ? " (placement estimate)" : ""}]
}
