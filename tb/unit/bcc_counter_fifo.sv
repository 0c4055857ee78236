// =============================================================================
// bcc_counter_fifo.sv     FIFO_DROPS clears in the sample FIFO
// =============================================================================

module bcc_counter_fifo (
    input  logic core_clk,
    input  logic adc_clk,
    input  logic reset_core,
    input  logic reset_adc,
    output logic done,
    output int   errors
);

    localparam int     FIFO_DEPTH  = 8;
    localparam longint COPY_EDGES  = 4;
    localparam longint CLEAR_EDGES = 5;
    localparam int     DROP_LIMIT  = 70_000;

    // =========================================================================
    // Unit
    // =========================================================================

    logic         rx_valid   = 1'b0;
    logic [127:0] rx_data    = '0;
    logic         drop_clear = 1'b0;
    logic         vector_valid;
    logic [15:0]  fifo_drops;

    // Nothing is popped, so every vector after the first eight is dropped
    bcc_sample_fifo dut (
        .adc_clk      (adc_clk),
        .reset_adc    (reset_adc),
        .rx_valid     (rx_valid),
        .rx_data      (rx_data),
        .test_enable  (1'b0),
        .core_clk     (core_clk),
        .reset_core   (reset_core),
        .vector_valid (vector_valid),
        .vector_data  (),
        .pop          (1'b0),
        .drop_clear   (drop_clear),
        .fifo_drops   (fifo_drops)
    );

    // =========================================================================
    // Reference
    // =========================================================================

    // Each drop is kept as the number of core edges before its adc_clk edge.
    // The copy holds it from the fourth core edge after at the latest, and
    // a clear at the fifth edge after or later leaves it on the cleared side.
    longint      core_edges = 0;
    int          written = 0;
    longint      pending[$];
    logic [15:0] settled = '0;
    int          either = 0;
    string       drops_case = "counting";
    string       drops_label = "after reset";

    function automatic void bench_error(string message);
        errors++;
        if (errors <= 20)
            $error("sample FIFO bench: %s", message);
    endfunction

    function automatic logic [15:0] drops_since_clear();
        return settled + 16'(pending.size());
    endfunction

    always @(posedge adc_clk) begin : write_side
        if (reset_adc) begin
            written = 0;
        end else if (rx_valid) begin
            if (written < FIFO_DEPTH)
                written++;
            else
                pending.push_back(core_edges);
        end
    end

    always @(posedge core_clk) begin : read_side
        logic [15:0] offset;
        int          spread;
        if (!reset_core) begin
            offset = fifo_drops - settled;
            spread = either + pending.size();
            if ($isunknown(fifo_drops) || int'(offset) > spread) begin
                errors++;
                if (errors <= 20 && spread == 0)
                    $error("FIFO_DROPS %s: read 0x%04h, expected 0x%04h", drops_label, fifo_drops, settled);
                else if (errors <= 20)
                    $error("FIFO_DROPS %s: read 0x%04h, expected 0x%04h to 0x%04h", drops_label, fifo_drops,
                           settled, settled + 16'(spread));
                if (!$isunknown(fifo_drops)) begin
                    settled = fifo_drops;
                    either  = spread;
                    pending.delete();
                end
            end
        end

        core_edges++;
        if (reset_core) begin
            settled = '0;
            either  = 0;
            pending.delete();
        end else begin
            if (drop_clear) begin
                settled = '0;
                either  = 0;
                foreach (pending[index])
                    if (core_edges < pending[index] + CLEAR_EDGES)
                        either++;
                pending.delete();
            end
            while (pending.size() > 0 && core_edges >= pending[0] + COPY_EDGES) begin
                settled = settled + 16'd1;
                void'(pending.pop_front());
            end
        end
        drops_label = drops_case;
    end

    // =========================================================================
    // Stimulus
    // =========================================================================

    task automatic drop_until(logic [15:0] target);
        int cycles = 0;
        @(negedge adc_clk);
        rx_valid = 1'b1;
        while (drops_since_clear() != target && cycles < DROP_LIMIT) begin
            @(negedge adc_clk);
            cycles++;
        end
        rx_valid = 1'b0;
        if (drops_since_clear() != target)
            bench_error($sformatf("FIFO_DROPS stuck at 0x%04h on the way to 0x%04h", drops_since_clear(), target));
    endtask

    task automatic settle();
        repeat (8)
            @(negedge core_clk);
    endtask

    task automatic one_drop();
        @(negedge adc_clk);
        rx_valid = 1'b1;
        @(negedge adc_clk);
        rx_valid = 1'b0;
    endtask

    task automatic expect_drops(string label, logic [15:0] wanted);
        if (either != 0 || pending.size() != 0 || settled != wanted)
            bench_error($sformatf("%s: reference 0x%04h with %0d drops open", label, settled,
                                  either + pending.size()));
        if (fifo_drops !== wanted) begin
            errors++;
            if (errors <= 20)
                $error("FIFO_DROPS %s: read 0x%04h, expected 0x%04h", label, fifo_drops, wanted);
        end
    endtask

    // No drop within five core edges of the clear, or one drop after it
    task automatic clear_edge(bit drop_after, string label, logic [15:0] wanted);
        logic [15:0] read_before;
        settle();
        expect_drops("before the clear", 16'hFFFF);
        read_before = fifo_drops;
        drops_case  = label;
        drop_clear  = 1'b1;
        @(negedge core_clk);
        drop_clear  = 1'b0;
        if (drop_after)
            one_drop();
        settle();
        expect_drops(label, wanted);
        $display("NOTE  FIFO_DROPS %s: reads 0x%04h, then 0x%04h", label, read_before, fifo_drops);
        drops_case  = "counting";
    endtask

    task automatic wrap_edge(string label);
        logic [15:0] read_before;
        settle();
        expect_drops("before the wrap", 16'hFFFF);
        read_before = fifo_drops;
        drops_case  = label;
        one_drop();
        settle();
        expect_drops(label, 16'h0000);
        $display("NOTE  FIFO_DROPS %s: reads 0x%04h, then 0x%04h", label, read_before, fifo_drops);
        drops_case  = "counting";
    endtask

    // Drops go on through the clear, so some fall in its window
    task automatic clear_in_stream(string label);
        logic [15:0] read_before;
        bit          streaming = 1'b1;
        fork
            begin
                @(negedge adc_clk);
                rx_valid = 1'b1;
                while (streaming)
                    @(negedge adc_clk);
                rx_valid = 1'b0;
            end
            begin
                while (drops_since_clear() != 16'hFFFF)
                    @(negedge core_clk);
                read_before = fifo_drops;
                drops_case  = label;
                drop_clear  = 1'b1;
                @(negedge core_clk);
                drop_clear  = 1'b0;
                repeat (40)
                    @(negedge core_clk);
                streaming = 1'b0;
            end
        join
        settle();
        $display("NOTE  FIFO_DROPS %s: reads 0x%04h, then 0x%04h, %0d drops after the clear and %0d in its window",
                 label, read_before, fifo_drops, settled, either);
        drops_case = "counting";
    endtask

    // =========================================================================
    // Sequence
    // =========================================================================

    initial begin : run
        done   = 1'b0;
        errors = 0;

        // Both resets and the handshake behind them
        @(negedge core_clk);
        while (reset_core || reset_adc)
            @(negedge core_clk);
        repeat (300)
            @(negedge core_clk);
        if (fifo_drops !== 16'h0000)
            bench_error($sformatf("FIFO_DROPS reads 0x%04h after reset", fifo_drops));

        drop_until(16'hFFFF);
        if (vector_valid !== 1'b1)
            bench_error("no vector held after the writes");
        clear_edge(1'b0, "clear at 0xFFFF, no drop in its window", 16'h0000);
        drop_until(16'hFFFF);
        clear_edge(1'b1, "clear at 0xFFFF, one drop after its edge", 16'h0001);
        drop_until(16'hFFFF);
        wrap_edge("wrap from 0xFFFF, no clear");
        clear_in_stream("clear near 0xFFFF, drops through its window");

        repeat (10)
            @(negedge core_clk);
        done = 1'b1;
    end

endmodule
