# Layout picture

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_lef $sram_dir/$master.lef
}
if {[file tail $::env(OUT)] eq "rxbf_top"} {
    read_lef $::env(PARTITION_DIR)/rxbf_partition.lef
}
read_def $::env(DEF)

# Draw the cells, macros and upper metals
# Metal1 to Metal4 are left out, since at this scale they only fill the
# picture.
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3 Via4} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width $::env(WIDTH) {*}$options $::env(PNG)
