# BEAM_SAT on the top's spare cells

source [file join [file dirname [info script]] .. flow common setup.tcl]
start_session
read_libraries rxbf_top $repair_corners
read_db [env_or BASE_ODB $::layout_dir/rxbf_top/final.odb]
read_constraints
set block [ord::get_db_block]

# Start an incremental global route of the base layout
set_routing_layers -signal $top_signal_layers
set_layer_adjustments $route_adjustments_top
global_route -start_incremental

proc inst_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "beam_sat: no instance $name"
    }
    return $inst
}

# Find the net on a pin of the base layout, checking the cell's master
proc net_at {name pin master} {
    set inst [inst_of $name]
    if {[[$inst getMaster] getName] ne $master} {
        error "beam_sat: $name is [[$inst getMaster] getName], not $master"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "beam_sat: $name/$pin has no net"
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
        error "beam_sat: no free spare $kind"
    }
    lappend ::used_spares [$best getName]
    $best setDoNotTouch 0
    puts [format "beam_sat: %-28s %s, %.0f um from its loads" [$best getName] $kind [microns $best_distance]]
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
    set tap [new_net beam_sat_tap_[incr ::tap_count]]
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

# Find the nets of the base layout
set clamp_carry [net_at u_output_stage._256_ A sg13g2_nor2b_1]
set clamp_sign [net_at u_output_stage._256_ B_N sg13g2_nor2b_1]
set sum_valid [net_at {u_output_stage.round_valid$_DFF_PP0_} D sg13g2_sdfrbpq_1]
set output_reset [reset_net {{u_output_stage.round_valid$_DFF_PP0_} {u_output_stage.beam_valid$_DFF_PP0_}}]
set write_data6 [net_at {u_regs.write_data[6]$_DFFE_PP_} Q sg13g2_sdfrbpq_1]
set strobe0 [net_at {u_regs.strobe[0]$_DFFE_PP_} Q sg13g2_sdfrbpq_1]
set events_keep [net_at u_regs._1961_ A2 sg13g2_o21ai_1]
set core_resets {}
foreach bit {0 1 2 3 4 5} {
    lappend core_resets "u_regs.events\[$bit\]\$_DFF_PP0_" "u_regs.irq_enable\[$bit\]\$_DFFE_PP0P_"
}
lappend core_resets {u_regs.irq$_DFF_PP0_}
set enable_keep [net_at u_regs._1977_ A1 sg13g2_o21ai_1]
set irq_next [net_at {u_regs.irq$_DFF_PP0_} D sg13g2_sdfrbpq_1]
set read_events [net_at u_regs._1494_ A1 sg13g2_a22oi_1]
set read_enable [net_at u_regs._1499_ B2 sg13g2_a22oi_1]
set read_bit6_n [net_at u_regs._1520_ X sg13g2_and3_1]
foreach {name pin} {u_regs._1522_ A1 u_regs._2438_ A1} {
    if {[[[inst_of $name] findITerm $pin] getNet] ne $read_bit6_n} {
        error "beam_sat: $name/$pin is not on [$read_bit6_n getName]"
    }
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

# Register the clamp at the output stage
set output_place [centre_of [inst_of {u_output_stage.round_valid$_DFF_PP0_}]]
set clamp_valid_n [gate nand2 $output_place beam_sat_valid_n [list A $clamp_carry B $sum_valid]]
set clamp_next [gate nor2 $output_place beam_sat_clamp_next [list A $clamp_valid_n B $clamp_sign]]
set clamp [flop [take_spare sdfrbpq $output_place] $clamp_next $output_reset]

# Repeat the clamp flag to the register file
# The flop sits 2.5 mm from the register file, so spare buffers on the way
# carry the flag, each taken near the next step along the wire.
set beam_sat_repeat_um 450
set regs_place [centre_of [inst_of {u_regs.events[5]$_DFF_PP0_}]]
lassign $output_place x0 y0
lassign $regs_place x1 y1
set path_length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
set steps [expr {int(ceil($path_length / [um $beam_sat_repeat_um]))}]
set flag $clamp
for {set step 1} {$step < $steps} {incr step} {
    set along [expr {double($step) / $steps * $path_length}]
    set rise [expr {abs($y1 - $y0)}]
    if {$along <= $rise} {
        set place [list $x0 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]]
    } else {
        set place [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}] $y1]
    }
    set flag [gate buf_2 $place beam_sat_clamp_$step [list A $flag]]
}

