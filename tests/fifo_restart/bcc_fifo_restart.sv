// =============================================================================
// bcc_fifo_restart.sv     Sample FIFO restart with skewed synchronizer bits
// =============================================================================

`timescale 1ns/1fs

module bcc_fifo_restart;

    import bcc_sync_skew_pkg::*;

    // -------------------------------------------------------------------------
    // Trial plan, in adc_clk edges from the start of a trial
    // -------------------------------------------------------------------------

    localparam int START_RESET  = 6;
    localparam int FIRST_VECTOR = 30;
    localparam int RESET_EDGE   = 60;
    localparam int PULSE        = 4;
    localparam int QUIET_START  = RESET_EDGE + 36;
    localparam int QUIET_COUNT  = 12;
    localparam int STREAM_COUNT = 50;
    localparam int RESTART_BY   = RESET_EDGE + 40;
    localparam int SETTLED      = 4;
    localparam int TRIAL_EDGES  = RESET_EDGE + 70;
    localparam int MOST_G       = 15;
    localparam int HELD_DROPS   = 2;

    localparam int KIND_ADC    = 0;
    localparam int KIND_CORE   = 1;
    localparam int MODE_QUIET  = 0;
    localparam int MODE_STREAM = 1;
    localparam int MODE_HELD   = 2;

    real core_period = 0.941176;
    real adc_period  = 2.034505;
    int  phase_count = 8;
    int  hold_bound;

    // -------------------------------------------------------------------------
    // Unit under test
    // -------------------------------------------------------------------------

    logic         core_clk   = 1'b0;
    logic         adc_clk    = 1'b0;
    logic         reset_core = 1'b1;
    logic         reset_adc  = 1'b1;
    logic         rx_valid   = 1'b0;
    logic [127:0] rx_data    = '0;

    logic         vector_valid;
    logic [127:0] vector_data;
    logic [15:0]  fifo_drops;
    logic         pop;

    assign pop = vector_valid;

    bcc_sample_fifo u_fifo (
        .adc_clk      (adc_clk),
        .reset_adc    (reset_adc),
        .rx_valid     (rx_valid),
        .rx_data      (rx_data),
        .test_enable  (1'b0),
        .core_clk     (core_clk),
        .reset_core   (reset_core),
        .vector_valid (vector_valid),
        .vector_data  (vector_data),
        .pop          (pop),
        .drop_clear   (1'b0),
        .fifo_drops   (fifo_drops)
    );

    // -------------------------------------------------------------------------
    // Trial state
    // -------------------------------------------------------------------------

    int          trial      = 0;
    int          g_count    = 0;
    int          kind       = KIND_ADC;
    int          mode       = MODE_QUIET;
    real         phase      = 0.0;
    realtime     reset_time = 0.0;
    longint      adc_edge   = -1;
    longint      core_edge  = -1;
    longint      core_reset_edge;
    longint      release_edge;
    longint      back_edge;

    longint      last_popped;
    int          preamble_popped;
    longint      first_after;
    longint      after_count;
    longint      after_last;
    bit          after_gap;
    logic [15:0] drops_before;
    logic [15:0] drops_running;
    logic [15:0] drops_end;
    string       pop_fault;
    string       pop_log;
    string       drops_fault;

    function automatic bit offered(longint index);
        if (index >= FIRST_VECTOR && index < FIRST_VECTOR + g_count) return 1'b1;
        if (mode == MODE_HELD && index >= START_RESET && index < START_RESET + HELD_DROPS) return 1'b1;
        if (mode != MODE_STREAM) return index >= QUIET_START && index < QUIET_START + QUIET_COUNT;
        return index >= RESET_EDGE && index < RESET_EDGE + STREAM_COUNT;
    endfunction

    function automatic logic [127:0] vector_word(longint index);
        return {32'(trial), 32'(index), ~32'(trial), ~32'(index)};
    endfunction

    function automatic bit adc_in_reset(longint index);
        if (index < START_RESET) return 1'b1;
        return kind == KIND_ADC && index >= RESET_EDGE && index < RESET_EDGE + PULSE;
    endfunction

    function automatic bit core_in_reset(longint index);
        if (index < START_RESET) return 1'b1;
        return kind == KIND_CORE && index >= core_reset_edge && index < core_reset_edge + PULSE;
    endfunction

    // -------------------------------------------------------------------------
    // Write side stimulus
    // -------------------------------------------------------------------------

    always @(posedge adc_clk) begin
        adc_edge++;
        rx_valid  <= offered(adc_edge + 1);
        rx_data   <= offered(adc_edge + 1) ? vector_word(adc_edge + 1) : '0;
        reset_adc <= adc_in_reset(adc_edge + 1);
    end

    // -------------------------------------------------------------------------
    // Consumer and scoreboard
    // -------------------------------------------------------------------------

    always @(posedge core_clk) begin
        core_edge++;

        if (!reset_core && vector_valid !== 1'b0) begin
            if (vector_valid !== 1'b1) begin
                if (pop_fault == "")
                    pop_fault = $sformatf("vector_valid is %b at core edge %0d", vector_valid, core_edge);
            end else begin
                check_pop(vector_data);
            end
        end

        if ($realtime < reset_time) drops_before = fifo_drops;
        drops_end  = fifo_drops;
        reset_core <= core_in_reset(core_edge + 1);

        // Hold after the core reset
        if (mode == MODE_HELD && core_edge >= release_edge) begin
            if (back_edge < 0 && fifo_drops === 16'(HELD_DROPS)) begin
                back_edge = core_edge;
            end else if (fifo_drops !== (back_edge < 0 ? 16'd0 : 16'(HELD_DROPS)) && drops_fault == "") begin
                drops_fault = $sformatf("fifo_drops reads %0d at core edge %0d, expected 0 in the hold and %0d after it",
                                        fifo_drops, core_edge, HELD_DROPS);
            end
        end
    end

    task automatic check_pop(logic [127:0] data);
        longint index;
        string  fault;

        index = longint'(data[95:64]);
        fault = "";
        if ($isunknown(data) || data[63:0] !== ~data[127:64])
            fault = $sformatf("popped %h, which was never written", data);
        else if (data[127:96] != 32'(trial))
            fault = $sformatf("popped the vector of adc edge %0d of trial %0d, written before the last restart",
                              index, data[127:96]);
        else if (!offered(index))
            fault = $sformatf("popped a vector of adc edge %0d, where none was offered", index);
        else if (adc_in_reset(index))
            fault = $sformatf("popped the vector offered at adc edge %0d, while reset_adc was high", index);
        else if (index <= last_popped)
            fault = $sformatf("popped the vector of adc edge %0d after that of edge %0d, so a stale one",
                              index, last_popped);

        pop_log = {pop_log, $sformatf(" %0d@%0d", index, core_edge)};
        if (fault != "") begin
            if (pop_fault == "") pop_fault = $sformatf("core edge %0d: %s", core_edge, fault);
            return;
        end

        last_popped = index;
        if (index < RESET_EDGE) begin
            preamble_popped++;
        end else begin
            if (first_after < 0) first_after = index;
            else if (index != after_last + 1) after_gap = 1'b1;
            after_last = index;
            after_count++;
        end

        // Every drop before the restart has crossed by now
        if (first_after >= 0 && index == first_after + SETTLED) drops_running = fifo_drops;
    endtask

    // -------------------------------------------------------------------------
    // One trial
    // -------------------------------------------------------------------------

    // Both sides are reset, G vectors pass, and one side's reset pulses after
    // the FIFO has drained. The clocks restart with every trial, so that the
    // trials of one sweep point differ in G alone.
    task automatic run_trial(int g, int reset_kind, int vector_mode, real clock_phase);
        real    reset_at;
        longint core_edges;

        trial++;
        g_count         = g;
        kind            = reset_kind;
        mode            = vector_mode;
        phase           = clock_phase;
        adc_edge        = -1;
        core_edge       = -1;
        last_popped     = -1;
        preamble_popped = 0;
        first_after     = -1;
        after_count     = 0;
        after_last      = -1;
        after_gap       = 1'b0;
        drops_before    = 'x;
        drops_running   = 'x;
        drops_end       = 'x;
        pop_fault       = "";
        pop_log         = "";
        drops_fault     = "";
        back_edge       = -1;

        reset_at        = phase + RESET_EDGE * adc_period;
        core_reset_edge = longint'($ceil(reset_at / core_period - 0.5));
        release_edge    = core_reset_edge + PULSE;
        reset_time      = $realtime + reset_at;
        core_edges      = longint'($ceil((phase + TRIAL_EDGES * adc_period) / core_period));

        reset_adc  = 1'b1;
        reset_core = 1'b1;
        rx_valid   = 1'b0;
        rx_data    = '0;

        fork
            repeat (core_edges) begin
                #(core_period / 2.0) core_clk = 1'b1;
                #(core_period / 2.0) core_clk = 1'b0;
            end
            begin
                #(phase);
                repeat (TRIAL_EDGES) begin
                    adc_clk = 1'b1;
                    #(adc_period / 2.0) adc_clk = 1'b0;
                    #(adc_period / 2.0);
                end
            end
        join
        #(adc_period);
    endtask

    // -------------------------------------------------------------------------
    // Verdict of one trial
    // -------------------------------------------------------------------------

    function automatic string judge();
        longint expected;

        if (pop_fault != "") return pop_fault;
        if ($isunknown(drops_before) || $isunknown(drops_end))
            return $sformatf("fifo_drops is unknown (%h before the reset, %h at the end)", drops_before, drops_end);
        if (preamble_popped != g_count)
            return $sformatf("%0d of the %0d vectors before the reset were popped", preamble_popped, g_count);
        if (mode == MODE_HELD) return judge_held();
        if (drops_before != 0)
            return $sformatf("fifo_drops reads %0d before the reset, though the FIFO never fills", drops_before);

        // No vector near the reset
        if (mode == MODE_QUIET) begin
            if (after_count != QUIET_COUNT || first_after != QUIET_START || after_gap)
                return $sformatf("%0d of the %0d vectors offered after the restart were popped",
                                 after_count, QUIET_COUNT);
            if (drops_end != 0)
                return $sformatf("fifo_drops reads %0d, with no vector offered during the reset or hold",
                                 drops_end);
            return "";
        end

        // Vectors through the reset
        if (first_after < 0 || first_after > RESTART_BY)
            return $sformatf("no vector offered up to adc edge %0d is popped after the reset", RESTART_BY);
        if (after_gap || after_last != RESET_EDGE + STREAM_COUNT - 1)
            return $sformatf("vectors are lost after the restart, which popped from adc edge %0d", first_after);
        if (drops_running !== drops_end)
            return $sformatf("fifo_drops goes from %0d to %0d after the restart, though the FIFO never fills",
                             drops_running, drops_end);

        // After an adc reset the write side resumes after the read side, so
        // every vector offered out of reset and not popped was a held drop
        if (kind == KIND_ADC) begin
            expected = first_after - (RESET_EDGE + PULSE);
            if (expected < 0) expected = 0;
            if (drops_end != expected)
                return $sformatf("fifo_drops reads %0d, expected %0d held drops (adc edges %0d to %0d)",
                                 drops_end, expected, RESET_EDGE + PULSE, first_after - 1);
        end else if (drops_end > first_after - RESET_EDGE) begin
            return $sformatf("fifo_drops reads %0d, more than the %0d vectors offered before the restart",
                             drops_end, first_after - RESET_EDGE);
        end
        return "";
    endfunction

    // Drops from the start, then a core reset with no vector until after the
    // handshake, so that a read side held until the next write is seen
    function automatic string judge_held();
        if (drops_fault != "") return drops_fault;
        if (back_edge < 0)
            return $sformatf({"fifo_drops never reads the %0d drops after reset_core falls at core edge %0d, ",
                              "so the read side stays held past the handshake bound of %0d core edges"},
                             HELD_DROPS, release_edge, hold_bound);
        if (back_edge > release_edge + hold_bound)
            return $sformatf({"fifo_drops reads the %0d drops from core edge %0d, %0d edges after reset_core falls, ",
                              "so the read side stays held past the handshake bound of %0d core edges"},
                             HELD_DROPS, back_edge, back_edge - release_edge, hold_bound);
        if (drops_before != HELD_DROPS)
            return $sformatf("fifo_drops reads %0d before the reset, expected the %0d samples offered in the first hold",
                             drops_before, HELD_DROPS);
        if (after_count != QUIET_COUNT || first_after != QUIET_START || after_gap)
            return $sformatf("%0d of the %0d vectors offered after the restart were popped", after_count, QUIET_COUNT);
        if (drops_end != HELD_DROPS)
            return $sformatf("fifo_drops reads %0d at the end, expected the %0d drops of the first hold",
                             drops_end, HELD_DROPS);
        return "";
    endfunction

    // -------------------------------------------------------------------------
    // Cases of late bits
    // -------------------------------------------------------------------------

    localparam int MOST_CASES = 512;

    int          case_count = 0;
    string       case_names [MOST_CASES];
    logic [63:0] case_late  [MOST_CASES][MOST];

    function automatic string bit_name(int slot, int b);
        return $sformatf("%s[%0d]", names[slot], b);
    endfunction

    function automatic bit same_clock(int a, int b);
        return periods[a] > 0.99 * periods[b] && periods[a] < 1.01 * periods[b];
    endfunction

    task automatic add_case(string name, logic [63:0] late_bits [MOST]);
        if (case_count == MOST_CASES) return;
        case_names[case_count] = name;
        for (int s = 0; s < MOST; s++) case_late[case_count][s] = late_bits[s];
        case_count++;
    endtask

    task automatic build_cases();
        logic [63:0] bits [MOST];

        foreach (bits[s]) bits[s] = '0;
        add_case("all bits together", bits);

        // Every bit late alone
        for (int s = 0; s < count; s++) begin
            for (int b = 0; b < widths[s] && b < 64; b++) begin
                foreach (bits[t]) bits[t] = '0;
                bits[s][b] = 1'b1;
                add_case({bit_name(s, b), " late"}, bits);
            end
        end

        // Neighbouring bits late, on the handshake buses
        for (int s = 0; s < count; s++) begin
            if (widths[s] > 8) continue;
            for (int b = 0; b + 1 < widths[s]; b++) begin
                foreach (bits[t]) bits[t] = '0;
                bits[s][b]     = 1'b1;
                bits[s][b + 1] = 1'b1;
                add_case({bit_name(s, b), " and ", bit_name(s, b + 1), " late"}, bits);
            end
        end

        // One bit early, every other bit into the same clock late
        for (int s = 0; s < count; s++) begin
            if (widths[s] > 8) continue;
            for (int b = 0; b < widths[s]; b++) begin
                foreach (bits[t]) bits[t] = '0;
                for (int t = 0; t < count; t++)
                    if (same_clock(s, t)) bits[t] = widths[t] >= 64 ? '1 : (64'd1 << widths[t]) - 1;
                bits[s][b] = 1'b0;
                add_case({bit_name(s, b), " early"}, bits);
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Sweep
    // -------------------------------------------------------------------------

    int    trials          = 0;
    int    failed_trials   = 0;
    int    failed_cases    = 0;
    int    sanity_failures = 0;
    int    idle_cases      = 0;
    int    case_trials     = 0;
    int    longest_hold    = -1;
    string idle_names      = "";
    bit    shown [2]       = '{1'b0, 1'b0};
    bit    verbose         = 1'b0;

    // First adc edge spread over one core period
    function automatic real phase_at(int p);
        return (real'(p) + 0.5) / real'(phase_count) * core_period;
    endfunction

    function automatic string kind_name(int k);
        return k == KIND_ADC ? "reset_adc" : "reset_core";
    endfunction

    function automatic string mode_name(int m);
        case (m)
            MODE_QUIET:  return "no vectors during the reset";
            MODE_STREAM: return "vectors on every adc edge from the reset";
            default:     return "drops in the first hold, no vectors during the reset";
        endcase
    endfunction

    function automatic int last_mode(int k);
        return k == KIND_CORE ? MODE_HELD : MODE_STREAM;
    endfunction

    function automatic longint late_total();
        longint total = 0;
        for (int s = 0; s < count; s++) total += late_taken[s];
        return total;
    endfunction

    task automatic show_detail(int c, string fault);
        $display("FIRST FAILURE on %s, case: %s", kind_name(kind), case_names[c]);
        $display("  trial %0d, G = %0d, %s pulse of %0d cycles, %s, core %0.6f ns, adc phase %0.3f ns",
                 trial, g_count, kind_name(kind), PULSE, mode_name(mode), core_period, phase);
        $display("  reset from adc edge %0d (reset_adc) or core edge %0d (reset_core)", RESET_EDGE, core_reset_edge);
        $display("  fault: %s", fault);
        $display("  fifo_drops %0d before the reset, %0d at the end, first vector after the reset from adc edge %0d",
                 drops_before, drops_end, first_after);
        $display("  pops (adc edge of the vector @ core edge):%s", pop_log);
    endtask

    initial begin
        string  fault;
        longint reference_hold;
        longint late_before;
        longint late_seen;
        int     case_failures;

        if ($value$plusargs("core=%f", core_period)) ;
        if ($value$plusargs("phases=%d", phase_count)) ;
        if (phase_count < 1) phase_count = 1;
        verbose = $test$plusargs("verbose");

        // Handshake bound after a core reset
        // The four steps (acknowledge up, request down, acknowledge down,
        // read side out) each take at most four periods of the receiving
        // clock, since the synchronizer output follows from the second edge
        // after a change, or the third where a bit resolves late, and the
        // register that answers takes one more. fifo_drops is sampled one
        // core edge later, so the bound from the first core edge with
        // reset_core low is 9 + floor(8 adc / core): 26 core edges at
        // 941.176 ps and 29 at 813.802 ps.
        hold_bound = 9 + int'($floor(8.0 * adc_period / core_period + 1.0e-6));
        for (int k = KIND_ADC; k <= KIND_CORE; k++)
            case_trials += (last_mode(k) + 1) * phase_count * (MOST_G + 1);

        // Synchronizers found, clocks measured on a first trial
        run_trial(0, KIND_ADC, MODE_QUIET, phase_at(0));
        if (count == 0 || count > MOST) begin
            $display("CHECK fifo-restart FAIL - %0d bcc_sync instances in the FIFO, 1 to %0d expected", count, MOST);
            $finish;
        end
        for (int s = 0; s < count; s++)
            $display("SYNC %0d: %s, %0d bits, receiving period %0.3f ns", s, names[s], widths[s], periods[s]);
        build_cases();
        $display("SWEEP %0d cases x (2 resets x 2 vector modes, and reset_core after held drops) x %0d phases x G 0 to %0d",
                 case_count, phase_count, MOST_G);
        $display("  core %0.6f ns, handshake bound %0d core edges", core_period, hold_bound);

        late_seen = 0;
        for (int c = 0; c < case_count; c++) begin
            for (int s = 0; s < count; s++) late[s] = case_late[c][s];
            late_before   = late_total();
            case_failures = 0;

            for (int k = KIND_ADC; k <= KIND_CORE; k++) begin
                for (int m = MODE_QUIET; m <= last_mode(k); m++) begin
                    for (int p = 0; p < phase_count; p++) begin
                        for (int g = 0; g <= MOST_G; g++) begin
                            run_trial(g, k, m, phase_at(p));
                            trials++;
                            fault = judge();
                            if (m == MODE_HELD && back_edge >= 0 && back_edge - release_edge > longest_hold)
                                longest_hold = back_edge - release_edge;

                            // Held drops end where the restart begins, so the
                            // first dropped edge is where the write side saw
                            // the read request. It must not move with G, and
                            // one edge earlier is a false full.
                            if (g == 0) begin
                                reference_hold = first_after - drops_end;
                            end else if (fault == "" && k == KIND_CORE && m == MODE_STREAM &&
                                         first_after - drops_end != reference_hold) begin
                                fault = $sformatf({"fifo_drops reads %0d with the first vector after the restart ",
                                                   "from adc edge %0d, so drops start at adc edge %0d, ",
                                                   "against %0d with G = 0"},
                                                  drops_end, first_after, first_after - drops_end, reference_hold);
                            end

                            if (fault != "") begin
                                failed_trials++;
                                case_failures++;
                                if (c == 0) sanity_failures++;
                                if (verbose)
                                    $display("FAIL %s: G = %0d, %s, %s, phase %0.3f ns: %s", case_names[c], g,
                                             kind_name(k), mode_name(m), phase_at(p), fault);
                                if (!shown[k]) begin
                                    show_detail(c, fault);
                                    shown[k] = 1'b1;
                                end
                            end
                        end
                    end
                end
            end

            if (case_failures != 0) begin
                failed_cases++;
                $display("CASE %s: %0d of %0d trials fail", case_names[c], case_failures, case_trials);
            end
            if (c != 0) begin
                late_seen += late_total() - late_before;
                if (late_total() == late_before) begin
                    idle_cases++;
                    idle_names = {idle_names, " ", case_names[c]};
                end
            end
        end

        if (idle_cases != 0)
            $display("IDLE %0d cases whose bits never changed near a receiving edge:%s", idle_cases, idle_names);

        $display("HOLD fifo_drops back after reset_core within %0d core edges at most, bound %0d",
                 longest_hold, hold_bound);

        if (sanity_failures == 0)
            $display("SANITY fifo-restart PASS - all bits together: %0d trials pass", case_trials);
        else
            $display("SANITY fifo-restart FAIL - all bits together: %0d trials fail", sanity_failures);

        if (late_seen == 0)
            $display("CHECK fifo-restart FAIL - no bit was ever resolved late");
        else if (failed_trials == 0)
            $display("CHECK fifo-restart PASS - %0d trials over %0d cases of late or early bits, core %0.6f ns",
                     trials, case_count, core_period);
        else
            $display("CHECK fifo-restart FAIL - %0d of %0d trials in %0d of %0d cases, core %0.6f ns",
                     failed_trials, trials, failed_cases, case_count, core_period);
        $finish;
    end

endmodule
