// =============================================================================
// bcc_pause_edge.sv       Symbol control alone at the edge that ends a burst
// =============================================================================

// The symbol control unit of releases 5.0 and 3.0, driven at its own ports,
// at the edge E at which a pause ends an open counted symbol while a data
// symbol W waits, and at the edge of a FIFO restart (Interface
// Specification, sections 3.3 and 7.4). A counted symbol S of 20 vectors
// takes 18, W's delayed strobe finds R at 2 and waits, and the stream stops.
// A first pass with no further strobe finds E, where BOUNDARY_ERRORS rises.
// Each case then starts again from reset with the same stimulus and places
// the delayed strobe of a data symbol N at E - 1, E or E + 1:
//
//   behind   W of 3 vectors, N's delayed strobe at E: W opens at E, takes 3
//            vectors and N opens after them; BOUNDARY_ERRORS rises by 1
//   count    W of 8 vectors, N's delayed strobe at E - 1, E or E + 1:
//            BOUNDARY_ERRORS rises by exactly 2 from E - 1 to E + 1
//   clear    W of 8 vectors, N's delayed strobe and a BOUNDARY_ERRORS clear
//            both at E: the counter reads 2 after E
//   restart  W of 3 vectors, fifo_held rising and N's delayed strobe at one
//            edge: the restart closes S and drops W, N opens at once, and
//            BOUNDARY_ERRORS rises by 1

