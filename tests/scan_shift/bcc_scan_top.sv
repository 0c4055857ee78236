// =============================================================================
// bcc_scan_top.sv         Scan shift through every chain of the netlist
// =============================================================================

`timescale 1ns/1ps

module bcc_scan_top;

    localparam int CHAINS = 10;
    localparam int MARGIN = 64;

    // Shift clock of 100 MHz
    localparam realtime HALF_PERIOD = 5.0;

    logic              scan_clk   = 1'b0;
    logic              rst_core_n = 1'b0;
    logic              rst_cfg_n  = 1'b0;
    logic              rst_adc_n  = 1'b0;
    logic [CHAINS-1:0] scan_in    = '0;
    logic [CHAINS-1:0] scan_out;

    always #HALF_PERIOD scan_clk = ~scan_clk;

    // The outputs are left open, only scan_out is watched
    bcc dut (
        .core_clk      (scan_clk),
        .cfg_clk       (scan_clk),
        .adc_clk       (scan_clk),
        .rst_core_n    (rst_core_n),
        .rst_cfg_n     (rst_cfg_n),
        .rst_adc_n     (rst_adc_n),
        .rx_valid      (1'b0),
        .rx_data       ('0),
        .sym_strobe    (1'b0),
        .cw_valid      (),
        .cw_data       (),
        .ser_status    ('0),
        .layer_valid   (),
        .layer_index   (),
        .layer_first   (),
        .layer_i       (),
        .layer_q       (),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (),
        .s_axi_awaddr  ('0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (),
        .s_axi_wdata   ('0),
        .s_axi_wstrb   ('0),
        .s_axi_bvalid  (),
        .s_axi_bready  (1'b0),
        .s_axi_bresp   (),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (),
        .s_axi_araddr  ('0),
        .s_axi_rvalid  (),
        .s_axi_rready  (1'b0),
        .s_axi_rdata   (),
        .s_axi_rresp   (),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // -------------------------------------------------------------------------
    // Expected lengths
    // -------------------------------------------------------------------------

    int min_length [CHAINS];
    int max_length [CHAINS];
    int scan_flops;
    int cycles;
    int failures;

    function automatic int plusarg(string name);
        int value;
        if (!$value$plusargs({name, "=%d"}, value)) begin
            $error("CHECK scan-shift FAIL plusarg +%s missing", name);
            $finish;
        end
        return value;
    endfunction

    // -------------------------------------------------------------------------
    // Stimulus and capture
    // -------------------------------------------------------------------------

    // Bit t of a chain's stream is driven after the t-th falling edge, and
    // the output is sampled just before it, so that a chain of L flops shows
    // bit t at sample t + L
    logic [CHAINS-1:0] sent     [$];
    logic [CHAINS-1:0] received [$];

    initial begin
        int longest;

        scan_flops = plusarg("scan_flops");
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            min_length[chain] = plusarg($sformatf("chain%0d_min", chain));
            max_length[chain] = plusarg($sformatf("chain%0d_max", chain));
            if (max_length[chain] > longest) longest = max_length[chain];
        end
        cycles = 3 * longest + MARGIN;

        void'($urandom(32'h5ca1_ab1e));
        for (int step = 0; step < cycles; step++) begin
            @(negedge scan_clk);
            received.push_back(scan_out);
            scan_in = CHAINS'($urandom);
            sent.push_back(scan_in);

            // Every reset is synchronous, so the pins reach only D inputs,
            // which shift ignores, and a short pulse is enough
            if (step == 4) begin
                rst_core_n = 1'b1;
                rst_cfg_n  = 1'b1;
                rst_adc_n  = 1'b1;
            end
        end
        @(negedge scan_clk);
        received.push_back(scan_out);

        check_chains();
        $finish;
    end

    // -------------------------------------------------------------------------
    // Length, polarity and agreement per chain
    // -------------------------------------------------------------------------

    // A lag follows the input when every sample from the lag on equals the
    // input delayed by it, in one polarity. A wrong lag fails within a few
    // samples of random data.
    function automatic bit follows(int chain, int lag, output bit inverted);
        logic first;

        first = received[lag][chain];
        if ($isunknown(first)) return 0;
        inverted = first ^ sent[0][chain];
        for (int sample = lag; sample < received.size(); sample++) begin
            if (received[sample][chain] !== (sent[sample - lag][chain] ^ inverted)) return 0;
        end
        return 1;
    endfunction

    function automatic string unknown_summary(int chain);
        int known_from;
        int unknown_after;

        known_from = -1;
        unknown_after = 0;
        foreach (received[sample]) begin
            if ($isunknown(received[sample][chain])) begin
                if (known_from >= 0) unknown_after++;
            end else if (known_from < 0) begin
                known_from = sample;
            end
        end
        if (known_from < 0) return "output never known";
        return $sformatf("output known from sample %0d, X in %0d samples after", known_from, unknown_after);
    endfunction

    task automatic check_chains();
        int total;
        int longest_lag;

        total = 0;
        failures = 0;
        longest_lag = (received.size() - 1) / 3;

        for (int chain = 0; chain < CHAINS; chain++) begin
            int length;
            bit inverted;
            string fault;

            length = -1;
            for (int lag = 1; lag <= longest_lag && length < 0; lag++) begin
                if (follows(chain, lag, inverted)) length = lag;
            end

            fault = "";
            if (length < 0)
                fault = $sformatf("does not shift, no lag up to %0d follows scan_in, %s",
                                  longest_lag, unknown_summary(chain));
            else if (length < min_length[chain] || length > max_length[chain])
                fault = $sformatf("length outside %0d..%0d", min_length[chain], max_length[chain]);
            else if (inverted != length[0])
                fault = "polarity does not match the length";

            if (length > 0) total += length;
            if (fault == "") begin
                $display("chain %0d: %4d flops, %s, %0d cycles bit-exact",
                         chain, length, inverted ? "inverted" : "true",
                         received.size() - length);
            end else begin
                failures++;
                if (length < 0)
                    $display("chain %0d: %s", chain, fault);
                else
                    $display("chain %0d: %4d flops, %s, %s",
                             chain, length, inverted ? "inverted" : "true", fault);
            end
        end

        if (failures == 0 && total != scan_flops) begin
            failures++;
            $display("chains hold %0d flops, the netlist has %0d scan flops", total, scan_flops);
        end

        if (failures == 0)
            $display("CHECK scan-shift PASS %0d chains, %0d flops, %0d cycles", CHAINS, total, cycles);
        else
            $error("CHECK scan-shift FAIL %0d/%0d chains, %0d of %0d scan flops found",
                   failures, CHAINS, total, scan_flops);
    endtask

    // -------------------------------------------------------------------------
    // Watchdog
    // -------------------------------------------------------------------------

    initial begin
        #1ms;
        $error("CHECK scan-shift FAIL watchdog, no result after 1 ms");
        $finish;
    end

endmodule
