// Channel bus stage

module rxbf_chan_stage (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [1:0]   part_index,
    input  wire         chan_in_valid,
    input  wire [1:0]   chan_in_beat,
    input  wire [2:0]   chan_in_mark,
    input  wire [223:0] chan_in_data,
    output reg          chan_out_valid,
    output reg  [1:0]   chan_out_beat,
    output reg  [2:0]   chan_out_mark,
    output reg  [223:0] chan_out_data,
    output wire         frame_start,
    output wire         code_fill,
    output wire         code_start,
    output wire         code_zone,
    output wire         code_step,
    output wire         code_end
);

    localparam [2:0] MARK_FILL  = 3'd1;
    localparam [2:0] MARK_START = 3'd2;
    localparam [2:0] MARK_ZONE  = 3'd3;
    localparam [2:0] MARK_STEP  = 3'd4;
    localparam [2:0] MARK_END   = 3'd5;

    // Register the bus and pass it east
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            chan_out_valid <= 1'b0;
        else
            chan_out_valid <= chan_in_valid;
    end

    always @(posedge clk) begin
        chan_out_beat <= chan_in_beat;
        chan_out_mark <= chan_in_mark;
        chan_out_data <= chan_in_data;
    end

    // Find the own beat and decode its line code
    assign frame_start = chan_out_valid && (chan_out_beat == part_index);
    assign code_fill   = frame_start && (chan_out_mark == MARK_FILL);
    assign code_start  = frame_start && (chan_out_mark == MARK_START);
    assign code_zone   = frame_start && (chan_out_mark == MARK_ZONE);
    assign code_step   = frame_start && (chan_out_mark == MARK_STEP);
    assign code_end    = frame_start && (chan_out_mark == MARK_END);

endmodule
