// Coefficient bus and shadow registers

module rxbf_coef_load (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire [1:0]   part_index,
    input  wire         coef_valid,
    input  wire         coef_kind,
    input  wire [5:0]   coef_channel,
    input  wire [63:0]  coef_data,
    output wire [255:0] shadow_seed,
    output wire [255:0] shadow_slope,
    output wire [255:0] shadow_weight
);

    reg         beat_valid;
    reg         beat_kind;
    reg  [5:0]  beat_channel;
    reg  [63:0] beat_data;

    // Register the bus
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            beat_valid <= 1'b0;
        else
            beat_valid <= coef_valid;
    end

    always @(posedge clk) begin
        beat_kind    <= coef_kind;
        beat_channel <= coef_channel;
        beat_data    <= coef_data;
    end

    // Partitions 0 and 1 take the low half of a delay beat, partitions 2 and 3 the high half
    wire        delay_beat = beat_valid && !beat_kind && !beat_channel[5] && (beat_channel[4] == part_index[0]);
    wire        weight_beat = beat_valid && beat_kind && (beat_channel[5:4] == part_index);
    wire [31:0] delay_word = part_index[1] ? beat_data[63:32] : beat_data[31:0];

    genvar c;
    genvar g;
    generate
        for (c = 0; c < 16; c = c + 1) begin : delay
            wire       shadow_clk;
            reg [31:0] word;

            rxbf_clock_gate gate (
                .clk         (clk),
                .enable      (delay_beat && (beat_channel[3:0] == c)),
                .test_enable (test_enable),
                .gated_clk   (shadow_clk)
            );

            always @(posedge shadow_clk) begin
                word <= delay_word;
            end

            assign shadow_seed[16*c +: 16]  = word[31:16];
            assign shadow_slope[16*c +: 16] = word[15:0];
        end

        for (g = 0; g < 4; g = g + 1) begin : weight
            wire       shadow_clk;
            reg [63:0] quad;

            rxbf_clock_gate gate (
                .clk         (clk),
                .enable      (weight_beat && (beat_channel[3:2] == g)),
                .test_enable (test_enable),
                .gated_clk   (shadow_clk)
            );

            always @(posedge shadow_clk) begin
                quad <= beat_data;
            end

            assign shadow_weight[64*g +: 64] = quad;
        end
    endgenerate

endmodule
