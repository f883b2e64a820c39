// Beam output stage

module rxbf_output_stage (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        sum_valid,
    input  wire [27:0] sum_data,
    output reg         beam_valid,
    output reg  [23:0] beam_data,
    output reg         beam_clamp
);

    // Round half up and drop four bits
    wire [24:0] sum_shifted = {sum_data[27], sum_data[27:4]} + {24'd0, sum_data[3]};

    // Clamp to 24 bits
    wire overflow = sum_shifted[24] != sum_shifted[23];
    wire [23:0] sum_clamped = overflow ? {sum_shifted[24], {23{!sum_shifted[24]}}} : sum_shifted[23:0];

    reg        round_valid;
    reg [23:0] round_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            round_valid <= 1'b0;
            beam_valid  <= 1'b0;
        end
        else begin
            round_valid <= sum_valid;
            beam_valid  <= round_valid;
        end
    end

    // Flag a sample that was clamped, in the cycle that it is rounded
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            beam_clamp <= 1'b0;
        else
            beam_clamp <= sum_valid && overflow;
    end

    // Hold the beam between pulses
    always @(posedge clk) begin
        round_data <= sum_clamped;
        if (round_valid)
            beam_data <= round_data;
    end

endmodule
