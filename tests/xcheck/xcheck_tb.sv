// Four-state reset check

`timescale 1ns/1ps

module xcheck_tb;

    localparam realtime CLK_PERIOD = 6.666ns;
    localparam realtime TCK_PERIOD = 50ns;
    localparam realtime TCK_PHASE = 17.3ns;
    localparam realtime HOLD = 0.5ns;
    localparam int  RESET_CYCLES = 4;
    localparam int  BEAM_PULSES = 64;
    localparam int  TIMEOUT_CYCLES = 60000;
    localparam int  WATCHDOG_CYCLES = 100000;
    localparam int  REPORTS = 10;

    localparam logic [15:0] ADDRESS_LINE_CMD = 16'h0004;
    localparam logic [15:0] ADDRESS_STATUS   = 16'h000C;
    localparam logic [15:0] ADDRESS_DELAY0   = 16'h1000;
    localparam logic [15:0] ADDRESS_DELAY1   = 16'h1400;
    localparam logic [15:0] ADDRESS_APOD0    = 16'h2000;
    localparam logic [15:0] ADDRESS_APOD1    = 16'h2800;

    // Largest seed below 256 samples, no slope
    localparam logic [31:0] DELAY_WORD = 32'hFF00_0000;
    localparam logic [15:0] WEIGHT     = 16'h8000;

    logic clk = 1'b0;
    logic axi_aclk = 1'b0;
    logic tck = 1'b0;
    logic rst_n, axi_aresetn, trst_n;
    logic tms, tdi;
    logic adc_valid, adc_line_start;
    logic [223:0] adc_data;
    logic s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_arvalid, s_axi_rready;
    logic [15:0] s_axi_awaddr, s_axi_araddr;
    logic [2:0] s_axi_awprot, s_axi_arprot;
    logic [31:0] s_axi_wdata;
    logic [3:0] s_axi_wstrb;
    logic test_mode, scan_en;
    logic [20:0] scan_in;

    wire tdo, beam_valid, irq;
    wire [23:0] beam_data;
    wire s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
    wire [1:0] s_axi_bresp, s_axi_rresp;
    wire [31:0] s_axi_rdata;
    wire [20:0] scan_out;

    rxbf_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .axi_aclk       (axi_aclk),
        .axi_aresetn    (axi_aresetn),
        .tck            (tck),
        .tms            (tms),
        .tdi            (tdi),
        .tdo            (tdo),
        .trst_n         (trst_n),
        .adc_valid      (adc_valid),
        .adc_data       (adc_data),
        .adc_line_start (adc_line_start),
        .beam_valid     (beam_valid),
        .beam_data      (beam_data),
        .s_axi_awvalid  (s_axi_awvalid),
        .s_axi_awready  (s_axi_awready),
        .s_axi_awaddr   (s_axi_awaddr),
        .s_axi_awprot   (s_axi_awprot),
        .s_axi_wvalid   (s_axi_wvalid),
        .s_axi_wready   (s_axi_wready),
        .s_axi_wdata    (s_axi_wdata),
        .s_axi_wstrb    (s_axi_wstrb),
        .s_axi_bvalid   (s_axi_bvalid),
        .s_axi_bready   (s_axi_bready),
        .s_axi_bresp    (s_axi_bresp),
        .s_axi_arvalid  (s_axi_arvalid),
        .s_axi_arready  (s_axi_arready),
        .s_axi_araddr   (s_axi_araddr),
        .s_axi_arprot   (s_axi_arprot),
        .s_axi_rvalid   (s_axi_rvalid),
        .s_axi_rready   (s_axi_rready),
        .s_axi_rdata    (s_axi_rdata),
        .s_axi_rresp    (s_axi_rresp),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .irq            (irq)
    );

    // Clocks: axi_aclk rises with every other clk edge, tck runs apart
    always #(CLK_PERIOD / 2) clk = ~clk;
    always @(posedge clk) axi_aclk <= ~axi_aclk;
    initial begin
        #(TCK_PHASE);
        forever #(TCK_PERIOD / 2) tck = ~tck;
    end

    bit random_start;
    bit skip_reset;
    bit checking;
    bit beam_seen;
    int failures;
    int beam_pulses;
    int first_beam_cycle;
    int cycle;

    always @(posedge clk) cycle <= cycle + 1;

    // End a run that hangs, such as on an AXI handshake that never comes
    always @(posedge clk) begin
        if (cycle == WATCHDOG_CYCLES) begin
            fail("run did not finish");
            $error("XCHECK FAIL: %0d failures", failures);
            $finish;
        end
    end

    task automatic fail(input string message);
        failures++;
        if (failures <= REPORTS)
            $display("XCHECK FAIL at %.1f ns: %s", $realtime, message);
    endtask

    // Drive every input X, or random with the resets and test pins X
    task automatic drive_start();
        if (random_start) begin
            {tms, tdi, adc_valid, adc_line_start} = $urandom;
            for (int word = 0; word < 7; word++)
                adc_data[32*word +: 32] = $urandom;
            {s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_arvalid, s_axi_rready} = $urandom;
            {s_axi_awaddr, s_axi_araddr} = $urandom;
            {s_axi_awprot, s_axi_arprot, s_axi_wstrb} = $urandom;
            s_axi_wdata = $urandom;
            scan_in = $urandom;
        end
        else begin
            {tms, tdi, adc_valid, adc_line_start, adc_data} = 'x;
            {s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_arvalid, s_axi_rready} = 'x;
            {s_axi_awaddr, s_axi_araddr, s_axi_awprot, s_axi_arprot, s_axi_wdata, s_axi_wstrb} = 'x;
            scan_in = 'x;
        end
        {rst_n, axi_aresetn, trst_n, test_mode, scan_en} = 'x;
    endtask

    // Idle values from reset on
    task automatic drive_idle();
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        tms = 1'b1;
        tdi = 1'b0;
        {s_axi_awvalid, s_axi_wvalid, s_axi_arvalid} = '0;
        {s_axi_bready, s_axi_rready} = '1;
        {s_axi_awaddr, s_axi_araddr, s_axi_awprot, s_axi_arprot, s_axi_wdata, s_axi_wstrb} = '0;
    endtask

    // Assert each reset for its minimum length, or skip them for the negative run
    task automatic reset_all();
        fork
            begin
                @(posedge clk) #(HOLD);
                rst_n = skip_reset;
                repeat (RESET_CYCLES) @(posedge clk);
                #(HOLD) rst_n = 1'b1;
            end
            begin
                @(posedge axi_aclk) #(HOLD);
                axi_aresetn = skip_reset;
                repeat (RESET_CYCLES) @(posedge axi_aclk);
                #(HOLD) axi_aresetn = 1'b1;
            end
            begin
                @(negedge tck);
                trst_n = skip_reset;
                repeat (RESET_CYCLES) @(posedge tck);
                @(negedge tck) trst_n = 1'b1;
            end
        join
    endtask

    // Stream samples every 5 cycles, each a trigger
    task automatic stream();
        forever begin
            for (int beat = 0; beat < 5; beat++) begin
                @(posedge clk) #(HOLD);
                adc_valid = beat < 4;
                adc_line_start = beat == 0;
                for (int word = 0; word < 7; word++)
                    adc_data[32*word +: 32] = $urandom;
            end
        end
    endtask

    task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
        @(posedge axi_aclk) #(HOLD);
        s_axi_awaddr = address;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        do @(posedge axi_aclk); while (!(s_axi_awready && s_axi_wready));
        #(HOLD);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        do @(posedge axi_aclk); while (!s_axi_bvalid);
        if (s_axi_bresp !== 2'd0)
            fail($sformatf("write of 0x%04h answered %b", address, s_axi_bresp));
    endtask

    task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
        @(posedge axi_aclk) #(HOLD);
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        do @(posedge axi_aclk); while (!s_axi_arready);
        #(HOLD);
        s_axi_arvalid = 1'b0;
        do @(posedge axi_aclk); while (!s_axi_rvalid);
        data = s_axi_rdata;
        if (s_axi_rresp !== 2'd0 || $isunknown(data))
            fail($sformatf("read of 0x%04h answered %b with %h", address, s_axi_rresp, data));
    endtask

    // Check the control outputs at every clk edge once the resets are out
    always @(negedge clk) begin
        if (checking) begin
            if ($isunknown({beam_valid, irq, tdo}))
                fail($sformatf("beam_valid %b, irq %b, tdo %b", beam_valid, irq, tdo));
            if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
                fail($sformatf("AXI awready %b, wready %b, bvalid %b, arready %b, rvalid %b",
                    s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
            if (beam_valid === 1'b1) begin
                if (!beam_seen)
                    first_beam_cycle = cycle;
                beam_seen = 1'b1;
                beam_pulses++;
            end
            if (beam_seen && $isunknown(beam_data))
                fail($sformatf("beam_data %h after beam pulse %0d", beam_data, beam_pulses));
        end
    end

    initial begin
        logic [31:0] status;
        int start;

        random_start = $test$plusargs("random_start");
        skip_reset = $test$plusargs("skip_reset");
        $display("xcheck: inputs %s before reset%s", random_start ? "random" : "X",
            skip_reset ? ", resets skipped" : "");

        // Power up with every input X or random
        drive_start();
        repeat (20) begin
            @(posedge clk) #(HOLD);
            if (random_start)
                drive_start();
        end

        // Reset at the minimum lengths, then check from the last release on
        drive_idle();
        adc_valid = 1'b0;
        adc_line_start = 1'b0;
        reset_all();
        checking = 1'b1;
        $display("xcheck: resets released at %.1f ns, checking the control outputs", $realtime);
        fork
            stream();
        join_none

        // Load both tables
        repeat (8) @(posedge clk);
        for (int word = 0; word < 256; word++) begin
            axi_write(ADDRESS_DELAY0 + 4 * word, DELAY_WORD);
            axi_write(ADDRESS_DELAY1 + 4 * word, DELAY_WORD);
        end
        for (int word = 0; word < 512; word++) begin
            axi_write(ADDRESS_APOD0 + 4 * word, {2{WEIGHT}});
            axi_write(ADDRESS_APOD1 + 4 * word, {2{WEIGHT}});
        end
        $display("xcheck: tables loaded at cycle %0d", cycle);

        // Reset the core again and arm in its first cycle out of reset
        @(posedge clk) #(HOLD);
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk);
        #(HOLD) rst_n = 1'b1;
        start = cycle;
        axi_write(ADDRESS_LINE_CMD, 32'd1);
        axi_read(ADDRESS_STATUS, status);
        $display("xcheck: ARM sent in the first cycle after rst_n and answered %0d cycles after it, STATUS 0x%08h",
            cycle - start, status);

        // Run to the last beam pulse checked
        while (beam_pulses < BEAM_PULSES && cycle - start < TIMEOUT_CYCLES)
            @(posedge clk);
        if (beam_pulses == 0)
            fail("no beam pulse");
        else
            $display("xcheck: %0d beam pulses, the first %0d cycles after rst_n", beam_pulses, first_beam_cycle - start);

        if (failures)
            $error("XCHECK FAIL: %0d failures", failures);
        else
            $display("XCHECK PASS");
        $finish;
    end

endmodule
