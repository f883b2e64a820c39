# Proustite-RXBF top level, functional mode

# Clock periods of the speed grade (clk 6.666 ns at 150 MHz, 6.060 ns at 165 MHz; axi_aclk twice clk's; tck 50 ns)
source [file join [file dirname [info script]] rxbf_grade.tcl]

# Hold test_mode low, as it is in functional operation, so that the reset synchronizers and clock gates are timed as used.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] rxbf_top_common.sdc]

# Scan enable
# scan_en is static in functional operation and moves only while the clocks are stopped for test, so its paths are
# bounded to one clk period instead of being timed against a clock, and have no hold check. Each partition bounds
# its own half, from its pin to its flops (its functional constraints), and the top's layout stages hold the other
# half (rxbf_top_layout.sdc); the whole, through the partitions, is judged by flat timing.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
