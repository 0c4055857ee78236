// =============================================================================
// bcc_counter_search.sv   SEARCH_IGNORED clears in the search
// =============================================================================

module bcc_counter_search (
    input  logic core_clk,
    input  logic reset_core,
    output logic done,
    output int   errors
);

    localparam logic [31:0] WORD_SEARCH   = 32'h0000_0004;
    localparam int          REQUEST_LIMIT = 140_000;

    // =========================================================================
    // Unit
    // =========================================================================

    logic         strobe_accepted = 1'b0;
    logic         strobe_window   = 1'b0;
    logic         symbol_start    = 1'b0;
    logic [31:0]  symbol_word     = '0;
    logic         request_write   = 1'b0;
    logic         ignored_clear   = 1'b0;
    logic [31:0]  status;
    logic [15:0]  ignored_count;

    // No delayed strobe ever comes, so the search waits for it and stays busy
    bcc_search dut (
        .core_clk            (core_clk),
        .clk_search          (core_clk),
        .reset_core          (reset_core),
        .enabled_search      (1'b1),
        .need_search         (),
        .strobe_accepted     (strobe_accepted),
        .strobe_window       (strobe_window),
        .symbol_start        (symbol_start),
        .symbol_word         (symbol_word),
        .request_write       (request_write),
        .delayed_strobe      (1'b0),
        .symbol_opening      (1'b0),
        .entry_write_pending (1'b0),
        .swept               (256'd0),
        .leak_weight         (8'd16),
        .search_read         (),
        .search_address      (),
        .search_grant        (1'b0),
        .search_data         (512'd0),
        .winner_install      (),
        .winner_beam_a       (),
        .winner_beam_b       (),
        .winner_weights      (),
        .winner_waiting      (),
        .status              (status),
        .search_cycles       (),
        .ignored_count       (ignored_count),
        .ignored_count_clear (ignored_clear)
    );

    // =========================================================================
    // Reference
    // =========================================================================

    bit          search_running = 1'b0;
    logic [15:0] ignored_expected = '0;
    int          ignored_events = 0;
    string       ignored_case = "counting";
    string       ignored_label = "after reset";

    function automatic void bench_error(string message);
        errors++;
        if (errors <= 20)
            $error("search bench: %s", message);
    endfunction

    always @(posedge core_clk) begin : reference
        if (reset_core) begin
            ignored_expected = '0;
        end else begin
            if (ignored_count !== ignored_expected) begin
                errors++;
                if (errors <= 20)
                    $error("SEARCH_IGNORED %s: read 0x%04h, expected 0x%04h", ignored_label, ignored_count,
                           ignored_expected);
                if (!$isunknown(ignored_count))
                    ignored_expected = ignored_count;
            end

            // SEARCH_STATUS bit 0 tells that the search runs
            if (request_write && !(search_running && status[0] === 1'b1))
                bench_error("request while no search runs, outside this bench");
            ignored_events = int'(request_write && search_running);

            if (ignored_clear)
                ignored_expected = 16'(ignored_events);
            else
                ignored_expected = ignored_expected + 16'(ignored_events);
            ignored_label = ignored_case;
        end
    end

    // =========================================================================
    // Stimulus
    // =========================================================================

    // The sequencer's view of one strobe with the search bit
    task automatic start_search();
        strobe_accepted = 1'b1;
        strobe_window   = 1'b1;
        @(negedge core_clk);
        strobe_accepted = 1'b0;
        symbol_word     = WORD_SEARCH;
        @(negedge core_clk);
        symbol_start    = 1'b1;
        @(negedge core_clk);
        symbol_start    = 1'b0;
        repeat (4)
            @(negedge core_clk);
        strobe_window   = 1'b0;
        repeat (10)
            @(negedge core_clk);
        if (status[0] !== 1'b1)
            bench_error("no search runs after a strobe with the search bit");
        search_running = 1'b1;
    endtask

    // A request every other cycle
    task automatic request_until(logic [15:0] target);
        int requests = 0;
        while (ignored_expected != target && requests < REQUEST_LIMIT) begin
            request_write = 1'b1;
            @(negedge core_clk);
            request_write = 1'b0;
            @(negedge core_clk);
            requests++;
        end
        if (ignored_expected != target)
            bench_error($sformatf("SEARCH_IGNORED stuck at 0x%04h on the way to 0x%04h", ignored_expected, target));
    endtask

    task automatic request_edge(bit with_event, bit with_clear, string label, logic [15:0] wanted);
        logic [15:0] read_before;
        if (ignored_expected != 16'hFFFF)
            bench_error($sformatf("%s: starts from 0x%04h", label, ignored_expected));
        read_before   = ignored_count;
        ignored_case  = label;
        request_write = with_event;
        ignored_clear = with_clear;
        @(negedge core_clk);
        request_write = 1'b0;
        ignored_clear = 1'b0;
        ignored_case  = "counting";
        if (ignored_events != int'(with_event) || ignored_expected != wanted)
            bench_error($sformatf("%s: %0d events at the edge, reference 0x%04h", label, ignored_events,
                                  ignored_expected));
        $display("NOTE  SEARCH_IGNORED %s: reads 0x%04h, then 0x%04h", label, read_before, ignored_count);
        @(negedge core_clk);
    endtask

    // =========================================================================
    // Sequence
    // =========================================================================

    initial begin : run
        done   = 1'b0;
        errors = 0;
        @(negedge core_clk);
        while (reset_core)
            @(negedge core_clk);
        repeat (4)
            @(negedge core_clk);

        start_search();
        request_until(16'hFFFF);
        request_edge(1'b0, 1'b1, "clear at 0xFFFF, no event at its edge", 16'h0000);
        request_until(16'hFFFF);
        request_edge(1'b1, 1'b1, "clear at 0xFFFF, one event at its edge", 16'h0001);
        request_until(16'hFFFF);
        request_edge(1'b1, 1'b0, "wrap from 0xFFFF, no clear", 16'h0000);
        if (status[0] !== 1'b1)
            bench_error("the search ended without a delayed strobe");

        repeat (10)
            @(negedge core_clk);
        done = 1'b1;
    end

endmodule
