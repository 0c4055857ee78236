// =============================================================================
// bcc_sample_fifo.sv      Asynchronous sample FIFO with reset handshake
// =============================================================================

module bcc_sample_fifo (
    input  logic         adc_clk,
    input  logic         reset_adc,
    input  logic         rx_valid,
    input  logic [127:0] rx_data,
    input  logic         test_enable,
    input  logic         core_clk,
    input  logic         reset_core,
    output logic         vector_valid,
    output logic [127:0] vector_data,
    input  logic         pop,
    output logic [15:0]  drop_count
);

    logic [127:0] storage [8];
    logic         storage_clk;
    logic [3:0]   write_binary;
    logic [3:0]   write_gray;
    logic [3:0]   write_next;
    logic [3:0]   read_gray_at_write;
    logic         write_request;
    logic         write_acknowledge;
    logic         write_pending;
    logic         read_request_at_write;
    logic         read_acknowledge_at_write;
    logic         write_hold;
    logic         write_full;
    logic         write_accept;
    logic [15:0]  drop_binary;
    logic [15:0]  drop_next;
    logic [15:0]  drop_gray;
    logic [3:0]   read_binary;
    logic [3:0]   read_gray;
    logic [3:0]   read_next;
    logic [3:0]   write_gray_at_read;
    logic         read_request;
    logic         read_acknowledge;
    logic         read_pending;
    logic         write_request_at_read;
    logic         write_acknowledge_at_read;
    logic         read_hold;
    logic [15:0]  drop_gray_at_read;

    // =========================================================================
    // Write side, adc_clk
    // =========================================================================

    bcc_sync #(
        .WIDTH (6)
    ) u_sync_to_write (
        .clk      (adc_clk),
        .reset    (reset_adc),
        .async_in ({read_request, read_acknowledge, read_gray}),
        .sync_out ({read_request_at_write, read_acknowledge_at_write, read_gray_at_write})
    );

    // Handshake, write side
    always_ff @(posedge adc_clk) begin
        if (reset_adc) begin
            write_request     <= 1'b1;
            write_pending     <= 1'b1;
            write_acknowledge <= 1'b0;
        end else begin
            write_acknowledge <= read_request_at_write;
            if (read_acknowledge_at_write) begin
                write_request <= 1'b0;
            end
            if (!write_request && !read_acknowledge_at_write) begin
                write_pending <= 1'b0;
            end
        end
    end

    assign write_hold   = write_pending | read_request_at_write;
    assign write_full   = write_gray == {~read_gray_at_write[3:2], read_gray_at_write[1:0]};
    assign write_accept = rx_valid & ~write_hold & ~write_full;
    assign write_next   = write_binary + 4'd1;

    // Write pointer
    always_ff @(posedge adc_clk) begin
        if (reset_adc || write_hold) begin
            write_binary <= '0;
            write_gray   <= '0;
        end else if (write_accept) begin
            write_binary <= write_next;
            write_gray   <= write_next ^ (write_next >> 1);
        end
    end

    // Storage, on its own gated branch
    // The 1,024 storage flops take most of the adc_clk power in a downlink
    // slot, where no vector arrives, so their clock runs only in a cycle
    // that writes.
    bcc_clock_gate u_gate_storage (
        .clk         (adc_clk),
        .enable      (write_accept),
        .test_enable (test_enable),
        .gated_clk   (storage_clk)
    );

    always_ff @(posedge storage_clk) begin
        if (write_accept) begin
            storage[write_binary[2:0]] <= rx_data;
        end
    end

    assign drop_next = drop_binary + 16'd1;

    // Drop counter, read in Gray code
    always_ff @(posedge adc_clk) begin
        if (reset_adc) begin
            drop_binary <= '0;
            drop_gray   <= '0;
        end else if (rx_valid && !write_accept) begin
            drop_binary <= drop_next;
            drop_gray   <= drop_next ^ (drop_next >> 1);
        end
    end

    // =========================================================================
    // Read side, core_clk
    // =========================================================================

    bcc_sync #(
        .WIDTH (6)
    ) u_sync_to_read (
        .clk      (core_clk),
        .reset    (reset_core),
        .async_in ({write_request, write_acknowledge, write_gray}),
        .sync_out ({write_request_at_read, write_acknowledge_at_read, write_gray_at_read})
    );

    bcc_sync #(
        .WIDTH (16)
    ) u_sync_drops (
        .clk      (core_clk),
        .reset    (reset_core),
        .async_in (drop_gray),
        .sync_out (drop_gray_at_read)
    );

    // Handshake, read side
    always_ff @(posedge core_clk) begin
        if (reset_core) begin
            read_request     <= 1'b1;
            read_pending     <= 1'b1;
            read_acknowledge <= 1'b0;
        end else begin
            read_acknowledge <= write_request_at_read;
            if (write_acknowledge_at_read) begin
                read_request <= 1'b0;
            end
            if (!read_request && !write_acknowledge_at_read) begin
                read_pending <= 1'b0;
            end
        end
    end

    assign read_hold    = read_pending | write_request_at_read;
    assign vector_valid = ~read_hold & (read_gray != write_gray_at_read);
    assign vector_data  = storage[read_binary[2:0]];
    assign read_next    = read_binary + 4'd1;

    // Read pointer
    always_ff @(posedge core_clk) begin
        if (reset_core || read_hold) begin
            read_binary <= '0;
            read_gray   <= '0;
        end else if (pop) begin
            read_binary <= read_next;
            read_gray   <= read_next ^ (read_next >> 1);
        end
    end

    // Drop count in binary
    always_ff @(posedge core_clk) begin
        if (reset_core) begin
            drop_count <= '0;
        end else begin
            for (int i = 0; i < 16; i++) begin
                drop_count[i] <= ^(drop_gray_at_read >> i);
            end
        end
    end

endmodule
