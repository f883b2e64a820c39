// Input aligner

module rxbf_aligner (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         adc_valid,
    input  wire [223:0] adc_data,
    input  wire         adc_line_start,

    input  wire [2:0]   next_mark,
    output wire         launch_start,
    output wire         launch_trigger,
    output wire         framing,

    output reg          chan_valid,
    output reg  [1:0]   chan_beat,
    output reg  [2:0]   chan_mark,
    output reg  [223:0] chan_data
);

    localparam [2:0] PHASE_FREE  = 3'd0;
    localparam [2:0] PHASE_GUARD = 3'd4;

    // Register the pins
    // The data and valid registers sample the pins during reset too, so the
    // first cycle after the release already shows a real input level.
    reg         valid_pin;
    reg [223:0] data_pin;
    reg         start;
    reg         trigger;

    reg       seen_idle;
    reg [2:0] phase;
    reg       broken;

    // Decide a beat 0 at the pins, so that the strobes leave flops
    wire start_next = adc_valid && !valid_pin && ((phase == PHASE_FREE) || (phase == PHASE_GUARD));

    always @(posedge clk) begin
        valid_pin <= adc_valid;
        data_pin  <= adc_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start   <= 1'b0;
            trigger <= 1'b0;
        end
        else begin
            start   <= start_next;
            trigger <= start_next && adc_line_start;
        end
    end

    // Number the beats of each sample
    wire beat_slot    = (phase != PHASE_FREE) && (phase != PHASE_GUARD);
    wire beat_missing = beat_slot && !valid_pin;
    wire run_broken   = broken || beat_missing;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seen_idle <= 1'b0;
            phase     <= PHASE_FREE;
            broken    <= 1'b0;
        end
        else begin
            if (!valid_pin)
                seen_idle <= 1'b1;

            if (start) begin
                phase  <= 3'd1;
                broken <= 1'b0;
            end
            else if (phase == PHASE_GUARD) begin
                phase <= PHASE_FREE;
            end
            else if (beat_slot) begin
                phase  <= phase + 3'd1;
                broken <= run_broken;
            end
        end
    end

    // Flag the first gap of a run and beats outside a sample
    assign framing = (beat_missing && !broken) || (valid_pin && !start && !beat_slot && seen_idle);

    assign launch_start   = start;
    assign launch_trigger = trigger;

    // Launch each beat onto the channel bus
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            chan_valid <= 1'b0;
        else
            chan_valid <= start || beat_slot;
    end

    always @(posedge clk) begin
        chan_beat <= start ? 2'd0 : phase[1:0];
        chan_data <= data_pin & {224{!(beat_slot && run_broken)}};
        if (start)
            chan_mark <= next_mark;
    end

endmodule
