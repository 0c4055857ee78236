// =============================================================================
// bcc_axi_reset.sv        AXI slave around cfg_clk and core_clk resets
// =============================================================================

`timescale 1ns/1fs

module bcc_axi_reset;

    // A domain's logic enters reset this many edges of its clock after the
    // first edge that samples its reset pin low (Interface Specification,
    // section 2.2). Releases that enter core_clk reset at the second edge are
    // run with +core_entry=2.
    localparam int CFG_ENTRY_EDGES = 2;
    int            core_entry_edges = 3;

    localparam real         DRIVE_DELAY = 0.1;
    localparam int          TIMEOUT     = 200;
    localparam int          SETTLE      = 24;
    localparam logic [15:0] ADDR_ID     = 16'h0000;
    localparam logic [15:0] ADDR_LEAK   = 16'h000C;
    localparam logic [15:0] ADDR_SCHED  = 16'h1094;
    localparam logic [15:0] ADDR_NONE   = 16'h2000;
    localparam logic [7:0]  LEAK_RESET  = 8'd16;

    localparam int GROUP_WITHDRAWN  = 0;
    localparam int GROUP_ACCEPTED   = 1;
    localparam int GROUP_CORE_ENTRY = 2;

    real core_period = 0.941176;
    real adc_period  = 2.034505;

    // =========================================================================
    // Ports
    // =========================================================================

    logic         core_clk   = 1'b0;
    logic         cfg_clk    = 1'b0;
    logic         adc_clk    = 1'b0;
    logic         rst_core_n = 1'b0;
    logic         rst_cfg_n  = 1'b0;
    logic         rst_adc_n  = 1'b0;

    logic         s_axi_awvalid = 1'b0;
    logic         s_axi_awready;
    logic [15:0]  s_axi_awaddr  = '0;
    logic         s_axi_wvalid  = 1'b0;
    logic         s_axi_wready;
    logic [31:0]  s_axi_wdata   = '0;
    logic [3:0]   s_axi_wstrb   = '0;
    logic         s_axi_bvalid;
    logic         s_axi_bready  = 1'b1;
    logic [1:0]   s_axi_bresp;
    logic         s_axi_arvalid = 1'b0;
    logic         s_axi_arready;
    logic [15:0]  s_axi_araddr  = '0;
    logic         s_axi_rvalid;
    logic         s_axi_rready  = 1'b1;
    logic [31:0]  s_axi_rdata;
    logic [1:0]   s_axi_rresp;

    logic         cw_valid;
    logic [511:0] cw_data;
    logic         layer_valid;
    logic         layer_index;
    logic         layer_first;
    logic [15:0]  layer_i;
    logic [15:0]  layer_q;
    logic [9:0]   scan_out;

    bcc dut (
        .core_clk      (core_clk),
        .cfg_clk       (cfg_clk),
        .adc_clk       (adc_clk),
        .rst_core_n    (rst_core_n),
        .rst_cfg_n     (rst_cfg_n),
        .rst_adc_n     (rst_adc_n),
        .rx_valid      (1'b0),
        .rx_data       ('0),
        .sym_strobe    (1'b0),
        .cw_valid      (cw_valid),
        .cw_data       (cw_data),
        .ser_status    ('0),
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
        .scan_en       (1'b0),
        .scan_in       ('0),
        .scan_out      (scan_out)
    );

    // =========================================================================
    // Clocks
    // =========================================================================

    // Both clocks come from one process, so that every cfg_clk edge falls in
    // the same time step as its core_clk edge. Core edge 2n is cfg edge n.
    longint core_edge = -1;
    longint cfg_edge  = -1;

    initial begin
        if ($value$plusargs("core=%f", core_period)) ;
        if ($value$plusargs("core_entry=%d", core_entry_edges)) ;
        $display("core period %0.6f ns", core_period);
        #(core_period);
        forever begin
            core_edge++;
            if (core_edge % 2 == 0) begin
                cfg_edge++;
                cfg_clk = 1'b1;
            end else begin
                cfg_clk = 1'b0;
            end
            core_clk = 1'b1;
            #(core_period / 2.0);
            core_clk = 1'b0;
            #(core_period / 2.0);
        end
    end

    initial begin
        #0.3;
        forever #(adc_period / 2.0) adc_clk = ~adc_clk;
    end

    // =========================================================================
    // Trial bookkeeping
    // =========================================================================

    int    trial_index  = 0;
    int    trial_errors = 0;
    string trial_reason = "";
    int    group_trials [3] = '{0, 0, 0};
    int    group_failed [3] = '{0, 0, 0};
    string group_first  [3] = '{"", "", ""};
    string group_name   [3] = '{"withdrawn", "accepted", "core-entry"};

    function automatic void trial_error(string text);
        if (trial_errors == 0) trial_reason = text;
        trial_errors++;
        $display("  error: %s", text);
    endfunction

    function automatic string offset(longint value);
        if (value < 0) return $sformatf("-%0d", -value);
        return $sformatf("+%0d", value);
    endfunction

    function automatic string response_name(logic [1:0] response);
        case (response)
            2'b00:   return "OKAY";
            2'b01:   return "EXOKAY";
            2'b10:   return "SLVERR";
            2'b11:   return "DECERR";
            default: return $sformatf("%b", response);
        endcase
    endfunction

    // =========================================================================
    // Monitor at every cfg_clk edge
    // =========================================================================

    // G and H are the first cfg edges that sample rst_cfg_n low and then high
    // again, F and R the same for rst_core_n in core edges
    longint cfg_low_edge    = -1;
    longint cfg_high_edge   = -1;
    longint core_low_edge   = -1;
    longint core_high_edge  = -1;
    bit     cfg_pin_high    = 1'b1;
    bit     core_pin_high   = 1'b1;
    bit     monitor_on      = 1'b0;
    bit     master_in_reset = 1'b0;
    int     writes_owed     = 0;
    int     reads_owed      = 0;
    bit     address_taken   = 1'b0;
    bit     data_taken      = 1'b0;

    function automatic string edge_label(longint cfg_index, longint core_index);
        string label;
        label = $sformatf("edge %0d", cfg_index);
        if (cfg_low_edge >= 0) label = {label, " G", offset(cfg_index - cfg_low_edge)};
        if (core_low_edge >= 0) label = {label, " F", offset(core_index - core_low_edge)};
        return label;
    endfunction

    always @(posedge core_clk) begin
        if (rst_core_n === 1'b0 && core_pin_high) begin
            core_low_edge  = core_edge;
            core_high_edge = -1;
        end
        if (rst_core_n === 1'b1 && !core_pin_high && core_low_edge >= 0) core_high_edge = core_edge;
        core_pin_high = (rst_core_n !== 1'b0);

        if (core_edge % 2 == 0) cfg_monitor(cfg_edge, core_edge);
    end

    task automatic cfg_monitor(longint cfg_index, longint core_index);
        bit    in_cfg_reset;
        bit    core_held;
        bit    address_handshake;
        bit    data_handshake;
        bit    read_handshake;
        string label;

        // Reset pins
        if (rst_cfg_n === 1'b0 && cfg_pin_high) begin
            cfg_low_edge  = cfg_index;
            cfg_high_edge = -1;
        end
        if (rst_cfg_n === 1'b1 && !cfg_pin_high && cfg_low_edge >= 0) cfg_high_edge = cfg_index;
        cfg_pin_high = (rst_cfg_n !== 1'b0);
        if (!monitor_on) return;

        label        = edge_label(cfg_index, core_index);
        in_cfg_reset = cfg_low_edge >= 0 && cfg_index >= cfg_low_edge &&
                       (cfg_high_edge < 0 || cfg_index <= cfg_high_edge);
        core_held    = core_low_edge >= 0 && core_index > core_low_edge + core_entry_edges &&
                       (core_high_edge < 0 || core_index <= core_high_edge);

        // An access accepted before the cfg_clk reset gets no response either
        if (cfg_index == cfg_low_edge) begin
            writes_owed   = 0;
            reads_owed    = 0;
            address_taken = 1'b0;
            data_taken    = 1'b0;
        end

        // Master
        if (master_in_reset && (s_axi_awvalid || s_axi_wvalid || s_axi_arvalid))
            trial_error($sformatf("%s: master drives a VALID high in its reset", label));

        // Responses
        if (s_axi_bvalid !== 1'b0) begin
            if (s_axi_bvalid !== 1'b1)
                trial_error($sformatf("%s: BVALID unknown", label));
            else
                $display("  %s B %s", label, response_name(s_axi_bresp));
            if (in_cfg_reset && cfg_index > cfg_low_edge)
                trial_error($sformatf("%s: BVALID high in the cfg_clk reset, BRESP %s", label,
                                      response_name(s_axi_bresp)));
            else if (writes_owed == 0)
                trial_error($sformatf("%s: BVALID high with no write response owed, BRESP %s", label,
                                      response_name(s_axi_bresp)));
            if (s_axi_bvalid === 1'b1 && s_axi_bready && writes_owed > 0) writes_owed--;
        end

        if (s_axi_rvalid !== 1'b0) begin
            if (s_axi_rvalid !== 1'b1)
                trial_error($sformatf("%s: RVALID unknown", label));
            else
                $display("  %s R %s data 0x%08h", label, response_name(s_axi_rresp), s_axi_rdata);
            if (in_cfg_reset && cfg_index > cfg_low_edge)
                trial_error($sformatf("%s: RVALID high in the cfg_clk reset, RRESP %s", label,
                                      response_name(s_axi_rresp)));
            else if (reads_owed == 0)
                trial_error($sformatf("%s: RVALID high with no read response owed, RRESP %s", label,
                                      response_name(s_axi_rresp)));
            if (s_axi_rvalid === 1'b1 && s_axi_rready && reads_owed > 0) reads_owed--;
        end

        // Handshakes
        address_handshake = s_axi_awvalid && s_axi_awready === 1'b1;
        data_handshake    = s_axi_wvalid && s_axi_wready === 1'b1;
        read_handshake    = s_axi_arvalid && s_axi_arready === 1'b1;

        if ((s_axi_awvalid && s_axi_awready === 1'bx) || (s_axi_wvalid && s_axi_wready === 1'bx) ||
            (s_axi_arvalid && s_axi_arready === 1'bx))
            trial_error($sformatf("%s: READY unknown while VALID is high", label));

        if (address_handshake && data_handshake)
            $display("  %s AW/W addr 0x%04h data 0x%08h strb %b", label, s_axi_awaddr, s_axi_wdata, s_axi_wstrb);
        else if (address_handshake)
            $display("  %s AW addr 0x%04h", label, s_axi_awaddr);
        else if (data_handshake)
            $display("  %s W data 0x%08h strb %b", label, s_axi_wdata, s_axi_wstrb);
        if (read_handshake)
            $display("  %s AR addr 0x%04h", label, s_axi_araddr);

        if ((address_handshake || data_handshake || read_handshake) && core_held)
            trial_error($sformatf("%s: handshake after core_clk logic entered reset at F%s and before it left",
                                  label, offset(core_entry_edges)));
        if ((address_handshake || data_handshake || read_handshake) && in_cfg_reset &&
            cfg_index > cfg_low_edge + CFG_ENTRY_EDGES)
            trial_error($sformatf("%s: handshake while cfg_clk logic is in reset", label));

        // Responses owed; none for an access accepted in a cfg_clk reset
        if (address_handshake) address_taken = 1'b1;
        if (data_handshake)    data_taken    = 1'b1;
        if (address_taken && data_taken) begin
            address_taken = 1'b0;
            data_taken    = 1'b0;
            if (!in_cfg_reset) writes_owed++;
        end
        if (read_handshake && !in_cfg_reset) reads_owed++;
    endtask

    // =========================================================================
    // Master
    // =========================================================================

    task automatic after_cfg(longint target);
        if (cfg_edge >= target) trial_error($sformatf("stimulus for cfg edge %0d came late", target));
        while (cfg_edge < target) @(posedge cfg_clk);
        #(DRIVE_DELAY);
    endtask

    task automatic after_core(longint target);
        if (core_edge >= target) trial_error($sformatf("stimulus for core edge %0d came late", target));
        while (core_edge < target) @(posedge core_clk);
        #(DRIVE_DELAY);
    endtask

    task automatic present_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
        s_axi_awaddr  = address;
        s_axi_wdata   = data;
        s_axi_wstrb   = strobe;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid  = 1'b1;
    endtask

    task automatic present_read(logic [15:0] address);
        s_axi_araddr  = address;
        s_axi_arvalid = 1'b1;
    endtask

    // Hold the presented access until it is taken or until cfg edge limit;
    // accepted is the edge of the last handshake, or -1
    task automatic hold_access(bit is_write, longint limit, output longint accepted);
        bit address_done;
        bit data_done;
        address_done = !is_write;
        data_done    = 1'b0;
        accepted     = -1;
        while (accepted < 0 && cfg_edge < limit) begin
            @(posedge cfg_clk);
            if (is_write) begin
                if (s_axi_awvalid && s_axi_awready === 1'b1) address_done = 1'b1;
                if (s_axi_wvalid && s_axi_wready === 1'b1)   data_done    = 1'b1;
            end else if (s_axi_arvalid && s_axi_arready === 1'b1) begin
                data_done = 1'b1;
            end
            if (address_done && data_done) accepted = cfg_edge;
            #(DRIVE_DELAY);
            if (address_done) s_axi_awvalid = 1'b0;
            if (data_done && is_write) s_axi_wvalid = 1'b0;
            if (data_done && !is_write) s_axi_arvalid = 1'b0;
        end
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        s_axi_arvalid = 1'b0;
    endtask

    task automatic wait_response(bit is_write, longint limit, output longint answered,
                                 output logic [1:0] response, output logic [31:0] data);
        answered = -1;
        response = 2'bxx;
        data     = 'x;
        while (answered < 0 && cfg_edge < limit) begin
            @(posedge cfg_clk);
            if (is_write && s_axi_bvalid === 1'b1) begin
                answered = cfg_edge;
                response = s_axi_bresp;
            end
            if (!is_write && s_axi_rvalid === 1'b1) begin
                answered = cfg_edge;
                response = s_axi_rresp;
                data     = s_axi_rdata;
            end
        end
        #(DRIVE_DELAY);
    endtask

    task automatic write_okay(string name, logic [15:0] address, logic [31:0] data);
        longint     accepted;
        longint     answered;
        logic [1:0] response;
        logic [31:0] unused;

        @(posedge cfg_clk);
        #(DRIVE_DELAY);
        present_write(address, data, 4'b1111);
        hold_access(1'b1, cfg_edge + TIMEOUT, accepted);
        if (accepted < 0) begin
            trial_error($sformatf("write of %s was not accepted", name));
            return;
        end
        wait_response(1'b1, cfg_edge + TIMEOUT, answered, response, unused);
        if (answered < 0)
            trial_error($sformatf("write of %s got no response", name));
        else if (response !== 2'b00)
            trial_error($sformatf("write of %s answered %s", name, response_name(response)));
    endtask

    // A read that must be answered OKAY, and with the expected data when
    // known is set
    task automatic read_expect(string name, logic [15:0] address, bit known, logic [31:0] expected);
        longint      accepted;
        longint      answered;
        logic [1:0]  response;
        logic [31:0] data;

        @(posedge cfg_clk);
        #(DRIVE_DELAY);
        present_read(address);
        hold_access(1'b0, cfg_edge + TIMEOUT, accepted);
        if (accepted < 0) begin
            trial_error($sformatf("read of %s was not accepted", name));
            return;
        end
        wait_response(1'b0, cfg_edge + TIMEOUT, answered, response, data);
        if (answered < 0)
            trial_error($sformatf("read of %s got no response", name));
        else if (response !== 2'b00)
            trial_error($sformatf("read of %s answered %s", name, response_name(response)));
        else if (known && data !== expected)
            trial_error($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, expected));
        else
            $display("  read back %s 0x%08h%s", name, data, known ? "" : " (either value allowed)");
    endtask

    // =========================================================================
    // Trials
    // =========================================================================

    logic [7:0]  leak_old;
    logic [7:0]  leak_new;
    logic [31:0] sched_old;
    logic [31:0] sched_new;
    int          write_latency;
    int          read_latency;

    // Known values in both registers, then the trial's own
    task automatic begin_trial(string text);
        trial_index++;
        trial_errors  = 0;
        trial_reason  = "";
        cfg_low_edge  = -1;
        cfg_high_edge = -1;
        core_low_edge = -1;
        core_high_edge = -1;

        // Bits 31:25 of a schedule word are reserved, so they stay 0
        leak_old  = 8'h40 + 8'(trial_index);
        leak_new  = 8'hC0 + 8'(trial_index);
        sched_old = 32'h0012_3400 | 32'(trial_index);
        sched_new = 32'h01A5_5A00 | 32'(trial_index);
        $display("TRIAL %0d %s", trial_index, text);

        write_okay("LEAK_WEIGHT", ADDR_LEAK, 32'(leak_old));
        write_okay("the schedule word", ADDR_SCHED, sched_old);
        read_expect("LEAK_WEIGHT", ADDR_LEAK, 1'b1, 32'(leak_old));
        read_expect("the schedule word", ADDR_SCHED, 1'b1, sched_old);
    endtask

    task automatic end_trial(int group, bit leak_known, logic [7:0] leak_expected,
                             bit sched_known, logic [31:0] sched_expected);
        repeat (SETTLE) @(posedge cfg_clk);
        read_expect("LEAK_WEIGHT", ADDR_LEAK, leak_known, 32'(leak_expected));
        read_expect("the schedule word", ADDR_SCHED, sched_known, sched_expected);
        if (writes_owed != 0 || reads_owed != 0)
            trial_error($sformatf("%0d write and %0d read responses never given", writes_owed, reads_owed));

        group_trials[group]++;
        if (trial_errors == 0) begin
            $display("TRIAL %0d PASS", trial_index);
        end else begin
            $display("TRIAL %0d FAIL %s", trial_index, trial_reason);
            if (group_failed[group] == 0) group_first[group] = $sformatf("trial %0d: %s", trial_index, trial_reason);
            group_failed[group]++;
        end
    endtask

    // Edges from the one after which a request is driven to its handshake at
    // an idle slave
    task automatic calibrate();
        longint      start;
        longint      accepted;
        longint      answered;
        logic [1:0]  response;
        logic [31:0] data;

        @(posedge cfg_clk);
        #(DRIVE_DELAY);
        start = cfg_edge;
        present_write(ADDR_LEAK, 32'(LEAK_RESET), 4'b1111);
        hold_access(1'b1, start + 16, accepted);
        wait_response(1'b1, cfg_edge + TIMEOUT, answered, response, data);
        write_latency = (accepted < 0) ? -1 : int'(accepted - start);

        repeat (4) @(posedge cfg_clk);
        #(DRIVE_DELAY);
        start = cfg_edge;
        present_read(ADDR_LEAK);
        hold_access(1'b0, start + 16, accepted);
        wait_response(1'b0, cfg_edge + TIMEOUT, answered, response, data);
        read_latency = (accepted < 0) ? -1 : int'(accepted - start);
        $display("handshake %0d cfg edges after the request for a write, %0d for a read", write_latency, read_latency);
    endtask

    // -------------------------------------------------------------------------
    // Request withdrawn as rst_cfg_n falls
    // -------------------------------------------------------------------------

    // The slave raises its READY signals at edge E; before G = E + 1 the pin
    // falls and the master, in reset, drops its VALID signals with the request
    // left on the bus
    task automatic withdrawn(bit is_write, logic [15:0] address, string name, logic [3:0] strobe);
        bit     raised;
        longint cycles;

        begin_trial($sformatf("withdrawn %s %s%s", is_write ? "write" : "read", name,
                              is_write ? $sformatf(" strobe %b", strobe) : ""));

        @(posedge cfg_clk);
        #(DRIVE_DELAY);
        if (is_write) present_write(address, (address == ADDR_LEAK) ? 32'(leak_new) : sched_new, strobe);
        else          present_read(address);

        raised = 1'b0;
        cycles = 0;
        while (!raised && cycles < 16) begin
            @(posedge cfg_clk);
            #(DRIVE_DELAY);
            cycles++;
            raised = is_write ? (s_axi_awready === 1'b1 && s_axi_wready === 1'b1) : (s_axi_arready === 1'b1);
        end
        if (raised) $display("  edge %0d E: READY raised, rst_cfg_n falls and VALID drops", cfg_edge);
        else        trial_error("the slave never raised its READY signals, so the case was not reached");

        rst_cfg_n       = 1'b0;
        master_in_reset = 1'b1;
        s_axi_awvalid   = 1'b0;
        s_axi_wvalid    = 1'b0;
        s_axi_arvalid   = 1'b0;

        after_cfg(cfg_edge + 8);
        rst_cfg_n       = 1'b1;
        master_in_reset = 1'b0;

        end_trial(GROUP_WITHDRAWN, 1'b1, leak_old, 1'b1, sched_old);
    endtask

    // -------------------------------------------------------------------------
    // Access accepted at G or G + 1
    // -------------------------------------------------------------------------

    // The master's own reset takes hold once its access is taken. With
    // core_entry_offset k >= 0, rst_core_n falls so that core_clk logic enters
    // reset at G + k, no earlier than the handshake, where the slave may still
    // take it. -1 is no core_clk reset.
    task automatic accepted_in_reset(int kind, int accept_offset, int core_entry_offset);
        logic [15:0] address;
        logic [31:0] data;
        logic [3:0]  strobe;
        bit          is_write;
        string       name;
        longint      start;
        longint      target;
        longint      low_edge;
        longint      accepted;
        bit          core_reset;
        bit          leak_known;
        logic [7:0]  leak_expected;
        bit          sched_known;
        logic [31:0] sched_expected;
        string       core_text;

        is_write = (kind <= 5);
        strobe   = 4'b1111;
        case (kind)
            0: begin address = ADDR_LEAK;  name = "LEAK_WEIGHT";         end
            1: begin address = ADDR_LEAK;  name = "LEAK_WEIGHT";         strobe = 4'b0011; end
            2: begin address = ADDR_SCHED; name = "schedule word";       end
            3: begin address = ADDR_SCHED; name = "schedule word";       strobe = 4'b0011; end
            4: begin address = ADDR_NONE;  name = "unmapped 0x2000";     end
            5: begin address = ADDR_ID;    name = "read-only ID";        end
            6: begin address = ADDR_LEAK;  name = "LEAK_WEIGHT";         end
            default: begin address = ADDR_NONE; name = "unmapped 0x2000"; end
        endcase
        core_reset = (core_entry_offset >= 0);
        core_text  = core_reset ? $sformatf("core_clk logic entering reset at G+%0d", core_entry_offset) :
                                  "no core_clk reset";

        begin_trial($sformatf("accepted at G+%0d, %s %s%s, %s", accept_offset, is_write ? "write" : "read", name,
                              is_write ? $sformatf(" strobe %b", strobe) : "", core_text));
        data = (address == ADDR_LEAK) ? 32'(leak_new) : sched_new;

        start    = cfg_edge + 4 + CFG_ENTRY_EDGES;
        target   = start + (is_write ? write_latency : read_latency);
        low_edge = target - accept_offset;

        fork
            begin
                after_cfg(start);
                if (is_write) present_write(address, data, strobe);
                else          present_read(address);
                hold_access(is_write, low_edge + CFG_ENTRY_EDGES, accepted);
                master_in_reset = 1'b1;
            end
            begin
                after_cfg(low_edge - 1);
                rst_cfg_n = 1'b0;
                after_cfg(low_edge + 8);
                rst_cfg_n       = 1'b1;
                master_in_reset = 1'b0;
            end
            begin
                if (core_reset) begin
                    after_core(2 * (low_edge + core_entry_offset) - core_entry_edges - 1);
                    rst_core_n = 1'b0;
                    after_cfg(low_edge + 14);
                    rst_core_n = 1'b1;
                end
            end
        join

        if (cfg_low_edge != low_edge)
            trial_error($sformatf("first cfg edge sampling rst_cfg_n low is %0d, not %0d", cfg_low_edge, low_edge));
        if (accepted < 0)
            trial_error($sformatf("not accepted by G+%0d, so the case was not reached", CFG_ENTRY_EDGES));
        else if (accepted != target)
            trial_error($sformatf("accepted at G%s, not at G+%0d, so the case was not reached",
                                  offset(accepted - low_edge), accept_offset));

        // A full write to a register completes in the core, and anything else
        // leaves both unchanged. A core_clk reset returns LEAK_WEIGHT to 16,
        // and whether a full schedule write was performed before it is open.
        leak_known     = 1'b1;
        leak_expected  = core_reset ? LEAK_RESET : (kind == 0) ? leak_new : leak_old;
        sched_known    = !(kind == 2 && core_reset);
        sched_expected = (kind == 2) ? sched_new : sched_old;

        end_trial(GROUP_ACCEPTED, leak_known, leak_expected, sched_known, sched_expected);
    endtask

    // -------------------------------------------------------------------------
    // Access around the entry of core_clk logic into reset
    // -------------------------------------------------------------------------

    // F is the first core edge that samples rst_core_n low; in phase 0
    // F + 1 is a cfg edge, in phase 1 F is. A late request comes too late for
    // an idle slave to take it by the entry edge, so it must wait through the
    // reset. An early one comes a cfg cycle sooner and may be taken at or
    // before the entry edge.
    task automatic core_entry(int kind, int phase, bit late);
        logic [15:0] address;
        string       name;
        bit          is_write;
        longint      base;
        longint      low_edge;
        longint      entry_edge;
        longint      present_edge;
        int          latency;
        longint      accepted;
        longint      answered;
        logic [1:0]  response;
        logic [31:0] data;
        bit          leak_known;
        logic [7:0]  leak_expected;
        bit          sched_known;
        logic [31:0] sched_expected;

        is_write = (kind <= 1);
        address  = (kind == 0 || kind == 3) ? ADDR_LEAK : ADDR_SCHED;
        name     = (address == ADDR_LEAK) ? "LEAK_WEIGHT" : "schedule word";
        begin_trial($sformatf("core_clk reset with F%s a cfg edge, %s %s %s", phase == 0 ? "+1" : "",
                              late ? "late" : "early", is_write ? "write" : "read", name));

        latency      = is_write ? write_latency : read_latency;
        base         = cfg_edge + 4 + latency;
        low_edge     = 2 * base + 1 + phase;
        entry_edge   = low_edge + core_entry_edges;
        present_edge = entry_edge / 2 + 1 - latency - (late ? 0 : 1);
        answered     = -1;

        fork
            begin
                after_core(low_edge - 1);
                rst_core_n = 1'b0;
                after_core(low_edge + 15);
                rst_core_n = 1'b1;
            end
            begin
                after_cfg(present_edge);
                if (is_write) present_write(address, (address == ADDR_LEAK) ? 32'(leak_new) : sched_new, 4'b1111);
                else          present_read(address);
                hold_access(is_write, cfg_edge + TIMEOUT, accepted);
                if (accepted >= 0) wait_response(is_write, cfg_edge + TIMEOUT, answered, response, data);
            end
        join

        if (core_low_edge != low_edge)
            trial_error($sformatf("first core edge sampling rst_core_n low is %0d, not %0d", core_low_edge, low_edge));
        leak_known     = 1'b1;
        leak_expected  = LEAK_RESET;
        sched_known    = 1'b1;
        sched_expected = sched_old;

        if (accepted < 0) begin
            trial_error("never accepted");
        end else if (answered < 0) begin
            trial_error($sformatf("accepted at F%s and never answered", offset(2 * accepted - low_edge)));
        end else if (2 * accepted <= entry_edge) begin
            // Taken before or at the entry edge, so it falls in the core
            // reset case and leaves LEAK_WEIGHT at 16
            if (late)
                trial_error($sformatf("accepted at F%s, sooner than an idle slave takes a request",
                                      offset(2 * accepted - low_edge)));
            if (response !== 2'b00 && response !== 2'b10)
                trial_error($sformatf("answered %s", response_name(response)));
            if (!is_write && response === 2'b10 && data !== 32'd0)
                trial_error($sformatf("SLVERR with RDATA 0x%08h", data));
            if (kind == 1) sched_known = 1'b0;
        end else if (core_high_edge < 0 || 2 * accepted <= core_high_edge) begin
            trial_error($sformatf("accepted at F%s inside the core_clk reset and answered %s",
                                  offset(2 * accepted - low_edge), response_name(response)));
        end else begin
            // Waited through the reset, so served in full
            if (response !== 2'b00)
                trial_error($sformatf("accepted at F%s after the reset and answered %s",
                                      offset(2 * accepted - low_edge), response_name(response)));
            if (kind == 0) leak_expected = leak_new;
            if (kind == 1) sched_expected = sched_new;
            if (kind == 2 && data !== sched_old)
                trial_error($sformatf("schedule word read 0x%08h after the reset, expected 0x%08h", data, sched_old));
            if (kind == 3 && data !== 32'(LEAK_RESET))
                trial_error($sformatf("LEAK_WEIGHT read 0x%08h after the reset, expected 0x%08h", data,
                                      32'(LEAK_RESET)));
        end

        end_trial(GROUP_CORE_ENTRY, leak_known, leak_expected, sched_known, sched_expected);
    endtask

    // =========================================================================
    // Sequence
    // =========================================================================

    initial begin
        int failed;
        int trials;

        repeat (20) @(posedge cfg_clk);
        #(DRIVE_DELAY);
        rst_adc_n  = 1'b1;
        rst_core_n = 1'b1;
        rst_cfg_n  = 1'b1;
        repeat (32) @(posedge cfg_clk);
        cfg_low_edge  = -1;
        core_low_edge = -1;
        monitor_on    = 1'b1;

        calibrate();
        if (write_latency < 1 || read_latency < 1) begin
            $display("CHECK axi-reset FAIL the idle slave takes no access");
            $finish;
        end

        // Withdrawn requests
        withdrawn(1'b1, ADDR_SCHED, "schedule word", 4'b1111);
        withdrawn(1'b1, ADDR_SCHED, "schedule word", 4'b0011);
        withdrawn(1'b1, ADDR_SCHED, "schedule word", 4'b1000);
        withdrawn(1'b1, ADDR_SCHED, "schedule word", 4'b0000);
        withdrawn(1'b1, ADDR_LEAK,  "LEAK_WEIGHT",   4'b1111);
        withdrawn(1'b0, ADDR_SCHED, "schedule word", 4'b0000);
        withdrawn(1'b0, ADDR_LEAK,  "LEAK_WEIGHT",   4'b0000);

        // Accepted at G or G + 1
        for (int kind = 0; kind < 8; kind++) begin
            accepted_in_reset(kind, 0, -1);
            accepted_in_reset(kind, 0, 1);
            accepted_in_reset(kind, 0, 0);
            accepted_in_reset(kind, 1, -1);
            accepted_in_reset(kind, 1, 1);
        end

        // Around the core_clk reset entry
        for (int phase = 0; phase < 2; phase++) begin
            for (int kind = 0; kind < 4; kind++) begin
                core_entry(kind, phase, 1'b1);
                core_entry(kind, phase, 1'b0);
            end
        end

        // Summary
        failed = 0;
        trials = 0;
        for (int group = 0; group < 3; group++) begin
            trials += group_trials[group];
            failed += group_failed[group];
            $display("GROUP %s %0d trials, %0d failed%s", group_name[group], group_trials[group],
                     group_failed[group], group_failed[group] ? {", first ", group_first[group]} : "");
        end
        if (failed == 0)
            $display("CHECK axi-reset PASS %0d trials", trials);
        else
            $display("CHECK axi-reset FAIL %0d of %0d trials, first %s", failed, trials,
                     group_failed[0] ? group_first[0] : group_failed[1] ? group_first[1] : group_first[2]);
        $finish;
    end

    // Watchdog
    initial begin
        #200000;
        $display("CHECK axi-reset FAIL simulation ran past 200 us");
        $finish;
    end

endmodule