# Take the two new bits' flip-flops in the register file
set events_flop [take_spare sdfrbpq $regs_place]
set events6 [[$events_flop findITerm Q] getNet]
set enable_flop [take_spare sdfrbpq $regs_place]
set enable6 [[$enable_flop findITerm Q] getNet]

# Set the sticky bit, a clamp winning over a clear
set ones6_n [gate nand2 $regs_place beam_sat_ones_n [list A $write_data6 B $strobe0]]
set kept_n [gate o21ai $regs_place beam_sat_kept_n [list A1 $events_keep A2 $ones6_n B1 $events6]]
set flag_n [gate inv $regs_place beam_sat_flag_n [list A $flag]]
set events_next [gate nand2 $regs_place beam_sat_events_next [list A $flag_n B $kept_n]]
flop $events_flop $events_next [reset_net $core_resets]

# Write the enable as bit 5 is written
set held_n [gate o21ai $regs_place beam_sat_enable_held_n [list A1 $write_data6 A2 $enable_keep B1 $enable6]]
set enable_next [gate o21ai $regs_place beam_sat_enable_next [list A1 $enable_keep A2 $ones6_n B1 $held_n]]
flop $enable_flop $enable_next [reset_net $core_resets]

# Add the enabled bit to the interrupt
set irq_n [gate a21oi $regs_place beam_sat_irq_n [list A1 $events6 A2 $enable6 B1 $irq_next]]
move_pin {u_regs.irq$_DFF_PP0_} D [gate inv $regs_place beam_sat_irq_next [list A $irq_n]]

# Read both bits back in bit 6
set read_new_n [gate a22oi $regs_place beam_sat_read_n \
    [list A1 $events6 A2 $read_events B1 $enable6 B2 $read_enable]]
set read_bit6 [gate nand2 $regs_place beam_sat_read [list A $read_bit6_n B $read_new_n]]
set read_bit6_new_n [gate inv $regs_place beam_sat_read_bit6_n [list A $read_bit6]]
move_pin u_regs._1522_ A1 $read_bit6_new_n
move_pin u_regs._2438_ A1 $read_bit6_new_n

# Hold the used spares again
foreach name $::used_spares {
    [inst_of $name] setDoNotTouch 1
}
puts "beam_sat: [llength $::used_spares] spares used: [join $::used_spares {, }]"

# Reroute the touched nets on the metal and via layers
# Their old wires are taken out, and the router lays them again between the
# cells, which stay where they are. The fill stays too.
set touched {}
foreach net [lsort -unique $::touched_nets] {
    if {[$net isSpecial]} {
        continue
    }
    lappend touched $net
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
puts "beam_sat: [llength $touched] nets rerouted"

save_stage final
write_verilog -remove_cells $fill_cells $::out_dir/final.v

# Report the changed layout
check_antennas
time_with_tree extracted
foreach corner $::timing_corners {
    foreach delay {max min} {
        set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1] 0]
        puts [format "beam_sat: %s %s worst slack %.3f ns" $corner $delay [get_property $path slack]]
    }
}
report_checks -path_delay max -through [get_nets beam_sat_*] -format full_clock_expanded -fields {capacitance slew} > $::out_dir/eco_metal_paths.rpt
report_checks -path_delay min -through [get_nets beam_sat_*] -format full_clock_expanded >> $::out_dir/eco_metal_paths.rpt
