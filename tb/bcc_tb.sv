// =============================================================================
// bcc_tb.sv               Self-checking top-level testbench of bcc
// =============================================================================

module bcc_tb;

    import bcc_model_pkg::*;
    import bcc_bench_pkg::*;
    import bcc_bench_tests_pkg::*;

    // =========================================================================
    // Run settings
    // =========================================================================

    string  test_name;
    int     seed;
    real    core_period;
    real    watchdog_us;
    bit     clocks_started = 1'b0;

    // =========================================================================
    // Ports of the design
    // =========================================================================

    logic          core_clk;
    logic          cfg_clk;
    logic          adc_clk;
    wire           rst_core_n;
    wire           rst_cfg_n;
    wire           rst_adc_n;
    logic          rx_valid;
    logic [127:0]  rx_data;
    logic          sym_strobe;
    logic          cw_valid;
    logic [511:0]  cw_data;
    wire  [15:0]   ser_status;
    logic          layer_valid;
    logic          layer_index;
    logic          layer_first;
    logic [15:0]   layer_i;
    logic [15:0]   layer_q;
    logic          s_axi_awvalid;
    logic          s_axi_awready;
    logic [15:0]   s_axi_awaddr;
    logic          s_axi_wvalid;
    logic          s_axi_wready;
    logic [31:0]   s_axi_wdata;
    logic [3:0]    s_axi_wstrb;
    logic          s_axi_bvalid;
    logic          s_axi_bready;
    logic [1:0]    s_axi_bresp;
    logic          s_axi_arvalid;
    logic          s_axi_arready;
    logic [15:0]   s_axi_araddr;
    logic          s_axi_rvalid;
    logic          s_axi_rready;
    logic [31:0]   s_axi_rdata;
    logic [1:0]    s_axi_rresp;
    logic          scan_en;
    logic [9:0]    scan_in;
    logic [9:0]    scan_out;

    bcc dut (
        .core_clk      (core_clk),
        .cfg_clk       (cfg_clk),
        .adc_clk       (adc_clk),
        .rst_core_n    (rst_core_n),
        .rst_cfg_n     (rst_cfg_n),
        .rst_adc_n     (rst_adc_n),
        .rx_valid      (rx_valid),
        .rx_data       (rx_data),
        .sym_strobe    (sym_strobe),
        .cw_valid      (cw_valid),
        .cw_data       (cw_data),
        .ser_status    (ser_status),
        .layer_valid   (layer_valid),
        .layer_index   (layer_index),
        .layer_first   (layer_first),
        .layer_i       (layer_i),
        .layer_q       (layer_q),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // =========================================================================
    // Bench state
    // =========================================================================

    bcc_bench_tests env;
    bcc_bench_if    pins ();
    bit             bench_armed = 1'b0;
    bit             layer_half = 1'b0;
    layer_seen_t    layer_partial;
    longint         cycle = 0;
    longint         adc_edge = 0;
    int             core_reset_edges = 0;

    assign rst_core_n = pins.rst_core_n;
    assign rst_cfg_n  = pins.rst_cfg_n;
    assign rst_adc_n  = pins.rst_adc_n;
    assign ser_status = pins.ser_status;

    function automatic void fail(string message);
        env.fail(message);
    endfunction

    // =========================================================================
    // Clocks
    // =========================================================================

    // cfg_clk toggles on every core rising edge, so its rising edges align
    initial begin : core_clock
        cycle    = 0;
        core_clk = 0;
        cfg_clk  = 0;
        wait (clocks_started);
        forever begin
            #(env.core_time(cycle + 1) - $realtime);
            cycle     = cycle + 1;
            env.cycle = cycle;
            core_clk  = 1;
            cfg_clk   = ~cfg_clk;
            #(env.core_time(cycle) + 0.5 * env.core_period - $realtime);
            core_clk  = 0;
        end
    end

    initial begin : adc_clock
        adc_edge = 0;
        adc_clk  = 0;
        wait (clocks_started);
        forever begin
            #(env.adc_time(adc_edge + 1) - $realtime);
            adc_edge     = adc_edge + 1;
            env.adc_edge = adc_edge;
            adc_clk      = 1;
            #(env.adc_time(adc_edge) + 0.5 * env.adc_period - $realtime);
            adc_clk      = 0;
        end
    end

    // =========================================================================
    // Drivers and monitors
    // =========================================================================

    // Drive on falling edges, sample on falling edges
    always @(negedge core_clk) begin : strobe_driver
        if (bench_armed) begin
            env.strobe_step(env.forced_strobe);
            env.open_step();
            sym_strobe = env.strobe_drive;
        end else begin
            sym_strobe = 0;
        end
    end

    always @(negedge adc_clk) begin : rx_driver
        int n;
        n = bench_armed ? env.rx_step() : -1;
        rx_valid = (n >= 0);
        rx_data  = (n >= 0) ? env.vectors[n] : {env.rand32(), env.rand32(), env.rand32(), env.rand32()};
    end

    always @(negedge core_clk) begin : codeword_monitor
        if (bench_armed)
            env.check_codeword(cw_valid, cw_data);
    end


    // A core reset may cut a vector between its two samples
    always @(negedge core_clk) begin : layer_monitor
        if (core_reset_edges >= 3)
            layer_half = 0;
        if (bench_armed) begin
            if (layer_valid === 1'b1) begin
                if (layer_index === 1'b0) begin
                    if (layer_half)
                        fail("layer 0 sample follows a layer 0 sample");
                    layer_partial.y0    = {layer_q, layer_i};
                    layer_partial.first = layer_first;
                    layer_partial.time0 = $realtime;
                    layer_half = 1;
                end else begin
                    if (!layer_half) begin
                        fail("layer 1 sample without a layer 0 sample before it");
                    end else begin
                        if (layer_first !== layer_partial.first)
                            fail("layer_first differs between the layer 0 and layer 1 samples of a vector");
                        layer_partial.y1    = {layer_q, layer_i};
                        layer_partial.time1 = $realtime;
                        env.layer_seen.push_back(layer_partial);
                        env.layer_pairs++;
                    end
                    layer_half = 0;
                end
            end else if (layer_valid !== 1'b0 || layer_index !== 1'b0 || layer_first !== 1'b0 ||
                         layer_i !== 16'b0 || layer_q !== 16'b0) begin
                fail($sformatf("layer outputs not 0 with layer_valid low (%b %b %b %h %h)",
                               layer_valid, layer_index, layer_first, layer_i, layer_q));
            end
            env.compare_layers();
        end
    end

    // =========================================================================
    // AXI4-Lite master
    // =========================================================================

    // The falling core edge before a cfg_clk rising edge
    task automatic cfg_pre_edge();
        do
            @(negedge core_clk);
        while (cfg_clk !== 1'b0);
    endtask

    // One process drives the bus and serves the requests in order
    initial begin : axi_engine
        axi_request_t request;
        axi_result_t  result;
        int           waited;
        int           ready_delay;
        int           held;
        wait (clocks_started);
        forever begin
            while (env.axi_requests.size() == 0)
                @(negedge core_clk);
            request = env.axi_requests.pop_front();
            result.data          = '0;
            result.resp          = '0;
            result.responded     = 0;
            result.accept_edge   = 0;
            result.response_edge = 0;

            // Address phase
            cfg_pre_edge();
            if (request.write) begin
                s_axi_awaddr  = request.address;
                s_axi_wdata   = request.data;
                s_axi_wstrb   = request.strobe_mask;
                s_axi_awvalid = 1;
                s_axi_wvalid  = 1;
            end else begin
                s_axi_araddr  = request.address;
                s_axi_arvalid = 1;
            end
            waited = 0;
            forever begin
                cfg_pre_edge();
                if (env.cfg_reset_hold)
                    break;
                if (request.write && s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
                    result.accept_edge = cycle + 1;
                    break;
                end
                if (!request.write && s_axi_arready === 1'b1) begin
                    result.accept_edge = cycle + 1;
                    break;
                end
                if (++waited > 6000) begin
                    fail($sformatf("AXI access to %h never accepted", request.address));
                    break;
                end
            end
            if (result.accept_edge != 0)
                cfg_pre_edge();
            s_axi_awvalid = 0;
            s_axi_wvalid  = 0;
            s_axi_arvalid = 0;
            s_axi_awaddr  = 16'(env.rand32());
            s_axi_araddr  = 16'(env.rand32());
            s_axi_wdata   = env.rand32();
            s_axi_wstrb   = 4'(env.rand32());

            // Response phase. A cfg reset drops the access once it has passed
            // the synchronizer. BREADY and RREADY stay low for a few cycles in
            // one response of two.
            ready_delay   = (env.rand32() % 2 == 0) ? 0 : int'(env.rand32() % 4);
            s_axi_bready  = (ready_delay == 0);
            s_axi_rready  = (ready_delay == 0);
            held          = 0;
            waited        = 0;
            while (result.accept_edge != 0) begin
                if (env.cfg_reset_hold)
                    break;
                if ((request.write && s_axi_bvalid === 1'b1) || (!request.write && s_axi_rvalid === 1'b1)) begin
                    if (held > 0 && (request.write ? s_axi_bresp !== result.resp :
                                     (s_axi_rresp !== result.resp || s_axi_rdata !== result.data)))
                        fail("response changed while it waited for BREADY or RREADY");
                    result.resp = request.write ? s_axi_bresp : s_axi_rresp;
                    result.data = request.write ? 32'b0 : s_axi_rdata;
                    held++;
                    if (held > ready_delay) begin
                        // Taken on the next edge
                        s_axi_bready     = 1;
                        s_axi_rready     = 1;
                        result.responded = 1;
                        break;
                    end
                end else if (held > 0) begin
                    if (rst_cfg_n === 1'b1)
                        fail("BVALID or RVALID fell before BREADY or RREADY");
                    break;
                end
                if (++waited > 6000) begin
                    fail($sformatf("AXI access to %h never answered", request.address));
                    break;
                end
                cfg_pre_edge();
            end
            s_axi_bready = 1;
            s_axi_rready = 1;
            if (result.responded) begin
                result.response_edge = cycle + 1;
                if (int'(result.response_edge - result.accept_edge) > env.axi_max_wait)
                    env.axi_max_wait = int'(result.response_edge - result.accept_edge);
                cfg_pre_edge();
            end
            env.axi_last_accept   = result.accept_edge;
            env.axi_last_response = result.response_edge;
            env.axi_results[request.ticket] = result;
            env.axi_done++;
        end
    end

    always @(posedge cfg_clk) begin : axi_monitor
        if (bench_armed) begin
            if (s_axi_awready !== s_axi_wready)
                fail("AWREADY and WREADY differ");
            if (s_axi_awready === 1'b1 && s_axi_arready === 1'b1)
                fail("AWREADY and ARREADY together");
            if ((s_axi_awready === 1'b1 || s_axi_arready === 1'b1) && (env.core_reset_hold || env.cfg_reset_hold))
                fail("AXI ready while a domain is in reset");
            if (s_axi_bvalid === 1'b1 && s_axi_bresp !== RESP_OKAY && s_axi_bresp !== RESP_SLVERR)
                fail($sformatf("BRESP %b", s_axi_bresp));
            if (s_axi_rvalid === 1'b1) begin
                if (s_axi_rresp !== RESP_OKAY && s_axi_rresp !== RESP_SLVERR)
                    fail($sformatf("RRESP %b", s_axi_rresp));
                if (s_axi_rresp === RESP_SLVERR && s_axi_rdata !== 32'b0)
                    fail("RDATA not 0 with SLVERR");
            end
            if ((s_axi_awvalid && s_axi_awready === 1'b1 && s_axi_wvalid) ||
                (s_axi_arvalid && s_axi_arready === 1'b1)) begin
                if (env.axi_outstanding != 0)
                    fail("AXI access accepted while another one is outstanding");
                env.axi_outstanding++;
            end
            if ((s_axi_bvalid === 1'b1 && s_axi_bready) || (s_axi_rvalid === 1'b1 && s_axi_rready)) begin
                if (env.axi_outstanding == 0)
                    fail("AXI response with no access outstanding");
                else
                    env.axi_outstanding--;
            end
        end
    end

    // =========================================================================
    // Resets
    // =========================================================================

    // Outputs are 0 from the third core edge after rst_core_n falls
    always @(negedge core_clk) begin : reset_output_check
        if (bench_armed && core_reset_edges >= 3) begin
            if (cw_valid !== 1'b0 || cw_data !== '0 || layer_valid !== 1'b0 ||
                layer_index !== 1'b0 || layer_first !== 1'b0 || layer_i !== 16'b0 ||
                layer_q !== 16'b0)
                fail("outputs not 0 in core reset");
        end
    end

    always @(posedge core_clk) begin : reset_edge_count
        if (rst_core_n === 1'b0)
            core_reset_edges <= core_reset_edges + 1;
        else
            core_reset_edges <= 0;
    end

    // =========================================================================
    // Main
    // =========================================================================

    initial begin : main
        bench_armed      = 0;
        clocks_started   = 0;
        layer_half       = 0;
        core_reset_edges = 0;

        pins.rst_core_n = 0;
        pins.rst_cfg_n  = 0;
        pins.rst_adc_n  = 0;
        pins.ser_status = '0;
        rx_valid      = 0;
        rx_data       = '0;
        sym_strobe    = 0;
        s_axi_awvalid = 0;
        s_axi_awaddr  = '0;
        s_axi_wvalid  = 0;
        s_axi_wdata   = '0;
        s_axi_wstrb   = '0;
        s_axi_bready  = 1;
        s_axi_arvalid = 0;
        s_axi_araddr  = '0;
        s_axi_rready  = 1;
        scan_en       = 0;
        scan_in       = '0;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 0.941176;
        watchdog_us = (test_name == "saturation") ? 600.0 : 120.0;
        env = new(seed, core_period, pins);
        $display("NOTE  test %s seed %0d core period %0.6f ns adc phase %0.3f ns",
                 test_name, seed, core_period, env.adc_phase);
        clocks_started = 1;

        // All three domains in reset, and outputs judged only after it
        repeat (20)
            @(negedge core_clk);
        @(negedge adc_clk);
        pins.rst_adc_n = 1;
        @(negedge core_clk);
        pins.rst_core_n = 1;
        pins.rst_cfg_n  = 1;
        repeat (40)
            @(negedge core_clk);
        bench_armed = 1;
        env.last_codeword = cw_data;
        if (cw_data !== '0)
            fail("cw_data not 0 after reset");

        env.run(test_name);
        env.finish(layer_half);
        $finish;
    end

    initial begin : watchdog
        wait (clocks_started);
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.1f us", test_name, watchdog_us));
        $display("first error: %s", env.first_error);
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
