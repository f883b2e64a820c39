// Interpolation and weighting lane

module rxbf_lane #(
    parameter SLOTS     = 4,
    parameter CHAIN_IN  = 23,
    parameter CHAIN_OUT = 23
) (
    input  wire                        clk,
    input  wire                        test_enable,
    input  wire                        busy,
    input  wire [SLOTS-1:0]            pickup,
    input  wire [3*SLOTS-1:0]          read_phase,
    input  wire [SLOTS-1:0]            read_shift,
    input  wire [SLOTS-1:0]            weight_load,
    input  wire [16*SLOTS-1:0]         shadow_weight,
    input  wire [SLOTS-1:0]            window_update,
    input  wire [SLOTS-1:0]            weight_select,
    input  wire [56*SLOTS-1:0]         window,
    input  wire signed [CHAIN_IN-1:0]  chain_in,
    output wire                        window_shift,
    output reg  signed [CHAIN_OUT-1:0] chain_out
);

    wire               lane_clk;
    reg  [2:0]         picked_phase;
    reg                picked_shift;
    reg  [55:0]        taps;
    reg  [15:0]        picked_weight;
    reg  [11:0]        phase_pipe;
    reg  [2:0]         shift_pipe;
    reg  [SLOTS-1:0]   tap_select;
    wire [16*SLOTS-1:0] active_weight;
    reg  signed [7:0]  coefficient0;
    reg  signed [11:0] coefficient1;
    reg  signed [10:0] coefficient2;
    reg  signed [7:0]  coefficient3;
    reg  signed [20:0] product0;
    reg  signed [23:0] product1;
    reg  signed [23:0] product2;
    reg  signed [20:0] product3;
    reg  signed [14:0] interpolated;
    reg  [15:0]        weight;
    reg  signed [22:0] weighted_high;
    reg  signed [14:0] weighted_low;
    reg  signed [22:0] channel_product;

    integer q;

    rxbf_clock_gate gate (
        .clk         (clk),
        .enable      (busy),
        .test_enable (test_enable),
        .gated_clk   (lane_clk)
    );

    // Pick up the phase and window move of the slot being read
    always @(*) begin
        picked_phase = 3'd0;
        picked_shift = 1'b0;
        for (q = 0; q < SLOTS; q = q + 1) begin
            picked_phase = picked_phase | ({3{pickup[q]}} & read_phase[3*q +: 3]);
            picked_shift = picked_shift | (pickup[q] & read_shift[q]);
        end
    end

    always @(posedge lane_clk) begin
        phase_pipe <= {phase_pipe[8:0], picked_phase};
        shift_pipe <= {shift_pipe[1:0], picked_shift};
    end

    assign window_shift = shift_pipe[2];

    // Take each channel's weight from its shadow on a switch
    // A switch frame is active, so the weight gates need not sit behind the lane gate.
    genvar s;
    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : slot
            wire        weight_clk;
            reg  [15:0] slot_weight;

            rxbf_clock_gate weight_gate (
                .clk         (clk),
                .enable      (weight_load[s]),
                .test_enable (test_enable),
                .gated_clk   (weight_clk)
            );

            always @(posedge weight_clk) begin
                slot_weight <= shadow_weight[16*s +: 16];
            end

            assign active_weight[16*s +: 16] = slot_weight;
        end
    endgenerate

    // Register the window select in the lane, so that its wide fan-out stays local
    always @(posedge lane_clk) begin
        tap_select <= window_update;
    end

    // Select the window and weight of the slot
    always @(*) begin
        taps = 56'd0;
        picked_weight = 16'd0;
        for (q = 0; q < SLOTS; q = q + 1) begin
            taps = taps | ({56{tap_select[q]}} & window[56*q +: 56]);
            picked_weight = picked_weight | ({16{weight_select[q]}} & active_weight[16*q +: 16]);
        end
    end

    // Look up the interpolator coefficients
    always @(*) begin
        case (phase_pipe[11:9])
            3'd0: coefficient0 = 8'sd0;
            3'd1: coefficient0 = -8'sd35;
            3'd2: coefficient0 = -8'sd56;
            3'd3: coefficient0 = -8'sd65;
            3'd4: coefficient0 = -8'sd64;
            3'd5: coefficient0 = -8'sd55;
            3'd6: coefficient0 = -8'sd40;
            default: coefficient0 = -8'sd21;
        endcase
    end

    always @(*) begin
        case (phase_pipe[11:9])
            3'd0: coefficient1 = 12'sd1024;
            3'd1: coefficient1 = 12'sd945;
            3'd2: coefficient1 = 12'sd840;
            3'd3: coefficient1 = 12'sd715;
            3'd4: coefficient1 = 12'sd576;
            3'd5: coefficient1 = 12'sd429;
            3'd6: coefficient1 = 12'sd280;
            default: coefficient1 = 12'sd135;
        endcase
    end

    always @(*) begin
        case (phase_pipe[11:9])
            3'd0: coefficient2 = 11'sd0;
            3'd1: coefficient2 = 11'sd135;
            3'd2: coefficient2 = 11'sd280;
            3'd3: coefficient2 = 11'sd429;
            3'd4: coefficient2 = 11'sd576;
            3'd5: coefficient2 = 11'sd715;
            3'd6: coefficient2 = 11'sd840;
            default: coefficient2 = 11'sd945;
        endcase
    end

    always @(*) begin
        case (phase_pipe[11:9])
            3'd0: coefficient3 = 8'sd0;
            3'd1: coefficient3 = -8'sd21;
            3'd2: coefficient3 = -8'sd40;
            3'd3: coefficient3 = -8'sd55;
            3'd4: coefficient3 = -8'sd64;
            3'd5: coefficient3 = -8'sd65;
            3'd6: coefficient3 = -8'sd56;
            default: coefficient3 = -8'sd35;
        endcase
    end

    // Multiply the taps
    wire signed [13:0] tap0 = taps[13:0];
    wire signed [13:0] tap1 = taps[27:14];
    wire signed [13:0] tap2 = taps[41:28];
    wire signed [13:0] tap3 = taps[55:42];

    always @(posedge lane_clk) begin
        product0 <= tap0 * coefficient0;
        product1 <= tap1 * coefficient1;
        product2 <= tap2 * coefficient2;
        product3 <= tap3 * coefficient3;
    end

    // Add the products and round to the interpolated value
    wire [14:0] rounded;
    wire [9:0]  unused_rounded_fraction;

    assign {rounded, unused_rounded_fraction} = {{4{product0[20]}}, product0}
                                              + {product1[23], product1}
                                              + {product2[23], product2}
                                              + {{4{product3[20]}}, product3}
                                              + 25'd512;

    // Take the weight only now, in the last cycle before a switch of the next frame can replace it,
    // so that no copy of it travels with the data.
    always @(posedge lane_clk) begin
        interpolated <= rounded;
        weight       <= picked_weight;
    end

    // Weigh in two halves, keeping the whole part of the low half
    wire signed [8:0]  weight_high = {1'b0, weight[15:8]};
    wire signed [8:0]  weight_low  = {1'b0, weight[7:0]};
    wire signed [14:0] low_whole;
    wire [7:0]         unused_low_fraction;

    assign {low_whole, unused_low_fraction} = interpolated * weight_low;

    always @(posedge lane_clk) begin
        weighted_high <= interpolated * weight_high;
        weighted_low  <= low_whole;
    end

    always @(posedge lane_clk) begin
        channel_product <= weighted_high + {{8{weighted_low[14]}}, weighted_low};
    end

    // Add onto the chain from the previous lane
    always @(posedge lane_clk) begin
        chain_out <= {{(CHAIN_OUT-CHAIN_IN+1){chain_in[CHAIN_IN-1]}}, chain_in[CHAIN_IN-2:0]}
                   + {{(CHAIN_OUT-22){channel_product[22]}}, channel_product[21:0]};
    end

endmodule
