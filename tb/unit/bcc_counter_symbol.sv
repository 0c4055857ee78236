// =============================================================================
// bcc_counter_symbol.sv   FIFO_DISCARDS and BOUNDARY_ERRORS clears in symbol control
// =============================================================================

module bcc_counter_symbol (
    input  logic core_clk,
    input  logic reset_core,
    output logic done,
    output int   errors
);

    // Downlink words, whose vectors are all discarded
    localparam logic [31:0] WORD_UNCOUNTED = 32'h0000_0000;
    localparam logic [31:0] WORD_TWO       = 32'h0000_2000;

    localparam longint HOLD_CYCLES    = 8;
    localparam longint STROBE_SPACING = 6;
    localparam int     DISCARD_LIMIT  = 70_000;
    localparam int     STROBE_LIMIT   = 70_000;

    // =========================================================================
    // Unit
    // =========================================================================

    logic         strobe_accepted = 1'b0;
    logic [31:0]  symbol_word     = WORD_UNCOUNTED;
    logic [11:0]  sample_delay    = '0;
    logic         vector_valid    = 1'b0;
    logic [127:0] vector_data     = '0;
    logic         discard_clear   = 1'b0;
    logic         boundary_clear  = 1'b0;

    logic         pop;
    logic         delayed_strobe;
    logic [15:0]  discard_count;
    logic [15:0]  boundary_errors;

    bcc_symbol_ctrl dut (
        .core_clk              (core_clk),
        .reset_core            (reset_core),
        .strobe_accepted       (strobe_accepted),
        .symbol_start          (1'b0),
        .symbol_word           (symbol_word),
        .sample_delay          (sample_delay),
        .vector_valid          (vector_valid),
        .vector_data           (vector_data),
        .pop                   (pop),
        .comb_valid            (),
        .comb_data             (),
        .comb_first            (),
        .comb_ready            (1'b1),
        .enabled_comb          (1'b1),
        .need_comb_symbols     (),
        .meas_valid            (),
        .meas_data             (),
        .sweep_open            (),
        .sweep_beam            (),
        .sweep_close           (),
        .enabled_meas          (1'b1),
        .need_meas_symbols     (),
        .delayed_strobe        (delayed_strobe),
        .symbol_opening        (),
        .discard_count         (discard_count),
        .boundary_errors       (boundary_errors),
        .discard_count_clear   (discard_clear),
        .boundary_errors_clear (boundary_clear)
    );

    // =========================================================================
    // Reference
    // =========================================================================

    // Edges are counted where the unit samples its inputs. strobe_accepted
    // is high in the cycle after the edge that took the strobe, so the
    // delayed strobe is sampled SAMPLE_DELAY + 4 edges after strobe_accepted.
    longint      edge_index = 0;
    longint      last_strobe = -100;
    bit          strobe_waiting = 1'b0;
    longint      strobe_due = 0;
    bit          symbol_open = 1'b0;
    bit          symbol_counted = 1'b0;
    int          symbol_left = 0;
    bit          holding = 1'b0;
    longint      hold_start = 0;

    logic [15:0] discards_expected = '0;
    logic [15:0] boundary_expected = '0;
    int          discard_events = 0;
    int          boundary_events = 0;
    string       discards_case = "counting";
    string       boundary_case = "counting";
    string       discards_label = "after reset";
    string       boundary_label = "after reset";

    function automatic logic [15:0] checked(string counter, string label, logic [15:0] seen,
                                            logic [15:0] expected);
        if (seen !== expected) begin
            errors++;
            if (errors <= 20)
                $error("%s %s: read 0x%04h, expected 0x%04h", counter, label, seen, expected);
            // Carry on from the value read, so that each later case is judged alone
            if (!$isunknown(seen))
                return seen;
        end
        return expected;
    endfunction

    function automatic void bench_error(string message);
        errors++;
        if (errors <= 20)
            $error("symbol control bench: %s", message);
    endfunction

    always @(posedge core_clk) begin : reference
        bit delayed_now;
        bit replaced;
        bit timed_out;
        if (reset_core) begin
            edge_index        = 0;
            last_strobe       = -100;
            strobe_waiting    = 1'b0;
            symbol_open       = 1'b0;
            holding           = 1'b0;
            discards_expected = '0;
            boundary_expected = '0;
        end else begin
            discards_expected = checked("FIFO_DISCARDS", discards_label, discard_count, discards_expected);
            boundary_expected = checked("BOUNDARY_ERRORS", boundary_label, boundary_errors, boundary_expected);
            edge_index++;

            // Delayed strobe and replacement
            delayed_now = strobe_waiting && edge_index == strobe_due;
            if (delayed_strobe !== delayed_now)
                bench_error($sformatf("delayed_strobe is %b at edge %0d, expected %b", delayed_strobe,
                                      edge_index, delayed_now));
            replaced = strobe_accepted && strobe_waiting && edge_index < strobe_due;
            if (strobe_accepted && edge_index - last_strobe < STROBE_SPACING)
                bench_error("strobes closer than the sequencer allows");

            // Pops, every one a discard
            if (pop) begin
                if (!vector_valid)
                    bench_error($sformatf("pop without a vector at edge %0d", edge_index));
                if (holding)
                    bench_error($sformatf("pop at edge %0d while the read side waits", edge_index));
                if (symbol_open && symbol_counted) begin
                    symbol_left--;
                    if (symbol_left == 0) begin
                        symbol_open = 1'b0;
                        holding     = 1'b1;
                        hold_start  = edge_index;
                    end
                end
            end

            // Read-side time-out
            timed_out = holding && !delayed_now && edge_index == hold_start + HOLD_CYCLES;
            if (timed_out)
                holding = 1'b0;

            // Opening, only where the rules open at once without an error
            if (delayed_now) begin
                if (symbol_open && symbol_counted)
                    bench_error("delayed strobe into a counted symbol, outside this bench");
                if (symbol_word[1:0] == 2'd1 || symbol_word[1:0] == 2'd2)
                    bench_error("data or sweep symbol, outside this bench");
                strobe_waiting = 1'b0;
                holding        = 1'b0;
                symbol_open    = 1'b1;
                symbol_left    = int'(symbol_word[24:12]);
                symbol_counted = symbol_left != 0;
            end
            if (strobe_accepted) begin
                strobe_waiting = 1'b1;
                strobe_due     = edge_index + longint'(sample_delay) + 4;
                last_strobe    = edge_index;
            end

            // Counts, each cleared to the number of its events at this edge
            discard_events  = int'(pop);
            boundary_events = int'(replaced) + int'(timed_out);
            if (discard_clear)
                discards_expected = 16'(discard_events);
            else
                discards_expected = discards_expected + 16'(discard_events);
            if (boundary_clear)
                boundary_expected = 16'(boundary_events);
            else
                boundary_expected = boundary_expected + 16'(boundary_events);
            discards_label = discards_case;
            boundary_label = boundary_case;
        end
    end

    // =========================================================================
    // FIFO_DISCARDS stimulus
    // =========================================================================

    task automatic discard_until(logic [15:0] target);
        int cycles = 0;
        vector_valid = 1'b1;
        while (discards_expected != target && cycles < DISCARD_LIMIT) begin
            @(negedge core_clk);
            cycles++;
        end
        vector_valid = 1'b0;
        if (discards_expected != target)
            bench_error($sformatf("FIFO_DISCARDS stuck at 0x%04h on the way to 0x%04h", discards_expected, target));
    endtask

    task automatic discard_edge(bit with_event, bit with_clear, string label, logic [15:0] wanted);
        logic [15:0] start_value;
        logic [15:0] read_before;
        start_value   = discards_expected;
        read_before   = discard_count;
        discards_case = label;
        vector_valid  = with_event;
        discard_clear = with_clear;
        @(negedge core_clk);
        vector_valid  = 1'b0;
        discard_clear = 1'b0;
        discards_case = "counting";
        if (discard_events != int'(with_event) || discards_expected != wanted)
            bench_error($sformatf("%s: %0d discards at the edge, reference 0x%04h", label, discard_events,
                                  discards_expected));
        if (start_value != 16'hFFFF)
            bench_error($sformatf("%s: starts from 0x%04h", label, start_value));
        $display("NOTE  FIFO_DISCARDS %s: reads 0x%04h, then 0x%04h", label, read_before, discard_count);
        @(negedge core_clk);
    endtask

    // =========================================================================
    // BOUNDARY_ERRORS stimulus
    // =========================================================================

    task automatic give_strobe(logic [31:0] word);
        strobe_accepted = 1'b1;
        symbol_word     = word;
        @(negedge core_clk);
        strobe_accepted = 1'b0;
    endtask

    // Each strobe replaces the one before, whose delayed strobe is far off
    task automatic replace_until(logic [15:0] target);
        int strobes = 0;
        sample_delay = 12'd4095;
        while (boundary_expected != target && strobes < STROBE_LIMIT) begin
            give_strobe(WORD_UNCOUNTED);
            repeat (5)
                @(negedge core_clk);
            strobes++;
        end
        if (boundary_expected != target)
            bench_error($sformatf("BOUNDARY_ERRORS stuck at 0x%04h on the way to 0x%04h", boundary_expected,
                                  target));
    endtask

    task automatic boundary_edge(bit with_event, bit with_clear, string label, logic [15:0] wanted);
        logic [15:0] start_value;
        logic [15:0] read_before;
        start_value     = boundary_expected;
        read_before     = boundary_errors;
        boundary_case   = label;
        strobe_accepted = with_event;
        boundary_clear  = with_clear;
        @(negedge core_clk);
        strobe_accepted = 1'b0;
        boundary_clear  = 1'b0;
        boundary_case   = "counting";
        if (boundary_events != int'(with_event) || boundary_expected != wanted)
            bench_error($sformatf("%s: %0d events at the edge, reference 0x%04h", label, boundary_events,
                                  boundary_expected));
        if (start_value != 16'hFFFF)
            bench_error($sformatf("%s: starts from 0x%04h", label, start_value));
        $display("NOTE  BOUNDARY_ERRORS %s: reads 0x%04h, then 0x%04h", label, read_before, boundary_errors);
        repeat (5)
            @(negedge core_clk);
    endtask

    // A strobe replaces a waiting one at the edge where the read side times out
    task automatic two_event_edge(bit with_clear, string label);
        int          cycles;
        logic [15:0] start_value;
        logic [15:0] read_before;
        logic [15:0] wanted;

        // Let the last delayed strobe open an uncounted symbol
        vector_valid = 1'b0;
        cycles = 0;
        while (strobe_waiting && cycles < 5000) begin
            @(negedge core_clk);
            cycles++;
        end
        repeat (2)
            @(negedge core_clk);

        // Counted symbol of two vectors
        sample_delay = '0;
        give_strobe(WORD_TWO);
        repeat (7)
            @(negedge core_clk);
        if (!symbol_open || !symbol_counted)
            bench_error("the two-vector symbol did not open");

        // A strobe that waits past the time-out
        sample_delay = 12'd200;
        give_strobe(WORD_UNCOUNTED);
        repeat (2)
            @(negedge core_clk);

        // Two vectors, then the read side waits
        vector_valid = 1'b1;
        cycles = 0;
        while (!holding && cycles < 100) begin
            @(negedge core_clk);
            cycles++;
        end
        if (!holding)
            bench_error("the two-vector symbol did not close");
        while (edge_index < hold_start + HOLD_CYCLES - 1)
            @(negedge core_clk);

        start_value     = boundary_expected;
        read_before     = boundary_errors;
        wanted          = with_clear ? 16'h0002 : start_value + 16'h0002;
        boundary_case   = label;
        strobe_accepted = 1'b1;
        boundary_clear  = with_clear;
        @(negedge core_clk);
        strobe_accepted = 1'b0;
        boundary_clear  = 1'b0;
        boundary_case   = "counting";
        if (boundary_events != 2 || boundary_expected != wanted)
            bench_error($sformatf("%s: %0d events at the edge, reference 0x%04h", label, boundary_events,
                                  boundary_expected));
        if (with_clear && start_value != 16'hFFFF)
            bench_error($sformatf("%s: starts from 0x%04h", label, start_value));
        $display("NOTE  BOUNDARY_ERRORS %s: reads 0x%04h, then 0x%04h", label, read_before, boundary_errors);

        // Discards go on after the time-out
        repeat (20)
            @(negedge core_clk);
        vector_valid = 1'b0;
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

        fork
            begin
                discard_until(16'hFFFF);
                discard_edge(1'b0, 1'b1, "clear at 0xFFFF, no event at its edge", 16'h0000);
                discard_until(16'hFFFF);
                discard_edge(1'b1, 1'b1, "clear at 0xFFFF, one event at its edge", 16'h0001);
                discard_until(16'hFFFF);
                discard_edge(1'b1, 1'b0, "wrap from 0xFFFF, no clear", 16'h0000);
            end
            begin
                replace_until(16'hFFFF);
                boundary_edge(1'b0, 1'b1, "clear at 0xFFFF, no event at its edge", 16'h0000);
                replace_until(16'hFFFF);
                boundary_edge(1'b1, 1'b1, "clear at 0xFFFF, one event at its edge", 16'h0001);
                replace_until(16'hFFFF);
                boundary_edge(1'b1, 1'b0, "wrap from 0xFFFF, no clear", 16'h0000);
            end
        join

        replace_until(16'hFFFF);
        two_event_edge(1'b1, "clear at 0xFFFF, replacing strobe and time-out at its edge");
        two_event_edge(1'b0, "replacing strobe and time-out at one edge, no clear");

        repeat (10)
            @(negedge core_clk);
        done = 1'b1;
    end

endmodule
