// Two-flop synchronizer

module rxbf_sync (
    input  wire clk,
    input  wire d,
    output wire q
);

    // Neither stage is reset, so after a reset of either side the receiver
    // sees the true level of the sender
    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= d;
        stage2 <= stage1;
    end

    assign q = stage2;

endmodule
