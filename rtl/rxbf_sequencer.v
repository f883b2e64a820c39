// Depth-zone sequencer

module rxbf_sequencer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,

    input  wire        launch_start,
    input  wire        launch_trigger,
    output reg  [2:0]  next_mark,

    input  wire        arm,
    input  wire        abort,
    input  wire [15:0] step_length,
    output reg  [1:0]  line_state,
    output reg         fifo_ready,
    output reg         trigger_early,
    output reg         line_done,
    output reg         arm_ignored,

    input  wire [3:0]  table_request,
    input  wire [7:0]  table_address,
    input  wire        table_half,
    input  wire        table_write,
    input  wire [31:0] table_write_data,
    input  wire [3:0]  table_strobe,
    output reg         table_done,
    output reg  [31:0] table_read_data,

    output reg         coef_valid,
    output reg         coef_kind,
    output reg  [5:0]  coef_channel,
    output reg  [63:0] coef_data
);

    localparam [1:0] STATE_IDLE    = 2'd0;
    localparam [1:0] STATE_ARMED   = 2'd1;
    localparam [1:0] STATE_FILLING = 2'd2;
    localparam [1:0] STATE_RUNNING = 2'd3;

    localparam [2:0] MARK_NONE  = 3'd0;
    localparam [2:0] MARK_FILL  = 3'd1;
    localparam [2:0] MARK_START = 3'd2;
    localparam [2:0] MARK_ZONE  = 3'd3;
    localparam [2:0] MARK_STEP  = 3'd4;
    localparam [2:0] MARK_END   = 3'd5;

    localparam [4:0] SWITCH_WAIT = 5'd20;

    // Take host commands
    // A command that meets a launch waits one cycle, so that line state and
    // next mark never change on an edge that launches a beat 0.
    reg arm_pending;
    reg abort_pending;

    wire arm_now   = (arm || arm_pending) && !launch_start;
    wire abort_now = (abort || abort_pending) && !launch_start;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arm_pending   <= 1'b0;
            abort_pending <= 1'b0;
        end
        else begin
            arm_pending   <= (arm || arm_pending) && launch_start;
            abort_pending <= (abort || abort_pending) && launch_start;
        end
    end

    // Count frames until the echo FIFOs are full
    reg [7:0] frame_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_count <= 8'd0;
            fifo_ready  <= 1'b0;
        end
        else if (launch_start && !fifo_ready) begin
            frame_count <= frame_count + 8'd1;
            if (frame_count == 8'd255)
                fifo_ready <= 1'b1;
        end
    end

    // Step through the line
    reg        aborting;
    reg        fill_passed;
    reg [15:0] step_last;
    reg [15:0] countdown;
    reg [4:0]  step_index;

    wire launch_none   = launch_start && (next_mark == MARK_NONE);
    wire launch_switch = launch_start && ((next_mark == MARK_ZONE) || (next_mark == MARK_STEP));
    wire launch_end    = launch_start && (next_mark == MARK_END);

    wire [2:0] switch_mark = (step_index == 5'd31)    ? MARK_END :
                             (step_index[1:0] == 2'd3) ? MARK_ZONE : MARK_STEP;

    wire load_finished;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_state  <= STATE_IDLE;
            next_mark   <= MARK_NONE;
            aborting    <= 1'b0;
            fill_passed <= 1'b0;
            step_last   <= 16'd0;
            countdown   <= 16'd0;
            step_index  <= 5'd0;
        end
        else begin
            // End the line on abort, start one on arm
            if (abort_now) begin
                if (line_state == STATE_ARMED) begin
                    line_state <= STATE_IDLE;
                    next_mark  <= MARK_NONE;
                end
                else if (line_state != STATE_IDLE) begin
                    aborting  <= 1'b1;
                    next_mark <= MARK_END;
                end
            end
            else if (arm_now && (line_state == STATE_IDLE)) begin
                line_state <= STATE_ARMED;
                step_last  <= (step_length < 16'd24) ? 16'd23 : step_length - 16'd1;
            end

            // Offer the fill once the first coefficients are out
            if ((line_state == STATE_ARMED) && !abort_now && load_finished && (next_mark == MARK_NONE))
                next_mark <= MARK_FILL;

            // Act on the code that the aligner has just launched
            if (launch_start) begin
                case (next_mark)
                    MARK_FILL: begin
                        line_state  <= STATE_FILLING;
                        fill_passed <= 1'b0;
                        next_mark   <= MARK_NONE;
                    end
                    MARK_START: begin
                        line_state <= STATE_RUNNING;
                        countdown  <= step_last;
                        step_index <= 5'd0;
                        next_mark  <= MARK_NONE;
                    end
                    MARK_ZONE, MARK_STEP: begin
                        countdown  <= step_last;
                        step_index <= step_index + 5'd1;
                        next_mark  <= MARK_NONE;
                    end
                    MARK_END: begin
                        line_state <= STATE_IDLE;
                        aborting   <= 1'b0;
                        next_mark  <= MARK_NONE;
                    end
                    default: begin
                        if (line_state == STATE_FILLING) begin
                            fill_passed <= 1'b1;
                            if (launch_trigger && fill_passed)
                                next_mark <= MARK_START;
                        end
                        if (line_state == STATE_RUNNING) begin
                            countdown <= countdown - 16'd1;
                            if (countdown == 16'd1)
                                next_mark <= switch_mark;
                        end
                    end
                endcase
            end
        end
    end

    // Pulse the line events
    wire trigger_too_early = (line_state == STATE_ARMED) ||
                             ((line_state == STATE_FILLING) && launch_none && !fill_passed);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trigger_early <= 1'b0;
            line_done     <= 1'b0;
            arm_ignored   <= 1'b0;
        end
        else begin
            trigger_early <= launch_trigger && trigger_too_early;
            line_done     <= launch_end && !aborting;
            arm_ignored   <= arm_now && (line_state != STATE_IDLE);
        end
    end

    // Schedule the coefficient loads
    // Every code but none restarts the wait, so no shadow register is
    // written while a switch is still on its way through the partitions.
    reg [4:0] wait_count;
    reg       load_pending;
    reg [4:0] load_step;
    reg       load_zone;
    reg       load_active;
    reg [5:0] load_beat;

    wire load_begin = load_pending && !load_active && (wait_count == 5'd0) && fifo_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_count   <= 5'd0;
            load_pending <= 1'b0;
            load_step    <= 5'd0;
            load_zone    <= 1'b0;
            load_active  <= 1'b0;
            load_beat    <= 6'd0;
        end
        else begin
            if (launch_start && !launch_none)
                wait_count <= SWITCH_WAIT;
            else if (wait_count != 5'd0)
                wait_count <= wait_count - 5'd1;

            if (abort_now || launch_end) begin
                load_pending <= 1'b0;
                load_active  <= 1'b0;
            end
            else begin
                // Load zone 0 delays and step 0 weights when armed
                if (arm_now && (line_state == STATE_IDLE)) begin
                    load_pending <= 1'b1;
                    load_step    <= 5'd0;
                    load_zone    <= 1'b1;
                end

                // Load the next switch after a start, zone or step
                if (launch_start && (next_mark == MARK_START)) begin
                    load_pending <= 1'b1;
                    load_step    <= 5'd1;
                    load_zone    <= 1'b0;
                end
                else if (launch_switch && (step_index <= 5'd29)) begin
                    load_pending <= 1'b1;
                    load_step    <= step_index + 5'd2;
                    load_zone    <= step_index[1:0] == 2'd2;
                end

                // Send 32 delay beats for a zone, then 16 weight beats
                if (load_begin) begin
                    load_pending <= 1'b0;
                    load_active  <= 1'b1;
                    load_beat    <= load_zone ? 6'd0 : 6'd32;
                end
                else if (load_active) begin
                    load_beat <= load_beat + 6'd1;
                    if (load_beat == 6'd47)
                        load_active <= 1'b0;
                end
            end
        end
    end

    // Find the banks that the sequencer reads in this cycle
    wire load_delay   = load_active && !load_beat[5];
    wire load_weight0 = load_active && load_beat[5] && !load_beat[3];
    wire load_weight1 = load_active && load_beat[5] && load_beat[3];

    // Give the host a bank that the sequencer leaves free
    // The write data registers load while the host waits, whether or not
    // the bank is free, to keep the grant off their enables.
    reg host_stage1;
    reg host_stage2;

    wire       host_busy  = host_stage1 || host_stage2 || table_done;
    wire [3:0] host_ready = host_busy ? 4'd0 : table_request;

    wire host_delay0 = host_ready[0] && !load_delay;
    wire host_delay1 = host_ready[1] && !load_delay;
    wire host_apod0  = host_ready[2] && !load_weight0;
    wire host_apod1  = host_ready[3] && !load_weight1;
    wire host_grant  = host_delay0 || host_delay1 || host_apod0 || host_apod1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_stage1 <= 1'b0;
            host_stage2 <= 1'b0;
            table_done  <= 1'b0;
        end
        else begin
            host_stage1 <= host_grant;
            host_stage2 <= host_stage1;
            table_done  <= host_stage2;
        end
    end

    // Register the SRAM inputs
    reg        delay0_enable;
    reg        delay0_write;
    reg [7:0]  delay0_address;
    reg [31:0] delay0_data;
    reg [3:0]  delay0_strobe;

    reg        delay1_enable;
    reg        delay1_write;
    reg [7:0]  delay1_address;
    reg [31:0] delay1_data;
    reg [3:0]  delay1_strobe;

    reg        apod0_enable;
    reg        apod0_write;
    reg [7:0]  apod0_address;
    reg [31:0] apod0_data;
    reg [7:0]  apod0_strobe;

    reg        apod1_enable;
    reg        apod1_write;
    reg [7:0]  apod1_address;
    reg [31:0] apod1_data;
    reg [7:0]  apod1_strobe;

    wire [7:0] delay_address  = {load_step[4:2], load_beat[4:0]};
    wire [7:0] weight_address = {load_step, load_beat[2:0]};
    wire [7:0] host_strobe    = table_half ? {table_strobe, 4'b0000} : {4'b0000, table_strobe};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay0_enable <= 1'b0;
            delay0_write  <= 1'b0;
            delay1_enable <= 1'b0;
            delay1_write  <= 1'b0;
            apod0_enable  <= 1'b0;
            apod0_write   <= 1'b0;
            apod1_enable  <= 1'b0;
            apod1_write   <= 1'b0;
        end
        else begin
            delay0_enable <= load_delay || host_delay0;
            delay0_write  <= host_delay0 && table_write;
            delay1_enable <= load_delay || host_delay1;
            delay1_write  <= host_delay1 && table_write;
            apod0_enable  <= load_weight0 || host_apod0;
            apod0_write   <= host_apod0 && table_write;
            apod1_enable  <= load_weight1 || host_apod1;
            apod1_write   <= host_apod1 && table_write;
        end
    end

    always @(posedge clk) begin
        if (load_delay) begin
            delay0_address <= delay_address;
            delay1_address <= delay_address;
        end
        else begin
            if (host_ready[0])
                delay0_address <= table_address;
            if (host_ready[1])
                delay1_address <= table_address;
        end

        if (load_weight0)
            apod0_address <= weight_address;
        else if (host_ready[2])
            apod0_address <= table_address;

        if (load_weight1)
            apod1_address <= weight_address;
        else if (host_ready[3])
            apod1_address <= table_address;

    end

    // Clock the write data of each bank only while the host waits on it
    wire [3:0] write_data_clk;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : bank
            rxbf_clock_gate write_data_gate (
                .clk         (clk),
                .enable      (host_ready[b]),
                .test_enable (test_enable),
                .gated_clk   (write_data_clk[b])
            );
        end
    endgenerate

    always @(posedge write_data_clk[0]) begin
        delay0_data   <= table_write_data;
        delay0_strobe <= table_strobe;
    end

    always @(posedge write_data_clk[1]) begin
        delay1_data   <= table_write_data;
        delay1_strobe <= table_strobe;
    end

    always @(posedge write_data_clk[2]) begin
        apod0_data   <= table_write_data;
        apod0_strobe <= host_strobe;
    end

    always @(posedge write_data_clk[3]) begin
        apod1_data   <= table_write_data;
        apod1_strobe <= host_strobe;
    end

    // Table SRAMs
    wire [31:0] delay0_read_data;
    wire [31:0] delay1_read_data;
    wire [63:0] apod0_read_data;
    wire [63:0] apod1_read_data;

    rxbf_sram_256x32 u_delay0 (
        .clk        (clk),
        .enable     (delay0_enable),
        .write      (delay0_write),
        .address    (delay0_address),
        .write_data (delay0_data),
        .write_mask ({{8{delay0_strobe[3]}}, {8{delay0_strobe[2]}}, {8{delay0_strobe[1]}}, {8{delay0_strobe[0]}}}),
        .read_data  (delay0_read_data)
    );

    rxbf_sram_256x32 u_delay1 (
        .clk        (clk),
        .enable     (delay1_enable),
        .write      (delay1_write),
        .address    (delay1_address),
        .write_data (delay1_data),
        .write_mask ({{8{delay1_strobe[3]}}, {8{delay1_strobe[2]}}, {8{delay1_strobe[1]}}, {8{delay1_strobe[0]}}}),
        .read_data  (delay1_read_data)
    );

    rxbf_sram_256x64 u_apod0 (
        .clk        (clk),
        .enable     (apod0_enable),
        .write      (apod0_write),
        .address    (apod0_address),
        .write_data ({apod0_data, apod0_data}),
        .write_mask ({{8{apod0_strobe[7]}}, {8{apod0_strobe[6]}}, {8{apod0_strobe[5]}}, {8{apod0_strobe[4]}},
                      {8{apod0_strobe[3]}}, {8{apod0_strobe[2]}}, {8{apod0_strobe[1]}}, {8{apod0_strobe[0]}}}),
        .read_data  (apod0_read_data)
    );

    rxbf_sram_256x64 u_apod1 (
        .clk        (clk),
        .enable     (apod1_enable),
        .write      (apod1_write),
        .address    (apod1_address),
        .write_data ({apod1_data, apod1_data}),
        .write_mask ({{8{apod1_strobe[7]}}, {8{apod1_strobe[6]}}, {8{apod1_strobe[5]}}, {8{apod1_strobe[4]}},
                      {8{apod1_strobe[3]}}, {8{apod1_strobe[2]}}, {8{apod1_strobe[1]}}, {8{apod1_strobe[0]}}}),
        .read_data  (apod1_read_data)
    );

    // Register the read data at the SRAM pins
    reg [31:0] delay0_read;
    reg [31:0] delay1_read;
    reg [63:0] apod0_read;
    reg [63:0] apod1_read;

    always @(posedge clk) begin
        delay0_read <= delay0_read_data;
        delay1_read <= delay1_read_data;
        apod0_read  <= apod0_read_data;
        apod1_read  <= apod1_read_data;
    end

    // Return the host read data
    always @(*) begin
        if (table_request[0])
            table_read_data = delay0_read;
        else if (table_request[1])
            table_read_data = delay1_read;
        else if (table_request[2])
            table_read_data = table_half ? apod0_read[63:32] : apod0_read[31:0];
        else
            table_read_data = table_half ? apod1_read[63:32] : apod1_read[31:0];
    end

    // Tag each beat in step with its SRAM read
    reg       read1_valid;
    reg       read1_weight;
    reg [5:0] read1_channel;
    reg       read2_valid;
    reg       read2_weight;
    reg [5:0] read2_channel;
    reg       read3_valid;
    reg       read3_weight;
    reg [5:0] read3_channel;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read1_valid <= 1'b0;
            read2_valid <= 1'b0;
            read3_valid <= 1'b0;
            coef_valid  <= 1'b0;
        end
        else begin
            read1_valid <= load_active;
            read2_valid <= read1_valid;
            read3_valid <= read2_valid;
            coef_valid  <= read3_valid;
        end
    end

    always @(posedge clk) begin
        read1_weight  <= load_beat[5];
        read1_channel <= load_beat[5] ? {load_beat[3:0], 2'b00} : {1'b0, load_beat[4:0]};
        read2_weight  <= read1_weight;
        read2_channel <= read1_channel;
        read3_weight  <= read2_weight;
        read3_channel <= read2_channel;
    end

    assign load_finished = !load_pending && !load_active && !read1_valid && !read2_valid && !read3_valid;

    // Drive the coefficient bus
    always @(posedge clk) begin
        coef_kind    <= read3_weight;
        coef_channel <= read3_channel;
        if (!read3_weight)
            coef_data <= {delay1_read, delay0_read};
        else if (read3_channel[5])
            coef_data <= apod1_read;
        else
            coef_data <= apod0_read;
    end

endmodule
