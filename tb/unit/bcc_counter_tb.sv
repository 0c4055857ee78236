// =============================================================================
// bcc_counter_tb.sv       Counter clears and wraps at unit ports
// =============================================================================

module bcc_counter_tb;

    // Longest run is the BOUNDARY_ERRORS sequence, about 1.5 ms of core_clk
    localparam real WATCHDOG_NS = 4_000_000.0;

    // =========================================================================
    // Clocks and resets
    // =========================================================================

    logic core_clk   = 1'b0;
    logic adc_clk    = 1'b0;
    logic reset_core = 1'b1;
    logic reset_adc  = 1'b1;

    localparam real CORE_PERIOD_NS = 0.942;
    localparam real ADC_PERIOD_NS  = 2.036;

    real core_period = CORE_PERIOD_NS;

    // The core half period is the odd number of picoseconds nearest to half
    // of +period_ns. Every adc_clk edge falls on an even picosecond (0.314 ns
    // plus multiples of 1.018 ns), so no adc_clk edge meets a core_clk
    // rising edge.
    initial begin : core_clock
        real    period_ns;
        longint half_ps;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = CORE_PERIOD_NS;
        half_ps     = 2 * longint'((period_ns * 500.0 - 1.0) / 2.0) + 1;
        core_period = real'(2 * half_ps) / 1000.0;
        $display("NOTE  core period %0.3f ns for %0.6f ns, adc period %0.3f ns", core_period, period_ns,
                 ADC_PERIOD_NS);

        // The sample FIFO steps its drop count at most once in two core cycles
        if (half_ps < 1 || 2.0 * core_period > ADC_PERIOD_NS)
            $fatal(1, "UNIT BENCH FAIL core period %0.3f ns is not within half the adc period", core_period);

        forever
            #(real'(half_ps) / 1000.0) core_clk = ~core_clk;
    end

    initial begin : adc_clock
        #0.314;
        forever
            #(ADC_PERIOD_NS / 2.0) adc_clk = ~adc_clk;
    end

    initial begin : resets
        repeat (10)
            @(negedge core_clk);
        reset_core = 1'b0;
    end

    initial begin : adc_reset
        repeat (10)
            @(negedge adc_clk);
        reset_adc = 1'b0;
    end

    // =========================================================================
    // Units
    // =========================================================================

    logic symbol_done;
    logic sequencer_done;
    logic search_done;
    logic fifo_done;
    int   symbol_errors;
    int   sequencer_errors;
    int   search_errors;
    int   fifo_errors;

    bcc_counter_symbol u_symbol (
        .core_clk   (core_clk),
        .reset_core (reset_core),
        .done       (symbol_done),
        .errors     (symbol_errors)
    );

    bcc_counter_sequencer u_sequencer (
        .core_clk   (core_clk),
        .reset_core (reset_core),
        .done       (sequencer_done),
        .errors     (sequencer_errors)
    );

    bcc_counter_search u_search (
        .core_clk   (core_clk),
        .reset_core (reset_core),
        .done       (search_done),
        .errors     (search_errors)
    );

    bcc_counter_fifo u_fifo (
        .core_clk   (core_clk),
        .adc_clk    (adc_clk),
        .reset_core (reset_core),
        .reset_adc  (reset_adc),
        .done       (fifo_done),
        .errors     (fifo_errors)
    );

    // =========================================================================
    // Result
    // =========================================================================

    initial begin : result
        int total;
        @(negedge core_clk);
        while (!(symbol_done && sequencer_done && search_done && fifo_done))
            @(negedge core_clk);
        total = symbol_errors + sequencer_errors + search_errors + fifo_errors;
        if (total != 0)
            $fatal(1, "UNIT BENCH FAIL %0d errors", total);
        $display("UNIT BENCH PASS 5 counters cleared at 0xFFFF and wrapped, core period %0.3f ns, %0.1f us",
                 core_period, $realtime / 1000.0);
        $finish;
    end

    initial begin : watchdog
        #(WATCHDOG_NS);
        $fatal(1, "UNIT BENCH FAIL watchdog at %0t: symbol %b, sequencer %b, search %b, FIFO %b done",
               $realtime, symbol_done, sequencer_done, search_done, fifo_done);
    end

endmodule
