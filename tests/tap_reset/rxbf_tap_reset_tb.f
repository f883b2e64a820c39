+define+FUNCTIONAL
rtl/rxbf_sync.v
rtl/rxbf_reset_sync.v
rtl/rxbf_clock_gate.v
rtl/rxbf_sram_256x32.v
rtl/rxbf_sram_256x64.v
rtl/rxbf_aligner.v
rtl/rxbf_axi_slave.v
rtl/rxbf_jtag_tap.v
rtl/rxbf_regs.v
rtl/rxbf_sequencer.v
rtl/rxbf_output_stage.v
rtl/rxbf_chan_stage.v
rtl/rxbf_coef_load.v
rtl/rxbf_delay_accum.v
rtl/rxbf_echo_fifo.v
rtl/rxbf_tap_history.v
rtl/rxbf_lane.v
rtl/rxbf_cascade.v
rtl/rxbf_partition.v
rtl/rxbf_top.v
tb/models/sg13g2_slgcp_1.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
tests/tap_reset/rxbf_tap_reset_tb.sv
