// TAP access against a core reset

`timescale 1ns/1ps

module rxbf_tap_reset_tb;

    localparam logic [31:0] BLOCK_ID = 32'h52584246;
    localparam logic [3:0] REGACCESS = 4'b0010;
    localparam int RESET_CYCLES = 4;
    localparam int IDLE_CYCLES = 16;
    localparam int POLL_LIMIT = 10;
    localparam int SHIFT_LIMIT = 12;
    localparam int MAX_POSITIONS = 32;
    localparam real WATCHDOG_NS = 2.0e6;

    real clk_period = 6.666;
    longint tck_half_ps = 25000;
    longint clk_ps;
    longint half_ps;
    string grade;
    string case_name = "start-up";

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

    int failures;
    int accesses;

    // Read the time through a real variable. A cast of $realtime * 1000.0 drops the fraction in this simulator.
    function automatic longint now_ps();
        real now = $realtime;
        return longint'(now * 1000.0);
    endfunction

    function automatic void fail(input string message);
        failures++;
        $display("FAIL at %0.3f ns, grade %s, case %s: %s", $realtime, grade, case_name, message);
    endfunction

    // Run clk and axi_aclk
    initial begin
        clk = 0;
        axi_aclk = 0;
        wait (half_ps > 0);
        forever begin
            #(half_ps / 1000.0);
            clk = 1;
            axi_aclk = ~axi_aclk;
            #(half_ps / 1000.0);
            clk = 0;
        end
    end

    // Watch the result registers
    always @(dut.u_regs.tap_response or dut.u_regs.tap_read_data) begin
        if (dut.u_jtag_tap.core_request === 1'b1 && dut.u_jtag_tap.acknowledge_synced === 1'b1)
            fail($sformatf("result changed to response %0d, data %08h while the TAP takes it",
                           dut.u_regs.tap_response, dut.u_regs.tap_read_data));
    end

    // Record the handshake of the access under test
    bit recording;
    longint request_ps, acknowledge_ps, stage1_ps, synced_ps, drop_ps, release_ps;

    task automatic clear_marks();
        request_ps = -1;
        acknowledge_ps = -1;
        stage1_ps = -1;
        synced_ps = -1;
        drop_ps = -1;
        release_ps = -1;
    endtask

    always @(posedge dut.u_jtag_tap.core_request)
        if (recording && request_ps < 0) request_ps = now_ps();
    always @(posedge dut.u_regs.tap_acknowledge)
        if (recording && acknowledge_ps < 0) acknowledge_ps = now_ps();
    always @(posedge dut.u_jtag_tap.u_acknowledge_sync.stage1)
        if (recording && stage1_ps < 0) stage1_ps = now_ps();
    always @(posedge dut.u_jtag_tap.acknowledge_synced)
        if (recording && synced_ps < 0) synced_ps = now_ps();
    always @(negedge dut.u_jtag_tap.core_request)
        if (recording && drop_ps < 0) drop_ps = now_ps();
    always @(posedge dut.u_regs.out_of_reset)
        if (recording) release_ps = now_ps();

    // Keep the rising tck edges of the access apart from the clk edges and the rst_n edges
    longint closest_ps = -1;

    always @(posedge tck) begin
        if (recording) begin
            longint phase, distance;

            phase = (now_ps() - origin_ps) % clk_ps;
            distance = phase < half_ps ? phase : clk_ps - phase;
            if (half_ps - distance < distance) distance = half_ps - distance;
            if (closest_ps < 0 || distance < closest_ps) closest_ps = distance;
            if (distance < 200)
                fail($sformatf("rising tck edge %0d ps from a clk or rst_n edge", distance));
        end
    end

    // Drive tck one cycle at a time
    // The bench owns every tck edge, so it can set the phase of tck against clk. A stretched low phase only makes
    // that cycle slower than 20 MHz.
    longint tck_extra_ps;

    task automatic tap_step(input logic mode, input logic data, output logic out);
        tms = mode;
        tdi = data;
        #((tck_half_ps + tck_extra_ps) / 1000.0);
        tck_extra_ps = 0;
        out = tdo;
        tck = 1;
        #(tck_half_ps / 1000.0);
        tck = 0;
    endtask

    task automatic tap_idle(input int cycles);
        logic out;
        for (int i = 0; i < cycles; i++) tap_step(1'b0, 1'b0, out);
    endtask

    task automatic tap_instruction(input logic [3:0] code, output logic [3:0] captured);
        logic out;
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        for (int i = 0; i < 4; i++) begin
            tap_step(i == 3, code[i], out);
            captured[i] = out;
        end
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
    endtask

    // Scan REGACCESS once
    // Zeros are shifted in, a read of the ID word. The Update-DR starts it unless the capture showed busy.
    task automatic tap_scan(output logic [48:0] captured);
        logic out;
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        for (int i = 0; i < 49; i++) begin
            tap_step(i == 48, 1'b0, out);
            captured[i] = out;
        end
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        if (!captured[34]) accesses++;
    endtask

    // Scan until the capture is no longer busy
    task automatic take_result(output logic [48:0] captured, output int scans);
        scans = 0;
        do begin
            tap_scan(captured);
            scans++;
            if (captured[34]) tap_idle(IDLE_CYCLES);
        end while (captured[34] && scans < POLL_LIMIT);
        if (captured[34])
            fail($sformatf("TAP still busy after %0d scans", scans));
    endtask

    function automatic bit ordinary_result(input logic [48:0] captured);
        return captured[48:35] == 0 && !captured[34] && captured[33:32] == 2'd0 && captured[31:0] == BLOCK_ID;
    endfunction

    function automatic bit whole_result(input logic [48:0] captured);
        return captured[48:35] == 0 && !captured[34] &&
               ((captured[33:32] == 2'd0 && captured[31:0] == BLOCK_ID) ||
                (captured[33:32] == 2'd2 && captured[31:0] == 32'd0));
    endfunction

    // Start a read at a set phase of tck, with a core reset of minimum length
    // The first cycle after the reset ends on clk edge release_edge, counted from the origin edge. A negative
    // release_edge gives the access without a reset.
    longint origin_ps;
    bit reset_after_acknowledge;

    task automatic start_access(input int shift, input int release_edge);
        logic [48:0] captured;
        longint fall_ps, rise_ps;

        clear_marks();
        reset_after_acknowledge = 0;
        // Put the first rising tck edge an eighth of a clk cycle after the origin. At both grades this keeps every
        // rising tck edge of the access clear of the clk edges and of the rst_n edges at mid-cycle.
        @(posedge clk);
        origin_ps = now_ps();
        tck_extra_ps = ((clk_ps / 8 - tck_half_ps) % clk_ps + clk_ps) % clk_ps;
        recording = 1;
        fork
            begin
                if (release_edge >= 0) begin
                    fall_ps = origin_ps + (release_edge - RESET_CYCLES - 3) * clk_ps + half_ps;
                    rise_ps = fall_ps + RESET_CYCLES * clk_ps;
                    #((fall_ps - now_ps()) / 1000.0);
                    reset_after_acknowledge = dut.u_regs.tap_acknowledge === 1'b1 && acknowledge_ps >= 0;
                    rst_n = 0;
                    #((rise_ps - now_ps()) / 1000.0);
                    rst_n = 1;
                end
            end
            begin
                tap_scan(captured);
                tck_extra_ps = shift * clk_ps;
                tap_idle(IDLE_CYCLES);
            end
        join
        recording = 0;

        if (captured[34])
            fail("TAP busy at the start, the access was not started");
        else if (!ordinary_result(captured))
            fail($sformatf("earlier ordinary read gave %013h", captured));
    endtask

    // Check the result of the access and an ordinary read after it
    int okay_results;
    int error_results;

    task automatic finish_access(output string outcome);
        logic [48:0] captured;
        int scans;

        take_result(captured, scans);
        if (!whole_result(captured))
            fail($sformatf("capture after the access is not one whole result: response %0d, data %08h, bits %013h",
                           captured[33:32], captured[31:0], captured));
        else if (captured[33:32] == 2'd0)
            okay_results++;
        else
            error_results++;
        outcome = $sformatf("response %0d data %08h", captured[33:32], captured[31:0]);
        if (scans > 1) outcome = $sformatf("%s after %0d scans", outcome, scans);

        tap_idle(IDLE_CYCLES);
        take_result(captured, scans);
        if (!ordinary_result(captured))
            fail($sformatf("ordinary read after the access gave response %0d, data %08h, bits %013h",
                           captured[33:32], captured[31:0], captured));
        tap_idle(IDLE_CYCLES);
    endtask

    // Measure the handshake of an access without a reset
    // Times are in clk edges from the origin, the acknowledge on an edge and E1 to E3 between edges.
    int acknowledge_edge;
    int first_edge;
    int last_edge;
    longint calibrated_request_ps;
    longint calibrated_acknowledge_ps;

    task automatic calibrate(input int shift, output bit valid);
        string outcome;
        longint e1, e2, e3;

        case_name = $sformatf("shift %0d calibration", shift);
        start_access(shift, -1);
        e1 = stage1_ps - origin_ps;
        e2 = synced_ps - origin_ps;
        e3 = drop_ps - origin_ps;
        calibrated_request_ps = request_ps - origin_ps;
        calibrated_acknowledge_ps = acknowledge_ps - origin_ps;
        valid = 0;
        if (request_ps < 0 || acknowledge_ps < 0 || stage1_ps < 0 || synced_ps < 0 || drop_ps < 0)
            fail("handshake not seen in full");
        else if (calibrated_acknowledge_ps % clk_ps != 0)
            fail("acknowledge not on a clk edge");
        else if (e2 - e1 != 2 * tck_half_ps || e3 - e2 != 2 * tck_half_ps || e1 <= calibrated_acknowledge_ps)
            fail($sformatf("E1 to E3 at %0d, %0d, %0d ps are not successive tck edges", e1, e2, e3));
        else
            valid = 1;
        acknowledge_edge = calibrated_acknowledge_ps / clk_ps;
        first_edge = e1 / clk_ps + 1;
        last_edge = e3 / clk_ps + 1;
        finish_access(outcome);
        $display("tapreset: shift %0d calibrated, acknowledge on edge %0d, E1 %0.3f ns after it, window edges %0d to %0d",
                 shift, acknowledge_edge, (e1 - calibrated_acknowledge_ps) / 1000.0, first_edge, last_edge);
    endtask

    // Run one reset position
    task automatic run_position(input int shift, input int position, output bit done);
        string outcome;
        int release_edge;

        release_edge = first_edge + position;
        case_name = $sformatf("shift %0d position %0d", shift, position);
        start_access(shift, release_edge);
        done = 0;
        if (request_ps - origin_ps != calibrated_request_ps || acknowledge_ps - origin_ps != calibrated_acknowledge_ps)
            fail("request or acknowledge moved from the calibration");
        else if (!reset_after_acknowledge)
            fail("reset fell before the acknowledge rose");
        else if (release_ps - origin_ps != release_edge * clk_ps)
            fail($sformatf("first cycle after the reset ended at %0.3f ns, not on edge %0d",
                           (release_ps - origin_ps) / 1000.0, release_edge));
        else
            done = 1;
        finish_access(outcome);
        $display("tapreset: %s, rst_n low from edge %0d.5 to %0d.5, first cycle after it ends on edge %0d, TAP took %s",
                 case_name, release_edge - RESET_CYCLES - 3, release_edge - 3, release_edge, outcome);
    endtask

    // Stop a run that hangs
    initial begin
        #(WATCHDOG_NS);
        fail("time-out");
        $display("TAPRESET FAIL grade %s: time-out after %0.0f ns, %0d failures", grade, $realtime, failures);
        $finish;
    end

    int window;
    bit covered [MAX_POSITIONS];
    int covered_count;

    initial begin
        logic [3:0] instruction;
        logic [48:0] captured;
        logic out;
        int scans;
        bit valid, done;

        if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 6.666;
        clk_ps = longint'(clk_period * 1000.0);
        clk_ps -= clk_ps % 2;
        half_ps = clk_ps / 2;
        grade = $sformatf("%0.0f MHz", 1.0e6 / clk_ps);
        $display("tapreset: grade %s, clk %0.3f ns, tck %0.3f ns", grade, clk_ps / 1000.0, tck_half_ps / 500.0);

        // Reset all three sides
        rst_n = 0;
        axi_aresetn = 0;
        trst_n = 0;
        tck = 0;
        tms = 1;
        tdi = 0;
        tck_extra_ps = 0;
        adc_valid = 0;
        adc_line_start = 0;
        adc_data = '0;
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        s_axi_bready = 0;
        s_axi_arvalid = 0;
        s_axi_rready = 0;
        s_axi_awaddr = '0;
        s_axi_araddr = '0;
        s_axi_wdata = '0;
        s_axi_wstrb = '0;
        test_mode = 0;
        scan_en = 0;
        scan_in = '0;
        repeat (16) @(posedge clk);
        #(half_ps / 1000.0);
        rst_n = 1;
        axi_aresetn = 1;
        trst_n = 1;

        // Select REGACCESS
        for (int i = 0; i < 6; i++) tap_step(1'b1, 1'b0, out);
        tap_idle(2);
        tap_instruction(REGACCESS, instruction);
        if (instruction != 4'b0101)
            fail($sformatf("instruction register captured %04b", instruction));

        // Read the ID word once
        tap_scan(captured);
        if (captured != 0)
            fail($sformatf("first capture after trst_n is %013h", captured));
        tap_idle(IDLE_CYCLES);
        take_result(captured, scans);
        if (!ordinary_result(captured))
            fail($sformatf("first read gave %013h", captured));
        tap_idle(IDLE_CYCLES);
        $display("tapreset: REGACCESS selected, ID %08h read", captured[31:0]);

        // Cover the window, shifting tck where a position is out of reach
        window = 0;
        covered_count = 0;
        for (int shift = 0; shift <= SHIFT_LIMIT && (window == 0 || covered_count < window); shift++) begin
            int positions_run;

            positions_run = 0;
            calibrate(shift, valid);
            if (!valid)
                break;
            if (window == 0) begin
                window = last_edge - first_edge + 1;
                if (window > MAX_POSITIONS) begin
                    fail($sformatf("window of %0d positions is too long", window));
                    break;
                end
            end
            else if (last_edge - first_edge + 1 != window) begin
                fail($sformatf("window changed to %0d positions", last_edge - first_edge + 1));
                break;
            end

            // Skip a position whose reset would fall before the acknowledge rose
            for (int position = 0; position < window; position++) begin
                if (covered[position] || first_edge + position < acknowledge_edge + RESET_CYCLES + 3)
                    continue;
                positions_run++;
                run_position(shift, position, done);
                if (done) begin
                    covered[position] = 1;
                    covered_count++;
                end
            end
            $display("tapreset: shift %0d done, %0d run and %0d of %0d positions covered", shift, positions_run,
                     covered_count, window);
        end

        case_name = "end";
        if (window == 0 || covered_count < window)
            fail($sformatf("%0d of %0d positions covered", covered_count, window));
        $display("tapreset: %0d of %0d positions covered, %0d TAP accesses, %0d results OKAY and %0d with response 2",
                 covered_count, window, accesses, okay_results, error_results);
        $display("tapreset: rising tck edges at least %0.3f ns from the clk and rst_n edges", closest_ps / 1000.0);
        if (failures == 0)
            $display("TAPRESET PASS grade %s: %0d of %0d positions, %0d failures", grade, covered_count, window,
                     failures);
        else
            $display("TAPRESET FAIL grade %s: %0d of %0d positions, %0d failures", grade, covered_count, window,
                     failures);
        $finish;
    end

endmodule
