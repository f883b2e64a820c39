// Reset synchronizer

module rxbf_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_n_out
);

    reg stage1;
    reg stage2;

    // Assert at once, release after two edges
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end
        else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Hand the pin straight through in scan test
    assign rst_n_out = test_mode ? rst_n : stage2;

endmodule

// Core reset synchronizer, with a copy that asserts on a clk edge

module rxbf_core_reset (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_n_out,
    output wire sync_rst_n_out
);

    // The first stage samples the pin and is not reset, so that every later
    // stage changes only on a clk edge. Both outputs take it on the same
    // edge, so they release together, two edges after the pin.
    reg stage1;
    reg stage2;
    reg release_stage;

    always @(posedge clk) begin
        stage1 <= rst_n;
        stage2 <= stage1;
    end

    // Assert at once, release with the copy
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            release_stage <= 1'b0;
        else
            release_stage <= stage1;
    end

    // Hand the pin straight through in scan test
    assign rst_n_out      = test_mode ? rst_n : release_stage;
    assign sync_rst_n_out = test_mode ? rst_n : stage2;

endmodule
