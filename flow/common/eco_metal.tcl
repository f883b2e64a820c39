# Metal-only changes on the spare cells

source [file join [file dirname [info script]] setup.tcl]

# Read the released top and start an incremental global route
proc eco_metal_start {name} {
    set ::eco_name $name
    start_session
    read_libraries rxbf_top $::repair_corners
    read_db [env_or BASE_ODB $::layout_dir/rxbf_top/final.odb]
    read_constraints
    set_routing_layers -signal $::top_signal_layers
    set_layer_adjustments $::route_adjustments_top
    global_route -start_incremental
}

proc inst_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "$::eco_name: no instance $name"
    }
    return $inst
}

# Find the net on a pin of the base layout, checking the cell's master
proc net_at {name pin master} {
    set inst [inst_of $name]
    if {[[$inst getMaster] getName] ne $master} {
        error "$::eco_name: $name is [[$inst getMaster] getName], not $master"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "$::eco_name: $name/$pin has no net"
    }
    return $net
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Take the free spare of a kind nearest a place
# A spare is free while every input is still on one of its cluster's tie nets.
set ::used_spares {}
proc take_spare {kind place} {
    lassign $place x y
    set best ""
    set best_distance 1e30
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match spare_*_${kind}_* $name] || $name in $::used_spares} {
            continue
        }
        lassign [centre_of $inst] cx cy
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "$::eco_name: no free spare $kind"
    }
    lappend ::used_spares [$best getName]
    $best setDoNotTouch 0
    puts [format "$::eco_name: %-28s %s, %.0f um from its loads" [$best getName] $kind [microns $best_distance]]
    return $best
}

proc loads_of {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Give a full design net a tap behind a spare buffer
# A net that already drives the library's fanout limit takes the new loads
# through a buffer, which takes over the loads hooked so far and, where the
# net's own loads fill the limit, the one nearest the buffer.
set ::tap_count 0
proc tap_of {net near} {
    if {[info exists ::taps($net)]} {
        return $::taps($net)
    }
    set buffer [take_spare buf_2 [centre_of $near]]
    set tap [new_net ${::eco_name}_tap_[incr ::tap_count]]
    [$buffer findITerm X] connect $tap
    foreach iterm [lsort -unique [lindex [array get ::hooked $net] 1]] {
        $iterm disconnect
        $iterm connect $tap
    }
    if {[loads_of $net] >= $::fanout_limit} {
        lassign [centre_of $buffer] bx by
        set nearest ""
        set nearest_distance 1e30
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [centre_of [$iterm getInst]] x y
            set distance [expr {hypot($x - $bx, $y - $by)}]
            if {$distance < $nearest_distance} {
                set nearest $iterm
                set nearest_distance $distance
            }
        }
        $nearest disconnect
        $nearest connect $tap
    }
    hook $buffer A $net
    set ::taps($net) $tap
    return $tap
}

# Connect a spare's pin, freeing it from its tie net
set ::touched_nets {}
set ::fanout_limit 8
proc hook {inst pin net} {
    if {![info exists ::created($net)] && ![info exists ::tapping($net)] && [loads_of $net] >= $::fanout_limit} {
        set ::tapping($net) 1
        set full $net
        set net [tap_of $full $inst]
        unset ::tapping($full)
    }
    lappend ::hooked($net) [$inst findITerm $pin]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        lappend ::touched_nets $old
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched_nets $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    set ::created($net) 1
    lappend ::touched_nets $net
    return $net
}

# Drive a new net from a spare's output
proc drive {inst pin name} {
    set net [new_net $name]
    [$inst findITerm $pin] connect $net
    return $net
}

# Move a functional pin onto another net
proc move_pin {inst_name pin net} {
    set iterm [[inst_of $inst_name] findITerm $pin]
    lappend ::touched_nets [$iterm getNet] $net
    $iterm disconnect
    $iterm connect $net
}

# Take the least loaded of the reset nets of a few registers on one reset
proc reset_net {names} {
    set best ""
    foreach name $names {
        set net [net_at $name RESET_B [[[inst_of $name] getMaster] getName]]
        if {$best eq "" || [loads_of $net] < [loads_of $best]} {
            set best $net
        }
    }
    return $best
}

# Wire a spare gate: take it near a place, hook its inputs and drive a new net from its output
proc gate {kind place output pins} {
    set inst [take_spare $kind $place]
    foreach {pin net} $pins {
        hook $inst $pin $net
    }
    return [drive $inst [expr {$kind eq "buf_2" ? "X" : "Y"}] $output]
}

# Hook a spare flip-flop's data and reset, and give its output net
proc flop {inst next reset} {
    hook $inst D $next
    hook $inst RESET_B $reset
    set net [[$inst findITerm Q] getNet]
    lappend ::touched_nets $net
    return $net
}

# Hold the used spares again, reroute the touched nets and report the changed layout
# Their old wires are taken out, and the router lays them again between the
# cells, which stay where they are. The fill stays too.
proc eco_metal_finish {} {
    set name $::eco_name
    foreach spare $::used_spares {
        [inst_of $spare] setDoNotTouch 1
    }
    puts "$name: [llength $::used_spares] spares used: [join $::used_spares {, }]"

    set touched {}
    foreach net [lsort -unique $::touched_nets] {
        if {![$net isSpecial]} {
            lappend touched $net
        }
    }
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::out_dir/eco_metal_drc.rpt -verbose 1
    set report [open $::out_dir/eco_metal_nets.rpt w]
    foreach net $touched {
        puts $report [$net getName]
    }
    close $report
    puts "$name: [llength $touched] nets rerouted"

    save_stage final
    write_verilog -remove_cells $::fill_cells $::out_dir/final.v

    check_antennas
    time_with_tree extracted
    foreach corner $::timing_corners {
        foreach delay {max min} {
            set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1] 0]
            puts [format "%s: %s %s worst slack %.3f ns" $name $corner $delay [get_property $path slack]]
        }
    }
    report_checks -path_delay max -through [get_nets ${name}_*] -format full_clock_expanded -fields {capacitance slew} \
        > $::out_dir/eco_metal_paths.rpt
    report_checks -path_delay min -through [get_nets ${name}_*] -format full_clock_expanded >> $::out_dir/eco_metal_paths.rpt
}
