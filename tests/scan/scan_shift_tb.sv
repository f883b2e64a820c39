// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
    localparam int CHAINS = 21;
`else
    localparam int CHAINS = 4;
`endif

    // Shift at 25 MHz, with inputs changed 4 ns after a rising edge and outputs strobed 4 ns before the next
    localparam realtime PERIOD = 40ns;
    localparam realtime DRIVE = 4ns;
    localparam realtime STROBE = 36ns;

    logic clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    always #(PERIOD / 2) clk = ~clk;

`ifdef SCAN_TOP
    // Every clock shifts from the one source, and every reset is held off
    rxbf_top dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .axi_aclk       (clk),
        .axi_aresetn    (1'b1),
        .tck            (clk),
        .tms            (1'b1),
        .tdi            (1'b0),
        .tdo            (),
        .trst_n         (1'b1),
        .adc_valid      (1'b0),
        .adc_data       (224'd0),
        .adc_line_start (1'b0),
        .beam_valid     (),
        .beam_data      (),
        .s_axi_awvalid  (1'b0),
        .s_axi_awready  (),
        .s_axi_awaddr   (16'd0),
        .s_axi_awprot   (3'd0),
        .s_axi_wvalid   (1'b0),
        .s_axi_wready   (),
        .s_axi_wdata    (32'd0),
        .s_axi_wstrb    (4'd0),
        .s_axi_bvalid   (),
        .s_axi_bready   (1'b0),
        .s_axi_bresp    (),
        .s_axi_arvalid  (1'b0),
        .s_axi_arready  (),
        .s_axi_araddr   (16'd0),
        .s_axi_arprot   (3'd0),
        .s_axi_rvalid   (),
        .s_axi_rready   (1'b0),
        .s_axi_rdata    (),
        .s_axi_rresp    (),
        .test_mode      (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .irq            ()
    );
`else
    rxbf_partition dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .part_index     (2'd0),
        .test_mode      (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .chan_in_valid  (1'b0),
        .chan_in_beat   (2'd0),
        .chan_in_mark   (3'd0),
        .chan_in_data   (224'd0),
        .chan_out_valid (),
        .chan_out_beat  (),
        .chan_out_mark  (),
        .chan_out_data  (),
        .sum_in_valid   (1'b0),
        .sum_in_data    (28'd0),
        .sum_out_valid  (),
        .sum_out_data   (),
        .coef_valid     (1'b0),
        .coef_kind      (1'b0),
        .coef_channel   (6'd0),
        .coef_data      (64'd0),
        .status_step    (),
        .status_range   ()
    );
`endif

    string stream [CHAINS];
    int    length [CHAINS];
    int    cycles [CHAINS];
    int    vectors [CHAINS];
    bit    found [CHAINS];
    int    compared [CHAINS];
    int    mismatches [CHAINS];
    int    first_mismatch [CHAINS];

    // Read the chains and their vectors
    task automatic read_patterns(input string path);
        int    file;
        string line;
        string kind;
        string bits;
        int    bit_index;
        int    chain = -1;
        int    chain_length;
        int    chain_cycles;

        file = $fopen(path, "r");
        if (file == 0)
            $fatal(1, "cannot open the patterns %s", path);
        while ($fgets(line, file)) begin
            if (line.len() == 0 || line[0] == "#")
                continue;
            if ($sscanf(line, "chain %d %d %d", bit_index, chain_length, chain_cycles) == 3) begin
                if (bit_index < 0 || bit_index >= CHAINS)
                    $fatal(1, "chain %0d is not a scan port of this level", bit_index);
                chain = bit_index;
                found[chain] = 1'b1;
                length[chain] = chain_length;
                cycles[chain] = chain_cycles;
                stream[chain] = "";
            end
            else if ($sscanf(line, "vector %s %s", kind, bits) == 2) begin
                if (chain < 0 || bits.len() != length[chain])
                    $fatal(1, "vector %s of %0d bits does not fit chain %0d", kind, bits.len(), chain);
                stream[chain] = {stream[chain], bits};
                vectors[chain]++;
            end
        end
        $fclose(file);
    endtask

    initial begin
        string path;
        int    total;
        int    failed;
        int    index;
        bit    expected;

        if (!$value$plusargs("patterns=%s", path))
            $fatal(1, "give the patterns with +patterns=FILE");
        read_patterns(path);
        total = 0;
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!found[chain])
                $fatal(1, "no patterns for scan_in[%0d]", chain);
            first_mismatch[chain] = -1;
            total = total > stream[chain].len() + cycles[chain] ? total : stream[chain].len() + cycles[chain];
        end
        $display("scan shift: %0d chains, %0d shift cycles", CHAINS, total);

        // Shift every chain at once, and compare each output with its input from cycles before
        for (int cycle = 0; cycle < total; cycle++) begin
            @(posedge clk);
            #(DRIVE);
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = cycle < stream[chain].len() ? stream[chain][cycle] == "1" : 1'b0;
            #(STROBE - DRIVE);
            for (int chain = 0; chain < CHAINS; chain++) begin
                index = cycle - cycles[chain];
                if (index < 0 || index >= stream[chain].len())
                    continue;
                expected = stream[chain][index] == "1";
                compared[chain]++;
                if (scan_out[chain] !== expected) begin
                    mismatches[chain]++;
                    if (first_mismatch[chain] < 0)
                        first_mismatch[chain] = index;
                end
            end
            if ((cycle + 1) % 1000 == 0)
                $display("scan shift: %0d of %0d cycles", cycle + 1, total);
        end

        // Report each chain
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] == 0 && compared[chain] == stream[chain].len())
                $display("scan_out[%0d]: pass, %0d flops, %0d vectors, %0d bits after %0d cycles",
                    chain, length[chain], vectors[chain], compared[chain], cycles[chain]);
            else begin
                failed++;
                $display("scan_out[%0d]: FAIL, %0d flops, %0d of %0d bits wrong, first at bit %0d",
                    chain, length[chain], mismatches[chain], compared[chain], first_mismatch[chain]);
            end
        end
        if (failed)
            $error("SCAN FAIL: %0d of %0d chains broken", failed, CHAINS);
        else
            $display("SCAN PASS: %0d chains", CHAINS);
        $finish;
    end

endmodule
