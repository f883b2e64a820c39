# Proustite-RXBF top level, layout stages only

# Scan enable, the top's half
# The partition's timing view folds its clock insertion into the scan_en pin's setup, so through the view the bound of
# one period from the port read 1.7 ns too well, and flat timing found a path 0.037 ns over it. The layout stages
# therefore hold the top's half of the period, from the port to the partitions' pins, which the partitions' own
# constraints leave to the top. The sign-off and the hand-off constraints keep the whole, which flat timing judges.
set_max_delay [expr {$clk_period / 2.0}] -ignore_clock_latency -from [get_ports scan_en] \
    -to [get_pins -of_objects [get_cells u_part*] -filter "name == scan_en"]
