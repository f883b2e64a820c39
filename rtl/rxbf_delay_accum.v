// Delay accumulators and frame schedule

module rxbf_delay_accum #(
    parameter LANES       = 4,
    parameter SLOTS       = 4,
    parameter FRAME       = 5,
    parameter CHANNELS    = LANES * SLOTS,
    parameter PICKUP_LAST = LANES + SLOTS - 1,
    parameter ACTIVE_LAST = LANES + SLOTS + 7,
    parameter RUN_LAST    = LANES + SLOTS + 9
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    test_enable,
    input  wire                    frame_start,
    input  wire                    code_fill,
    input  wire                    code_start,
    input  wire                    code_zone,
    input  wire                    code_step,
    input  wire                    code_end,
    input  wire [16*CHANNELS-1:0]  shadow_seed,
    input  wire [16*CHANNELS-1:0]  shadow_slope,
    output wire [8*CHANNELS-1:0]   read_delay,
    output wire [3*CHANNELS-1:0]   read_phase,
    output wire [CHANNELS-1:0]     read_shift,
    output reg  [ACTIVE_LAST:1]    active_line,
    output reg  [RUN_LAST:1]       run_line,
    output reg  [PICKUP_LAST:1]    switch_line,
    output reg  [CHANNELS-1:0]     status_step,
    output reg  [CHANNELS-1:0]     status_range
);

    localparam [1:0] MODE_IDLE = 2'd0;
    localparam [1:0] MODE_FILL = 2'd1;
    localparam [1:0] MODE_RUN  = 2'd2;

    // Channels whose read comes after the next frame's update keep a copy from this cycle
    localparam COPY_STAGE = PICKUP_LAST - FRAME;

    reg  [1:0]          mode;
    reg  [1:0]          mode_next;
    wire [CHANNELS-1:0] step_pulse;
    wire [CHANNELS-1:0] range_pulse;

    // Apply the line code to the mode
    always @(*) begin
        mode_next = mode;
        if (code_fill)
            mode_next = MODE_FILL;
        else if (code_start && (mode == MODE_FILL))
            mode_next = MODE_RUN;
        else if (code_end)
            mode_next = MODE_IDLE;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            mode <= MODE_IDLE;
        else
            mode <= mode_next;
    end

    // Classify the frame
    wire running   = (mode == MODE_RUN);
    wire zone_load = code_zone && running;
    wire load      = code_fill || zone_load;
    wire advance   = frame_start && running && !code_fill && !code_start && !code_zone && !code_end;
    wire active    = frame_start && (mode_next != MODE_IDLE);
    wire run       = frame_start && (mode_next == MODE_RUN);
    wire switch    = active && (code_start || code_zone || code_step);

    // Carry the frame kind down the pipeline
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_line <= {ACTIVE_LAST{1'b0}};
            run_line    <= {RUN_LAST{1'b0}};
            switch_line <= {PICKUP_LAST{1'b0}};
        end else begin
            active_line <= {active_line[ACTIVE_LAST-1:1], active};
            run_line    <= {run_line[RUN_LAST-1:1], run};
            switch_line <= {switch_line[PICKUP_LAST-1:1], switch};
        end
    end

    genvar c;
    generate
        for (c = 0; c < CHANNELS; c = c + 1) begin : channel
            wire        accumulator_clk;
            wire        slope_clk;
            reg  [23:0] accumulator;
            reg  [15:0] slope;
            reg         shift;
            wire [15:0] seed  = shadow_seed[16*c +: 16];
            wire [7:0]  delay = accumulator[23:16];
            wire [24:0] sum   = {1'b0, accumulator} + {9'd0, slope};

            // The slope is below one sample, so the integer delay grows by one exactly on a carry into bit 16
            wire delay_grows = sum[16] ^ accumulator[16];
            wire seed_same   = (seed[15:8] == delay);
            wire seed_next   = (seed[15:8] == delay + 8'd1);

            // Clock the accumulator only in frames that change it, and the slope only on a load
            rxbf_clock_gate accumulator_gate (
                .clk         (clk),
                .enable      (load || advance),
                .test_enable (test_enable),
                .gated_clk   (accumulator_clk)
            );

            rxbf_clock_gate slope_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (test_enable),
                .gated_clk   (slope_clk)
            );

            // Update the accumulator
            always @(posedge accumulator_clk) begin
                accumulator <= load ? {seed, 8'd0} : sum[23:0];
            end

            always @(posedge slope_clk) begin
                slope <= shadow_slope[16*c +: 16];
            end

            // Decide how the window moves. The accumulator changes only in active frames, each of which
            // takes I_prev from it, so the integer delay before the update serves as I_prev.
            always @(posedge clk) begin
                if (frame_start)
                    shift <= !((advance && delay_grows) || (zone_load && seed_next));
            end

            assign step_pulse[c]  = zone_load && !seed_same && !seed_next;
            assign range_pulse[c] = advance && sum[24];

            if (1 + c / SLOTS + c % SLOTS > FRAME) begin : late
                wire      copy_clk;
                reg [7:0] delay_copy;
                reg [2:0] phase_copy;
                reg       shift_copy;

                rxbf_clock_gate copy_gate (
                    .clk         (clk),
                    .enable      (active_line[COPY_STAGE]),
                    .test_enable (test_enable),
                    .gated_clk   (copy_clk)
                );

                always @(posedge copy_clk) begin
                    delay_copy <= delay;
                    phase_copy <= accumulator[15:13];
                    shift_copy <= shift;
                end

                assign read_delay[8*c +: 8] = delay_copy;
                assign read_phase[3*c +: 3] = phase_copy;
                assign read_shift[c]        = shift_copy;
            end else begin : early
                assign read_delay[8*c +: 8] = delay;
                assign read_phase[3*c +: 3] = accumulator[15:13];
                assign read_shift[c]        = shift;
            end
        end
    endgenerate

    // Pulse the flags
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_step  <= {CHANNELS{1'b0}};
            status_range <= {CHANNELS{1'b0}};
        end else begin
            status_step  <= step_pulse;
            status_range <= range_pulse;
        end
    end

endmodule
