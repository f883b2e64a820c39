// Receive beamformer top level

module rxbf_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         axi_aclk,
    input  wire         axi_aresetn,

    input  wire         tck,
    input  wire         tms,
    input  wire         tdi,
    output wire         tdo,
    input  wire         trst_n,

    input  wire         adc_valid,
    input  wire [223:0] adc_data,
    input  wire         adc_line_start,

    output wire         beam_valid,
    output wire [23:0]  beam_data,

    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [15:0]  s_axi_awaddr,
    input  wire [2:0]   s_axi_awprot,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    output wire [1:0]   s_axi_bresp,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    input  wire [15:0]  s_axi_araddr,
    input  wire [2:0]   s_axi_arprot,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,

    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [20:0]  scan_in,
    output wire [20:0]  scan_out,

    output wire         irq
);

    // Synchronize the resets
    wire core_rst_n;
    wire tap_rst_n;

    rxbf_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    // The aligner, the sequencer and the register file take a two-flop copy
    // of rst_n, which asserts on a clk edge too, so nothing that a register
    // read returns, and no flop that answers a host, changes between edges.
    wire rst_n_synced;

    rxbf_sync u_core_sync_reset (
        .clk (clk),
        .d   (rst_n),
        .q   (rst_n_synced)
    );

    wire core_sync_rst_n = test_mode ? rst_n : rst_n_synced;

    rxbf_reset_sync u_tap_reset (
        .clk       (tck),
        .rst_n     (trst_n),
        .test_mode (test_mode),
        .rst_n_out (tap_rst_n)
    );

    // Align the ADC stream
    wire [2:0]   next_mark;
    wire         launch_start;
    wire         launch_trigger;
    wire         framing;
    wire         launch_valid;
    wire [1:0]   launch_beat;
    wire [2:0]   launch_mark;
    wire [223:0] launch_data;

    rxbf_aligner u_aligner (
        .clk            (clk),
        .rst_n          (core_sync_rst_n),
        .adc_valid      (adc_valid),
        .adc_data       (adc_data),
        .adc_line_start (adc_line_start),
        .next_mark      (next_mark),
        .launch_start   (launch_start),
        .launch_trigger (launch_trigger),
        .framing        (framing),
        .chan_valid     (launch_valid),
        .chan_beat      (launch_beat),
        .chan_mark      (launch_mark),
        .chan_data      (launch_data)
    );

    // Serve AXI4-Lite
    wire        axi_request;
    wire [15:2] axi_address;
    wire        axi_write;
    wire [31:0] axi_write_data;
    wire [3:0]  axi_strobe;
    wire        axi_acknowledge;
    wire        axi_active;
    wire        axi_unmapped;
    wire [31:0] axi_read_data;
    wire        core_in_reset;

    rxbf_axi_slave u_axi_slave (
        .axi_aclk         (axi_aclk),
        .axi_aresetn      (axi_aresetn),
        .test_mode        (test_mode),
        .s_axi_awvalid    (s_axi_awvalid),
        .s_axi_awready    (s_axi_awready),
        .s_axi_awaddr     (s_axi_awaddr),
        .s_axi_wvalid     (s_axi_wvalid),
        .s_axi_wready     (s_axi_wready),
        .s_axi_wdata      (s_axi_wdata),
        .s_axi_wstrb      (s_axi_wstrb),
        .s_axi_bvalid     (s_axi_bvalid),
        .s_axi_bready     (s_axi_bready),
        .s_axi_bresp      (s_axi_bresp),
        .s_axi_arvalid    (s_axi_arvalid),
        .s_axi_arready    (s_axi_arready),
        .s_axi_araddr     (s_axi_araddr),
        .s_axi_rvalid     (s_axi_rvalid),
        .s_axi_rready     (s_axi_rready),
        .s_axi_rdata      (s_axi_rdata),
        .s_axi_rresp      (s_axi_rresp),
        .core_request     (axi_request),
        .core_address     (axi_address),
        .core_write       (axi_write),
        .core_write_data  (axi_write_data),
        .core_strobe      (axi_strobe),
        .core_acknowledge (axi_acknowledge),
        .core_active      (axi_active),
        .core_unmapped    (axi_unmapped),
        .core_read_data   (axi_read_data),
        .core_in_reset    (core_in_reset)
    );

    // Serve the JTAG port
    wire        tap_request;
    wire [15:2] tap_address;
    wire        tap_write;
    wire [31:0] tap_write_data;
    wire        tap_acknowledge;
    wire [1:0]  tap_response;
    wire [31:0] tap_read_data;

    rxbf_jtag_tap u_jtag_tap (
        .tck              (tck),
        .tap_rst_n        (tap_rst_n),
        .tms              (tms),
        .tdi              (tdi),
        .tdo              (tdo),
        .core_request     (tap_request),
        .core_address     (tap_address),
        .core_write       (tap_write),
        .core_write_data  (tap_write_data),
        .core_acknowledge (tap_acknowledge),
        .core_response    (tap_response),
        .core_read_data   (tap_read_data)
    );

    // Keep the registers
    wire        arm;
    wire        abort;
    wire [15:0] step_length;
    wire [1:0]  line_state;
    wire        fifo_ready;
    wire        trigger_early;
    wire        line_done;
    wire        arm_ignored;
    wire        beam_clamp;
    wire [63:0] status_step;
    wire [63:0] status_range;
    wire [3:0]  table_request;
    wire [7:0]  table_address;
    wire        table_half;
    wire        table_write;
    wire [31:0] table_write_data;
    wire [3:0]  table_strobe;
    wire        table_done;
    wire [31:0] table_read_data;

    rxbf_regs u_regs (
        .clk              (clk),
        .rst_n            (core_sync_rst_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .axi_request      (axi_request),
        .axi_address      (axi_address),
        .axi_write        (axi_write),
        .axi_write_data   (axi_write_data),
        .axi_strobe       (axi_strobe),
        .axi_acknowledge  (axi_acknowledge),
        .axi_active       (axi_active),
        .axi_unmapped     (axi_unmapped),
        .axi_read_data    (axi_read_data),
        .core_in_reset    (core_in_reset),
        .tap_request      (tap_request),
        .tap_address      (tap_address),
        .tap_write        (tap_write),
        .tap_write_data   (tap_write_data),
        .tap_acknowledge  (tap_acknowledge),
        .tap_response     (tap_response),
        .tap_read_data    (tap_read_data),
        .arm              (arm),
        .abort            (abort),
        .step_length      (step_length),
        .line_state       (line_state),
        .fifo_ready       (fifo_ready),
        .framing          (framing),
        .trigger_early    (trigger_early),
        .line_done        (line_done),
        .arm_ignored      (arm_ignored),
        .beam_clamp       (beam_clamp),
        .status_step      (status_step),
        .status_range     (status_range),
        .table_request    (table_request),
        .table_address    (table_address),
        .table_half       (table_half),
        .table_write      (table_write),
        .table_write_data (table_write_data),
        .table_strobe     (table_strobe),
        .table_done       (table_done),
        .table_read_data  (table_read_data),
        .irq              (irq)
    );

    // Sequence the lines
    wire        coef_valid;
    wire        coef_kind;
    wire [5:0]  coef_channel;
    wire [63:0] coef_data;

    rxbf_sequencer u_sequencer (
        .clk              (clk),
        .rst_n            (core_sync_rst_n),
        .test_enable      (scan_en || test_mode),
        .launch_start     (launch_start),
        .launch_trigger   (launch_trigger),
        .next_mark        (next_mark),
        .arm              (arm),
        .abort            (abort),
        .step_length      (step_length),
        .line_state       (line_state),
        .fifo_ready       (fifo_ready),
        .trigger_early    (trigger_early),
        .line_done        (line_done),
        .arm_ignored      (arm_ignored),
        .table_request    (table_request),
        .table_address    (table_address),
        .table_half       (table_half),
        .table_write      (table_write),
        .table_write_data (table_write_data),
        .table_strobe     (table_strobe),
        .table_done       (table_done),
        .table_read_data  (table_read_data),
        .coef_valid       (coef_valid),
        .coef_kind        (coef_kind),
        .coef_channel     (coef_channel),
        .coef_data        (coef_data)
    );

    // Chain the partitions west to east in beat order
    wire         chan0_valid;
    wire [1:0]   chan0_beat;
    wire [2:0]   chan0_mark;
    wire [223:0] chan0_data;
    wire         chan1_valid;
    wire [1:0]   chan1_beat;
    wire [2:0]   chan1_mark;
    wire [223:0] chan1_data;
    wire         chan2_valid;
    wire [1:0]   chan2_beat;
    wire [2:0]   chan2_mark;
    wire [223:0] chan2_data;

    wire         sum0_valid;
    wire [27:0]  sum0_data;
    wire         sum1_valid;
    wire [27:0]  sum1_data;
    wire         sum2_valid;
    wire [27:0]  sum2_data;
    wire         sum3_valid;
    wire [27:0]  sum3_data;

    rxbf_partition u_part0 (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .part_index     (2'd0),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[3:0]),
        .scan_out       (scan_out[3:0]),
        .chan_in_valid  (launch_valid),
        .chan_in_beat   (launch_beat),
        .chan_in_mark   (launch_mark),
        .chan_in_data   (launch_data),
        .chan_out_valid (chan0_valid),
        .chan_out_beat  (chan0_beat),
        .chan_out_mark  (chan0_mark),
        .chan_out_data  (chan0_data),
        .sum_in_valid   (1'b0),
        .sum_in_data    (28'd0),
        .sum_out_valid  (sum0_valid),
        .sum_out_data   (sum0_data),
        .coef_valid     (coef_valid),
        .coef_kind      (coef_kind),
        .coef_channel   (coef_channel),
        .coef_data      (coef_data),
        .status_step    (status_step[15:0]),
        .status_range   (status_range[15:0])
    );

    rxbf_partition u_part1 (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .part_index     (2'd1),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[7:4]),
        .scan_out       (scan_out[7:4]),
        .chan_in_valid  (chan0_valid),
        .chan_in_beat   (chan0_beat),
        .chan_in_mark   (chan0_mark),
        .chan_in_data   (chan0_data),
        .chan_out_valid (chan1_valid),
        .chan_out_beat  (chan1_beat),
        .chan_out_mark  (chan1_mark),
        .chan_out_data  (chan1_data),
        .sum_in_valid   (sum0_valid),
        .sum_in_data    (sum0_data),
        .sum_out_valid  (sum1_valid),
        .sum_out_data   (sum1_data),
        .coef_valid     (coef_valid),
        .coef_kind      (coef_kind),
        .coef_channel   (coef_channel),
        .coef_data      (coef_data),
        .status_step    (status_step[31:16]),
        .status_range   (status_range[31:16])
    );

    rxbf_partition u_part2 (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .part_index     (2'd2),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[11:8]),
        .scan_out       (scan_out[11:8]),
        .chan_in_valid  (chan1_valid),
        .chan_in_beat   (chan1_beat),
        .chan_in_mark   (chan1_mark),
        .chan_in_data   (chan1_data),
        .chan_out_valid (chan2_valid),
        .chan_out_beat  (chan2_beat),
        .chan_out_mark  (chan2_mark),
        .chan_out_data  (chan2_data),
        .sum_in_valid   (sum1_valid),
        .sum_in_data    (sum1_data),
        .sum_out_valid  (sum2_valid),
        .sum_out_data   (sum2_data),
        .coef_valid     (coef_valid),
        .coef_kind      (coef_kind),
        .coef_channel   (coef_channel),
        .coef_data      (coef_data),
        .status_step    (status_step[47:32]),
        .status_range   (status_range[47:32])
    );

    rxbf_partition u_part3 (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .part_index     (2'd3),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[15:12]),
        .scan_out       (scan_out[15:12]),
        .chan_in_valid  (chan2_valid),
        .chan_in_beat   (chan2_beat),
        .chan_in_mark   (chan2_mark),
        .chan_in_data   (chan2_data),
        .chan_out_valid (),
        .chan_out_beat  (),
        .chan_out_mark  (),
        .chan_out_data  (),
        .sum_in_valid   (sum2_valid),
        .sum_in_data    (sum2_data),
        .sum_out_valid  (sum3_valid),
        .sum_out_data   (sum3_data),
        .coef_valid     (coef_valid),
        .coef_kind      (coef_kind),
        .coef_channel   (coef_channel),
        .coef_data      (coef_data),
        .status_step    (status_step[63:48]),
        .status_range   (status_range[63:48])
    );

    // Round the beam
    rxbf_output_stage u_output_stage (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .sum_valid  (sum3_valid),
        .sum_data   (sum3_data),
        .beam_valid (beam_valid),
        .beam_data  (beam_data),
        .beam_clamp (beam_clamp)
    );

    // Tie off the top-level chains until they are stitched
    assign scan_out[20:16] = 5'd0;

endmodule
