// =============================================================================
// bcc_sample_pause.sv     Symbols after stream pauses and adc resets
// =============================================================================

`timescale 1ns/1fs

module bcc_sample_pause;

    // =========================================================================
    // Settings
    // =========================================================================

    // Bursts are kept over 128 cycles apart, so that a symbol that one burst
    // leaves short times out before the next and each trial stands alone
    localparam longint ADC_PERIOD_FS = 2034505;
    localparam int     QUIET_CYCLES  = 200;
    localparam int     WATCHDOG_US   = 8000;
    localparam int     DETAIL_LIMIT  = 24;

    localparam logic [15:0] ID_ADDRESS              = 16'h0000;
    localparam logic [15:0] SCHED_LEN_ADDRESS       = 16'h0004;
    localparam logic [15:0] SAMPLE_DELAY_ADDRESS    = 16'h0008;
    localparam logic [15:0] WEIGHT_COMMIT_ADDRESS   = 16'h0024;
    localparam logic [15:0] FIFO_DROPS_ADDRESS      = 16'h0030;
    localparam logic [15:0] FIFO_DISCARDS_ADDRESS   = 16'h0034;
    localparam logic [15:0] BOUNDARY_ERRORS_ADDRESS = 16'h0040;
    localparam logic [15:0] WEIGHT_STAGE_ADDRESS    = 16'h0100;
    localparam logic [15:0] SCHEDULE_ADDRESS        = 16'h1000;

    // Bursts of P, A and B with a pause before A. Offsets are core edges
    // from w, the first core edge after the adc edge that writes a symbol's
    // first vector, to its delayed strobe.
    localparam int P_LENGTH   = 12;
    localparam int B_LENGTH   = 10;
    localparam int P_OFFSET   = -4;
    localparam int B_OFFSET   = -1;
    localparam int SWEEP_BEAM = 37;
    localparam int LAST_PAUSE = 9;

    localparam int OFFSETS = 14;
    localparam int A_OFFSET [OFFSETS] = '{-8, -7, -6, -5, -4, -3, -2, -1, 0, 1, 2, 3, 4, 5};

    // One pass for each SAMPLE_DELAY with P a data symbol, two with P a
    // sweep symbol, two with P a downlink symbol of length 0 and no vectors,
    // which is still open when A's vectors come, and two with P an uncounted
    // data symbol followed by such a downlink symbol D. D's strobe comes
    // SAMPLE_DELAY + NEAR_LEAD core edges ahead of A's, the least that keeps
    // A's strobe from replacing D's waiting delayed strobe, so that D opens
    // less than 16 cycles before A's first vector, and at least NEAR_CLEAR
    // edges after P's last vector's edge; trials where it can't are skipped.
    localparam int P_DATA          = 0;
    localparam int P_SWEEP         = 1;
    localparam int P_DOWNLINK      = 2;
    localparam int P_DOWNLINK_NEAR = 3;
    localparam int DOWNLINK_LEAD   = 20;
    localparam int NEAR_LEAD       = 5;
    localparam int NEAR_CLEAR      = 4;

    localparam int PAUSE_PASSES = 12;
    localparam int PAUSE_PHASE_PS [PAUSE_PASSES] = '{300, 1100, 1750, 700, 1400, 200, 1100, 500, 900, 1600,
                                                     400, 1300};
    localparam int PAUSE_DELAY    [PAUSE_PASSES] = '{0, 1, 2, 3, 4, 5, 5, 0, 2, 4, 1, 3};
    localparam int PAUSE_KIND     [PAUSE_PASSES] = '{P_DATA, P_DATA, P_DATA, P_DATA, P_DATA, P_DATA,
                                                     P_SWEEP, P_SWEEP, P_DOWNLINK, P_DOWNLINK,
                                                     P_DOWNLINK_NEAR, P_DOWNLINK_NEAR};

    // adc_clk reset in the second of five symbols, then a second burst of
    // four. Gaps are core cycles from the first burst's last vector to the
    // second burst's first.
    localparam int RESET_LENGTH   = 20;
    localparam int FIRST_SYMBOLS  = 5;
    localparam int SECOND_SYMBOLS = 4;
    localparam int RESET_VECTOR   = 30;
    localparam int RESET_CYCLES   = 4;
    localparam int OPEN_OFFSET    = -3;
    localparam int FOLLOW_OFFSET  = -1;

    // After the reset's burst, and after a burst whose last symbol the
    // stream leaves short by 1 to 4 vectors, gaps are core edges from w of
    // the burst's last vector to w of the next burst's first, whose delayed
    // strobe comes at every offset from four adc periods before w to 5
    // edges after it. The first pause of 16 cycles without a vector at the
    // FIFO output ends the reset's burst, and 128 cycles the short one.
    localparam int END_GAPS        = 10;
    localparam int RESET_END_GAP   = 18;
    localparam int SHORT_END_GAP   = 130;
    localparam int END_PHASES      = 2;
    localparam int END_PHASE_PS [END_PHASES] = '{500, 1400};
    localparam int LATE_OFFSET     = 5;

    // The same two ends, with the next burst led by a data symbol W of 1 to
    // 4 vectors (WAIT_LENGTH), or by a downlink symbol W of length 0 with no
    // vectors (WAIT_LENGTH 0), then SECOND_SYMBOLS symbols of RESET_LENGTH,
    // the first of them N. W's delayed strobe comes from four adc periods
    // before its w to WAIT_LATEST edges before it, so that W waits for the
    // pause's end in most trials, and N's SPACING edges after W's, so that
    // N's meets the pause's end at every edge around it. SAMPLE_DELAY stays
    // below SPACING - 4, so that N's strobe comes after W's delayed strobe
    // and does not replace it. In the count parts W has more than four
    // vectors (COUNT_LENGTH).
    localparam int LENGTHS = 5;
    localparam int WAIT_LENGTH  [LENGTHS] = '{3, 4, 1, 2, 0};
    localparam int COUNTS  = 2;
    localparam int COUNT_LENGTH [COUNTS]  = '{16, 5};
    localparam int WAIT_LATEST  = -5;
    localparam int SPACINGS     = 3;
    localparam int SPACING [SPACINGS] = '{6, 7, 8};
    localparam int COUNT_LEAD   = 20;

    // The pause ends the burst at the edge E of its 16th cycle without a
    // vector at the FIFO output after the reset's burst, or of its 128th
    // after the short one. The FIFO output first lacks a vector two edges
    // after w of the burst's last vector, so E is that w plus these.
    localparam int RESET_END_EDGES = 18;
    localparam int SHORT_END_EDGES = 130;

    localparam int GAPS    = 7;
    localparam int RESUMES = 5;
    localparam int RESET_PHASES = 3;
    localparam int GAP_CYCLES     [GAPS]         = '{28, 40, 60, 91, 110, 127, 300};
    localparam int RESUME_OFFSET  [RESUMES]      = '{-8, -3, 0, 2, 5};
    localparam int RESET_PHASE_PS [RESET_PHASES] = '{300, 1100, 1750};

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

    // Edge times are kept in whole femtoseconds, so that the core edge that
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

    // w of a vector written at an adc edge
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

    function automatic logic [31:0] downlink_word();
        return 32'h0000_0000;
    endfunction

    function automatic logic [31:0] sweep_word(int length, int beam);
        return {7'd0, 13'(length), 8'(beam), 2'b00, 2'd2};
    endfunction

    // Schedule words, delay, and weights that show chain 0 on layer 0 and
    // chain 1 on layer 1
    task automatic configure(logic [31:0] words [$], int delay);
        axi_write(SCHED_LEN_ADDRESS, 32'(words.size()));
        foreach (words[i])
            axi_write(SCHEDULE_ADDRESS + 16'(4 * i), words[i]);
        axi_write(SAMPLE_DELAY_ADDRESS, 32'(delay));
        axi_write(WEIGHT_STAGE_ADDRESS + 16'h00, 32'h0000_7FFF);
        axi_write(WEIGHT_STAGE_ADDRESS + 16'h14, 32'h0000_7FFF);
        axi_write(WEIGHT_COMMIT_ADDRESS, 32'h1);
    endtask

    // =========================================================================
    // Stimulus
    // =========================================================================

    // Core and adc resets together, then a new adc_clk phase. The adc clock
    // is moved by stretching one low phase while both domains are in reset.
    task automatic restart(int phase_ps, int base);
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
        number_base = base;
    endtask

    // One symbol of vectors at consecutive adc edges from first_edge, and
    // its strobe so that the delayed strobe comes offset core edges after w
    task automatic plan_symbol(longint first_edge, int first_number, int length, int offset, int delay,
                               string label, ref symbol_t symbols [$]);
        longint strobe_edge;
        symbol_t symbol;
        for (int j = 0; j < length; j++)
            rx_plan[first_edge + j] = first_number + j;
        strobe_edge = core_edge_after(first_edge) + offset - delay - 4;
        if (strobe_edge <= core_edge + 2 || strobe_edge < last_strobe + 6)
            note($sformatf("stimulus: strobe of %s at core edge %0d is too early", label, strobe_edge));
        strobe_plan[strobe_edge] = 1'b1;
        last_strobe   = strobe_edge;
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

    function automatic void check_symbols(symbol_t symbols [$]);
        segment_t segments [$];
        string    text;
        split(segments);
        foreach (symbols[i]) begin
            text = symbol_fault(symbols[i], segments);
            if (text != "") note($sformatf("%s: %s", symbols[i].label, text));
        end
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

    // Detail lines, capped for each part
    int details [string];

    function automatic void detail(string part, string text);
        if (!details.exists(part)) details[part] = 0;
        if (details[part] < DETAIL_LIMIT) $display("%s", text);
        details[part]++;
    endfunction

    function automatic void detail_notes(string part, string trial_text);
        foreach (notes[i]) detail(part, $sformatf("%s: %s", trial_text, notes[i]));
    endfunction

    function automatic void detail_overflow(string part);
        if (details.exists(part) && details[part] > DETAIL_LIMIT)
            $display("%s: %0d more detail lines", part, details[part] - DETAIL_LIMIT);
    endfunction

    // =========================================================================
    // Pause before a symbol
    // =========================================================================

    int pause_trials = 0;
    int pause_failed = 0;
    int pause_skipped = 0;

    task automatic pause_pass(int pass_index);
        symbol_t     symbols [$];
        logic [31:0] words [$];
        logic [31:0] boundary_errors;
        logic [31:0] discards;
        logic [31:0] drops;
        logic [15:0] discards_before;
        logic [15:0] drops_before;
        logic [15:0] boundary_before;
        logic [15:0] trial_discards;
        logic [15:0] trial_drops;
        logic [15:0] trial_boundary;
        longint      start;
        longint      a_start;
        int          delay;
        int          a_length;
        int          p_length;
        int          skipped;
        logic [15:0] a_address;
        int          length;
        int          number;
        int          expected_samples;
        int          trials;
        int          failed;
        string       pass_text;
        string       trial_text;
        string       failed_text;

        delay     = PAUSE_DELAY[pass_index];
        pass_text = $sformatf("pause phase %0d ps delay %0d P %s", PAUSE_PHASE_PS[pass_index], delay,
                              PAUSE_KIND[pass_index] == P_SWEEP ? "sweep" :
                              PAUSE_KIND[pass_index] == P_DOWNLINK ? "downlink" :
                              PAUSE_KIND[pass_index] == P_DOWNLINK_NEAR ? "downlink near" : "data");
        restart(PAUSE_PHASE_PS[pass_index], 1000 * (pass_index + 1));
        a_length = 10;
        case (PAUSE_KIND[pass_index])
            P_SWEEP:    words.push_back(sweep_word(P_LENGTH, SWEEP_BEAM));
            P_DOWNLINK: words.push_back(downlink_word());
            P_DOWNLINK_NEAR: begin
                words.push_back(data_word(0));
                words.push_back(downlink_word());
            end
            default:    words.push_back(data_word(P_LENGTH));
        endcase
        a_address = SCHEDULE_ADDRESS + 16'(4 * (words.size()));
        words.push_back(data_word(a_length));
        words.push_back(data_word(B_LENGTH));
        configure(words, delay);
        monitor_on      = 1'b1;
        discards_before = '0;
        drops_before    = '0;
        boundary_before = '0;
        number          = 0;
        trials          = 0;
        skipped         = 0;
        failed          = 0;
        failed_text     = "";

        for (int pause = 0; pause <= LAST_PAUSE; pause++) begin
            for (int k = 0; k < OFFSETS; k++) begin
                length = 10 + (pause + k + pass_index) % 6;
                if (length != a_length) begin
                    axi_write(a_address, data_word(length));
                    a_length = length;
                end
                trial_text = $sformatf("%s pause %0d offset %0d A length %0d", pass_text, pause, A_OFFSET[k],
                                       a_length);
                rx_plan.delete();
                strobe_plan.delete();
                layer_samples.delete();
                symbols.delete();
                layer_half = 1'b0;

                // A downlink P has no vectors and opens DOWNLINK_LEAD adc
                // periods before the pause
                start   = adc_edge + 40;
                if (PAUSE_KIND[pass_index] == P_DOWNLINK_NEAR &&
                    core_edge_after(start + P_LENGTH + pause) + A_OFFSET[k] - delay - NEAR_LEAD <
                    core_edge_after(start + P_LENGTH - 1) + NEAR_CLEAR) begin
                    skipped++;
                    continue;
                end
                if (PAUSE_KIND[pass_index] == P_DOWNLINK) begin
                    p_length = 0;
                    plan_symbol(start - DOWNLINK_LEAD, number, 0, P_OFFSET, delay, "P", symbols);
                end else if (PAUSE_KIND[pass_index] == P_DOWNLINK_NEAR) begin
                    p_length = P_LENGTH;
                    plan_symbol(start, number, P_LENGTH, P_OFFSET, delay, "P", symbols);
                    plan_symbol(start + P_LENGTH + pause, number + P_LENGTH, 0, A_OFFSET[k] - delay - NEAR_LEAD,
                                delay, "D", symbols);
                    void'(symbols.pop_back());
                end else begin
                    p_length = P_LENGTH;
                    plan_symbol(start, number, P_LENGTH, P_OFFSET, delay, "P", symbols);
                end
                a_start = start + p_length + pause;
                plan_symbol(a_start, number + p_length, a_length, A_OFFSET[k], delay, "A", symbols);
                plan_symbol(a_start + a_length, number + p_length + a_length, B_LENGTH, B_OFFSET, delay, "B",
                            symbols);

                // Only data symbols leave layer samples
                if (PAUSE_KIND[pass_index] == P_SWEEP || PAUSE_KIND[pass_index] == P_DOWNLINK)
                    void'(symbols.pop_front());
                expected_samples = 0;
                foreach (symbols[i]) expected_samples += symbols[i].length;
                number += p_length + a_length + B_LENGTH;

                wait_adc_edge(a_start + a_length + B_LENGTH - 1);
                repeat (QUIET_CYCLES) @(posedge core_clk);
                axi_read(FIFO_DISCARDS_ADDRESS, discards);
                axi_read(FIFO_DROPS_ADDRESS, drops);
                axi_read(BOUNDARY_ERRORS_ADDRESS, boundary_errors);

                trial_discards  = discards[15:0] - discards_before;
                trial_drops     = drops[15:0] - drops_before;
                trial_boundary  = boundary_errors[15:0] - boundary_before;
                discards_before = discards[15:0];
                drops_before    = drops[15:0];
                boundary_before = boundary_errors[15:0];

                // BOUNDARY_ERRORS is printed but not checked, because the
                // read side's 8-cycle wait can count one at a long pause
                check_symbols(symbols);
                if (layer_samples.size() != expected_samples)
                    note($sformatf("layer 0 carries %0d samples of %0d data vectors sent", layer_samples.size(),
                                   expected_samples));
                if (trial_discards != 0)
                    note($sformatf("FIFO_DISCARDS rose by %0d", trial_discards));
                if (trial_drops != 0)
                    note($sformatf("FIFO_DROPS rose by %0d", trial_drops));

                trials++;
                if (notes.size() > 0) begin
                    failed++;
                    failed_text = $sformatf("%s %0d/%0d", failed_text, pause, A_OFFSET[k]);
                    detail("pause", $sformatf("%s: layer_first on%s, BOUNDARY_ERRORS +%0d", trial_text,
                                              first_marks(), trial_boundary));
                    detail_notes("pause", trial_text);
                end
                notes.delete();
            end
        end
        monitor_on = 1'b0;

        $display("%s: %0d trials, %0d skipped, %0d failed%s", pass_text, trials, skipped, failed,
                 failed == 0 ? "" : {" (pause/offset:", failed_text, ")"});
        $display("%s: BOUNDARY_ERRORS %0d FIFO_DISCARDS %0d FIFO_DROPS %0d", pass_text, boundary_errors,
                 discards, drops);
        pause_trials += trials;
        pause_failed += failed;
        pause_skipped += skipped;
    endtask

    // =========================================================================
    // Second burst after an adc_clk reset
    // =========================================================================

    int gap_trials = 0;
    int gap_failed = 0;

    task automatic reset_gap_trial(int phase_ps, int gap_cycles, int resume_offset, int delay, int trial_index,
                                   ref string failed_text, ref int boundary_low, ref int boundary_high,
                                   ref int drops_low, ref int drops_high);
        symbol_t     first_burst [$];
        symbol_t     second_burst [$];
        symbol_t     checked [$];
        logic [31:0] words [$];
        longint      start;
        longint      first_last;
        longint      second_start;
        longint      reset_edge;
        int          vectors;
        real         gap_actual;
        logic [31:0] boundary_first;
        logic [31:0] boundary_errors;
        logic [31:0] drops;
        string       trial_text;

        restart(phase_ps, 1000 * (trial_index % 15 + 1));
        words.push_back(data_word(RESET_LENGTH));
        configure(words, delay);
        monitor_on = 1'b1;

        start = adc_edge + 40;
        for (int s = 0; s < FIRST_SYMBOLS; s++)
            plan_symbol(start + RESET_LENGTH * s, RESET_LENGTH * s, RESET_LENGTH,
                        s == 0 ? OPEN_OFFSET : FOLLOW_OFFSET, delay, $sformatf("burst 1 symbol %0d", s + 1),
                        first_burst);

        // The second burst's first vector comes at the last adc edge within
        // gap_cycles core cycles of the first burst's last
        first_last   = start + RESET_LENGTH * FIRST_SYMBOLS - 1;
        second_start = first_last + longint'(gap_cycles) * core_period_fs / ADC_PERIOD_FS;
        gap_actual   = real'(adc_time(second_start) - adc_time(first_last)) / real'(core_period_fs);
        vectors      = RESET_LENGTH * FIRST_SYMBOLS;
        for (int s = 0; s < SECOND_SYMBOLS; s++)
            plan_symbol(second_start + RESET_LENGTH * s, vectors + RESET_LENGTH * s, RESET_LENGTH,
                        s == 0 ? resume_offset : FOLLOW_OFFSET, delay, $sformatf("burst 2 symbol %0d", s + 1),
                        second_burst);
        vectors += RESET_LENGTH * SECOND_SYMBOLS;
        trial_text = $sformatf("reset-gap phase %0d ps delay %0d gap %0d (%.1f) offset %0d", phase_ps, delay,
                               gap_cycles, gap_actual, resume_offset);

        // rst_adc_n low for RESET_CYCLES adc edges from the one that would
        // write vector RESET_VECTOR
        reset_edge = start + RESET_VECTOR;
        wait_adc_edge(reset_edge - 1);
        @(negedge adc_clk) rst_adc_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge adc_clk);
        @(negedge adc_clk) rst_adc_n = 1'b1;

        wait_adc_edge(first_last);
        axi_read(BOUNDARY_ERRORS_ADDRESS, boundary_first);
        wait_adc_edge(second_start + RESET_LENGTH * SECOND_SYMBOLS - 1);
        repeat (QUIET_CYCLES) @(posedge core_clk);
        axi_read(BOUNDARY_ERRORS_ADDRESS, boundary_errors);
        axi_read(FIFO_DROPS_ADDRESS, drops);
        monitor_on = 1'b0;

        // Symbols that the reset meets may lose vectors
        checked.push_back(first_burst[0]);
        foreach (second_burst[i]) checked.push_back(second_burst[i]);
        check_symbols(checked);
        check_order(vectors);
        if (boundary_first == 32'h0)
            note("BOUNDARY_ERRORS reads 0 after the first burst, which lost vectors to the reset");

        if (int'(boundary_errors) < boundary_low)  boundary_low  = int'(boundary_errors);
        if (int'(boundary_errors) > boundary_high) boundary_high = int'(boundary_errors);
        if (int'(drops) < drops_low)               drops_low     = int'(drops);
        if (int'(drops) > drops_high)              drops_high    = int'(drops);

        gap_trials++;
        if (notes.size() > 0) begin
            gap_failed++;
            failed_text = $sformatf("%s %0d/%0d", failed_text, gap_cycles, resume_offset);
            detail("reset-gap", $sformatf("%s: layer_first on%s, BOUNDARY_ERRORS %0d then %0d, FIFO_DROPS %0d",
                                          trial_text, first_marks(), boundary_first, boundary_errors, drops));
            detail_notes("reset-gap", trial_text);
        end
        notes.delete();
    endtask

    task automatic reset_gap_phase(int phase_index);
        string failed_text;
        int    failed_before;
        int    trial_index;
        int    boundary_low;
        int    boundary_high;
        int    drops_low;
        int    drops_high;

        failed_text   = "";
        failed_before = gap_failed;
        boundary_low  = 32'h7FFF_FFFF;
        boundary_high = 0;
        drops_low     = 32'h7FFF_FFFF;
        drops_high    = 0;
        for (int g = 0; g < GAPS; g++)
            for (int r = 0; r < RESUMES; r++) begin
                trial_index = (phase_index * GAPS + g) * RESUMES + r;
                reset_gap_trial(RESET_PHASE_PS[phase_index], GAP_CYCLES[g], RESUME_OFFSET[r], trial_index % 6,
                                trial_index, failed_text, boundary_low, boundary_high, drops_low, drops_high);
            end
        $display("reset-gap phase %0d ps: %0d trials, %0d failed%s, BOUNDARY_ERRORS %0d..%0d, FIFO_DROPS %0d..%0d",
                 RESET_PHASE_PS[phase_index], GAPS * RESUMES, gap_failed - failed_before,
                 gap_failed == failed_before ? "" : {" (gap/offset:", failed_text, ")"},
                 boundary_low, boundary_high, drops_low, drops_high);
    endtask

    // =========================================================================
    // Next burst after a pause that ends a burst
    // =========================================================================

    int end_trials [string];
    int end_failed [string];

    // Earliest offset of the window: four adc periods before w
    function automatic int early_offset();
        return -int'(4 * ADC_PERIOD_FS / core_period_fs);
    endfunction

    // A burst of FIRST_SYMBOLS, either met by an adc_clk reset in its second
    // symbol or with its last symbol short by short_vectors, then a burst of
    // SECOND_SYMBOLS whose first vector's w comes at least gap_cycles edges
    // after w of the first burst's last vector
    task automatic end_trial(string part, int phase_ps, int short_vectors, int gap_cycles, int resume_offset,
                             int delay, int trial_index, ref string failed_text);
        symbol_t     first_burst [$];
        symbol_t     second_burst [$];
        symbol_t     checked [$];
        logic [31:0] words [$];
        longint      start;
        longint      first_last;
        longint      second_start;
        longint      reset_edge;
        int          vectors;
        int          gap_actual;
        int          length;
        logic [31:0] boundary_first;
        logic [31:0] boundary_errors;
        logic [31:0] drops;
        string       trial_text;

        restart(phase_ps, 1000 * (trial_index % 15 + 1));
        words.push_back(data_word(RESET_LENGTH));
        configure(words, delay);
        monitor_on = 1'b1;

        start = adc_edge + 40;
        for (int s = 0; s < FIRST_SYMBOLS; s++) begin
            length = (s == FIRST_SYMBOLS - 1) ? RESET_LENGTH - short_vectors : RESET_LENGTH;
            plan_symbol(start + RESET_LENGTH * s, RESET_LENGTH * s, length, s == 0 ? OPEN_OFFSET : FOLLOW_OFFSET,
                        delay, $sformatf("burst 1 symbol %0d", s + 1), first_burst);
        end

        first_last   = start + RESET_LENGTH * FIRST_SYMBOLS - short_vectors - 1;
        second_start = first_last + 1;
        while (core_edge_after(second_start) - core_edge_after(first_last) < gap_cycles)
            second_start++;
        gap_actual = int'(core_edge_after(second_start) - core_edge_after(first_last));
        vectors    = RESET_LENGTH * FIRST_SYMBOLS;
        for (int s = 0; s < SECOND_SYMBOLS; s++)
            plan_symbol(second_start + RESET_LENGTH * s, vectors + RESET_LENGTH * s, RESET_LENGTH,
                        s == 0 ? resume_offset : FOLLOW_OFFSET, delay, $sformatf("burst 2 symbol %0d", s + 1),
                        second_burst);
        vectors += RESET_LENGTH * SECOND_SYMBOLS;
        trial_text = $sformatf("%s phase %0d ps delay %0d short %0d gap %0d offset %0d", part, phase_ps, delay,
                               short_vectors, gap_actual, resume_offset);

        // rst_adc_n low for RESET_CYCLES adc edges from the one that would
        // write vector RESET_VECTOR, in bursts with no short symbol
        if (short_vectors == 0) begin
            reset_edge = start + RESET_VECTOR;
            wait_adc_edge(reset_edge - 1);
            @(negedge adc_clk) rst_adc_n = 1'b0;
            repeat (RESET_CYCLES) @(posedge adc_clk);
            @(negedge adc_clk) rst_adc_n = 1'b1;
        end

        wait_adc_edge(first_last);
        axi_read(BOUNDARY_ERRORS_ADDRESS, boundary_first);
        wait_adc_edge(second_start + RESET_LENGTH * SECOND_SYMBOLS - 1);
        repeat (QUIET_CYCLES) @(posedge core_clk);
        axi_read(BOUNDARY_ERRORS_ADDRESS, boundary_errors);
        axi_read(FIFO_DROPS_ADDRESS, drops);
        monitor_on = 1'b0;

        // The symbols that the reset meets may lose vectors, and the short
        // symbol takes what comes
        checked.push_back(first_burst[0]);
        foreach (second_burst[i]) checked.push_back(second_burst[i]);
        check_symbols(checked);
        check_order(vectors);
        if (short_vectors == 0 && drops == 32'h0)
            note("FIFO_DROPS reads 0 after an adc_clk reset in mid-burst");

        if (!end_trials.exists(part)) begin
            end_trials[part] = 0;
            end_failed[part] = 0;
        end
        end_trials[part]++;
        if (notes.size() > 0) begin
            end_failed[part]++;
            failed_text = $sformatf("%s %0d/%0d", failed_text, gap_actual, resume_offset);
            detail(part, $sformatf("%s: layer_first on%s, BOUNDARY_ERRORS %0d then %0d, FIFO_DROPS %0d",
                                   trial_text, first_marks(), boundary_first, boundary_errors, drops));
            detail_notes(part, trial_text);
        end
        notes.delete();
    endtask

    // short_vectors 0 runs the reset's burst, otherwise the short burst
    // cycles its shortfall from 1 to 4 vectors
    task automatic end_phase(string part, int phase_index, bit short_burst, int first_gap);
        string failed_text;
        int    failed_before;
        int    trials_before;
        int    trial_index;

        failed_text   = "";
        failed_before = end_failed.exists(part) ? end_failed[part] : 0;
        trials_before = end_trials.exists(part) ? end_trials[part] : 0;
        trial_index   = 0;
        for (int g = 0; g < END_GAPS; g++)
            for (int offset = early_offset(); offset <= LATE_OFFSET; offset++) begin
                end_trial(part, END_PHASE_PS[phase_index], short_burst ? 1 + trial_index % 4 : 0, first_gap + g,
                          offset, (trial_index + phase_index) % 6, trial_index, failed_text);
                trial_index++;
            end
        $display("%s phase %0d ps: %0d trials, %0d failed%s", part, END_PHASE_PS[phase_index],
                 end_trials[part] - trials_before, end_failed[part] - failed_before,
                 end_failed[part] == failed_before ? "" : {" (gap/offset:", failed_text, ")"});
    endtask

    function automatic string end_result(string part, int planned, output bit ok);
        int trials;
        int failed;
        trials = end_trials.exists(part) ? end_trials[part] : 0;
        failed = end_failed.exists(part) ? end_failed[part] : 0;
        ok = (failed == 0 && trials == planned);
        return $sformatf("%s %s %0d/%0d trials", part, ok ? "PASS" : "FAIL", failed, trials);
    endfunction

    // =========================================================================
    // Short first symbol of the next burst
    // =========================================================================

    int wait_trials [string];
    int wait_failed [string];
    int wait_skipped [string];
    int wait_dropped [string];
    int wait_at_end [string];

    // A burst as in end_trial, then W and the SECOND_SYMBOLS symbols from N.
    // Wait parts (count_part 0): every symbol of the next burst must take
    // exactly its own vectors; trials whose N strobe falls before the window
    // of its own first vector are skipped. Where W's delayed strobe and N's
    // both come before E, N's finds W waiting and is dropped (Interface
    // Specification, section 3.3, table): none of N's vectors may then reach
    // layer 0, and every other symbol must take its own. Count parts:
    // BOUNDARY_ERRORS, read COUNT_LEAD adc edges before the first burst's
    // last vector and again after N's delayed strobe, must rise by exactly 2:
    // the pause's end and N's strobe, which is dropped while W waits, meets W
    // opening at the pause's end with R > 4, or finds W open with R > 4
    // (Interface Specification, section 3.3). A W of 5 vectors can have R at
    // 4 or 5 when N's strobe comes after E, so those trials are skipped.
    task automatic wait_trial(string part, bit count_part, int phase_ps, int short_vectors, int gap_cycles,
                              int w_length, int w_offset, int spacing, int delay, int trial_index,
                              ref string failed_text, ref int boundary_low, ref int boundary_high);
        symbol_t     first_burst [$];
        symbol_t     second_burst [$];
        symbol_t     checked [$];
        logic [31:0] words [$];
        longint      start;
        longint      first_last;
        longint      second_start;
        longint      n_start;
        longint      w_strobe;
        longint      end_edge;
        longint      reset_edge;
        bit          n_dropped;
        int          n_offset;
        int          vectors;
        int          gap_actual;
        int          length;
        logic [31:0] boundary_before;
        logic [31:0] boundary_after;
        logic [31:0] boundary_errors;
        string       trial_text;

        if (!wait_trials.exists(part)) begin
            wait_trials[part]  = 0;
            wait_failed[part]  = 0;
            wait_skipped[part] = 0;
            wait_dropped[part] = 0;
            wait_at_end[part]  = 0;
        end

        restart(phase_ps, 1000 * (trial_index % 15 + 1));
        for (int s = 0; s < FIRST_SYMBOLS; s++) words.push_back(data_word(RESET_LENGTH));
        words.push_back(w_length == 0 ? downlink_word() : data_word(w_length));
        for (int s = 0; s < SECOND_SYMBOLS; s++) words.push_back(data_word(RESET_LENGTH));
        configure(words, delay);

        start = adc_edge + 40;
        first_last   = start + RESET_LENGTH * FIRST_SYMBOLS - short_vectors - 1;
        second_start = first_last + 1;
        while (core_edge_after(second_start) - core_edge_after(first_last) < gap_cycles)
            second_start++;
        gap_actual = int'(core_edge_after(second_start) - core_edge_after(first_last));
        n_start    = second_start + w_length;
        w_strobe   = core_edge_after(second_start) + w_offset;
        n_offset   = int'(w_strobe + spacing - core_edge_after(n_start));
        end_edge   = core_edge_after(first_last) + (short_vectors == 0 ? RESET_END_EDGES : SHORT_END_EDGES);
        n_dropped  = (w_strobe < end_edge) && (w_strobe + spacing < end_edge);
        trial_text = $sformatf("%s phase %0d ps delay %0d short %0d gap %0d W length %0d offset %0d spacing %0d N offset %0d%s",
                               part, phase_ps, delay, short_vectors, gap_actual, w_length, w_offset, spacing,
                               n_offset, n_dropped ? " (N dropped)" : "");
        if ((!count_part && n_offset < early_offset()) ||
            (count_part && w_length <= 8 && w_strobe + spacing > end_edge)) begin
            wait_skipped[part]++;
            return;
        end

        monitor_on = 1'b1;
        for (int s = 0; s < FIRST_SYMBOLS; s++) begin
            length = (s == FIRST_SYMBOLS - 1) ? RESET_LENGTH - short_vectors : RESET_LENGTH;
            plan_symbol(start + RESET_LENGTH * s, RESET_LENGTH * s, length, s == 0 ? OPEN_OFFSET : FOLLOW_OFFSET,
                        delay, $sformatf("burst 1 symbol %0d", s + 1), first_burst);
        end
        vectors = RESET_LENGTH * FIRST_SYMBOLS;
        plan_symbol(second_start, vectors, w_length, w_offset, delay, "burst 2 symbol W", second_burst);
        vectors += w_length;
        for (int s = 0; s < SECOND_SYMBOLS; s++)
            plan_symbol(n_start + RESET_LENGTH * s, vectors + RESET_LENGTH * s, RESET_LENGTH,
                        s == 0 ? n_offset : FOLLOW_OFFSET, delay,
                        s == 0 ? "burst 2 symbol N" : $sformatf("burst 2 symbol %0d", s + 2), second_burst);
        vectors += RESET_LENGTH * SECOND_SYMBOLS;

        if (short_vectors == 0) begin
            reset_edge = start + RESET_VECTOR;
            wait_adc_edge(reset_edge - 1);
            @(negedge adc_clk) rst_adc_n = 1'b0;
            repeat (RESET_CYCLES) @(posedge adc_clk);
            @(negedge adc_clk) rst_adc_n = 1'b1;
        end

        wait_adc_edge(first_last - COUNT_LEAD);
        axi_read(BOUNDARY_ERRORS_ADDRESS, boundary_before);
        if (count_part) begin
            while (core_edge < w_strobe + spacing + 1) @(posedge core_clk);
            axi_read(BOUNDARY_ERRORS_ADDRESS, boundary_after);
            if (boundary_after != boundary_before + 2)
                note($sformatf("BOUNDARY_ERRORS rose by %0d from before the pause to after N's delayed strobe",
                               int'(boundary_after) - int'(boundary_before)));
        end
        wait_adc_edge(n_start + RESET_LENGTH * SECOND_SYMBOLS - 1);
        repeat (QUIET_CYCLES) @(posedge core_clk);
        axi_read(BOUNDARY_ERRORS_ADDRESS, boundary_errors);
        monitor_on = 1'b0;

        if (!count_part) begin
            checked.push_back(first_burst[0]);
            foreach (second_burst[i])
                if (!(n_dropped && i == 1) && second_burst[i].length > 0) checked.push_back(second_burst[i]);
            check_symbols(checked);
            check_order(vectors);
            if (n_dropped)
                foreach (layer_samples[i])
                    if (layer_samples[i].number >= second_burst[1].first &&
                        layer_samples[i].number < second_burst[1].first + second_burst[1].length) begin
                        note($sformatf("burst 2 symbol N: dropped, but vector %0d is on layer 0",
                                       layer_samples[i].number));
                        break;
                    end
        end
        if (int'(boundary_errors) < boundary_low)  boundary_low  = int'(boundary_errors);
        if (int'(boundary_errors) > boundary_high) boundary_high = int'(boundary_errors);

        wait_trials[part]++;
        if (n_dropped) wait_dropped[part]++;
        if (w_strobe < end_edge && w_strobe + spacing == end_edge) wait_at_end[part]++;
        if (notes.size() > 0) begin
            wait_failed[part]++;
            failed_text = $sformatf("%s %0d/%0d/%0d/%0d", failed_text, gap_actual, w_length, w_offset, spacing);
            detail(part, $sformatf("%s: layer_first on%s, BOUNDARY_ERRORS %0d before the pause, %0d at the end",
                                   trial_text, first_marks(), boundary_before, boundary_errors));
            detail_notes(part, trial_text);
        end
        notes.delete();
    endtask

    task automatic wait_phase(string part, bit count_part, int phase_index, bit short_burst, int first_gap);
        string failed_text;
        int    failed_before;
        int    trials_before;
        int    skipped_before;
        int    dropped_before;
        int    at_end_before;
        int    trial_index;
        int    boundary_low;
        int    boundary_high;

        failed_text    = "";
        failed_before  = wait_failed.exists(part) ? wait_failed[part] : 0;
        trials_before  = wait_trials.exists(part) ? wait_trials[part] : 0;
        skipped_before = wait_skipped.exists(part) ? wait_skipped[part] : 0;
        dropped_before = wait_dropped.exists(part) ? wait_dropped[part] : 0;
        at_end_before  = wait_at_end.exists(part) ? wait_at_end[part] : 0;
        boundary_low   = 32'h7FFF_FFFF;
        boundary_high  = 0;
        trial_index    = 0;
        for (int l = 0; l < (count_part ? COUNTS : LENGTHS); l++)
            for (int g = 0; g < END_GAPS; g++)
                for (int offset = early_offset(); offset <= WAIT_LATEST; offset++)
                    for (int k = 0; k < SPACINGS; k++) begin
                        wait_trial(part, count_part, END_PHASE_PS[phase_index],
                                   short_burst ? 1 + trial_index % 4 : 0, first_gap + g,
                                   count_part ? COUNT_LENGTH[l] : WAIT_LENGTH[l], offset, SPACING[k],
                                   (trial_index + phase_index) % (SPACING[k] - 4), trial_index, failed_text,
                                   boundary_low, boundary_high);
                        trial_index++;
                    end
        $display("%s phase %0d ps: %0d trials (%0d with N's delayed strobe at E and %0d before it while W waits), %0d skipped, %0d failed%s, BOUNDARY_ERRORS at the end %0d..%0d",
                 part, END_PHASE_PS[phase_index], wait_trials[part] - trials_before,
                 wait_at_end[part] - at_end_before, wait_dropped[part] - dropped_before,
                 wait_skipped[part] - skipped_before, wait_failed[part] - failed_before,
                 wait_failed[part] == failed_before ? "" : {" (gap/W length/W offset/spacing:", failed_text, ")"},
                 boundary_low, boundary_high);
    endtask

    function automatic string wait_result(string part, int planned, output bit ok);
        int trials;
        int failed;
        int skipped;
        trials  = wait_trials.exists(part) ? wait_trials[part] : 0;
        failed  = wait_failed.exists(part) ? wait_failed[part] : 0;
        skipped = wait_skipped.exists(part) ? wait_skipped[part] : 0;
        ok = (failed == 0 && trials > 0 && trials + skipped == planned);
        return $sformatf("%s %s %0d/%0d trials", part, ok ? "PASS" : "FAIL", failed, trials);
    endfunction

    // =========================================================================
    // Sequence
    // =========================================================================

    initial begin : run
        logic [31:0] id;
        int          pause_planned;
        int          gap_planned;
        bit          pause_pass_ok;
        bit          gap_pass_ok;
        string       pause_text;
        string       gap_text;
        int          end_planned;
        bit          reset_end_ok;
        bit          short_end_ok;
        string       reset_end_text;
        string       short_end_text;
        int          wait_planned;
        bit          wait_ok [4];
        string       wait_text [4];
        string       wait_parts [4];

        repeat (8) @(posedge adc_clk);
        rst_cfg_n = 1'b1;
        restart(RESET_PHASE_PS[0], 0);
        axi_read(ID_ADDRESS, id);
        $display("ID %h, core period %0d fs, adc period %0d fs", id, core_period_fs, ADC_PERIOD_FS);

        pause_planned = 0;
        for (int p = 0; p < PAUSE_PASSES; p++) begin
            pause_planned += (LAST_PAUSE + 1) * OFFSETS;
            pause_pass(p);
        end
        detail_overflow("pause");

        gap_planned = RESET_PHASES * GAPS * RESUMES;
        for (int p = 0; p < RESET_PHASES; p++)
            reset_gap_phase(p);
        detail_overflow("reset-gap");

        end_planned = END_PHASES * END_GAPS * (LATE_OFFSET - early_offset() + 1);
        for (int p = 0; p < END_PHASES; p++)
            end_phase("reset-end", p, 1'b0, RESET_END_GAP);
        detail_overflow("reset-end");
        for (int p = 0; p < END_PHASES; p++)
            end_phase("short-end", p, 1'b1, SHORT_END_GAP);
        detail_overflow("short-end");

        wait_parts   = '{"reset-wait", "short-wait", "reset-count", "short-count"};
        for (int k = 0; k < 4; k++) begin
            wait_planned = END_PHASES * (k >= 2 ? COUNTS : LENGTHS) * END_GAPS *
                           (WAIT_LATEST - early_offset() + 1) * SPACINGS;
            for (int p = 0; p < END_PHASES; p++)
                wait_phase(wait_parts[k], k >= 2, p, k % 2 == 1, k % 2 == 1 ? SHORT_END_GAP : RESET_END_GAP);
            detail_overflow(wait_parts[k]);
            wait_text[k] = wait_result(wait_parts[k], wait_planned, wait_ok[k]);
        end

        pause_pass_ok = (pause_failed == 0 && pause_trials + pause_skipped == pause_planned);
        gap_pass_ok   = (gap_failed == 0 && gap_trials == gap_planned);
        pause_text = $sformatf("pause %s %0d/%0d trials", pause_pass_ok ? "PASS" : "FAIL", pause_failed,
                               pause_trials);
        gap_text   = $sformatf("reset-gap %s %0d/%0d trials", gap_pass_ok ? "PASS" : "FAIL", gap_failed,
                               gap_trials);
        reset_end_text = end_result("reset-end", end_planned, reset_end_ok);
        short_end_text = end_result("short-end", end_planned, short_end_ok);
        $display("CHECK sample-pause %s %s, %s, %s, %s, %s, %s, %s, %s",
                 (pause_pass_ok && gap_pass_ok && reset_end_ok && short_end_ok && wait_ok[0] && wait_ok[1] &&
                  wait_ok[2] && wait_ok[3]) ? "PASS" : "FAIL", pause_text, gap_text, reset_end_text,
                 short_end_text, wait_text[0], wait_text[1], wait_text[2], wait_text[3]);
        $finish;
    end

    initial begin : watchdog
        #(WATCHDOG_US * 1000.0);
        $display("CHECK sample-pause FAIL no result after %0d us", WATCHDOG_US);
        $finish;
    end

endmodule