`timescale 1ns/1ps

module bcc_pause_edge;

    localparam int S_LENGTH = 20;
    localparam int S_TAKEN  = 18;
    localparam int N_LENGTH = 20;
    localparam int LIMIT    = 400;

    function automatic logic [31:0] data_word(int length);
        return {7'd0, 13'(length), 8'd0, 2'b00, 2'd1};
    endfunction

    // =========================================================================
    // Unit
    // =========================================================================

    logic         core_clk        = 1'b0;
    logic         reset_core      = 1'b1;
    logic         strobe_accepted = 1'b0;
    logic [31:0]  symbol_word     = '0;
    logic         vector_valid    = 1'b0;
    logic         fifo_held       = 1'b0;
    logic         boundary_clear  = 1'b0;

    logic         pop;
    logic         comb_valid;
    logic         comb_first;
    logic         delayed_strobe;
    logic         symbol_opening;
    logic [15:0]  boundary_errors;

    bcc_symbol_ctrl dut (
        .core_clk              (core_clk),
        .reset_core            (reset_core),
        .strobe_accepted       (strobe_accepted),
        .symbol_start          (1'b0),
        .symbol_word           (symbol_word),
        .sample_delay          (12'd0),
        .vector_valid          (vector_valid),
        .vector_data           ('0),
        .fifo_held             (fifo_held),
        .pop                   (pop),
        .comb_valid            (comb_valid),
        .comb_data             (),
        .comb_first            (comb_first),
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
        .symbol_opening        (symbol_opening),
        .discard_count         (),
        .boundary_errors       (boundary_errors),
        .discard_count_clear   (1'b0),
        .boundary_errors_clear (boundary_clear)
    );

    always #0.5 core_clk = ~core_clk;

    // Edge count, and what the unit saw just before each edge
    longint edge_index = 0;
    longint pop_edges [$];
    longint opening_edges [$];
    longint delayed_edges [$];

    always @(posedge core_clk) begin
        edge_index++;
        if (!reset_core) begin
            if (pop === 1'b1)            pop_edges.push_back(edge_index);
            if (symbol_opening === 1'b1) opening_edges.push_back(edge_index);
            if (delayed_strobe === 1'b1) delayed_edges.push_back(edge_index);
        end
    end

    // =========================================================================
    // Stimulus
    // =========================================================================

    string notes [$];
    int    failed_cases = 0;
    int    cases = 0;

    task automatic note(string text);
        notes.push_back(text);
    endtask

    // Inputs change at the falling edge, so an input set now is seen at
    // edge_index + 1
    task automatic step();
        @(negedge core_clk);
    endtask

    task automatic start();
        step();
        reset_core      = 1'b1;
        strobe_accepted = 1'b0;
        vector_valid    = 1'b0;
        fifo_held       = 1'b0;
        boundary_clear  = 1'b0;
        repeat (4) step();
        reset_core = 1'b0;
        repeat (4) step();
        pop_edges.delete();
        opening_edges.delete();
        delayed_edges.delete();
    endtask

    task automatic give_strobe(logic [31:0] word);
        strobe_accepted = 1'b1;
        symbol_word     = word;
        step();
        strobe_accepted = 1'b0;
    endtask

    // Edge at which a strobe given now is seen as a delayed strobe, measured
    // in the first pass
    longint strobe_lag;

    // S opens and takes S_TAKEN vectors, then W's strobe; returns the edge of
    // S's last pop
    task automatic burst(int w_length, output longint last_pop);
        int guard;
        give_strobe(data_word(S_LENGTH));
        guard = 0;
        while (opening_edges.size() == 0 && guard < LIMIT) begin step(); guard++; end
        vector_valid = 1'b1;
        guard = 0;
        while (pop_edges.size() < S_TAKEN && guard < LIMIT) begin
            step();
            guard++;
        end
        vector_valid = 1'b0;
        if (pop_edges.size() != S_TAKEN)
            note($sformatf("S took %0d vectors, %0d planned", pop_edges.size(), S_TAKEN));
        last_pop = pop_edges[$];
        repeat (6) step();
        give_strobe(data_word(w_length));
    endtask

    // Wait until the unit is about to sample edge target
    task automatic until_edge(longint target);
        while (edge_index < target - 1) step();
    endtask

    function automatic void close_case(string name);
        cases++;
        if (notes.size() > 0) begin
            failed_cases++;
            foreach (notes[i]) $display("%s: %s", name, notes[i]);
        end
        notes.delete();
    endfunction

    // =========================================================================
    // Sequence
    // =========================================================================

    initial begin : run
        longint      last_pop;
        longint      end_edge;
        longint      end_after;
        longint      strobe_given;
        logic [15:0] count_before;
        int          guard;
        int          opened;
        string       results;
        bit          case_ok [string];

        // First pass: the lag of a delayed strobe and the pause's end E
        start();
        strobe_given = edge_index + 1;
        give_strobe(data_word(S_LENGTH));
        repeat (12) step();
        strobe_lag = delayed_edges.size() > 0 ? delayed_edges[0] - strobe_given : -1;
        if (strobe_lag < 1) note("no delayed strobe in the first pass");

        start();
        burst(8, last_pop);
        count_before = boundary_errors;
        guard  = 0;
        while (boundary_errors === count_before && guard < LIMIT) begin step(); guard++; end
        end_edge  = edge_index;
        end_after = end_edge - last_pop;
        if (guard >= LIMIT) note("the pause did not end S");
        if (boundary_errors !== count_before + 16'd1)
            note($sformatf("the pause's end counted %0d", int'(boundary_errors - count_before)));
        $display("first pass: delayed strobe %0d edges after its strobe, E %0d edges after S's last pop",
                 strobe_lag, end_after);
        close_case("first pass");

        // behind: W of 3 opens at E, N after W's 3 vectors
        start();
        burst(3, last_pop);
        end_edge = last_pop + end_after;
        until_edge(end_edge - strobe_lag);
        count_before = boundary_errors;
        give_strobe(data_word(N_LENGTH));
        until_edge(end_edge + 2);
        if (boundary_errors !== count_before + 16'd1)
            note($sformatf("BOUNDARY_ERRORS rose by %0d at E, 1 expected", int'(boundary_errors - count_before)));
        if (delayed_edges[$] != end_edge)
            note($sformatf("N's delayed strobe at E%+0d, E planned", delayed_edges[$] - end_edge));
        opened = opening_edges.size();
        vector_valid = 1'b1;
        guard = 0;
        while (pop_edges.size() < S_TAKEN + 4 && guard < LIMIT) begin step(); guard++; end
        vector_valid = 1'b0;
        repeat (3) step();
        // Openings after S: W at E (seen one edge later), then N on the edge
        // after W's third vector
        if (opening_edges.size() - opened != 1 || opened < 2 || opening_edges[opened - 1] != end_edge + 1)
            note($sformatf("W did not open at E alone (%0d openings from E)", opening_edges.size() - opened + 1));
        else if (opening_edges[opened] != pop_edges[S_TAKEN + 2] + 1)
            note($sformatf("N opened %0d edges after W's third vector, 0 expected",
                           opening_edges[opened] - pop_edges[S_TAKEN + 2] - 1));
        close_case("behind");
        case_ok["behind"] = failed_cases == 0;

        // count: W of 8, N at E - 1, E and E + 1
        for (int k = -1; k <= 1; k++) begin
            int failed_before;
            failed_before = failed_cases;
            start();
            burst(8, last_pop);
            end_edge = last_pop + end_after;
            until_edge(end_edge + k - strobe_lag);
            give_strobe(data_word(N_LENGTH));
            until_edge(end_edge - 1);
            count_before = boundary_errors;
            until_edge(end_edge + 3);
            if (delayed_edges[$] != end_edge + k)
                note($sformatf("N's delayed strobe at E%+0d, E%+0d planned", delayed_edges[$] - end_edge, k));
            if (boundary_errors !== count_before + 16'd2)
                note($sformatf("N's delayed strobe at E%+0d: BOUNDARY_ERRORS rose by %0d from E - 2 to E + 2, 2 expected",
                               k, int'(boundary_errors - count_before)));
            close_case($sformatf("count at E%+0d", k));
            case_ok[$sformatf("count%0d", k)] = failed_cases == failed_before;
        end

        // clear: W of 8, N and the clear at E
        begin
            int failed_before;
            failed_before = failed_cases;
            start();
            burst(8, last_pop);
            end_edge = last_pop + end_after;
            until_edge(end_edge - strobe_lag);
            give_strobe(data_word(N_LENGTH));
            until_edge(end_edge);
            boundary_clear = 1'b1;
            step();
            boundary_clear = 1'b0;
            if (delayed_edges[$] != end_edge)
                note($sformatf("N's delayed strobe at E%+0d, E planned", delayed_edges[$] - end_edge));
            if (boundary_errors !== 16'd2)
                note($sformatf("BOUNDARY_ERRORS reads %0d after a clear at E, 2 expected", boundary_errors));
            close_case("clear");
            case_ok["clear"] = failed_cases == failed_before;
        end

        // restart: fifo_held rises at the edge of N's delayed strobe
        begin
            int failed_before;
            failed_before = failed_cases;
            start();
            burst(3, last_pop);
            end_edge = last_pop + 20;
            until_edge(end_edge - strobe_lag);
            give_strobe(data_word(N_LENGTH));
            until_edge(end_edge);
            count_before    = boundary_errors;
            fifo_held = 1'b1;
            opened    = opening_edges.size();
            repeat (3) step();
            fifo_held = 1'b0;
            repeat (3) step();
            if (delayed_edges[$] != end_edge)
                note($sformatf("N's delayed strobe at %0d edges from the restart, 0 planned",
                               delayed_edges[$] - end_edge));
            if (opening_edges.size() - opened != 1 || opening_edges[opened] != end_edge + 1)
                note($sformatf("%0d openings after the restart, N's at the restart expected",
                               opening_edges.size() - opened));
            if (boundary_errors !== count_before + 16'd1)
                note($sformatf("BOUNDARY_ERRORS rose by %0d at the restart, 1 expected",
                               int'(boundary_errors - count_before)));
            close_case("restart");
            case_ok["restart"] = failed_cases == failed_before;
        end

        results = $sformatf("behind %s, count %s, clear %s, restart %s",
                            case_ok["behind"] ? "PASS" : "FAIL",
                            (case_ok["count-1"] && case_ok["count0"] && case_ok["count1"]) ? "PASS" : "FAIL",
                            case_ok["clear"] ? "PASS" : "FAIL", case_ok["restart"] ? "PASS" : "FAIL");
        $display("CHECK pause-edge %s %0d/%0d cases failed: %s", failed_cases == 0 ? "PASS" : "FAIL",
                 failed_cases, cases, results);
        $finish;
    end

    initial begin : watchdog
        #100000;
        $display("CHECK pause-edge FAIL no result after 100 us");
        $finish;
    end

endmodule
