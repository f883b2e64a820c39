# Top power grid

source [file join [file dirname [info script]] .. common setup.tcl]
load_stage rxbf_top scan
load_plan

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and straps
# The TopMetal1 straps go in the partitions' reserved tracks, at 3/8 and
# 7/8 of each pitch from partition 0's west edge.
set first_part [lindex $plan_part_x 0]
set tm1_offset [expr {fmod($first_part + 3.0 * $plan_tm1_pitch / 8.0 - $top_core_x, $plan_tm1_pitch)}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_tm1_width -pitch $plan_tm1_pitch \
    -offset $tm1_offset -spacing [expr {$plan_tm1_pitch / 2.0 - $top_tm1_width}] -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal2 -width $top_tm2_width -pitch $top_tm2_pitch \
    -offset [expr {$top_tm2_pitch / 4.0}] -spacing [expr {$top_tm2_pitch / 2.0 - $top_tm2_width}] -starts_with POWER

# Join each rail to the straps by a narrow stack
# A stack as wide as the strap closes Metal2 and Metal4 under it, which left
# the global router two upright tracks in the gcells beneath the straps.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns_top
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Cross the table SRAMs' supply pins on Metal5
define_pdn_grid -name sram -macro -cells [list $apod_master $delay_master] -voltage_domains CORE -grid_over_boundary -halo 0
add_pdn_stripe -grid sram -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch \
    -offset [expr {$sram_m5_pitch / 4.0}] -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Join the partitions' pins from TopMetal2
define_pdn_grid -name partition -macro -cells rxbf_partition -voltage_domains CORE -grid_over_boundary -halo 0
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# Add feed pins at 1/6, 1/2 and 5/6 of the width
# Each rail is fed on its northmost and southmost TopMetal2 strap.
set block [ord::get_db_block]
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getTechLayer] eq $tm2 && [$wire getDX] > [$wire getDY]} {
                lappend straps $wire
            }
        }
    }
    set south [lindex [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $straps] 0]
    set north [lindex [lsort -command {apply {{a b} {expr {[$b yMin] - [$a yMin]}}}} $straps] 0]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    foreach strap [list $north $south] {
        foreach share {1/6. 1/2. 5/6.} {
            set x [um [snap [expr "$plan_die_w * $share"] 0.005]]
            set half [expr {[um $tap_length] / 2}]
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $tm2 [expr {$x - $half}] [$strap yMin] [expr {$x + $half}] [$strap yMax]
            $pin setPlacementStatus FIRM
        }
        puts "$net_name feeds on the strap at y [microns [$strap yMin]]-[microns [$strap yMax]]"
    }
}

save_stage grid
