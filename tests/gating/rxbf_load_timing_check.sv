// Coefficient load timing checker

`timescale 1ns/1ps

module rxbf_load_timing_check (
    input logic       clk,
    input logic       rst_n,
    input logic       launch_valid,
    input logic [1:0] launch_beat,
    input logic [2:0] launch_mark,
    input logic [1:0] line_state,
    input logic       delay0_enable,
    input logic       delay0_write,
    input logic [7:0] delay0_address,
    input logic       delay1_enable,
    input logic       delay1_write,
    input logic [7:0] delay1_address,
    input logic       apod0_enable,
    input logic       apod0_write,
    input logic [7:0] apod0_address
);
    import rxbf_gating_counts::*;

    localparam int SWITCH_WAIT = 20;
    localparam int FIFO_FRAMES = 256;
    localparam int STATE_ARMED = 1;
    localparam int LONGEST_LATENCY = 8;
    localparam int LATE_LIMIT = 64;

    localparam int CODE_FILL = 1;
    localparam int CODE_START = 2;
    localparam int CODE_ZONE = 3;
    localparam int CODE_STEP = 4;
    localparam int CODE_END = 5;

    localparam string CODE_NAMES [8] = '{"none", "fill", "start", "zone", "step", "end", "6", "7"};

    int cycle = -1;
    int launches = 0;
    int fifo_cycle = -1;
    int latency = -1;

    // last coded frame and the line's step
    int code_cycle = -1;
    int code_mark = 0;
    int step = 0;

    // load expected after a coded frame
    bit expecting = 0;
    int expect_cycle;
    int expect_step;
    int expect_code_cycle;
    string expect_code;

    // load expected in the armed state
    int armed_cycle = -1;
    bit armed_done = 0;

    int unsigned coded [8] = '{default: 0};
    int unsigned loads_after_code = 0;
    int unsigned loads_cancelled = 0;
    int unsigned armed_by_fifo = 0;
    int unsigned armed_by_code = 0;
    int unsigned armed_by_arm = 0;

    function automatic int latest(input int a, input int b);
        return a > b ? a : b;
    endfunction

    function automatic string load_name(input int load_step);
        if (load_step % 4 == 0) return $sformatf("zone %0d and step %0d", load_step / 4, load_step);
        return $sformatf("step %0d", load_step);
    endfunction

    // Tell whether this cycle reads the first word of the load for a step
    // Zone loads read both delay banks in one cycle, which the host never does, because it makes one table access at
    // a time.
    function automatic bit first_read(input int load_step);
        if (load_step % 4 == 0)
            return delay0_enable && !delay0_write && delay1_enable && !delay1_write
                   && int'(delay0_address) == load_step / 4 * 32 && int'(delay1_address) == load_step / 4 * 32;
        return apod0_enable && !apod0_write && int'(apod0_address) == load_step * 8;
    endfunction

    // Judge the load expected after the last coded frame
    task automatic judge_coded();
        bit seen;
        seen = first_read(expect_step);
        if (seen && cycle == expect_cycle) begin
            loads_after_code++;
            expecting = 0;
        end else if (seen) begin
            mismatch({$sformatf("load timing: %s load after the %s frame launched in cycle %0d read first in cycle ",
                                load_name(expect_step), expect_code, expect_code_cycle),
                      $sformatf("%0d, %0d cycles after the launch; expected in cycle %0d, %0d after", cycle,
                                cycle - expect_code_cycle, expect_cycle, expect_cycle - expect_code_cycle)});
            expecting = 0;
        end else if (cycle > expect_cycle + LATE_LIMIT) begin
            mismatch({$sformatf("load timing: %s load after the %s frame launched in cycle %0d not read by cycle %0d; ",
                                load_name(expect_step), expect_code, expect_code_cycle, cycle),
                      $sformatf("expected in cycle %0d", expect_cycle)});
            expecting = 0;
        end
    endtask

    // Judge the zone 0 load of the armed state
    task automatic judge_armed();
        int code_ready, ready;
        if (!first_read(0)) begin
            if (fifo_cycle >= 0 && latency >= 0 && cycle > latest(armed_cycle, fifo_cycle) + LATE_LIMIT) begin
                mismatch($sformatf("load timing: armed load not read by cycle %0d, armed in cycle %0d", cycle,
                                   armed_cycle));
                armed_done = 1;
            end
            return;
        end
        armed_done = 1;
        if (fifo_cycle < 0) begin
            mismatch($sformatf("load timing: armed load read in cycle %0d before %0d frames were launched", cycle,
                               FIFO_FRAMES));
            return;
        end
        code_ready = code_cycle < 0 ? -1 : code_cycle + SWITCH_WAIT;
        ready = latest(latest(armed_cycle, fifo_cycle), code_ready);

        // Take the reaction time from the first load that waits on FIFO_READY
        if (latency < 0) begin
            if (ready != fifo_cycle || fifo_cycle == armed_cycle || fifo_cycle == code_ready) begin
                mismatch({$sformatf("load timing: the first armed load (cycle %0d) does not wait on FIFO_READY alone, ",
                                    cycle), "so the read latency cannot be measured"});
                return;
            end
            latency = cycle - fifo_cycle;
            $display("gating top: load timing reference, armed in cycle %0d, frame %0d launched in cycle %0d, %s",
                     armed_cycle, FIFO_FRAMES, fifo_cycle,
                     $sformatf("first read in cycle %0d, latency %0d", cycle, latency));
            if (latency > LONGEST_LATENCY)
                mismatch($sformatf("load timing: read latency %0d after FIFO_READY, above %0d", latency,
                                   LONGEST_LATENCY));
            armed_by_fifo++;
            return;
        end

        if (cycle != ready + latency) begin
            mismatch({$sformatf("load timing: armed load read first in cycle %0d; armed in cycle %0d, ", cycle,
                                armed_cycle),
                      $sformatf("last code (%s) launched in cycle %0d, so expected in cycle %0d",
                                CODE_NAMES[code_mark], code_cycle, ready + latency)});
            return;
        end
        if (ready == armed_cycle) armed_by_arm++;
        else if (ready == code_ready) armed_by_code++;
        else armed_by_fifo++;
    endtask

    // Set what the launched frame's code asks for
    task automatic take_code(input int mark);
        coded[mark]++;
        if (expecting) begin
            if (mark == CODE_END) begin
                loads_cancelled++;
            end else begin
                mismatch($sformatf("load timing: %s frame launched in cycle %0d, %s load after cycle %0d still due",
                                   CODE_NAMES[mark], cycle, load_name(expect_step), expect_code_cycle));
            end
            expecting = 0;
        end
        code_cycle = cycle;
        code_mark = mark;

        case (mark)
            CODE_START: step = 0;
            CODE_ZONE, CODE_STEP: step++;
            default: ;
        endcase
        if ((mark == CODE_START || mark == CODE_ZONE || mark == CODE_STEP) && step < 31) begin
            if (latency < 0) begin
                mismatch($sformatf("load timing: %s frame launched in cycle %0d before the read latency was known",
                                   CODE_NAMES[mark], cycle));
                return;
            end
            expecting = 1;
            expect_step = step + 1;
            expect_code_cycle = cycle;
            expect_code = CODE_NAMES[mark];
            expect_cycle = cycle + SWITCH_WAIT + latency;
        end
    endtask

    // Take the inputs of each cycle in its middle
    always @(negedge clk) begin
        cycle++;
        if (!rst_n) begin
            launches = 0;
            fifo_cycle = -1;
            code_cycle = -1;
            expecting = 0;
            armed_cycle = -1;
            armed_done = 0;
        end else begin
            if (expecting) judge_coded();

            if (int'(line_state) == STATE_ARMED) begin
                if (armed_cycle < 0) begin
                    armed_cycle = cycle;
                    armed_done = 0;
                end
                if (!armed_done) judge_armed();
            end else begin
                armed_cycle = -1;
            end

            if (launch_valid && launch_beat == 2'd0) begin
                launches++;
                if (launches == FIFO_FRAMES) fifo_cycle = cycle;
                if (launch_mark != 3'd0) take_code(int'(launch_mark));
            end
        end
    end

    // Report the counts, and refuse a run that left a case unchecked
    function automatic void finish(input string title);
        int unsigned frames_checked;
        frames_checked = 0;
        for (int mark = 1; mark < 8; mark++) frames_checked += coded[mark];
        $display("gating %s: load timing, %0d coded frames checked (fill %0d, start %0d, zone %0d, step %0d, end %0d)",
                 title, frames_checked, coded[CODE_FILL], coded[CODE_START], coded[CODE_ZONE], coded[CODE_STEP],
                 coded[CODE_END]);
        $display("gating %s: load timing, %0d loads checked: %0d after a code, %0d armed after a code, %s", title,
                 loads_after_code + armed_by_code + armed_by_fifo + armed_by_arm, loads_after_code, armed_by_code,
                 $sformatf("%0d armed on FIFO_READY, %0d armed on ARM; %0d cancelled by an end frame", armed_by_fifo,
                           armed_by_arm, loads_cancelled));
        if (expecting)
            mismatch($sformatf("load timing: %s load after cycle %0d still due at the end", load_name(expect_step),
                               expect_code_cycle));
        if (latency < 0)
            mismatch("load timing: the read latency after FIFO_READY was never measured");
        if (loads_after_code == 0 || armed_by_code == 0)
            mismatch($sformatf("load timing: %0d loads after a code, %0d armed loads after a code, both must be seen",
                               loads_after_code, armed_by_code));
    endfunction

endmodule
