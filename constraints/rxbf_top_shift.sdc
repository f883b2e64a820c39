# Proustite-RXBF top level, scan shift mode

set clk_period 40.0
set axi_period 40.0
set tck_period 40.0

# Hold the test controls at their shift values, so that only the scan chains and the reset bypass are timed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] rxbf_top_common.sdc]

# axi_aresetn reaches the AXI slave's registers directly while test_mode bypasses its synchronizer, and the tester
# holds it still while it shifts, so in this mode it is bounded like the other resets and has no removal check.
set_max_delay $axi_period -ignore_clock_latency -from [get_ports axi_aresetn]
set_false_path -hold -from [get_ports axi_aresetn]
