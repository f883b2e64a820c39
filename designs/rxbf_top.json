{
  "top": "rxbf_top",
  "files": [
    "rtl/rxbf_sync.v",
    "rtl/rxbf_reset_sync.v",
    "rtl/rxbf_clock_gate.v",
    "rtl/rxbf_sram_256x32.v",
    "rtl/rxbf_sram_256x64.v",
    "rtl/rxbf_aligner.v",
    "rtl/rxbf_axi_slave.v",
    "rtl/rxbf_jtag_tap.v",
    "rtl/rxbf_regs.v",
    "rtl/rxbf_sequencer.v",
    "rtl/rxbf_output_stage.v",
    "rtl/rxbf_chan_stage.v",
    "rtl/rxbf_coef_load.v",
    "rtl/rxbf_delay_accum.v",
    "rtl/rxbf_echo_fifo.v",
    "rtl/rxbf_tap_history.v",
    "rtl/rxbf_lane.v",
    "rtl/rxbf_cascade.v",
    "rtl/rxbf_partition.v",
    "rtl/rxbf_top.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.666, "target_ns": 6.666},
    {"port": "axi_aclk", "period_ns": 13.332, "target_ns": 13.332},
    {"port": "tck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axi_aresetn", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rxbf_tb",
    "files": ["tb/rxbf_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "plusargs": ["+test=workload", "+test=lines", "+test=switches", "+test=framing", "+test=reset_phase", "+test=registers", "+test=tap", "+test=resets", "+test=reset_sweep", "+test=arm_first", "+test=trigger,abort_reset", "+test=saturation,beam_sat"]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "rxbf_partition"],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": ["constraints/rxbf_top_func.sdc"]},
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
