// =============================================================================
// bcc_axi_regs.sv         AXI4-Lite slave on the register clock
// =============================================================================

module bcc_axi_regs (
    input  logic        cfg_clk,
    input  logic        reset_cfg,
    input  logic        reset_core,

    // AXI4-Lite slave
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [15:0] s_axi_awaddr,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [15:0] s_axi_araddr,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,

    // Access towards the core domain
    output logic        access_request,
    output logic        access_write,
    output logic [15:0] access_address,
    output logic [31:0] access_write_data,
    input  logic        access_done,
    input  logic        access_error,
    input  logic [31:0] access_read_data
);

    logic        write_ready;
    logic        read_ready;
    logic        request;
    logic        write_response;
    logic        read_response;
    logic        slave_error;
    logic [31:0] read_data;

    logic        write;
    logic [15:2] address;
    logic [31:0] write_data;

    logic        accepting;
    logic        idle;
    logic        open;
    logic        write_offered;
    logic        partial_strobe;

    assign accepting      = write_ready | read_ready;
    assign idle           = ~accepting & ~request & ~write_response & ~read_response;
    assign write_offered  = s_axi_awvalid & s_axi_wvalid;
    assign partial_strobe = write_ready & (s_axi_wstrb != 4'b1111);

    // The core side may still finish an access taken before a register
    // clock reset, so a new one waits until access_done has fallen.
    assign open = idle & ~reset_core & ~access_done;

    // -------------------------------------------------------------------------
    // Address handshakes
    // -------------------------------------------------------------------------

    always_ff @(posedge cfg_clk) begin
        if (reset_cfg) begin
            write_ready <= 1'b0;
            read_ready  <= 1'b0;
        end else begin
            write_ready <= open & write_offered;
            read_ready  <= open & ~write_offered & s_axi_arvalid;
        end
    end

    // Held through a register clock reset for the core side to finish
    always_ff @(posedge cfg_clk) begin
        if (accepting) begin
            write   <= write_ready;
            address <= write_ready ? s_axi_awaddr[15:2] : s_axi_araddr[15:2];
        end
        if (write_ready) begin
            write_data <= s_axi_wdata;
        end
    end

    // -------------------------------------------------------------------------
    // Core request and response
    // -------------------------------------------------------------------------

    always_ff @(posedge cfg_clk) begin
        if (reset_cfg) begin
            request        <= 1'b0;
            write_response <= 1'b0;
            read_response  <= 1'b0;
            slave_error    <= 1'b0;
            read_data      <= '0;
        end else if (accepting) begin
            if (reset_core | partial_strobe) begin
                write_response <= write_ready;
                read_response  <= read_ready;
                slave_error    <= 1'b1;
                read_data      <= '0;
            end else begin
                request <= 1'b1;
            end
        end else if (request) begin
            if (reset_core | access_done) begin
                request        <= 1'b0;
                write_response <= write;
                read_response  <= ~write;
                slave_error    <= reset_core | access_error;
                read_data      <= reset_core ? '0 : access_read_data;
            end
        end else begin
            if (s_axi_bready) begin
                write_response <= 1'b0;
            end
            if (s_axi_rready) begin
                read_response <= 1'b0;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Outputs
    // -------------------------------------------------------------------------

    assign s_axi_awready = write_ready;
    assign s_axi_wready  = write_ready;
    assign s_axi_arready = read_ready;
    assign s_axi_bvalid  = write_response;
    assign s_axi_bresp   = {slave_error, 1'b0};
    assign s_axi_rvalid  = read_response;
    assign s_axi_rresp   = {slave_error, 1'b0};
    assign s_axi_rdata   = read_data;

    assign access_request    = request;
    assign access_write      = write;
    assign access_address    = {address, 2'b00};
    assign access_write_data = write_data;

endmodule
