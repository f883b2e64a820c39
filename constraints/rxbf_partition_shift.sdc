# Proustite-RXBF partition, scan shift mode

# The port budgets follow the functional period of the grade (func_period); the clock shifts at 25 MHz.
source [file join [file dirname [info script]] rxbf_grade.tcl]
set clk_period 40.0

# Hold the test controls at their shift values, so that only the scan chains are timed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] rxbf_partition_common.sdc]
