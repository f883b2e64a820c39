// AXI4-Lite slave

module rxbf_axi_slave (
    input  wire        axi_aclk,
    input  wire        axi_aresetn,
    input  wire        test_mode,

    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [15:0] s_axi_awaddr,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    output wire [1:0]  s_axi_bresp,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    input  wire [15:0] s_axi_araddr,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,
    output wire [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp,

    output reg         core_request,
    output reg  [15:2] core_address,
    output reg         core_write,
    output reg  [31:0] core_write_data,
    output reg  [3:0]  core_strobe,
    input  wire        core_acknowledge,
    input  wire        core_active,
    input  wire        core_unmapped,
    input  wire [31:0] core_read_data,
    input  wire        core_in_reset
);

    localparam [1:0] RESPONSE_OKAY   = 2'd0;
    localparam [1:0] RESPONSE_SLVERR = 2'd2;
    localparam [1:0] RESPONSE_DECERR = 2'd3;

    // Synchronize the reset
    // The request goes to the core without a synchronizer, so its reset acts
    // on axi_aclk edges only. The bus side drops ready and valid as soon as
    // axi_aresetn is asserted, and both come out of reset on the same edge.
    wire aresetn_synced;

    rxbf_sync u_reset_sync (
        .clk (axi_aclk),
        .d   (axi_aresetn),
        .q   (aresetn_synced)
    );

    wire request_rst_n = test_mode ? axi_aresetn : aresetn_synced;
    wire bus_rst_n     = test_mode ? axi_aresetn : (axi_aresetn && aresetn_synced);

    // Track the transaction, one flop for each phase
    reg write_accept;
    reg read_accept;
    reg write_response;
    reg read_response;

    reg [1:0]  response;
    reg [31:0] read_data;

    wire idle      = !write_accept && !read_accept && !core_request && !write_response && !read_response;
    wire can_start = idle && !core_in_reset && !core_acknowledge && !core_active;
    wire answered  = core_request && (core_acknowledge || core_in_reset);

    always @(posedge axi_aclk or negedge bus_rst_n) begin
        if (!bus_rst_n) begin
            write_accept   <= 1'b0;
            read_accept    <= 1'b0;
            write_response <= 1'b0;
            read_response  <= 1'b0;
        end
        else begin
            // Accept a write first, then a read
            write_accept <= can_start && s_axi_awvalid && s_axi_wvalid;
            read_accept  <= can_start && !(s_axi_awvalid && s_axi_wvalid) && s_axi_arvalid;

            // Hold the response until it is taken
            if (answered && core_write)
                write_response <= 1'b1;
            else if (s_axi_bready)
                write_response <= 1'b0;

            if (answered && !core_write)
                read_response <= 1'b1;
            else if (s_axi_rready)
                read_response <= 1'b0;
        end
    end

    // Hold the request until the core answers or enters reset
    always @(posedge axi_aclk or negedge request_rst_n) begin
        if (!request_rst_n)
            core_request <= 1'b0;
        else if (write_accept || read_accept)
            core_request <= 1'b1;
        else if (answered)
            core_request <= 1'b0;
    end

    // Capture the payload, never reset
    always @(posedge axi_aclk) begin
        if (write_accept) begin
            core_address    <= s_axi_awaddr[15:2];
            core_write      <= 1'b1;
            core_write_data <= s_axi_wdata;
            core_strobe     <= s_axi_wstrb;
        end
        else if (read_accept) begin
            core_address <= s_axi_araddr[15:2];
            core_write   <= 1'b0;
        end

        if (answered) begin
            if (!core_acknowledge)
                response <= RESPONSE_SLVERR;
            else if (core_unmapped)
                response <= RESPONSE_DECERR;
            else
                response <= RESPONSE_OKAY;
            read_data <= core_acknowledge ? core_read_data : 32'd0;
        end
    end

    assign s_axi_awready = write_accept;
    assign s_axi_wready  = write_accept;
    assign s_axi_arready = read_accept;
    assign s_axi_bvalid  = write_response;
    assign s_axi_bresp   = response;
    assign s_axi_rvalid  = read_response;
    assign s_axi_rdata   = read_data;
    assign s_axi_rresp   = response;

endmodule
