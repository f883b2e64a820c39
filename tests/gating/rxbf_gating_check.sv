// Clock gate checkers

`timescale 1ns/1ps

package rxbf_gating_counts;
    localparam int KINDS = 8;
    localparam int ACCUMULATOR = 0;
    localparam int SLOPE = 1;
    localparam int COPY = 2;
    localparam int WRITE_WORD = 3;
    localparam int WEIGHT = 4;
    localparam int SUM_IN = 5;
    localparam int SUM_OUT = 6;
    localparam int WRITE_DATA = 7;

    localparam string MODE_NAMES [3] = '{"idle", "fill", "run"};
    localparam string KIND_NAMES [KINDS] = '{"accumulator D", "active slope", "read copy", "echo FIFO write word",
                                             "active weight", "sum_in data", "sum_out data", "table write data"};

    int unsigned opened [KINDS] = '{default: 0};
    int unsigned shut [KINDS] = '{default: 0};
    int unsigned test_edges [KINDS] = '{default: 0};
    int unsigned mismatches = 0;
    int unsigned printed = 0;

    // frames seen, by code and by the mode before the update
    int unsigned frames [8][3] = '{default: '{default: 0}};
    int unsigned host_waits [4] = '{default: 0};
    int unsigned host_accesses [4] = '{default: 0};
    int unsigned host_conflicts [4] = '{default: 0};

    function automatic void mismatch(input string message);
        mismatches++;
        if (printed < 30) begin
            printed++;
            $display("MISMATCH %s", message);
        end
    endfunction
endpackage

// Gates of one partition, judged from its ports

module rxbf_gating_check #(
    parameter string TITLE = "partition"
) (
    input logic        clk,
    input logic        rst_n,
    input logic [1:0]  part_index,
    input logic        test_enable,
    input logic        chan_out_valid,
    input logic [1:0]  chan_out_beat,
    input logic [2:0]  chan_out_mark,
    input logic        sum_in_valid,
    input logic [15:0] accumulator_clk,
    input logic [15:0] slope_clk,
    input logic [2:0]  copy_clk,
    input logic [3:0]  write_word_clk,
    input logic [15:0] weight_clk,
    input logic        west_clk,
    input logic        result_clk
);
    import rxbf_gating_counts::*;

    localparam int RING = 32;
    localparam int KIND_LAST = SUM_OUT;
    localparam real SAMPLE_DELAY = 0.5;

    localparam int IDLE = 0;
    localparam int FILL = 1;
    localparam int RUN = 2;

    localparam int CODE_NONE = 0;
    localparam int CODE_FILL = 1;
    localparam int CODE_START = 2;
    localparam int CODE_ZONE = 3;
    localparam int CODE_STEP = 4;
    localparam int CODE_END = 5;

    localparam string CODE_NAMES [8] = '{"none", "fill", "start", "zone", "step", "end", "6", "7"};

    // pipeline steps of the gates, counted from P0
    localparam int COPY_STEP = 2;
    localparam int WEIGHT_STEP = 1;
    localparam int RESULT_STEP = 17;

    localparam int WIDTHS [KIND_LAST+1] = '{16, 16, 3, 4, 16, 1, 1};
    localparam int COPY_CHANNELS [3] = '{11, 14, 15};

    int cycle = -1;
    int mode = IDLE;
    logic [15:0] ring [RING][KIND_LAST+1];
    logic [15:0] expected [KIND_LAST+1];
    bit expected_test;
    bit expected_ready = 0;
    int expected_cycle;

    // last frames, for the messages
    int history_p0 [8];
    int history_mark [8];
    int history_before [8];
    int history_after [8];
    int history_count = 0;

    initial
        for (int t = 0; t < RING; t++)
            for (int k = 0; k <= KIND_LAST; k++)
                ring[t][k] = '0;

    function automatic string gate_name(input int kind, input int gate);
        case (kind)
            ACCUMULATOR: return $sformatf("delay_accum.channel[%0d].accumulator_gate", gate);
            SLOPE: return $sformatf("delay_accum.channel[%0d].slope_gate", gate);
            COPY: return $sformatf("delay_accum.channel[%0d].late.copy_gate", COPY_CHANNELS[gate]);
            WRITE_WORD: return $sformatf("fifo[%0d].echo_fifo.write_word_gate", gate);
            WEIGHT: return $sformatf("lane[%0d].datapath.slot[%0d].weight_gate", gate / 4, gate % 4);
            SUM_IN: return "cascade.west_gate";
            default: return "cascade.result_gate";
        endcase
    endfunction

    function automatic string recent_frames(input int at);
        string text;
        int slot;
        text = "";
        for (int k = 1; k <= 5 && k <= history_count; k++) begin
            slot = (history_count - k) % 8;
            if (at - history_p0[slot] > RESULT_STEP + 5) break;
            if (text != "") text = {text, ", "};
            text = {text, $sformatf("P0 %0d %s %s->%s", history_p0[slot], CODE_NAMES[history_mark[slot]],
                                    MODE_NAMES[history_before[slot]], MODE_NAMES[history_after[slot]])};
        end
        if (text == "") text = "no frame within 22 cycles";
        return text;
    endfunction

    // Name what a gate did against what was expected
    function automatic string outcome(input logic seen);
        string text;
        if (seen === 1'b1) text = "opened in a cycle that the specification does not name";
        else if (seen === 1'b0) text = "stayed shut in a cycle that the specification names";
        else text = "gated clock unknown";
        return text;
    endfunction

    task automatic expect_at(input int step, input int kind, input logic [15:0] gates);
        ring[(cycle + step) % RING][kind] |= gates;
    endtask

    // Apply the frame's code to the mode, by the table of the delay accumulators
    task automatic take_frame();
        int mark, code, mode_before, mode_after;
        bit changes_d, loads_slope, active, run, takes_weight;
        mark = int'(chan_out_mark);
        code = mark >= 6 ? CODE_NONE : mark;
        mode_before = mode;
        mode_after = mode_before;
        changes_d = 0;
        loads_slope = 0;
        case (code)
            CODE_FILL: begin
                mode_after = FILL;
                changes_d = 1;
                loads_slope = 1;
            end
            CODE_START: if (mode_before == FILL) mode_after = RUN;
            CODE_ZONE: if (mode_before == RUN) begin
                changes_d = 1;
                loads_slope = 1;
            end
            CODE_STEP, CODE_NONE: if (mode_before == RUN) changes_d = 1;
            CODE_END: mode_after = IDLE;
            default: ;
        endcase
        active = mode_after != IDLE;
        run = mode_after == RUN;
        takes_weight = active && (code == CODE_START || code == CODE_ZONE || code == CODE_STEP);

        if (changes_d) expect_at(0, ACCUMULATOR, 16'hFFFF);
        if (loads_slope) expect_at(0, SLOPE, 16'hFFFF);
        expect_at(0, WRITE_WORD, 16'h000F);
        if (active) expect_at(COPY_STEP, COPY, 16'h0007);
        if (takes_weight)
            for (int j = 0; j < 4; j++)
                for (int q = 0; q < 4; q++)
                    expect_at(WEIGHT_STEP + j + q, WEIGHT, 16'(1) << (4 * j + q));
        if (run) expect_at(RESULT_STEP, SUM_OUT, 16'h0001);

        frames[mark][mode_before]++;
        history_p0[history_count % 8] = cycle;
        history_mark[history_count % 8] = mark;
        history_before[history_count % 8] = mode_before;
        history_after[history_count % 8] = mode_after;
        history_count++;
        mode = mode_after;
    endtask

    // Take the inputs of each cycle in its middle
    always @(negedge clk) begin
        cycle++;
        if (!rst_n) begin
            mode = IDLE;
            for (int t = 0; t < RING; t++)
                for (int k = 0; k <= KIND_LAST; k++)
                    ring[t][k] = '0;
        end else if (chan_out_valid && chan_out_beat == part_index) begin
            take_frame();
        end
        for (int k = 0; k <= KIND_LAST; k++) begin
            expected[k] = ring[cycle % RING][k];
            ring[cycle % RING][k] = '0;
        end
        expected[SUM_IN] = {15'd0, sum_in_valid};
        expected_test = test_enable;
        expected_cycle = cycle;
        expected_ready = 1;
    end

    // Judge the edge that ends the cycle, just after it
    always @(posedge clk) begin
        logic [15:0] observed [KIND_LAST+1];
        logic want, seen;
        string cause;
        #(SAMPLE_DELAY);
        if (expected_ready) begin
            observed[ACCUMULATOR] = accumulator_clk;
            observed[SLOPE] = slope_clk;
            observed[COPY] = {13'd0, copy_clk};
            observed[WRITE_WORD] = {12'd0, write_word_clk};
            observed[WEIGHT] = weight_clk;
            observed[SUM_IN] = {15'd0, west_clk};
            observed[SUM_OUT] = {15'd0, result_clk};
            for (int k = 0; k <= KIND_LAST; k++)
                for (int g = 0; g < WIDTHS[k]; g++) begin
                    want = expected[k][g] || expected_test;
                    seen = observed[k][g];
                    if (seen !== want) begin
                        if (expected_test) cause = "scan_en or test_mode at 1";
                        else if (k == SUM_IN) cause = $sformatf("sum_in_valid %b", expected[k][g]);
                        else cause = recent_frames(expected_cycle);
                        mismatch($sformatf("%s %s at cycle %0d (%0.3f ns): %s; %s", TITLE, gate_name(k, g),
                                           expected_cycle, $realtime, outcome(seen), cause));
                    end
                    else if (expected_test)
                        test_edges[k]++;
                    else if (want)
                        opened[k]++;
                    else
                        shut[k]++;
                end
            expected_ready = 0;
        end
    end

endmodule

// Write data gates of the four table SRAMs, judged from the host's requests and their acknowledge

module rxbf_gating_sequencer_check (
    input logic       clk,
    input logic       rst_n,
    input logic       test_enable,
    input logic [3:0] table_request,
    input logic       table_done,
    input logic [3:0] write_data_clk
);
    import rxbf_gating_counts::*;

    localparam real SAMPLE_DELAY = 0.5;
    localparam int LONGEST = 256;

    // A granted access is in flight for the three cycles that end with table_done: the SRAM's input register, the
    // SRAM and its read register. The host waits in the cycles of its request before those.
    localparam int IN_FLIGHT = 3;

    int cycle = -1;
    bit requested [4];
    bit test_now;
    bit inputs_ready = 0;
    int request_start [4];
    int done_cycle [4];
    bit open_seen [4][LONGEST];
    bit in_request [4] = '{default: 0};

    function automatic string outcome(input bit seen);
        string text;
        if (seen) text = "opened in a cycle that the specification does not name";
        else text = "stayed shut in a cycle that the specification names";
        return text;
    endfunction

    function automatic string bank_name(input int b);
        return $sformatf("u_sequencer.bank[%0d].write_data_gate", b);
    endfunction

    // Judge one request of a bank once it has dropped
    task automatic judge_request(input int b, input int last);
        int length, waits;
        bit want;
        length = last - request_start[b] + 1;
        waits = done_cycle[b] < 0 ? length : done_cycle[b] - IN_FLIGHT - request_start[b] + 1;
        if (length > LONGEST) begin
            mismatch($sformatf("%s: request of %0d cycles from cycle %0d, longer than the bench follows", bank_name(b),
                               length, request_start[b]));
            return;
        end
        if (done_cycle[b] < 0)
            mismatch($sformatf("%s: request from cycle %0d to %0d has no table_done", bank_name(b), request_start[b],
                               last));
        else if (waits < 1)
            mismatch($sformatf("%s: request from cycle %0d to %0d has table_done too early", bank_name(b),
                               request_start[b], last));
        host_accesses[b]++;
        host_waits[b] += waits;
        if (waits > 1) host_conflicts[b]++;
        for (int t = 0; t < length; t++) begin
            want = t < waits;
            if (open_seen[b][t] !== want)
                mismatch($sformatf("%s at cycle %0d: %s; request from cycle %0d, table_done in cycle %0d", bank_name(b),
                                   request_start[b] + t, outcome(open_seen[b][t]), request_start[b], done_cycle[b]));
            else if (want)
                opened[WRITE_DATA]++;
            else
                shut[WRITE_DATA]++;
        end
    endtask

    always @(negedge clk) begin
        cycle++;
        for (int b = 0; b < 4; b++) begin
            if (in_request[b] && (!table_request[b] || !rst_n)) begin
                judge_request(b, cycle - 1);
                in_request[b] = 0;
            end
            if (table_request[b] && rst_n && !in_request[b]) begin
                in_request[b] = 1;
                request_start[b] = cycle;
                done_cycle[b] = -1;
            end
            if (in_request[b] && table_done) done_cycle[b] = cycle;
            requested[b] = in_request[b];
        end
        test_now = test_enable;
        inputs_ready = 1;
    end

    always @(posedge clk) begin
        int offset;
        #(SAMPLE_DELAY);
        if (inputs_ready) begin
            for (int b = 0; b < 4; b++) begin
                if (test_now) begin
                    if (write_data_clk[b] !== 1'b1)
                        mismatch($sformatf("%s at cycle %0d: stayed shut with scan_en or test_mode at 1", bank_name(b),
                                           cycle));
                    else
                        test_edges[WRITE_DATA]++;
                end else if (requested[b]) begin
                    offset = cycle - request_start[b];
                    if (offset < LONGEST) open_seen[b][offset] = write_data_clk[b];
                end else if (write_data_clk[b] !== 1'b0) begin
                    mismatch($sformatf("%s at cycle %0d: opened with no request of its bank", bank_name(b), cycle));
                end else begin
                    shut[WRITE_DATA]++;
                end
            end
            inputs_ready = 0;
        end
    end

    // Refuse a request still up at the end
    function automatic void finish();
        for (int b = 0; b < 4; b++)
            if (in_request[b])
                mismatch($sformatf("%s: request from cycle %0d still up at the end", bank_name(b), request_start[b]));
    endfunction

endmodule
