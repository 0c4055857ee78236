// =============================================================================
// bcc_sample_align.sv     Symbols at burst starts and after adc resets
// =============================================================================

`timescale 1ns/1fs

module bcc_sample_align;

    // =========================================================================
    // Settings
    // =========================================================================

    localparam longint ADC_PERIOD_FS = 2034505;
    localparam int     BURST_GAP     = 300;
    localparam int     WATCHDOG_US   = 400;
    localparam int     NOTE_LIMIT    = 12;

    localparam logic [15:0] ID_ADDRESS              = 16'h0000;
    localparam logic [15:0] SCHED_LEN_ADDRESS       = 16'h0004;
    localparam logic [15:0] SAMPLE_DELAY_ADDRESS    = 16'h0008;
    localparam logic [15:0] WEIGHT_COMMIT_ADDRESS   = 16'h0024;
    localparam logic [15:0] FIFO_DROPS_ADDRESS      = 16'h0030;
    localparam logic [15:0] FIFO_DISCARDS_ADDRESS   = 16'h0034;
    localparam logic [15:0] BOUNDARY_ERRORS_ADDRESS = 16'h0040;
    localparam logic [15:0] WEIGHT_STAGE_ADDRESS    = 16'h0100;
    localparam logic [15:0] SCHEDULE_ADDRESS        = 16'h1000;

    // adc_clk phase against core_clk at the start of each pass, and the
    // SAMPLE_DELAY of that pass's bursts
    localparam int PHASES = 3;
    localparam int PHASE_PS [PHASES] = '{300, 1100, 1750};
    localparam int DELAYS   [PHASES] = '{0, 5, 3};

    // Bursts of two data symbols. Offsets place each delayed strobe in
    // cycles after the cycle in which the symbol's first vector is at the
    // FIFO output; -8 is within four vectors at both grades.
    localparam int BURSTS        = 10;
    localparam int SECOND_LENGTH = 10;
    localparam int FIRST_LENGTH  [BURSTS] = '{10, 15, 12, 13, 11, 14, 10, 15, 12, 11};
    localparam int FIRST_OFFSET  [BURSTS] = '{0, 5, -8, 1, 3, -4, 2, 4, -1, 5};
    localparam int SECOND_OFFSET [BURSTS] = '{-2, 0, 5, -8, 3, 1, -5, 4, 2, -1};

    // adc_clk reset in the second of five symbols
    localparam int RESET_LENGTH   = 20;
    localparam int FIRST_SYMBOLS  = 5;
    localparam int SECOND_SYMBOLS = 4;
    localparam int RESET_VECTOR   = 30;
    localparam int RESET_CYCLES   = 4;
    localparam int RESET_OFFSET   = -2;

    // =========================================================================
    // Ports of the design
    // =========================================================================

    logic          core_clk   = 1'b0;
    logic          cfg_clk    = 1'b0;
    logic          adc_clk    = 1'b0;
    logic          rst_core_n = 1'b0;
    logic          rst_cfg_n  = 1'b0;
    logic          rst_adc_n  = 1'b0;
    logic          rx_valid   = 1'b0;
    logic [127:0]  rx_data    = '0;
    logic          sym_strobe = 1'b0;
    logic          cw_valid;
    logic [511:0]  cw_data;
    logic          layer_valid;
    logic          layer_index;
    logic          layer_first;
    logic [15:0]   layer_i;
    logic [15:0]   layer_q;
    logic          s_axi_awvalid = 1'b0;
    logic          s_axi_awready;
    logic [15:0]   s_axi_awaddr  = '0;
    logic          s_axi_wvalid  = 1'b0;
    logic          s_axi_wready;
    logic [31:0]   s_axi_wdata   = '0;
    logic [3:0]    s_axi_wstrb   = '0;
    logic          s_axi_bvalid;
    logic [1:0]    s_axi_bresp;
    logic          s_axi_arvalid = 1'b0;
    logic          s_axi_arready;
    logic [15:0]   s_axi_araddr  = '0;
    logic          s_axi_rvalid;
    logic [31:0]   s_axi_rdata;
    logic [1:0]    s_axi_rresp;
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
        .ser_status    (16'h0000),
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
        .s_axi_bready  (1'b1),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b1),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .scan_en       (1'b0),
        .scan_in       (10'h000),
        .scan_out      (scan_out)
    );

    // =========================================================================
    // Clocks
    // =========================================================================

    // Edge times are kept in whole femtoseconds, so that the edge that
    // follows a vector's write is known exactly when a strobe is placed
    longint core_period_fs = 941176;
    longint adc_origin_fs  = 300000;
    longint core_edge      = 0;
    longint adc_edge       = 0;

    function automatic longint core_time(longint edge_index);
        return edge_index * core_period_fs;
    endfunction

    function automatic longint adc_time(longint edge_index);
        return adc_origin_fs + edge_index * ADC_PERIOD_FS;
    endfunction

    // First core edge after the adc edge that writes a vector
    function automatic longint core_edge_after(longint adc_index);
        return adc_time(adc_index) / core_period_fs + 1;
    endfunction

    // cfg_clk toggles on every core rising edge, so its rising edges align
    initial begin : core_clock
        real core_period_ns;
        longint now_fs;
        if ($value$plusargs("core=%f", core_period_ns))
            core_period_fs = longint'(core_period_ns * 1.0e6);
        now_fs = 0;
        forever begin
            #(real'(core_time(core_edge + 1) - now_fs) * 1.0e-6);
            now_fs    = core_time(core_edge + 1);
            core_edge = core_edge + 1;
            core_clk  = 1'b1;
            cfg_clk   = ~cfg_clk;
            #(real'(core_period_fs / 2) * 1.0e-6);
            now_fs    = now_fs + core_period_fs / 2;
            core_clk  = 1'b0;
        end
    end

    initial begin : adc_clock
        longint now_fs;
        now_fs = 0;
        forever begin
            #(real'(adc_time(adc_edge + 1) - now_fs) * 1.0e-6);
            now_fs   = adc_time(adc_edge + 1);
            adc_edge = adc_edge + 1;
            adc_clk  = 1'b1;
            #(real'(ADC_PERIOD_FS / 2) * 1.0e-6);
            now_fs   = now_fs + ADC_PERIOD_FS / 2;
            adc_clk  = 1'b0;
        end
    end

    // =========================================================================
    // Stimulus plans
    // =========================================================================

    // Vector number by adc edge, and the core edges that sample a strobe
    int     rx_plan [longint];
    bit     strobe_plan [longint];
    longint last_strobe;
    int     number_base;

    // Chains 0 and 1 carry the vector's number in I and Q
    function automatic logic [127:0] vector_data(int number);
        logic [15:0] value;
        value = 16'(number_base + number);
        return {64'h0, value, value, value, value};
    endfunction

    always @(negedge adc_clk) begin : rx_driver
        if (rx_plan.exists(adc_edge + 1)) begin
            rx_valid = 1'b1;
            rx_data  = vector_data(rx_plan[adc_edge + 1]);
        end else begin
            rx_valid = 1'b0;
            rx_data  = '0;
        end
    end

    always @(negedge core_clk) begin : strobe_driver
        sym_strobe = strobe_plan.exists(core_edge + 1);
    end

    // =========================================================================
    // Layer monitor
    // =========================================================================

    typedef struct {
        int number;
        bit first;
    } sample_t;

    typedef struct {
        int    first;
        int    length;
        string label;
    } symbol_t;

    typedef struct {
        bit marked;
        int first;
        int last;
        int count;
        bit contiguous;
    } segment_t;

    bit      monitor_on = 1'b0;
    bit      layer_half;
    sample_t layer_zero;
    sample_t layer_samples [$];
    string   notes [$];

    function automatic void note(string text);
        notes.push_back(text);
    endfunction

    // Layer 0 carries chain 0 and layer 1 chain 1, each with weight 0x7FFF,
    // which returns a number below 16384 unchanged
    always @(negedge core_clk) begin : layer_monitor
        sample_t sample;
        if (monitor_on && layer_valid === 1'b1) begin
            sample.number = int'($signed(layer_i)) - number_base;
            sample.first  = (layer_first === 1'b1);
            if (layer_i !== layer_q)
                note($sformatf("layer %0d sample with I %h and Q %h", layer_index, layer_i, layer_q));
            if (layer_index === 1'b0) begin
                if (layer_half)
                    note($sformatf("layer 0 sample of vector %0d has no layer 1 sample", layer_zero.number));
                layer_samples.push_back(sample);
                layer_zero = sample;
                layer_half = 1'b1;
            end else begin
                if (!layer_half)
                    note($sformatf("layer 1 sample of vector %0d without a layer 0 sample", sample.number));
                else if (sample.number != layer_zero.number || sample.first != layer_zero.first)
                    note($sformatf("layer 1 sample of vector %0d first %0d after layer 0 of vector %0d first %0d",
                                   sample.number, sample.first, layer_zero.number, layer_zero.first));
                layer_half = 1'b0;
            end
        end
    end

    // =========================================================================
    // Register access
    // =========================================================================

    // Inputs change half a core cycle after a cfg_clk rising edge
    task automatic cfg_step();
        do @(negedge core_clk); while (cfg_clk !== 1'b1);
    endtask

    task automatic axi_write(logic [15:0] address, logic [31:0] data);
        int wait_steps;
        cfg_step();
        s_axi_awvalid = 1'b1;
        s_axi_awaddr  = address;
        s_axi_wvalid  = 1'b1;
        s_axi_wdata   = data;
        s_axi_wstrb   = 4'hF;
        wait_steps    = 0;
        do begin
            cfg_step();
            wait_steps++;
        end while (s_axi_awready !== 1'b1 && wait_steps < 200);
        cfg_step();
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        while (s_axi_bvalid !== 1'b1 && wait_steps < 400) begin
            cfg_step();
            wait_steps++;
        end
        if (s_axi_bvalid !== 1'b1)
            note($sformatf("write of %h to %h not answered", data, address));
        else if (s_axi_bresp !== 2'b00)
            note($sformatf("write of %h to %h answered %b", data, address, s_axi_bresp));
    endtask

    task automatic axi_read(logic [15:0] address, output logic [31:0] data);
        int wait_steps;
        cfg_step();
        s_axi_arvalid = 1'b1;
        s_axi_araddr  = address;
        wait_steps    = 0;
        do begin
            cfg_step();
            wait_steps++;
        end while (s_axi_arready !== 1'b1 && wait_steps < 200);
        cfg_step();
        s_axi_arvalid = 1'b0;
        while (s_axi_rvalid !== 1'b1 && wait_steps < 400) begin
            cfg_step();
            wait_steps++;
        end
        data = s_axi_rdata;
        if (s_axi_rvalid !== 1'b1) begin
            note($sformatf("read of %h not answered", address));
            data = 32'hFFFF_FFFF;
        end else if (s_axi_rresp !== 2'b00) begin
            note($sformatf("read of %h answered %b", address, s_axi_rresp));
        end
    endtask

    function automatic logic [31:0] data_word(int length);
        return {7'd0, 13'(length), 8'd0, 2'b00, 2'd1};
    endfunction

    // Schedule words, delay, and weights that show chain 0 on layer 0 and
    // chain 1 on layer 1
    task automatic configure(int lengths [$], int delay);
        axi_write(SCHED_LEN_ADDRESS, 32'(lengths.size()));
        foreach (lengths[i])
            axi_write(SCHEDULE_ADDRESS + 16'(4 * i), data_word(lengths[i]));
        axi_write(SAMPLE_DELAY_ADDRESS, 32'(delay));
        axi_write(WEIGHT_STAGE_ADDRESS + 16'h00, 32'h0000_7FFF);
        axi_write(WEIGHT_STAGE_ADDRESS + 16'h14, 32'h0000_7FFF);
        axi_write(WEIGHT_COMMIT_ADDRESS, 32'h1);
    endtask

    // =========================================================================
    // Passes
    // =========================================================================

    // Core and adc resets together, then a new adc_clk phase. The adc clock
    // is moved by stretching one low phase while both domains are in reset.
    task automatic restart(int phase_ps, int pass_index);
        monitor_on = 1'b0;
        @(negedge core_clk);
        rst_core_n = 1'b0;
        rst_adc_n  = 1'b0;
        @(posedge adc_clk);
        adc_origin_fs = core_time(core_edge + 4) + 1000 * longint'(phase_ps) - (adc_edge + 1) * ADC_PERIOD_FS;
        repeat (8) @(posedge adc_clk);
        @(negedge adc_clk) rst_adc_n = 1'b1;
        @(negedge core_clk) rst_core_n = 1'b1;
        repeat (60) @(posedge core_clk);

        rx_plan.delete();
        strobe_plan.delete();
        layer_samples.delete();
        notes.delete();
        layer_half  = 1'b0;
        last_strobe = core_edge;
        number_base = 1000 * (pass_index + 1);
    endtask

    // One symbol: vectors from an adc edge on, spacing adc cycles apart, and
    // its strobe so that the delayed strobe comes offset cycles after the
    // cycle in which the first vector is at the FIFO output. That vector is
    // written at adc edge first_edge and is at the output after core edge
    // w + 1, w being the first core edge after first_edge.
    task automatic plan_symbol(longint first_edge, int first_number, int length, int spacing,
                               int offset, int delay, string label, ref symbol_t symbols [$]);
        longint strobe_edge;
        symbol_t symbol;
        for (int j = 0; j < length; j++)
            rx_plan[first_edge + longint'(spacing * j)] = first_number + j;
        strobe_edge = core_edge_after(first_edge) + 1 - delay - 4 + offset;
        if (strobe_edge <= core_edge + 2 || strobe_edge < last_strobe + 6)
            note($sformatf("stimulus: strobe of %s at core edge %0d is too early", label, strobe_edge));
        strobe_plan[strobe_edge] = 1'b1;
        last_strobe  = strobe_edge;
        symbol.first  = first_number;
        symbol.length = length;
        symbol.label  = label;
        symbols.push_back(symbol);
    endtask

    task automatic wait_adc_edge(longint edge_index);
        while (adc_edge < edge_index) @(posedge adc_clk);
    endtask

    // =========================================================================
    // Checks
    // =========================================================================

    // Layer 0 samples in runs that start at each layer_first
    function automatic void split(ref segment_t segments [$]);
        segment_t segment;
        segments.delete();
        foreach (layer_samples[i]) begin
            if (i == 0 || layer_samples[i].first) begin
                if (i > 0) segments.push_back(segment);
                segment.marked     = layer_samples[i].first;
                segment.first      = layer_samples[i].number;
                segment.count      = 0;
                segment.contiguous = 1'b1;
            end else if (layer_samples[i].number != segment.last + 1) begin
                segment.contiguous = 1'b0;
            end
            segment.last = layer_samples[i].number;
            segment.count++;
        end
        if (layer_samples.size() > 0) segments.push_back(segment);
    endfunction

    function automatic string describe(segment_t segment);
        if (segment.marked)
            return $sformatf("the symbol opened on vector %0d, which takes %0d..%0d (%0d vectors%s)",
                             segment.first, segment.first, segment.last, segment.count,
                             segment.contiguous ? "" : ", with gaps");
        return $sformatf("samples without layer_first, %0d..%0d (%0d vectors%s)",
                         segment.first, segment.last, segment.count, segment.contiguous ? "" : ", with gaps");
    endfunction

    // Empty when the symbol took exactly its own vectors
    function automatic string symbol_fault(symbol_t symbol, segment_t segments [$]);
        int last;
        last = symbol.first + symbol.length - 1;
        foreach (segments[i])
            if (segments[i].marked && segments[i].first == symbol.first &&
                segments[i].count == symbol.length && segments[i].contiguous)
                return "";
        foreach (segments[i])
            if (segments[i].first <= symbol.first && symbol.first <= segments[i].last)
                return $sformatf("%0d..%0d expected, vector %0d is in %s",
                                 symbol.first, last, symbol.first, describe(segments[i]));
        foreach (segments[i])
            if (segments[i].first > symbol.first && segments[i].first <= last)
                return $sformatf("%0d..%0d expected, vector %0d is missing, then %s",
                                 symbol.first, last, symbol.first, describe(segments[i]));
        return $sformatf("%0d..%0d expected, none of its vectors is on layer 0", symbol.first, last);
    endfunction

    function automatic int check_symbols(symbol_t symbols [$], string pass_text);
        segment_t segments [$];
        string    text;
        int       faults;
        split(segments);
        faults = 0;
        foreach (symbols[i]) begin
            text = symbol_fault(symbols[i], segments);
            if (text != "") begin
                faults++;
                note($sformatf("%s: %s", symbols[i].label, text));
            end
        end
        return faults;
    endfunction

    function automatic string first_marks();
        string text;
        text = "";
        foreach (layer_samples[i])
            if (layer_samples[i].first) text = $sformatf("%s %0d", text, layer_samples[i].number);
        return text;
    endfunction

    // Layer 0 numbers rise by at least one and stay within the vectors sent
    function automatic void check_order(int vectors);
        int previous;
        previous = -1;
        foreach (layer_samples[i]) begin
            if (layer_samples[i].number <= previous || layer_samples[i].number >= vectors) begin
                note($sformatf("layer 0 carries vector %0d after vector %0d", layer_samples[i].number, previous));
                break;
            end
            previous = layer_samples[i].number;
        end
    endfunction

    function automatic void print_notes(string pass_text);
        foreach (notes[i]) begin
            if (i == NOTE_LIMIT) begin
                $display("%s: %0d more", pass_text, notes.size() - NOTE_LIMIT);
                break;
            end
            $display("%s: %s", pass_text, notes[i]);
        end
    endfunction

    // =========================================================================
    // Burst starts
    // =========================================================================

    int burst_symbols = 0;
    int burst_faults  = 0;
    int burst_passes_failed = 0;

    task automatic burst_start_pass(int phase_ps, int delay, int pass_index);
        symbol_t     symbols [$];
        int          lengths [$];
        int          number;
        int          faults;
        longint      start;
        logic [31:0] boundary_errors;
        logic [31:0] discards;
        logic [31:0] drops;
        string       pass_text;

        pass_text = $sformatf("burst-start phase %0d ps delay %0d", phase_ps, delay);
        restart(phase_ps, pass_index);
        for (int b = 0; b < BURSTS; b++) begin
            lengths.push_back(FIRST_LENGTH[b]);
            lengths.push_back(SECOND_LENGTH);
        end
        configure(lengths, delay);
        monitor_on = 1'b1;

        number = 0;
        for (int b = 0; b < BURSTS; b++) begin
            start = adc_edge + 40;
            plan_symbol(start, number, FIRST_LENGTH[b], 1, FIRST_OFFSET[b], delay,
                        $sformatf("burst %0d offset %0d symbol 1", b + 1, FIRST_OFFSET[b]), symbols);
            plan_symbol(start + FIRST_LENGTH[b], number + FIRST_LENGTH[b], SECOND_LENGTH, 1, SECOND_OFFSET[b], delay,
                        $sformatf("burst %0d offset %0d symbol 2", b + 1, SECOND_OFFSET[b]), symbols);
            number += FIRST_LENGTH[b] + SECOND_LENGTH;
            wait_adc_edge(start + FIRST_LENGTH[b] + SECOND_LENGTH);
            repeat (BURST_GAP) @(posedge core_clk);
        end

        axi_read(BOUNDARY_ERRORS_ADDRESS, boundary_errors);
        axi_read(FIFO_DISCARDS_ADDRESS, discards);
        axi_read(FIFO_DROPS_ADDRESS, drops);
        monitor_on = 1'b0;

        if (layer_samples.size() != number)
            note($sformatf("layer 0 carries %0d samples of %0d vectors sent", layer_samples.size(), number));

        // Every burst ends with a counted symbol and no delayed strobe
        // within 8 cycles, which counts once
        if (boundary_errors !== 32'(BURSTS))
            note($sformatf("BOUNDARY_ERRORS reads %0d, one for each of the %0d burst ends expected",
                           boundary_errors, BURSTS));
        if (discards !== 32'h0)
            note($sformatf("FIFO_DISCARDS reads %0d, not 0", discards));
        if (drops !== 32'h0)
            note($sformatf("FIFO_DROPS reads %0d, not 0", drops));
        faults = check_symbols(symbols, pass_text);

        $display("%s: %0d symbols, %0d misaligned, layer_first on%s", pass_text, symbols.size(), faults, first_marks());
        $display("%s: BOUNDARY_ERRORS %0d FIFO_DISCARDS %0d FIFO_DROPS %0d", pass_text, boundary_errors, discards, drops);
        print_notes(pass_text);
        burst_symbols += symbols.size();
        burst_faults  += faults;
        if (notes.size() > 0) burst_passes_failed++;
    endtask

    // =========================================================================
    // adc_clk reset in mid-symbol
    // =========================================================================

    int reset_runs   = 0;
    int reset_failed = 0;

    task automatic adc_reset_pass(int phase_ps, int spacing, int delay, int pass_index);
        symbol_t     first_burst [$];
        symbol_t     second_burst [$];
        symbol_t     checked [$];
        int          lengths [$];
        longint      start;
        longint      reset_edge;
        int          vectors;
        logic [31:0] boundary_first;
        logic [31:0] boundary_errors;
        logic [31:0] drops;
        string       pass_text;

        pass_text = $sformatf("adc-reset phase %0d ps spacing %0d", phase_ps, spacing);
        restart(phase_ps, pass_index);
        lengths.push_back(RESET_LENGTH);
        configure(lengths, delay);
        monitor_on = 1'b1;

        start = adc_edge + 40;
        for (int s = 0; s < FIRST_SYMBOLS; s++)
            plan_symbol(start + spacing * RESET_LENGTH * s, RESET_LENGTH * s, RESET_LENGTH, spacing, RESET_OFFSET,
                        delay, $sformatf("burst 1 symbol %0d", s + 1), first_burst);

        // rst_adc_n low for RESET_CYCLES adc edges from the one that would
        // write vector RESET_VECTOR
        reset_edge = start + spacing * RESET_VECTOR;
        wait_adc_edge(reset_edge - 1);
        @(negedge adc_clk) rst_adc_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge adc_clk);
        @(negedge adc_clk) rst_adc_n = 1'b1;

        wait_adc_edge(start + spacing * (RESET_LENGTH * FIRST_SYMBOLS - 1));
        repeat (40) @(posedge core_clk);
        axi_read(BOUNDARY_ERRORS_ADDRESS, boundary_first);
        // The next burst's first vector comes BURST_GAP cycles after the last
        while (core_time(core_edge) < adc_time(start + spacing * (RESET_LENGTH * FIRST_SYMBOLS - 1))
                                      + BURST_GAP * core_period_fs - 40 * ADC_PERIOD_FS)
            @(posedge core_clk);

        start = adc_edge + 40;
        vectors = RESET_LENGTH * FIRST_SYMBOLS;
        for (int s = 0; s < SECOND_SYMBOLS; s++)
            plan_symbol(start + spacing * RESET_LENGTH * s, vectors + RESET_LENGTH * s, RESET_LENGTH, spacing,
                        RESET_OFFSET, delay, $sformatf("burst 2 symbol %0d", s + 1), second_burst);
        vectors += RESET_LENGTH * SECOND_SYMBOLS;
        wait_adc_edge(start + spacing * (RESET_LENGTH * SECOND_SYMBOLS - 1));
        repeat (BURST_GAP) @(posedge core_clk);

        axi_read(BOUNDARY_ERRORS_ADDRESS, boundary_errors);
        axi_read(FIFO_DROPS_ADDRESS, drops);
        monitor_on = 1'b0;

        // The reset may cost the symbols of the first burst from the second
        // on their vectors; the first symbol and the second burst are exact
        checked.push_back(first_burst[0]);
        foreach (second_burst[i]) checked.push_back(second_burst[i]);
        void'(check_symbols(checked, pass_text));
        check_order(vectors);
        if (boundary_first == 32'h0)
            note("BOUNDARY_ERRORS reads 0 after the first burst, which lost vectors to the reset");

        $display("%s: layer_first on%s", pass_text, first_marks());
        $display("%s: BOUNDARY_ERRORS %0d after the first burst, %0d at the end, FIFO_DROPS %0d",
                 pass_text, boundary_first, boundary_errors, drops);
        print_notes(pass_text);
        reset_runs++;
        if (notes.size() > 0) reset_failed++;
    endtask

    // =========================================================================
    // Sequence
    // =========================================================================

    initial begin : run
        logic [31:0] id;
        string       verdict;
        string       burst_text;
        string       reset_text;

        repeat (8) @(posedge adc_clk);
        rst_cfg_n = 1'b1;
        restart(PHASE_PS[0], 0);
        axi_read(ID_ADDRESS, id);
        $display("ID %h, core period %0d fs, adc period %0d fs", id, core_period_fs, ADC_PERIOD_FS);

        for (int p = 0; p < PHASES; p++) begin
            burst_start_pass(PHASE_PS[p], DELAYS[p], 3 * p);
            adc_reset_pass(PHASE_PS[p], 1, DELAYS[p], 3 * p + 1);
            adc_reset_pass(PHASE_PS[p], 4, DELAYS[p], 3 * p + 2);
        end

        burst_text = $sformatf("burst-start %s %0d/%0d symbols misaligned in %0d/%0d passes",
                               burst_passes_failed == 0 ? "PASS" : "FAIL", burst_faults, burst_symbols,
                               burst_passes_failed, PHASES);
        reset_text = $sformatf("adc-reset %s %0d/%0d runs", reset_failed == 0 ? "PASS" : "FAIL",
                               reset_failed, reset_runs);
        verdict = (burst_passes_failed == 0 && reset_failed == 0 && reset_runs == 2 * PHASES) ? "PASS" : "FAIL";
        $display("CHECK sample-align %s %s, %s", verdict, burst_text, reset_text);
        $finish;
    end

    initial begin : watchdog
        #(WATCHDOG_US * 1000.0);
        $display("CHECK sample-align FAIL no result after %0d us", WATCHDOG_US);
        $finish;
    end

endmodule
