# Proustite-RXBF partition, functional mode

# Clock period of the speed grade (6.666 ns at 150 MHz, 6.060 ns at 165 MHz)
source [file join [file dirname [info script]] rxbf_grade.tcl]

# Hold test_mode low, as it is in functional operation, so that the clock gates are timed as used.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] rxbf_partition_common.sdc]

# Scan enable
# scan_en is static in functional operation and moves only while the clock is stopped for test, so its paths are
# bounded instead of being timed against the clock, and have no hold check. The bound is one clk period from the
# top's scan_en port to each scan flop, shared half and half: the partition takes the half from its pin to its
# flops, the top the half from its port to the partition pins. The partition's timing view folds its clock
# insertion into the pin's setup, which the top's bound then leaves out, so the sum is judged by flat timing.
set_max_delay [expr {$clk_period / 2.0}] -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
