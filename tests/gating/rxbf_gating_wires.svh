// Gate outputs of one partition

// PARTITION_GATES(NAME, PATH, LABEL) wires the gated clocks of the partition instance at PATH to a checker NAME,
// whose messages name the partition by LABEL.
`define PARTITION_GATES(NAME, PATH, LABEL) \
    wire [15:0] NAME``_accumulator; \
    wire [15:0] NAME``_slope; \
    wire [15:0] NAME``_weight; \
    wire [3:0] NAME``_write_word; \
    for (genvar c = 0; c < 16; c++) begin : NAME``_channel \
        assign NAME``_accumulator[c] = PATH.delay_accum.channel[c].accumulator_gate.gated_clk; \
        assign NAME``_slope[c] = PATH.delay_accum.channel[c].slope_gate.gated_clk; \
    end \
    for (genvar j = 0; j < 4; j++) begin : NAME``_lane \
        assign NAME``_write_word[j] = PATH.fifo[j].echo_fifo.write_word_gate.gated_clk; \
        for (genvar q = 0; q < 4; q++) begin : slot \
            assign NAME``_weight[4 * j + q] = PATH.lane[j].datapath.slot[q].weight_gate.gated_clk; \
        end \
    end \
    rxbf_gating_check #(.TITLE(LABEL)) NAME ( \
        .clk(PATH.clk), .rst_n(PATH.rst_n), .part_index(PATH.part_index), \
        .test_enable(PATH.scan_en || PATH.test_mode), \
        .chan_out_valid(PATH.chan_out_valid), .chan_out_beat(PATH.chan_out_beat), .chan_out_mark(PATH.chan_out_mark), \
        .sum_in_valid(PATH.sum_in_valid), \
        .accumulator_clk(NAME``_accumulator), .slope_clk(NAME``_slope), \
        .copy_clk({PATH.delay_accum.channel[15].late.copy_gate.gated_clk, \
                   PATH.delay_accum.channel[14].late.copy_gate.gated_clk, \
                   PATH.delay_accum.channel[11].late.copy_gate.gated_clk}), \
        .write_word_clk(NAME``_write_word), .weight_clk(NAME``_weight), \
        .west_clk(PATH.cascade.west_gate.gated_clk), .result_clk(PATH.cascade.result_gate.gated_clk) \
    );
