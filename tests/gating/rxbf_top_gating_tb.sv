// Top-level clock gate testbench

`timescale 1ns/1ps

`include "rxbf_gating_wires.svh"

module rxbf_top_gating_tb;
    import rxbf_gating_counts::*;

    localparam int TEST_CYCLES = 16;
    localparam int STEP_LENGTH = 24;
    localparam int TRIGGER_SPACING = 40;
    localparam int LINE_TIMEOUT = 20000;

    localparam logic [15:0] LINE_CMD = 16'h0004;
    localparam logic [15:0] STEP_LEN = 16'h0008;
    localparam logic [15:0] STATUS = 16'h000C;
    localparam logic [15:0] BANK_BASE [4] = '{16'h1000, 16'h1400, 16'h2000, 16'h2800};

    real clk_period = 6.666;
    real drive_delay = 1.0;

    logic clk, axi_aclk, tck;
    logic rst_n, axi_aresetn, trst_n;
    logic tms, tdi;
    wire tdo;
    logic adc_valid, adc_line_start;
    logic [223:0] adc_data;
    wire beam_valid;
    wire [23:0] beam_data;
    logic s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_arvalid, s_axi_rready;
    logic [15:0] s_axi_awaddr, s_axi_araddr;
    logic [31:0] s_axi_wdata;
    logic [3:0] s_axi_wstrb;
    wire s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
    wire [1:0] s_axi_bresp, s_axi_rresp;
    wire [31:0] s_axi_rdata;
    logic test_mode, scan_en;
    logic [20:0] scan_in;
    wire [20:0] scan_out;
    wire irq;

    rxbf_top dut (
        .clk(clk), .rst_n(rst_n), .axi_aclk(axi_aclk), .axi_aresetn(axi_aresetn),
        .tck(tck), .tms(tms), .tdi(tdi), .tdo(tdo), .trst_n(trst_n),
        .adc_valid(adc_valid), .adc_data(adc_data), .adc_line_start(adc_line_start),
        .beam_valid(beam_valid), .beam_data(beam_data),
        .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(s_axi_awready), .s_axi_awaddr(s_axi_awaddr),
        .s_axi_awprot(3'd0), .s_axi_wvalid(s_axi_wvalid), .s_axi_wready(s_axi_wready),
        .s_axi_wdata(s_axi_wdata), .s_axi_wstrb(s_axi_wstrb), .s_axi_bvalid(s_axi_bvalid),
        .s_axi_bready(s_axi_bready), .s_axi_bresp(s_axi_bresp), .s_axi_arvalid(s_axi_arvalid),
        .s_axi_arready(s_axi_arready), .s_axi_araddr(s_axi_araddr), .s_axi_arprot(3'd0),
        .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(s_axi_rready), .s_axi_rdata(s_axi_rdata),
        .s_axi_rresp(s_axi_rresp),
        .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
        .irq(irq)
    );

    `PARTITION_GATES(check0, dut.u_part0, "partition 0")
    `PARTITION_GATES(check1, dut.u_part1, "partition 1")
    `PARTITION_GATES(check2, dut.u_part2, "partition 2")
    `PARTITION_GATES(check3, dut.u_part3, "partition 3")

    wire [3:0] write_data_clk;
    for (genvar b = 0; b < 4; b++) begin : bank
        assign write_data_clk[b] = dut.u_sequencer.bank[b].write_data_gate.gated_clk;
    end

    rxbf_load_timing_check load_check (
        .clk(clk), .rst_n(dut.u_sequencer.rst_n),
        .launch_valid(dut.launch_valid), .launch_beat(dut.launch_beat), .launch_mark(dut.launch_mark),
        .line_state(dut.line_state),
        .delay0_enable(dut.u_sequencer.u_delay0.enable), .delay0_write(dut.u_sequencer.u_delay0.write),
        .delay0_address(dut.u_sequencer.u_delay0.address),
        .delay1_enable(dut.u_sequencer.u_delay1.enable), .delay1_write(dut.u_sequencer.u_delay1.write),
        .delay1_address(dut.u_sequencer.u_delay1.address),
        .apod0_enable(dut.u_sequencer.u_apod0.enable), .apod0_write(dut.u_sequencer.u_apod0.write),
        .apod0_address(dut.u_sequencer.u_apod0.address)
    );

    rxbf_gating_sequencer_check sequencer_check (
        .clk(clk), .rst_n(dut.u_sequencer.rst_n), .test_enable(scan_en || test_mode),
        .table_request(dut.u_sequencer.table_request), .table_done(dut.u_sequencer.table_done),
        .write_data_clk(write_data_clk)
    );

    string test_name;
    int unsigned seed;
    logic [31:0] data_seed;
    int cyc;
    int errors;
    string first_error;

    `include "rxbf_stimulus.svh"

    // axi_aclk rises with every other rising edge of clk
    initial begin
        clk = 0;
        axi_aclk = 0;
        #(clk_period * 0.37);
        forever begin
            #(clk_period / 2.0);
            clk = 1;
            axi_aclk = ~axi_aclk;
            #(clk_period / 2.0);
            clk = 0;
        end
    end

    always @(posedge clk) cyc <= cyc + 1;

    // Sample the slave's outputs before the rising edge of axi_aclk that takes them
    logic pre_awready, pre_wready, pre_bvalid, pre_arready, pre_rvalid;
    logic [1:0] pre_bresp, pre_rresp;
    logic [31:0] pre_rdata;

    always @(negedge clk)
        if (!axi_aclk) begin
            pre_awready = s_axi_awready;
            pre_wready = s_axi_wready;
            pre_bvalid = s_axi_bvalid;
            pre_bresp = s_axi_bresp;
            pre_arready = s_axi_arready;
            pre_rvalid = s_axi_rvalid;
            pre_rdata = s_axi_rdata;
            pre_rresp = s_axi_rresp;
        end

    int axi_writes;
    int axi_reads;
    int table_writes [4] = '{default: 0};
    int table_reads [4] = '{default: 0};

    task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
        bit address_open, data_open;
        int edges;
        @(posedge axi_aclk);
        #(drive_delay);
        s_axi_awvalid = 1;
        s_axi_awaddr = address;
        s_axi_wvalid = 1;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        address_open = 1;
        data_open = 1;
        edges = 0;
        while (address_open || data_open) begin
            @(posedge axi_aclk);
            if (s_axi_awvalid && pre_awready) address_open = 0;
            if (s_axi_wvalid && pre_wready) data_open = 0;
            #(drive_delay);
            s_axi_awvalid = address_open;
            s_axi_wvalid = data_open;
            if (++edges > 1000) begin
                mismatch($sformatf("AXI write to 0x%04x never accepted", address));
                return;
            end
        end
        s_axi_bready = 1;
        do begin
            @(posedge axi_aclk);
            if (++edges > 2000) begin
                mismatch($sformatf("no AXI write response for 0x%04x", address));
                return;
            end
        end while (!pre_bvalid);
        #(drive_delay);
        s_axi_bready = 0;
        if (pre_bresp != 2'd0)
            mismatch($sformatf("AXI write to 0x%04x answered %0d", address, pre_bresp));
        axi_writes++;
    endtask

    task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
        int edges;
        @(posedge axi_aclk);
        #(drive_delay);
        s_axi_arvalid = 1;
        s_axi_araddr = address;
        edges = 0;
        do begin
            @(posedge axi_aclk);
            if (++edges > 1000) begin
                mismatch($sformatf("AXI read of 0x%04x never accepted", address));
                return;
            end
        end while (!pre_arready);
        #(drive_delay);
        s_axi_arvalid = 0;
        s_axi_rready = 1;
        do begin
            @(posedge axi_aclk);
            if (++edges > 2000) begin
                mismatch($sformatf("no AXI read response for 0x%04x", address));
                return;
            end
        end while (!pre_rvalid);
        data = pre_rdata;
        #(drive_delay);
        s_axi_rready = 0;
        if (pre_rresp != 2'd0)
            mismatch($sformatf("AXI read of 0x%04x answered %0d", address, pre_rresp));
        axi_reads++;
    endtask

    // Write or read one word of a bank
    task automatic table_access(input int bank, input bit read);
        logic [15:0] address;
        logic [31:0] data;
        address = BANK_BASE[bank] + 16'(($urandom % 256) * 4);
        if (read) begin
            axi_read(address, data);
            table_reads[bank]++;
        end else begin
            axi_write(address, $urandom);
            table_writes[bank]++;
        end
    endtask

    function automatic int line_state(input logic [31:0] status);
        return int'(status[1:0]);
    endfunction

    // Drive the ADC stream, samples mostly 5 cycles apart with some gaps, and a trigger sample every 40
    bit stream_on;
    bit stream_hold;
    int samples;

    initial begin
        int period;
        adc_valid = 0;
        adc_line_start = 0;
        adc_data = '0;
        samples = 0;
        wait (stream_on);
        forever begin
            while (stream_hold) @(posedge clk);
            period = ($urandom % 8) == 0 ? 6 + $urandom % 4 : 5;
            if (($urandom % 64) == 0) period += 30;
            for (int b = 0; b < period; b++) begin
                @(posedge clk);
                #(drive_delay);
                adc_valid = stream_on && b < 4;
                adc_line_start = adc_valid && b == 0 && samples % TRIGGER_SPACING == TRIGGER_SPACING - 1;
                adc_data = adc_valid ? beat_data(4'd0, 32'(samples), 2'(b)) : noise_data();
            end
            samples++;
        end
    end

    // Poll the line state without table accesses until it reaches the one wanted
    task automatic poll_until(input int wanted, input string what);
        logic [31:0] status;
        int state;
        state = -1;
        for (int k = 0; k < LINE_TIMEOUT / 8 && state != wanted; k++) begin
            axi_read(STATUS, status);
            state = line_state(status);
        end
        if (state != wanted)
            mismatch($sformatf("%s never seen in line state %0d, state %0d", what, wanted, state));
    endtask

    // Wait for the launch of a frame that carries the end code
    task automatic wait_end_launch();
        int start;
        start = cyc;
        do begin
            @(posedge clk);
            if (cyc - start > LINE_TIMEOUT) begin
                mismatch("no end frame launched after ABORT");
                return;
            end
        end while (!(dut.launch_valid && dut.launch_beat == 2'd0 && dut.launch_mark == 3'd5));
    endtask

    // Keep table accesses going until the line state reaches the one wanted
    task automatic accesses_until(input int wanted, output int state);
        logic [31:0] status;
        int start;
        start = cyc;
        state = -1;
        while (cyc - start < LINE_TIMEOUT) begin
            for (int k = 0; k < 6; k++)
                table_access($urandom % 4, ($urandom % 4) == 0);
            axi_read(STATUS, status);
            state = line_state(status);
            if (state == wanted) return;
        end
        mismatch($sformatf("line state %0d not reached within %0d cycles, state %0d", wanted, LINE_TIMEOUT, state));
    endtask

    task automatic test_segment(input string name, input bit scan, input bit test);
        int edges;
        edges = 0;
        for (int k = 0; k < KINDS; k++) edges -= test_edges[k];
        @(posedge clk);
        #(drive_delay);
        scan_en = scan;
        test_mode = test;
        repeat (TEST_CYCLES) @(posedge clk);
        #(drive_delay);
        scan_en = 0;
        test_mode = 0;
        repeat (2) @(posedge clk);
        for (int k = 0; k < KINDS; k++) edges += test_edges[k];
        $display("gating %s: %s at 1 for %0d cycles, %0d gate edges passed", test_name, name, TEST_CYCLES, edges);
    endtask

    initial begin
        int state;
        int failures;
        test_name = "top";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        data_seed = 32'h5EED_0000 ^ seed;
        cyc = 0;
        errors = 0;
        axi_writes = 0;
        axi_reads = 0;
        stream_on = 0;
        stream_hold = 0;
        $display("gating %s: seed %0d, scan_en 0 and test_mode 0 (functional)", test_name, seed);

        // reset, with the TAP held in reset and tck stopped
        rst_n = 0;
        axi_aresetn = 0;
        trst_n = 0;
        tck = 0;
        tms = 0;
        tdi = 0;
        test_mode = 0;
        scan_en = 0;
        scan_in = '0;
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        s_axi_bready = 0;
        s_axi_arvalid = 0;
        s_axi_rready = 0;
        s_axi_awaddr = 0;
        s_axi_araddr = 0;
        s_axi_wdata = 0;
        s_axi_wstrb = 0;
        repeat (8) @(posedge clk);
        #(drive_delay);
        rst_n = 1;
        axi_aresetn = 1;
        repeat (8) @(posedge clk);

        // write each bank with the line idle and the stream off
        for (int bank = 0; bank < 4; bank++)
            for (int k = 0; k < 8; k++)
                table_access(bank, k == 7);
        $display("gating %s: table accesses with the line idle done at cycle %0d", test_name, cyc);

        // run a whole line with table accesses beside its coefficient loads
        stream_on = 1;
        axi_write(STEP_LEN, STEP_LENGTH);
        axi_write(LINE_CMD, 32'h1);
        accesses_until(3, state);
        $display("gating %s: line running at cycle %0d, sample %0d", test_name, cyc, samples);
        accesses_until(0, state);
        $display("gating %s: line over at cycle %0d, sample %0d", test_name, cyc, samples);

        // cut a second line short while it fills, polling without table accesses so as not to miss the fill
        axi_write(LINE_CMD, 32'h1);
        poll_until(2, "second line");

        // Hold the stream while ABORT lands, so that the end frame leaves only when the bench is watching for it.
        // The third line is then armed within the 20 cycles after that frame, and its load must wait on the end code.
        stream_hold = 1;
        repeat (10) @(posedge clk);
        axi_write(LINE_CMD, 32'h2);
        stream_hold = 0;
        wait_end_launch();
        $display("gating %s: second line aborted while filling, end frame launched at cycle %0d, sample %0d",
                 test_name, cyc, samples);
        axi_write(LINE_CMD, 32'h1);
        $display("gating %s: third line armed by cycle %0d", test_name, cyc);
        poll_until(2, "third line");
        axi_write(LINE_CMD, 32'h2);
        accesses_until(0, state);
        $display("gating %s: third line aborted while filling, idle at cycle %0d, sample %0d", test_name, cyc,
                 samples);
        repeat (100) @(posedge clk);

        // stop the stream and the host, then both test inputs
        stream_on = 0;
        repeat (40) @(posedge clk);
        $display("gating %s: functional run over at cycle %0d, %0d AXI writes and %0d reads", test_name, cyc,
                 axi_writes, axi_reads);
        test_segment("scan_en", 1, 0);
        test_segment("test_mode", 0, 1);
        sequencer_check.finish();
        load_check.finish(test_name);

        // report by gate kind
        for (int code = 0; code < 8; code++)
            for (int mode = 0; mode < 3; mode++)
                if (frames[code][mode] != 0)
                    $display("gating %s: %0d frames with mark %0d in mode %s, over the four partitions", test_name,
                             frames[code][mode], code, MODE_NAMES[mode]);
        for (int b = 0; b < 4; b++)
            $display("gating %s: table SRAM %0d, %0d host writes and %0d reads, %0d waits, %0d accesses behind a load",
                     test_name, b, table_writes[b], table_reads[b], host_waits[b], host_conflicts[b]);
        failures = 0;
        for (int k = 0; k < KINDS; k++) begin
            $display("gating %s: %-22s %7d openings checked, %8d cycles shut, %5d test edges", test_name,
                     KIND_NAMES[k], opened[k], shut[k], test_edges[k]);
            if (opened[k] == 0 || shut[k] == 0 || test_edges[k] == 0) begin
                $display("gating %s: %s gates were not seen both open and shut", test_name, KIND_NAMES[k]);
                failures++;
            end
        end
        for (int b = 0; b < 4; b++)
            if (host_conflicts[b] == 0) begin
                $display("gating %s: no host access to table SRAM %0d waited behind a load", test_name, b);
                failures++;
            end
        if (mismatches == 0 && failures == 0)
            $display("GATING PASS %s", test_name);
        else
            $display("GATING FAIL %s, %0d mismatches", test_name, mismatches);
        $finish;
    end

    // watchdog
    initial begin
        #(1.0);
        while (cyc < 4 * LINE_TIMEOUT) @(posedge clk);
        $display("GATING FAIL %s: watchdog after %0d cycles", test_name, cyc);
        $finish;
    end

endmodule
