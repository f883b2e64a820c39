# Release 1.3's BEAM_SAT on the procedures of this checkout

source [file join [file dirname [info script]] .. .. .. flow common eco_metal.tcl]
eco_metal_start beam_sat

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

eco_metal_finish
