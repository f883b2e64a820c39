// Partition clock gate testbench

`timescale 1ns/1ps

`include "rxbf_gating_wires.svh"

module rxbf_partition_gating_tb;
    import rxbf_gating_counts::*;

    localparam int CYCLE_RECORDS = 16384;
    localparam int FRAME_RECORDS = 4096;
    localparam int DRAIN_CYCLES = 40;
    localparam int TEST_CYCLES = 16;
    localparam logic [3:0] HEADER_TAG = 4'hA;

    real clk_period = 6.666;
    real drive_delay = 1.0;

    logic clk;
    logic rst_n;
    logic [1:0] part_index;
    logic test_mode, scan_en;
    logic [3:0] scan_in;
    wire [3:0] scan_out;
    logic chan_in_valid;
    logic [1:0] chan_in_beat;
    logic [2:0] chan_in_mark;
    logic [223:0] chan_in_data;
    wire chan_out_valid;
    wire [1:0] chan_out_beat;
    wire [2:0] chan_out_mark;
    wire [223:0] chan_out_data;
    logic sum_in_valid;
    logic [27:0] sum_in_data;
    wire sum_out_valid;
    wire [27:0] sum_out_data;
    logic coef_valid, coef_kind;
    logic [5:0] coef_channel;
    logic [63:0] coef_data;
    wire [15:0] status_step, status_range;

    rxbf_partition dut (
        .clk(clk), .rst_n(rst_n), .part_index(part_index),
        .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
        .chan_in_valid(chan_in_valid), .chan_in_beat(chan_in_beat), .chan_in_mark(chan_in_mark),
        .chan_in_data(chan_in_data),
        .chan_out_valid(chan_out_valid), .chan_out_beat(chan_out_beat), .chan_out_mark(chan_out_mark),
        .chan_out_data(chan_out_data),
        .sum_in_valid(sum_in_valid), .sum_in_data(sum_in_data),
        .sum_out_valid(sum_out_valid), .sum_out_data(sum_out_data),
        .coef_valid(coef_valid), .coef_kind(coef_kind), .coef_channel(coef_channel), .coef_data(coef_data),
        .status_step(status_step), .status_range(status_range)
    );

    `PARTITION_GATES(check, dut, "partition")

    logic [127:0] cycle_mem [0:CYCLE_RECORDS-1];
    logic [95:0] frame_mem [0:FRAME_RECORDS];

    string test_name;
    int unsigned seed;
    logic [31:0] data_seed;
    int cycle_count;
    int cyc;
    int errors;
    string first_error;

    `include "rxbf_stimulus.svh"

    initial begin
        clk = 0;
        #(clk_period * 0.37);
        forever begin
            #(clk_period / 2.0);
            clk = 1;
            #(clk_period / 2.0);
            clk = 0;
        end
    end

    always @(posedge clk) cyc <= cyc + 1;

    // Drive one record of the case, as the partition testbench does, with a random sum_in_valid
    task automatic drive_cycle(input logic [127:0] record);
        logic valid;
        logic [1:0] beat, mode;
        @(posedge clk);
        #(drive_delay);
        valid = record[126];
        beat = record[117:116];
        mode = record[119:118];
        rst_n = !record[127];
        chan_in_valid = valid;
        chan_in_beat = valid ? beat : 2'($urandom);
        chan_in_mark = valid ? record[122:120] : 3'($urandom);
        chan_in_data = record[125] ? beat_data({2'b00, mode}, 32'(record[115:92]), beat) : noise_data();
        coef_valid = record[124];
        coef_kind = record[124] ? record[123] : 1'($urandom);
        coef_channel = record[124] ? record[89:84] : 6'($urandom);
        coef_data = record[124] ? record[83:20] : {$urandom, $urandom};
        sum_in_valid = ($urandom % 3) == 0;
        sum_in_data = 28'($urandom);
        scan_in = 4'($urandom);
    endtask

    // Hold one test input high and see every gate pass every edge
    task automatic test_segment(input string name, input bit scan, input bit test);
        int edges;
        edges = 0;
        for (int k = 0; k < SUM_OUT + 1; k++) edges += test_edges[k];
        @(posedge clk);
        #(drive_delay);
        scan_en = scan;
        test_mode = test;
        repeat (TEST_CYCLES) drive_cycle(128'd0);
        @(posedge clk);
        #(drive_delay);
        scan_en = 0;
        test_mode = 0;
        repeat (2) drive_cycle(128'd0);
        for (int k = 0; k < SUM_OUT + 1; k++) edges -= test_edges[k];
        $display("gating %s: %s at 1 for %0d cycles, %0d gate edges passed", test_name, name, TEST_CYCLES, -edges);
    endtask

    initial begin
        string path;
        logic [95:0] header;
        int failures;
        if (!$value$plusargs("test=%s", test_name)) test_name = "restart";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        cyc = 0;
        errors = 0;

        if (!$value$plusargs("cases=%s", path)) path = {"tests/cases/partition_", test_name, "/"};
        $readmemh({path, "cycles.hex"}, cycle_mem);
        $readmemh({path, "frames.hex"}, frame_mem);
        header = frame_mem[0];
        if ($isunknown(header) || header[95:92] != HEADER_TAG) begin
            $display("GATING FAIL %s: no test data under %s", test_name, path);
            $finish;
        end
        part_index = header[89:88];
        data_seed = header[87:56];
        cycle_count = int'(header[55:24]);
        $display("gating %s: partition %0d, %0d cycles, scan_en 0 and test_mode 0 (functional)", test_name,
                 part_index, cycle_count);

        // reset with the bus quiet
        rst_n = 1;
        test_mode = 0;
        scan_en = 0;
        scan_in = 0;
        chan_in_valid = 0;
        chan_in_beat = 0;
        chan_in_mark = 0;
        chan_in_data = noise_data();
        sum_in_valid = 0;
        sum_in_data = 0;
        coef_valid = 0;
        coef_kind = 0;
        coef_channel = 0;
        coef_data = 0;
        repeat (3) @(posedge clk);
        #(0.3);
        rst_n = 0;
        repeat (6) @(posedge clk);
        #(drive_delay);
        rst_n = 1;

        // run the case, then both test inputs
        for (int k = 0; k < cycle_count; k++) begin
            if ($isunknown(cycle_mem[k])) begin
                mismatch($sformatf("cycle record %0d of %s is undefined", k, test_name));
                break;
            end
            drive_cycle(cycle_mem[k]);
        end
        repeat (DRAIN_CYCLES) drive_cycle(128'd0);
        $display("gating %s: functional run over at cycle %0d", test_name, cyc);
        test_segment("scan_en", 1, 0);
        test_segment("test_mode", 0, 1);

        // report by gate kind
        for (int code = 0; code < 8; code++)
            for (int mode = 0; mode < 3; mode++)
                if (frames[code][mode] != 0)
                    $display("gating %s: %0d frames with mark %0d in mode %s", test_name, frames[code][mode], code,
                             MODE_NAMES[mode]);
        failures = 0;
        for (int k = 0; k <= SUM_OUT; k++) begin
            $display("gating %s: %-22s %7d openings checked, %8d cycles shut, %5d test edges", test_name,
                     KIND_NAMES[k], opened[k], shut[k], test_edges[k]);
            if (opened[k] == 0 || shut[k] == 0 || test_edges[k] == 0) begin
                $display("gating %s: %s gates were not seen both open and shut", test_name, KIND_NAMES[k]);
                failures++;
            end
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
        wait (cycle_count > 0);
        while (cyc < cycle_count + DRAIN_CYCLES + 200) @(posedge clk);
        $display("GATING FAIL %s: watchdog after %0d cycles", test_name, cyc);
        $finish;
    end

endmodule
