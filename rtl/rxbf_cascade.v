// Partition sum and running sum

module rxbf_cascade #(
    parameter SLOTS       = 4,
    parameter CHAIN_WIDTH = 25
) (
    input  wire                          clk,
    input  wire                          rst_n,
    input  wire                          test_enable,
    input  wire signed [CHAIN_WIDTH-1:0] chain,
    input  wire [SLOTS-1:0]              slot_result,
    input  wire                          finish,
    input  wire                          sum_in_valid,
    input  wire [27:0]                   sum_in_data,
    output reg                           sum_out_valid,
    output reg  [27:0]                   sum_out_data
);

    wire        west_clk;
    wire        result_clk;
    reg         west_valid;
    reg  [27:0] west_sum;
    reg  [26:0] slot_sum;

    // Add up the slot results of the last lane
    wire [26:0] chain_wide = {{(28-CHAIN_WIDTH){chain[CHAIN_WIDTH-1]}}, chain[CHAIN_WIDTH-2:0]};
    wire [26:0] slot_base  = slot_result[0] ? 27'd0 : slot_sum;

    always @(posedge clk) begin
        if (|slot_result)
            slot_sum <= slot_base + chain_wide;
    end

    // Register the running sum from the west
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            west_valid <= 1'b0;
        else
            west_valid <= sum_in_valid;
    end

    rxbf_clock_gate west_gate (
        .clk         (clk),
        .enable      (sum_in_valid),
        .test_enable (test_enable),
        .gated_clk   (west_clk)
    );

    always @(posedge west_clk) begin
        west_sum <= sum_in_data;
    end

    // Add and saturate to 28 bits
    wire [27:0] west_term = west_valid ? west_sum : 28'd0;
    wire [28:0] total     = {west_term[27], west_term} + {{2{slot_sum[26]}}, slot_sum};
    wire        overflow  = total[28] != total[27];
    wire [27:0] saturated = overflow ? {total[28], {27{~total[28]}}} : total[27:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sum_out_valid <= 1'b0;
        else
            sum_out_valid <= finish;
    end

    rxbf_clock_gate result_gate (
        .clk         (clk),
        .enable      (finish),
        .test_enable (test_enable),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk) begin
        sum_out_data <= saturated;
    end

endmodule
