// =============================================================================
// bcc_late_strobe.sv      Late delayed strobe against the read-side wait
// =============================================================================

`timescale 1ns/1fs

module bcc_late_strobe;

    localparam logic [1:0] TYPE_DATA = 2'd1;
    localparam int         LENGTH    = 10;
    localparam int         DELAY     = 16;

    real core_period = 0.813802;
    real adc_period  = 2.034505;
    real adc_phase   = 0.3;
    int  late_limit  = 8;

    logic         core_clk = 1'b0;
    logic         adc_clk  = 1'b0;
    logic         reset_core = 1'b1;
    logic         reset_adc  = 1'b1;
    logic         rx_valid   = 1'b0;
    logic [127:0] rx_data    = '0;
    logic         strobe_accepted = 1'b0;
    logic [31:0]  symbol_word = '0;

    logic         vector_valid;
    logic [127:0] vector_data;
    logic         pop;
    logic [15:0]  fifo_drops;
    logic [15:0]  discard_count;
    logic [15:0]  boundary_errors;
    logic         comb_valid;
    logic         comb_first;
    logic [127:0] comb_data;
    logic         meas_valid;
    logic [127:0] meas_data;
    logic         sweep_open;
    logic [7:0]   sweep_beam;
    logic         sweep_close;
    logic         need_comb_symbols;
    logic         need_meas_symbols;
    logic         delayed_strobe;
    logic         symbol_opening;

    longint core_edge = -1;
    longint adc_edge  = -1;
    longint burst_start;

    // Clocks
    initial begin
        if ($value$plusargs("core=%f", core_period)) ;
        if ($value$plusargs("late=%d", late_limit)) ;
        forever #(core_period / 2.0) core_clk = ~core_clk;
    end

    initial begin
        #(adc_phase) adc_clk = 1'b1;
        forever #(adc_period / 2.0) adc_clk = ~adc_clk;
    end

    always @(posedge core_clk) core_edge++;

    // Samples of both symbols, one on every adc edge of the burst
    always @(posedge adc_clk) begin
        adc_edge++;
        rx_valid <= (adc_edge + 1 >= burst_start) && (adc_edge + 1 < burst_start + 2 * LENGTH);
        rx_data  <= 128'(adc_edge + 1);
    end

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

    bcc_symbol_ctrl u_symbols (
        .core_clk              (core_clk),
        .reset_core            (reset_core),
        .strobe_accepted       (strobe_accepted),
        .symbol_start          (1'b0),
        .symbol_word           (symbol_word),
        .sample_delay          (12'(DELAY)),
        .vector_valid          (vector_valid),
        .vector_data           (vector_data),
        .pop                   (pop),
        .comb_valid            (comb_valid),
        .comb_data             (comb_data),
        .comb_first            (comb_first),
        .comb_ready            (1'b1),
        .enabled_comb          (1'b1),
        .need_comb_symbols     (need_comb_symbols),
        .meas_valid            (meas_valid),
        .meas_data             (meas_data),
        .sweep_open            (sweep_open),
        .sweep_beam            (sweep_beam),
        .sweep_close           (sweep_close),
        .enabled_meas          (1'b1),
        .need_meas_symbols     (need_meas_symbols),
        .delayed_strobe        (delayed_strobe),
        .symbol_opening        (symbol_opening),
        .discard_count         (discard_count),
        .boundary_errors       (boundary_errors),
        .discard_count_clear   (1'b0),
        .boundary_errors_clear (1'b0)
    );

    function automatic real adc_time(longint edge_index);
        return adc_phase + real'(edge_index) * adc_period;
    endfunction

    // First core edge after a time, edge m being at (m + 0.5) core periods
    function automatic longint core_edge_after(real t);
        return longint'($ceil(t / core_period - 0.5 + 1.0e-6));
    endfunction

    task automatic strobe_at(longint clock_edge, logic [31:0] word);
        while (core_edge < clock_edge) @(posedge core_clk);
        strobe_accepted <= 1'b1;
        symbol_word     <= word;
        @(posedge core_clk);
        strobe_accepted <= 1'b0;
    endtask

    // One burst of a counted symbol and an uncounted one after it, whose
    // delayed strobe comes late cycles after the core edge that follows
    // the write of its first vector
    task automatic trial(int skew, int late, output bit failed, output int step);
        longint first_next;
        longint open_edge;

        reset_core  = 1'b1;
        reset_adc   = 1'b1;
        burst_start = 1 << 30;
        repeat (6) @(posedge adc_clk);
        @(posedge adc_clk) reset_adc <= 1'b0;
        @(posedge core_clk) reset_core <= 1'b0;
        repeat (40) @(posedge core_clk);

        burst_start = adc_edge + 30 + skew;
        first_next  = core_edge_after(adc_time(burst_start + LENGTH));
        step        = int'(first_next - core_edge_after(adc_time(burst_start + LENGTH - 1)));
        open_edge   = first_next + late;

        strobe_at(core_edge_after(adc_time(burst_start)) - 6 - DELAY - 4,
                  {7'd0, 13'(LENGTH), 8'd0, 2'b00, TYPE_DATA});
        strobe_at(open_edge - DELAY - 4, {7'd0, 13'd0, 8'd0, 2'b00, TYPE_DATA});
        while (adc_edge < burst_start + 2 * LENGTH + 4) @(posedge adc_clk);
        repeat (40) @(posedge core_clk);

        failed = (boundary_errors != 0) || (discard_count != 0);
        $display("trial core %0.6f ns skew %0d step %0d late %0d: BOUNDARY_ERRORS %0d FIFO_DISCARDS %0d%s",
                 core_period, skew, step, late, boundary_errors, discard_count,
                 failed ? ", vectors lost" : "");
        if (late > late_limit) failed = 0;
    endtask

    initial begin
        int  failures;
        bit  failed;
        int  step;
        failures = 0;
        for (int skew = 0; skew < 8; skew++) begin
            for (int late = 0; late <= late_limit; late++) begin
                trial(skew, late, failed, step);
                if (failed) failures++;
            end
        end
        if (failures == 0)
            $display("CHECK late-strobe PASS - every delayed strobe up to %0d cycles late opens its symbol",
                     late_limit);
        else
            $display("CHECK late-strobe FAIL - %0d trials up to %0d cycles late lose vectors",
                     failures, late_limit);
        $finish;
    end

endmodule
