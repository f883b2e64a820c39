// Echo FIFO of one lane

module rxbf_echo_fifo #(
    parameter SLOTS = 4
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  test_enable,
    input  wire                  capture,
    input  wire [14*SLOTS-1:0]   beat_data,
    input  wire                  write_request,
    input  wire [SLOTS-1:0]      read_request,
    input  wire [8*SLOTS-1:0]    read_delay,
    output reg                   sram_write,
    output reg  [14*SLOTS-1:0]   newest_tap
);

    localparam SPARE = 64 - 14 * SLOTS;

    wire                write_word_clk;
    reg  [7:0]          write_pointer;
    reg                 sram_enable;
    reg  [7:0]          sram_address;
    reg  [14*SLOTS-1:0] write_word;
    reg  [7:0]          delay;
    wire [63:0]         read_data;
    wire [SPARE-1:0]    unused_read_data = read_data[63:14*SLOTS];

    integer q;

    // Pick the delay of the slot being read
    always @(*) begin
        delay = 8'd0;
        for (q = 0; q < SLOTS; q = q + 1)
            delay = delay | ({8{read_request[q]}} & read_delay[8*q +: 8]);
    end

    // Take the own beat
    rxbf_clock_gate write_word_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (test_enable),
        .gated_clk   (write_word_clk)
    );

    always @(posedge write_word_clk) begin
        write_word <= beat_data;
    end

    // Drive the memory from registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 8'd0;
            sram_enable   <= 1'b0;
            sram_write    <= 1'b0;
        end else begin
            sram_enable <= write_request || (|read_request);
            sram_write  <= write_request;
            if (write_request)
                write_pointer <= write_pointer + 8'd1;
        end
    end

    // Read sample S - I, where the pointer already stands at S + 1 and ~I is -I - 1
    always @(posedge clk) begin
        if (write_request)
            sram_address <= write_pointer;
        else
            sram_address <= write_pointer + ~delay;
    end

    rxbf_sram_256x64 memory (
        .clk        (clk),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data ({{SPARE{1'b0}}, write_word}),
        .write_mask ({64{1'b1}}),
        .read_data  (read_data)
    );

    // Register the read word at the memory pins
    always @(posedge clk) begin
        newest_tap <= read_data[14*SLOTS-1:0];
    end

endmodule
