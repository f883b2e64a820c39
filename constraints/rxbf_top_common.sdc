# Proustite-RXBF top level constraints

# Clocks
# axi_aclk comes from the same source as clk with its rising edges aligned to those of clk, so the two are timed
# together as synchronous clocks.
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name axi_aclk -period $axi_period [get_ports axi_aclk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Drivers and loads
# Leave the drivers out where RXBF_VIEW_SDC is set, because the timing view writer folds the clock port's driver
# into every arc of the view.
if {![info exists ::env(RXBF_VIEW_SDC)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival axi_aclk]
set tck_edge [at_mean_arrival tck]

# Channel data in, beam out
set_input_delay {*}$clk_edge -max 3.0 [get_ports adc_*]
set_input_delay {*}$clk_edge -min 0.0 [get_ports adc_*]
set_output_delay {*}$clk_edge -max 2.7 [get_ports beam_*]
set_output_delay {*}$clk_edge -min 0.0 [get_ports beam_*]

# Interrupt
set_output_delay {*}$clk_edge -max 2.7 [get_ports irq]
set_output_delay {*}$clk_edge -min 0.0 [get_ports irq]

# AXI4-Lite slave
# axi_aresetn asserts and releases on axi_aclk edges, so it is budgeted like the bus signals.
set axi_inputs [concat [get_ports axi_aresetn] [get_ports -filter "direction == input" s_axi_*]]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_edge -max 6.7 $axi_inputs
set_input_delay {*}$axi_edge -min 0.0 $axi_inputs
set_output_delay {*}$axi_edge -max 6.7 $axi_outputs
set_output_delay {*}$axi_edge -min 0.0 $axi_outputs

# JTAG
# The host drives tms and tdi on the falling edge of tck and samples tdo on the rising edge, after tdo has changed
# on the falling edge.
set_input_delay {*}$tck_edge -clock_fall -max 10.0 [get_ports {tms tdi}]
set_input_delay {*}$tck_edge -clock_fall -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tck_edge -max 10.0 [get_ports tdo]
set_output_delay {*}$tck_edge -min 0.0 [get_ports tdo]

# Scan chains
# Bits 0 to 18 are clk chains (the partitions' and the top's own), bit 19 the axi_aclk chain and bit 20 the tck chain.
set clk_scan_in {}
set clk_scan_out {}
for {set bit 0} {$bit <= 18} {incr bit} {
    lappend clk_scan_in "scan_in\[$bit\]"
    lappend clk_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$clk_edge -max 3.0 [get_ports $clk_scan_in]
set_input_delay {*}$clk_edge -min 0.0 [get_ports $clk_scan_in]
set_output_delay {*}$clk_edge -max 2.7 [get_ports $clk_scan_out]
set_output_delay {*}$clk_edge -min 0.0 [get_ports $clk_scan_out]
set_input_delay {*}$axi_edge -max 3.0 [get_ports {scan_in[19]}]
set_input_delay {*}$axi_edge -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$axi_edge -max 2.7 [get_ports {scan_out[19]}]
set_output_delay {*}$axi_edge -min 0.0 [get_ports {scan_out[19]}]
set_input_delay {*}$tck_edge -max 3.0 [get_ports {scan_in[20]}]
set_input_delay {*}$tck_edge -min 0.0 [get_ports {scan_in[20]}]
set_output_delay {*}$tck_edge -max 2.7 [get_ports {scan_out[20]}]
set_output_delay {*}$tck_edge -min 0.0 [get_ports {scan_out[20]}]

# Resets
# rst_n and trst_n assert asynchronously and are released through reset synchronizers on their own clocks, so their
# paths are bounded to one period of that clock and have no hold check. rst_n also enters the two-flop synchronizer
# whose copy resets the aligner, sequencer and register file on clk edges: its paths from there are timed as usual.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $tck_period -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# JTAG register access crossings
# The TAP and the core exchange requests by a four-phase handshake through two-flop synchronizers. The request data
# change only with a rising request and the result only with a rising acknowledge, and each stays still until the
# other side has dropped its level (the core reset clears neither the acknowledge nor the result, and changes what the
# result is formed from only on clk edges). Each crossing is
# bounded to one clk period, so that the data settles before the receiver sees the synchronized level at least one
# period of its own clock later, and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
