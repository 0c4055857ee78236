// =============================================================================
// bcc_counter_sequencer.sv  STROBES_IGNORED clears in the sequencer
// =============================================================================

module bcc_counter_sequencer (
    input  logic core_clk,
    input  logic reset_core,
    output logic done,
    output int   errors
);

    localparam longint BLOCKED_EDGES = 5;
    localparam int     STROBE_LIMIT  = 90_000;

    // =========================================================================
    // Unit
    // =========================================================================

    logic         sym_strobe    = 1'b0;
    logic         ignored_clear = 1'b0;
    logic         cw_valid;
    logic [15:0]  strobes_ignored;

    bcc_sequencer dut (
        .core_clk              (core_clk),
        .clk_seq               (core_clk),
        .reset_core            (reset_core),
        .scan_en               (1'b0),
        .enabled_seq           (1'b1),
        .need_seq              (),
        .sym_strobe            (sym_strobe),
        .cw_valid              (cw_valid),
        .cw_data               (),
        .ser_status            (16'd0),
        .ser_status_last       (),
        .ser_status_sticky     (),
        .ser_sticky_clear      (1'b0),
        .sched_len             (9'd0),
        .sym_count_load        (1'b0),
        .sym_count_value       (8'd0),
        .sym_count_next        (),
        .sym_count_pending     (),
        .beams_write           (1'b0),
        .beams_value           (32'd0),
        .winner_install        (1'b0),
        .winner_beam_a         (8'd0),
        .winner_beam_b         (8'd0),
        .installed_beams       (),
        .strobe_accepted       (),
        .strobe_window         (),
        .symbol_start          (),
        .symbol_word           (),
        .strobes_ignored       (strobes_ignored),
        .strobes_ignored_clear (ignored_clear),
        .table_request         (1'b0),
        .table_write           (1'b0),
        .table_macro           (3'd0),
        .table_address         (8'd0),
        .table_write_data      (128'd0),
        .table_grant           (),
        .table_read_data       ()
    );

    // =========================================================================
    // Reference
    // =========================================================================

    longint      edge_index = 0;
    longint      last_accepted = -100;
    logic [5:0]  accepted_history = '0;
    logic [15:0] ignored_expected = '0;
    int          ignored_events = 0;
    string       ignored_case = "counting";
    string       ignored_label = "after reset";

    function automatic void bench_error(string message);
        errors++;
        if (errors <= 20)
            $error("sequencer bench: %s", message);
    endfunction

    always @(posedge core_clk) begin : reference
        bit accepted;
        if (reset_core) begin
            edge_index       = 0;
            last_accepted    = -100;
            accepted_history = '0;
            ignored_expected = '0;
        end else begin
            if (strobes_ignored !== ignored_expected) begin
                errors++;
                if (errors <= 20)
                    $error("STROBES_IGNORED %s: read 0x%04h, expected 0x%04h", ignored_label, strobes_ignored,
                           ignored_expected);
                if (!$isunknown(strobes_ignored))
                    ignored_expected = strobes_ignored;
            end

            // The codeword of a strobe taken at edge n is valid after edge n + 5
            if (cw_valid !== accepted_history[5])
                bench_error($sformatf("cw_valid is %b at edge %0d, expected %b", cw_valid, edge_index + 1,
                                      accepted_history[5]));
            edge_index++;

            accepted       = sym_strobe && edge_index - last_accepted > BLOCKED_EDGES;
            ignored_events = int'(sym_strobe && !accepted);
            if (accepted)
                last_accepted = edge_index;
            accepted_history = {accepted_history[4:0], accepted};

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

    // A strobe in every cycle: one taken, five ignored
    task automatic strobe_until(logic [15:0] target);
        int cycles = 0;
        sym_strobe = 1'b1;
        while (ignored_expected != target && cycles < STROBE_LIMIT) begin
            @(negedge core_clk);
            cycles++;
        end
        sym_strobe = 1'b0;
        if (ignored_expected != target)
            bench_error($sformatf("STROBES_IGNORED stuck at 0x%04h on the way to 0x%04h", ignored_expected, target));
    endtask

    task automatic strobe_edge(bit with_event, bit with_clear, string label, logic [15:0] wanted);
        logic [15:0] read_before;

        // An event needs the next edge within five edges of a taken strobe
        if (with_event && edge_index + 1 - last_accepted > BLOCKED_EDGES) begin
            sym_strobe = 1'b1;
            @(negedge core_clk);
        end
        if (ignored_expected != 16'hFFFF)
            bench_error($sformatf("%s: starts from 0x%04h", label, ignored_expected));

        read_before   = strobes_ignored;
        ignored_case  = label;
        sym_strobe    = with_event;
        ignored_clear = with_clear;
        @(negedge core_clk);
        sym_strobe    = 1'b0;
        ignored_clear = 1'b0;
        ignored_case  = "counting";
        if (ignored_events != int'(with_event) || ignored_expected != wanted)
            bench_error($sformatf("%s: %0d events at the edge, reference 0x%04h", label, ignored_events,
                                  ignored_expected));
        $display("NOTE  STROBES_IGNORED %s: reads 0x%04h, then 0x%04h", label, read_before, strobes_ignored);
        repeat (8)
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

        strobe_until(16'hFFFF);
        strobe_edge(1'b0, 1'b1, "clear at 0xFFFF, no event at its edge", 16'h0000);
        strobe_until(16'hFFFF);
        strobe_edge(1'b1, 1'b1, "clear at 0xFFFF, one event at its edge", 16'h0001);
        strobe_until(16'hFFFF);
        strobe_edge(1'b1, 1'b0, "wrap from 0xFFFF, no clear", 16'h0000);

        repeat (10)
            @(negedge core_clk);
        done = 1'b1;
    end

endmodule
