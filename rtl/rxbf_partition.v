// Beamformer partition

module rxbf_partition #(
    parameter LANES = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [1:0]   part_index,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out,
    input  wire         chan_in_valid,
    input  wire [1:0]   chan_in_beat,
    input  wire [2:0]   chan_in_mark,
    input  wire [223:0] chan_in_data,
    output wire         chan_out_valid,
    output wire [1:0]   chan_out_beat,
    output wire [2:0]   chan_out_mark,
    output wire [223:0] chan_out_data,
    input  wire         sum_in_valid,
    input  wire [27:0]  sum_in_data,
    output wire         sum_out_valid,
    output wire [27:0]  sum_out_data,
    input  wire         coef_valid,
    input  wire         coef_kind,
    input  wire [5:0]   coef_channel,
    input  wire [63:0]  coef_data,
    output wire [15:0]  status_step,
    output wire [15:0]  status_range
);

    localparam CHANNELS = 16;
    localparam SLOTS    = CHANNELS / LANES;
    localparam FRAME    = (SLOTS > 5) ? SLOTS : 5;

    // Cycles of the frame for slot 0 of lane 0, counted from the own beat in P0
    localparam PICKUP  = 1;
    localparam TAP     = 4;
    localparam ROUND   = 6;
    localparam CHAIN   = 9;

    localparam PICKUP_LAST = PICKUP + LANES + SLOTS - 2;
    localparam ACTIVE_LAST = CHAIN + LANES + SLOTS - 2;
    localparam SLOT_RESULT = CHAIN + LANES;
    localparam RUN_LAST    = SLOT_RESULT + SLOTS;

    // Size a chain for its count of channel products, each of magnitude at most 2,621,400
    function integer chain_width;
        input integer products;
        begin
            if (products <= 1)
                chain_width = 23;
            else if (products <= 3)
                chain_width = 24;
            else if (products <= 6)
                chain_width = 25;
            else if (products <= 12)
                chain_width = 26;
            else
                chain_width = 27;
        end
    endfunction

    wire                     test_enable = scan_en || test_mode;
    wire [3:0]               unused_scan_in = scan_in;
    wire                     frame_start;
    wire                     code_fill;
    wire                     code_start;
    wire                     code_zone;
    wire                     code_step;
    wire                     code_end;
    wire [16*CHANNELS-1:0]   shadow_seed;
    wire [16*CHANNELS-1:0]   shadow_slope;
    wire [16*CHANNELS-1:0]   shadow_weight;
    wire [8*CHANNELS-1:0]    read_delay;
    wire [3*CHANNELS-1:0]    read_phase;
    wire [CHANNELS-1:0]      read_shift;
    wire [ACTIVE_LAST:1]     active_line;
    wire [RUN_LAST:1]        run_line;
    wire [PICKUP_LAST:1]     switch_line;
    wire [LANES:0]           sram_write;
    wire                     unused_last_write = sram_write[LANES];
    wire [14*CHANNELS-1:0]   newest_tap;
    wire [CHANNELS-1:0]      window_update;
    wire [LANES-1:0]         window_shift;
    wire [56*CHANNELS-1:0]   window;

    assign scan_out = 4'd0;

    rxbf_chan_stage chan_stage (
        .clk            (clk),
        .rst_n          (rst_n),
        .part_index     (part_index),
        .chan_in_valid  (chan_in_valid),
        .chan_in_beat   (chan_in_beat),
        .chan_in_mark   (chan_in_mark),
        .chan_in_data   (chan_in_data),
        .chan_out_valid (chan_out_valid),
        .chan_out_beat  (chan_out_beat),
        .chan_out_mark  (chan_out_mark),
        .chan_out_data  (chan_out_data),
        .frame_start    (frame_start),
        .code_fill      (code_fill),
        .code_start     (code_start),
        .code_zone      (code_zone),
        .code_step      (code_step),
        .code_end       (code_end)
    );

    rxbf_coef_load coef_load (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (test_enable),
        .part_index    (part_index),
        .coef_valid    (coef_valid),
        .coef_kind     (coef_kind),
        .coef_channel  (coef_channel),
        .coef_data     (coef_data),
        .shadow_seed   (shadow_seed),
        .shadow_slope  (shadow_slope),
        .shadow_weight (shadow_weight)
    );

    rxbf_delay_accum #(
        .LANES       (LANES),
        .SLOTS       (SLOTS),
        .FRAME       (FRAME),
        .CHANNELS    (CHANNELS),
        .PICKUP_LAST (PICKUP_LAST),
        .ACTIVE_LAST (ACTIVE_LAST),
        .RUN_LAST    (RUN_LAST)
    ) delay_accum (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (test_enable),
        .frame_start  (frame_start),
        .code_fill    (code_fill),
        .code_start   (code_start),
        .code_zone    (code_zone),
        .code_step    (code_step),
        .code_end     (code_end),
        .shadow_seed  (shadow_seed),
        .shadow_slope (shadow_slope),
        .read_delay   (read_delay),
        .read_phase   (read_phase),
        .read_shift   (read_shift),
        .active_line  (active_line),
        .run_line     (run_line),
        .switch_line  (switch_line),
        .status_step  (status_step),
        .status_range (status_range)
    );

    // Each memory writes one cycle after the one before it
    assign sram_write[0] = frame_start;

    genvar j;
    genvar q;
    generate
        for (j = 0; j < LANES; j = j + 1) begin : fifo
            rxbf_echo_fifo #(
                .SLOTS (SLOTS)
            ) echo_fifo (
                .clk           (clk),
                .rst_n         (rst_n),
                .test_enable   (test_enable),
                .capture       (frame_start),
                .beat_data     (chan_out_data[14*SLOTS*j +: 14*SLOTS]),
                .write_request (sram_write[j]),
                .read_request  (active_line[PICKUP+j +: SLOTS]),
                .read_delay    (read_delay[8*SLOTS*j +: 8*SLOTS]),
                .sram_write    (sram_write[j+1]),
                .newest_tap    (newest_tap[14*SLOTS*j +: 14*SLOTS])
            );

            for (q = 0; q < SLOTS; q = q + 1) begin : slot
                assign window_update[SLOTS*j+q] = active_line[TAP+j+q];
            end
        end
    endgenerate

    rxbf_tap_history #(
        .LANES    (LANES),
        .SLOTS    (SLOTS),
        .CHANNELS (CHANNELS)
    ) tap_history (
        .clk         (clk),
        .test_enable (test_enable),
        .update      (window_update),
        .shift       (window_shift),
        .newest_tap  (newest_tap),
        .window      (window)
    );

    generate
        for (j = 0; j < LANES; j = j + 1) begin : lane
            localparam CHAIN_IN  = chain_width(j);
            localparam CHAIN_OUT = chain_width(j + 1);

            wire signed [CHAIN_OUT-1:0] chain_out;
            wire signed [CHAIN_IN-1:0]  chain_in;

            if (j == 0) begin : first
                assign chain_in = {CHAIN_IN{1'b0}};
            end else begin : next
                assign chain_in = lane[j-1].chain_out;
            end

            // Clock the lane from its first read to its last chain add of an active frame
            rxbf_lane #(
                .SLOTS     (SLOTS),
                .CHAIN_IN  (CHAIN_IN),
                .CHAIN_OUT (CHAIN_OUT)
            ) datapath (
                .clk           (clk),
                .test_enable   (test_enable),
                .busy          (|active_line[PICKUP+j +: CHAIN+SLOTS-PICKUP]),
                .pickup        (active_line[PICKUP+j +: SLOTS]),
                .read_phase    (read_phase[3*SLOTS*j +: 3*SLOTS]),
                .read_shift    (read_shift[SLOTS*j +: SLOTS]),
                .weight_load   (switch_line[PICKUP+j +: SLOTS]),
                .shadow_weight (shadow_weight[16*SLOTS*j +: 16*SLOTS]),
                .window_update (active_line[TAP+j +: SLOTS]),
                .weight_select (active_line[ROUND+j +: SLOTS]),
                .window        (window[56*SLOTS*j +: 56*SLOTS]),
                .chain_in      (chain_in),
                .window_shift  (window_shift[j]),
                .chain_out     (chain_out)
            );
        end
    endgenerate

    rxbf_cascade #(
        .SLOTS       (SLOTS),
        .CHAIN_WIDTH (chain_width(LANES))
    ) cascade (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (test_enable),
        .chain         (lane[LANES-1].chain_out),
        .slot_result   (run_line[SLOT_RESULT +: SLOTS]),
        .finish        (run_line[RUN_LAST]),
        .sum_in_valid  (sum_in_valid),
        .sum_in_data   (sum_in_data),
        .sum_out_valid (sum_out_valid),
        .sum_out_data  (sum_out_data)
    );

endmodule
