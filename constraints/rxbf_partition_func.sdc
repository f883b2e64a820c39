# Proustite-RXBF partition, functional mode

set clk_period 6.666

# Hold test_mode low, as it is in functional operation, so that the clock gates are timed as used.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] rxbf_partition_common.sdc]

# Scan enable
# scan_en is static in functional operation and moves only while the clock is stopped for test, so its paths are
# bounded to one clk period instead of being timed against the clock, and have no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
