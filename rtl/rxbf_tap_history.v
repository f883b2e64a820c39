// Tap windows

module rxbf_tap_history #(
    parameter LANES    = 4,
    parameter SLOTS    = 4,
    parameter CHANNELS = LANES * SLOTS
) (
    input  wire                        clk,
    input  wire                        test_enable,
    input  wire [CHANNELS-1:0]         update,
    input  wire [LANES-1:0]            shift,
    input  wire [14*CHANNELS-1:0]      newest_tap,
    output wire [56*CHANNELS-1:0]      window
);

    genvar c;
    generate
        for (c = 0; c < CHANNELS; c = c + 1) begin : channel
            wire              window_clk;
            wire              shift_lane = shift[c / SLOTS];
            wire signed [13:0] newest = newest_tap[14*c +: 14];
            reg  signed [13:0] tap0;
            reg  signed [13:0] tap1;
            reg  signed [13:0] tap2;
            reg  signed [13:0] tap3;

            rxbf_clock_gate gate (
                .clk         (clk),
                .enable      (update[c]),
                .test_enable (test_enable),
                .gated_clk   (window_clk)
            );

            // Shift in the newest tap, or keep the older three
            always @(posedge window_clk) begin
                tap0 <= newest;
                tap1 <= shift_lane ? tap0 : tap1;
                tap2 <= shift_lane ? tap1 : tap2;
                tap3 <= shift_lane ? tap2 : tap3;
            end

            assign window[56*c +: 56] = {tap3, tap2, tap1, tap0};
        end
    endgenerate

endmodule
