# Proustite-RXBF partition constraints

# Clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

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

# Neighbour and top interfaces
# Every input comes from a register of the west neighbour or of the top, and every output goes straight to such a
# register, so each path at the top is one partition's output part, the channel and the next partition's input
# part. Two parts, up to 0.5 ns for the 30 um channel and the clock skew between partitions, and the 0.2 ns of
# uncertainty fit one functional period when the external delay on each side is at least (period - 0.2 + 0.5) / 2,
# here rounded up to 10 ps: 3.49 ns at 150 MHz (6.666 ns), leaving each partition 2.976 ns for its own part, and
# 3.18 ns at 165 MHz (6.060 ns), leaving 2.68 ns. The budget follows the functional period of the grade
# (func_period) in scan shift too. The minimum delays are 0, so that each partition keeps its own hold margin.
set port_delay [expr {ceil(round(($func_period - 0.2 + 0.5) * 500.0) / 10.0) / 100.0}]
set data_inputs [get_ports {part_index* chan_in_* sum_in_* coef_*}]
set data_outputs [get_ports {chan_out_* sum_out_* status_*}]
set_input_delay {*}$clk_edge -max $port_delay $data_inputs
set_input_delay {*}$clk_edge -min 0.0 $data_inputs
set_output_delay {*}$clk_edge -max $port_delay $data_outputs
set_output_delay {*}$clk_edge -min 0.0 $data_outputs

# Reset
# rst_n comes from the top's reset synchronizer on clk, so its release is timed like the other inputs.
set_input_delay {*}$clk_edge -max $port_delay [get_ports rst_n]
set_input_delay {*}$clk_edge -min 0.0 [get_ports rst_n]

# Scan chains
set_input_delay {*}$clk_edge -max $port_delay [get_ports scan_in*]
set_input_delay {*}$clk_edge -min 0.0 [get_ports scan_in*]
set_output_delay {*}$clk_edge -max $port_delay [get_ports scan_out*]
set_output_delay {*}$clk_edge -min 0.0 [get_ports scan_out*]
