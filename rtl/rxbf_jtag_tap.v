// JTAG test access port

module rxbf_jtag_tap (
    input  wire        tck,
    input  wire        tap_rst_n,
    input  wire        tms,
    input  wire        tdi,
    output reg         tdo,

    output reg         core_request,
    output reg  [15:2] core_address,
    output reg         core_write,
    output reg  [31:0] core_write_data,
    input  wire        core_acknowledge,
    input  wire [1:0]  core_response,
    input  wire [31:0] core_read_data
);

    localparam [3:0] TEST_LOGIC_RESET = 4'd0;
    localparam [3:0] RUN_TEST_IDLE    = 4'd1;
    localparam [3:0] SELECT_DR        = 4'd2;
    localparam [3:0] CAPTURE_DR       = 4'd3;
    localparam [3:0] SHIFT_DR         = 4'd4;
    localparam [3:0] EXIT1_DR         = 4'd5;
    localparam [3:0] PAUSE_DR         = 4'd6;
    localparam [3:0] EXIT2_DR         = 4'd7;
    localparam [3:0] UPDATE_DR        = 4'd8;
    localparam [3:0] SELECT_IR        = 4'd9;
    localparam [3:0] CAPTURE_IR       = 4'd10;
    localparam [3:0] SHIFT_IR         = 4'd11;
    localparam [3:0] EXIT1_IR         = 4'd12;
    localparam [3:0] PAUSE_IR         = 4'd13;
    localparam [3:0] EXIT2_IR         = 4'd14;
    localparam [3:0] UPDATE_IR        = 4'd15;

    localparam [3:0]  CODE_IDCODE    = 4'b0001;
    localparam [3:0]  CODE_REGACCESS = 4'b0010;
    localparam [3:0]  IR_CAPTURE     = 4'b0101;
    localparam [31:0] IDCODE         = 32'h10000001;

    // Follow TMS through the controller states
    reg [3:0] state;
    reg [3:0] state_next;

    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
            default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    always @(posedge tck or negedge tap_rst_n) begin
        if (!tap_rst_n)
            state <= TEST_LOGIC_RESET;
        else
            state <= state_next;
    end

    // Decode the instruction on update
    // IDCODE is the instruction when neither flag is set.
    reg [3:0] ir_shift;
    reg       select_regaccess;
    reg       select_bypass;

    always @(posedge tck) begin
        if (state == CAPTURE_IR)
            ir_shift <= IR_CAPTURE;
        else if (state == SHIFT_IR)
            ir_shift <= {tdi, ir_shift[3:1]};
    end

    always @(posedge tck or negedge tap_rst_n) begin
        if (!tap_rst_n) begin
            select_regaccess <= 1'b0;
            select_bypass    <= 1'b0;
        end
        else if (state == TEST_LOGIC_RESET) begin
            select_regaccess <= 1'b0;
            select_bypass    <= 1'b0;
        end
        else if (state == UPDATE_IR) begin
            select_regaccess <= ir_shift == CODE_REGACCESS;
            select_bypass    <= (ir_shift != CODE_REGACCESS) && (ir_shift != CODE_IDCODE);
        end
    end

    wire select_idcode = !select_regaccess && !select_bypass;

    // Synchronize the acknowledge
    wire acknowledge_synced;

    rxbf_sync u_acknowledge_sync (
        .clk (tck),
        .d   (core_acknowledge),
        .q   (acknowledge_synced)
    );

    wire busy = core_request || acknowledge_synced;

    reg [1:0]  last_response;
    reg [31:0] last_read_data;

    // Capture and shift the data registers
    // They share one shift register, entered at the length of the selected
    // register and read out at bit 0.
    reg [48:0] data_shift;

    always @(posedge tck) begin
        if (state == CAPTURE_DR) begin
            if (select_regaccess)
                data_shift <= {14'd0, busy, last_response, last_read_data};
            else if (select_idcode)
                data_shift[31:0] <= IDCODE;
            else
                data_shift[0] <= 1'b0;
        end
        else if (state == SHIFT_DR) begin
            data_shift[48]    <= tdi;
            data_shift[47:32] <= data_shift[48:33];
            data_shift[31]    <= select_idcode ? tdi : data_shift[32];
            data_shift[30:1]  <= data_shift[31:2];
            data_shift[0]     <= select_bypass ? tdi : data_shift[1];
        end
    end

    wire start_access = (state == UPDATE_DR) && select_regaccess && !busy;

    always @(posedge tck or negedge tap_rst_n) begin
        if (!tap_rst_n) begin
            core_request   <= 1'b0;
            last_response  <= 2'd0;
            last_read_data <= 32'd0;
        end
        else if (start_access) begin
            core_request <= 1'b1;
        end
        else if (core_request && acknowledge_synced) begin
            core_request   <= 1'b0;
            last_response  <= core_response;
            last_read_data <= core_read_data;
        end
    end

    always @(posedge tck) begin
        if (start_access) begin
            core_address    <= data_shift[47:34];
            core_write      <= data_shift[48];
            core_write_data <= data_shift[31:0];
        end
    end

    // Drive TDO on the falling edge
    always @(negedge tck or negedge tap_rst_n) begin
        if (!tap_rst_n)
            tdo <= 1'b0;
        else if (state == SHIFT_IR)
            tdo <= ir_shift[0];
        else if (state == SHIFT_DR)
            tdo <= data_shift[0];
        else
            tdo <= 1'b0;
    end

endmodule
