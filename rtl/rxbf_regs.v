// Register file

module rxbf_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,

    input  wire        axi_request,
    input  wire [15:2] axi_address,
    input  wire        axi_write,
    input  wire [31:0] axi_write_data,
    input  wire [3:0]  axi_strobe,
    output reg         axi_acknowledge,
    output reg         axi_active,
    output reg         axi_unmapped,
    output reg  [31:0] axi_read_data,
    output wire        core_in_reset,

    input  wire        tap_request,
    input  wire [15:2] tap_address,
    input  wire        tap_write,
    input  wire [31:0] tap_write_data,
    output reg         tap_acknowledge,
    output reg  [1:0]  tap_response,
    output reg  [31:0] tap_read_data,

    output reg         arm,
    output reg         abort,
    output reg  [15:0] step_length,
    input  wire [1:0]  line_state,
    input  wire        fifo_ready,
    input  wire        framing,
    input  wire        trigger_early,
    input  wire        line_done,
    input  wire        arm_ignored,
    input  wire        beam_clamp,
    input  wire [63:0] status_step,
    input  wire [63:0] status_range,

    output wire [3:0]  table_request,
    output wire [7:0]  table_address,
    output wire        table_half,
    output wire        table_write,
    output wire [31:0] table_write_data,
    output wire [3:0]  table_strobe,
    input  wire        table_done,
    input  wire [31:0] table_read_data,

    output reg         irq
);

    localparam [1:0] RESPONSE_OKAY   = 2'd0;
    localparam [1:0] RESPONSE_SLVERR = 2'd2;
    localparam [1:0] RESPONSE_DECERR = 2'd3;

    localparam [3:0] WORD_ID           = 4'd0;
    localparam [3:0] WORD_LINE_CMD     = 4'd1;
    localparam [3:0] WORD_STEP_LEN     = 4'd2;
    localparam [3:0] WORD_STATUS       = 4'd3;
    localparam [3:0] WORD_EVENTS       = 4'd4;
    localparam [3:0] WORD_IRQ_ENABLE   = 4'd5;
    localparam [3:0] WORD_LINE_COUNT   = 4'd6;
    localparam [3:0] WORD_STEP_FLAGS0  = 4'd8;
    localparam [3:0] WORD_STEP_FLAGS1  = 4'd9;
    localparam [3:0] WORD_RANGE_FLAGS0 = 4'd10;
    localparam [3:0] WORD_RANGE_FLAGS1 = 4'd11;

    localparam [31:0] BLOCK_ID = 32'h52584246;

    // The reset asserts and releases on clk edges, as do the sequencer's,
    // whose state a read returns. So no acknowledge, no result and nothing
    // that a read returns changes between clk edges, and the acknowledge that
    // the AXI side samples without a synchronizer changes only on a clk edge.
    assign core_in_reset = !rst_n;

    // Synchronize the TAP request
    wire tap_request_synced;

    rxbf_sync u_tap_request_sync (
        .clk (clk),
        .d   (tap_request),
        .q   (tap_request_synced)
    );

    // Mark the first cycle after the core reset
    reg out_of_reset;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            out_of_reset <= 1'b0;
        else
            out_of_reset <= 1'b1;
    end

    // Arbitrate, AXI first
    reg access_busy;
    reg access_tap;

    wire axi_pending  = axi_request && !axi_acknowledge && !axi_active;
    wire tap_pending  = tap_request_synced && !tap_acknowledge && out_of_reset;
    wire access_start = !access_busy && (axi_pending || tap_pending);

    // Copy the request, so that decode starts from local flops
    reg [15:2] address;
    reg        write;
    reg [31:0] write_data;
    reg [3:0]  strobe;
    reg [3:0]  table_select;

    wire [15:2] start_address = axi_pending ? axi_address : tap_address;
    wire        start_delay   = start_address[15:11] == 5'b00010;
    wire        start_apod    = start_address[15:12] == 4'b0010;

    always @(posedge clk) begin
        if (access_start) begin
            table_select <= {start_apod && start_address[11], start_apod && !start_address[11],
                             start_delay && start_address[10], start_delay && !start_address[10]};
            address    <= start_address;
            write      <= axi_pending ? axi_write : tap_write;
            write_data <= axi_pending ? axi_write_data : tap_write_data;
            strobe     <= axi_pending ? axi_strobe : 4'b1111;
        end
    end

    // Decode the access
    wire [31:0] write_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    wire [31:0] write_ones = write_data & write_mask;

    wire [3:0] word         = address[5:2];
    wire       in_registers = address[15:6] == 10'd0;
    wire       is_apod      = table_select[2] || table_select[3];
    wire       is_table     = |table_select;
    wire       is_mapped    = in_registers && (word != 4'd7) && (word < 4'd12);

    wire access_done    = access_busy && (!is_table || table_done);
    wire register_write = access_busy && in_registers && write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_busy <= 1'b0;
            access_tap  <= 1'b0;
        end
        else if (access_start) begin
            access_busy <= 1'b1;
            access_tap  <= !axi_pending;
        end
        else if (access_done) begin
            access_busy <= 1'b0;
        end
    end

    // Request the table bank
    assign table_request    = access_busy ? table_select : 4'd0;
    assign table_address    = is_apod ? address[10:3] : address[9:2];
    assign table_half       = address[2];
    assign table_write      = write;
    assign table_write_data = write_data;
    assign table_strobe     = strobe;

    // Pulse the line commands
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arm   <= 1'b0;
            abort <= 1'b0;
        end
        else begin
            arm   <= register_write && (word == WORD_LINE_CMD) && write_ones[0];
            abort <= register_write && (word == WORD_LINE_CMD) && write_ones[1];
        end
    end

    // Write the configuration registers on a gated clock
    wire gate_test_enable = scan_en || test_mode;
    wire config_write     = register_write && ((word == WORD_STEP_LEN) || (word == WORD_IRQ_ENABLE));
    wire config_clk;

    rxbf_clock_gate u_config_gate (
        .clk         (clk),
        .enable      (config_write),
        .test_enable (gate_test_enable),
        .gated_clk   (config_clk)
    );

    reg [6:0] irq_enable;

    always @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            step_length <= 16'd64;
            irq_enable  <= 7'd0;
        end
        else if (register_write) begin
            if (word == WORD_STEP_LEN)
                step_length <= (step_length & ~write_mask[15:0]) | write_ones[15:0];
            if (word == WORD_IRQ_ENABLE)
                irq_enable <= (irq_enable & ~write_mask[6:0]) | write_ones[6:0];
        end
    end

    // Set events, which win over a clear in the same cycle
    reg  [6:0] events;
    wire [6:0] events_clear = (register_write && (word == WORD_EVENTS)) ? write_ones[6:0] : 7'd0;
    wire [6:0] events_set   = {beam_clamp, arm_ignored, line_done, |status_step, |status_range, trigger_early, framing};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            events <= 7'd0;
        else
            events <= (events & ~events_clear) | events_set;
    end

    // Keep the channel flags on a gated clock
    reg [63:0] step_flags;
    reg [63:0] range_flags;

    wire step_flags_write  = register_write && ((word == WORD_STEP_FLAGS0) || (word == WORD_STEP_FLAGS1));
    wire range_flags_write = register_write && ((word == WORD_RANGE_FLAGS0) || (word == WORD_RANGE_FLAGS1));
    wire [63:0] flags_clear = word[0] ? {write_ones, 32'd0} : {32'd0, write_ones};
    wire flags_enable = step_flags_write || range_flags_write || events_set[2] || events_set[3];
    wire flags_clk;

    rxbf_clock_gate u_flags_gate (
        .clk         (clk),
        .enable      (flags_enable),
        .test_enable (gate_test_enable),
        .gated_clk   (flags_clk)
    );

    always @(posedge flags_clk or negedge rst_n) begin
        if (!rst_n) begin
            step_flags  <= 64'd0;
            range_flags <= 64'd0;
        end
        else begin
            step_flags  <= (step_flags & ~(step_flags_write ? flags_clear : 64'd0)) | status_step;
            range_flags <= (range_flags & ~(range_flags_write ? flags_clear : 64'd0)) | status_range;
        end
    end

    // Count completed lines
    reg [15:0] line_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            line_count <= 16'd0;
        else if (line_done)
            line_count <= line_count + 16'd1;
    end

    // Drive the interrupt
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            irq <= 1'b0;
        else
            irq <= |(events & irq_enable);
    end

    // Select the read data
    reg [31:0] register_data;

    always @(*) begin
        case (word)
            WORD_ID:           register_data = BLOCK_ID;
            WORD_STEP_LEN:     register_data = {16'd0, step_length};
            WORD_STATUS:       register_data = {29'd0, fifo_ready, line_state};
            WORD_EVENTS:       register_data = {25'd0, events};
            WORD_IRQ_ENABLE:   register_data = {25'd0, irq_enable};
            WORD_LINE_COUNT:   register_data = {16'd0, line_count};
            WORD_STEP_FLAGS0:  register_data = step_flags[31:0];
            WORD_STEP_FLAGS1:  register_data = step_flags[63:32];
            WORD_RANGE_FLAGS0: register_data = range_flags[31:0];
            WORD_RANGE_FLAGS1: register_data = range_flags[63:32];
            default:           register_data = 32'd0;
        endcase
    end

    // Form the result
    wire [1:0]  result_response = (is_mapped || is_table) ? RESPONSE_OKAY : RESPONSE_DECERR;
    wire [31:0] result_data     = write ? 32'd0 :
                                  is_table ? table_read_data :
                                  is_mapped ? register_data : 32'd0;

    wire axi_done = access_done && !access_tap;
    wire tap_done = access_done && access_tap;

    // A TAP request left unanswered by a core reset may have been performed
    // before it, so it is refused instead of repeated, in the reset or in the
    // first cycle after it.
    wire tap_refused = tap_request_synced && !tap_acknowledge && !out_of_reset;

    // Raise and drop the acknowledge levels
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            axi_acknowledge <= 1'b0;
            axi_active      <= 1'b0;
        end
        else begin
            if (axi_done)
                axi_acknowledge <= 1'b1;
            else if (!axi_request)
                axi_acknowledge <= 1'b0;

            if (axi_done)
                axi_active <= 1'b0;
            else if (access_start && axi_pending)
                axi_active <= 1'b1;
        end
    end

    // The core reset leaves the TAP acknowledge alone, since the TAP may have
    // taken it and still be taking the result. It falls only once the TAP has
    // dropped its request, so the result never changes while the TAP reads it.
    always @(posedge clk) begin
        if (tap_done || tap_refused)
            tap_acknowledge <= 1'b1;
        else if (!tap_request_synced)
            tap_acknowledge <= 1'b0;
    end

    // Hold the results, never reset
    always @(posedge clk) begin
        if (axi_done) begin
            axi_unmapped  <= !is_mapped && !is_table;
            axi_read_data <= result_data;
        end
        if (tap_done) begin
            tap_response  <= result_response;
            tap_read_data <= result_data;
        end
        else if (tap_refused) begin
            tap_response  <= RESPONSE_SLVERR;
            tap_read_data <= 32'd0;
        end
    end

endmodule
