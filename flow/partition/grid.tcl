# Partition power grid

source [file join [file dirname [info script]] .. common setup.tcl]
load_stage rxbf_partition scan
load_plan

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and TopMetal1 straps, the supply pins
# The straps are centred at 1/8 and 5/8 of each pitch, which reserves 3/8
# and 7/8 for the top's straps in every copy. The offset counts from the
# core edge to the strap's centre line.
set strap_offset [expr {$plan_tm1_pitch / 8.0 - $partition_core_x}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $partition_tm1_width -pitch $plan_tm1_pitch \
    -offset $strap_offset -spacing [expr {$plan_tm1_pitch / 2.0 - $partition_tm1_width}] -starts_with POWER

# Join each rail to the straps by a narrow stack
# A stack as wide as the strap closes Metal2 and Metal4 under it, which left
# the global router two upright tracks in the gcells beneath the straps.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns_partition

# Cross the SRAMs' supply pins on Metal5
define_pdn_grid -name sram -macro -cells $fifo_master -voltage_domains CORE -grid_over_boundary -halo 0
add_pdn_stripe -grid sram -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch \
    -offset [expr {$sram_m5_pitch / 4.0}] -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Block Metal5 signals over the SRAMs
# Over SRAM 0 the block spans the whole width. That band is left to the
# top, whose wires run east and west over the partitions there, because the
# top's north strip is mostly table SRAMs and cannot carry them alone.
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set band_sram [lindex [find_macros $fifo_master] $top_band_sram]
foreach inst [find_macros $fifo_master] {
    set box [$inst getBBox]
    if {$inst eq $band_sram} {
        odb::dbObstruction_create $block $metal5 0 [$box yMin] [um $plan_part_w] [$box yMax]
    } else {
        odb::dbObstruction_create $block $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Block upright signals between the west edge and the SRAMs
# The strip holds four tracks a layer, and the global router sent nets
# between the bands along it and overfilled it.
foreach inst [find_macros $fifo_master] {
    set box [$inst getBBox]
    foreach layer {Metal2 Metal4} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] 0 [$box yMin] [$box xMin] [$box yMax]
    }
}

save_stage grid
