# Partition clock tree

source [file join [file dirname [info script]] .. common setup.tcl]
load_stage rxbf_partition place $repair_corners
spare_flops_free 1
set_routing_layers -signal $partition_signal_layers

# Take the SRAMs off the clock before the tree
# They are hung nearer the root once the tree stands, so that they are
# clocked ahead of the registers around them.
set fifos [find_macros $fifo_master]
foreach inst $fifos {
    [$inst findITerm A_CLK] disconnect
}

# Build the tree from the north clk pin
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -distance_between_buffers $cts_buffer_distance \
    -max_skew $cts_max_skew
report_cts

# Time the ports against the tree
time_with_tree placement

# Clock the SRAMs early
hang_clock_pins $fifos A_CLK clk $sram_clock_offset $sram_clock_window $sram_clock_reach

# Repair setup, then hold with a margin for the SRAM inputs
spare_flops_free 0
finish_cts rxbf_partition
