// =============================================================================
// bcc_search.sv           Beam pair search and winner weights
// =============================================================================

module bcc_search (
    input  logic         core_clk,
    input  logic         clk_search,
    input  logic         reset_core,
    input  logic         enabled_search,
    output logic         need_search,

    input  logic         strobe_accepted,
    input  logic         strobe_window,
    input  logic         symbol_start,
    input  logic [31:0]  symbol_word,
    input  logic         request_write,
    input  logic         delayed_strobe,
    input  logic         symbol_opening,

    input  logic         entry_write_pending,
    input  logic [255:0] swept,
    input  logic [7:0]   leak_weight,

    output logic         search_read,
    output logic [7:0]   search_address,
    input  logic         search_grant,
    input  logic [511:0] search_data,

    output logic         winner_install,
    output logic [7:0]   winner_beam_a,
    output logic [7:0]   winner_beam_b,
    output logic [255:0] winner_weights,
    output logic         winner_waiting,
    output logic [31:0]  status,
    output logic [15:0]  search_cycles,
    output logic [15:0]  ignored_count
);

    typedef enum logic [3:0] {
        IDLE,
        WAIT_DELAYED,
        WAIT_OPENING,
        WAIT_WRITE,
        SCAN,
        DRAIN,
        PROCESS,
        PAIRS,
        FINISH
    } state_t;

    // sweep_close may trail symbol_opening by a cycle or two when the
    // sample side registers it, so entry_write_pending is trusted only
    // after this many cycles.
    localparam logic [3:0]  SETTLE_CYCLES = 4'd2;
    localparam logic [31:0] HALF_WEIGHT   = 32'h0000_4000;

    // Steps of one slot and of one pair. An operand pair given to bcc_mac
    // in step s is in mac_sum in step s + 4.
    localparam logic [3:0]  SLOT_START       = 4'd0;
    localparam logic [3:0]  SLOT_REAL        = 4'd1;
    localparam logic [3:0]  SLOT_IMAG        = 4'd2;
    localparam logic [3:0]  SLOT_WRITE       = 4'd6;
    localparam logic [3:0]  PAIR_START       = 4'd0;
    localparam logic [3:0]  PAIR_FIRST_IMAG  = 4'd1;
    localparam logic [3:0]  PAIR_SECOND_REAL = 4'd2;
    localparam logic [3:0]  PAIR_SECOND_IMAG = 4'd3;
    localparam logic [3:0]  PAIR_LEAK_FIRST  = 4'd5;
    localparam logic [3:0]  PAIR_LEAK_SECOND = 4'd7;
    localparam logic [3:0]  PAIR_WEIGHT      = 4'd8;
    localparam logic [3:0]  PAIR_SCORE       = 4'd12;
    localparam logic [3:0]  PAIR_COMPARE     = 4'd13;

    state_t state;
    logic   busy;
    logic   starting;

    assign busy = state != IDLE;

    // =========================================================================
    // Requests and ignored starts (ungated)
    // =========================================================================

    logic       request_waiting;
    logic       request_taken;
    logic       strobe_busy;
    logic       ignore_request;
    logic       ignore_late;
    logic       ignore_bit;

    assign starting = symbol_start & ~strobe_busy & (symbol_word[2] | request_taken);
    assign ignore_request = request_write & (busy | starting);
    assign ignore_late = starting & request_waiting;
    assign ignore_bit = symbol_start & strobe_busy & symbol_word[2];

    // A request that arrives between a strobe and its symbol_start waits
    // unless that strobe starts a search, in which case it is ignored.
    always_ff @(posedge core_clk) begin
        if (reset_core) begin
            request_waiting <= 1'b0;
            request_taken <= 1'b0;
            strobe_busy <= 1'b0;
            ignored_count <= '0;
        end else begin
            if (strobe_accepted) begin
                request_taken <= request_waiting;
                strobe_busy <= busy;
                request_waiting <= request_write & ~busy;
            end else if (starting) begin
                request_waiting <= 1'b0;
            end else if (request_write & ~busy) begin
                request_waiting <= 1'b1;
            end
            ignored_count <= ignored_count + 16'(ignore_request) + 16'(ignore_late) + 16'(ignore_bit);
        end
    end

    // A waiting winner needs the strobe edge on clk_search
    always_ff @(posedge core_clk) begin
        if (!reset_core) begin
            assert (enabled_search | ~(strobe_accepted & winner_waiting));
        end
    end

    // =========================================================================
    // Bank scan
    // =========================================================================

    logic [7:0]  scan_address;
    logic [7:0]  scan_next;
    logic        read_pending;
    logic [7:0]  read_beam;
    logic        stage_valid;
    logic [7:0]  stage_beam;
    logic [31:0] stage_power [4];
    logic [63:0] stage_corr_01;
    logic [63:0] stage_corr_23;
    logic [32:0] stage_power_01;
    logic [32:0] stage_power_23;

    // search_read is a register, looked up one beam ahead to keep the
    // 256-way select off the bank arbitration path
    assign search_address = scan_address;
    assign scan_next = scan_address + 8'd1;

    always_ff @(posedge clk_search) begin
        if (reset_core) begin
            read_pending <= 1'b0;
            stage_valid <= 1'b0;
        end else begin
            read_pending <= search_read & search_grant;
            stage_valid <= read_pending;
        end
    end

    always_ff @(posedge clk_search) begin
        if (search_read) begin
            read_beam <= scan_address;
        end
        if (read_pending) begin
            stage_beam <= read_beam;
            for (int word = 0; word < 4; word++) begin
                stage_power[word] <= search_data[32*word +: 32];
            end
            stage_corr_01 <= search_data[191:128];
            stage_corr_23 <= search_data[511:448];
        end
    end

    assign stage_power_01 = {1'b0, stage_power[0]} + {1'b0, stage_power[1]};
    assign stage_power_23 = {1'b0, stage_power[2]} + {1'b0, stage_power[3]};

    // =========================================================================
    // Candidate lists
    // =========================================================================

    logic               ring_clear;
    logic               rotate_a;
    logic               rotate_b;
    logic               update_a;
    logic               update_b;
    logic [31:0]        update_phasor;
    logic signed [34:0] update_gain;

    logic               a_valid;
    logic [7:0]         a_beam;
    logic [31:0]        a_phasor;
    logic signed [34:0] a_gain;
    logic [32:0]        a_power_other;
    logic [63:0]        a_corr_self;
    logic [63:0]        a_corr_other;

    logic               b_valid;
    logic [7:0]         b_beam;
    logic [31:0]        b_phasor;
    logic signed [34:0] b_gain;
    logic [32:0]        b_power_other;
    logic [63:0]        b_corr_self;
    logic [63:0]        b_corr_other;

    assign ring_clear = starting;

    bcc_search_ring u_ring_a (
        .clk                (clk_search),
        .reset              (reset_core),
        .clear              (ring_clear),
        .insert             (stage_valid),
        .insert_beam        (stage_beam),
        .insert_key_first   (stage_power[0]),
        .insert_key_second  (stage_power[1]),
        .insert_power_self  (stage_power_01),
        .insert_power_other (stage_power_23),
        .insert_corr_self   (stage_corr_01),
        .insert_corr_other  (stage_corr_23),
        .rotate             (rotate_a),
        .update             (update_a),
        .update_phasor      (update_phasor),
        .update_gain        (update_gain),
        .head_valid         (a_valid),
        .head_beam          (a_beam),
        .head_phasor        (a_phasor),
        .head_gain          (a_gain),
        .head_power_other   (a_power_other),
        .head_corr_self     (a_corr_self),
        .head_corr_other    (a_corr_other)
    );

    bcc_search_ring u_ring_b (
        .clk                (clk_search),
        .reset              (reset_core),
        .clear              (ring_clear),
        .insert             (stage_valid),
        .insert_beam        (stage_beam),
        .insert_key_first   (stage_power[2]),
        .insert_key_second  (stage_power[3]),
        .insert_power_self  (stage_power_23),
        .insert_power_other (stage_power_01),
        .insert_corr_self   (stage_corr_23),
        .insert_corr_other  (stage_corr_01),
        .rotate             (rotate_b),
        .update             (update_b),
        .update_phasor      (update_phasor),
        .update_gain        (update_gain),
        .head_valid         (b_valid),
        .head_beam          (b_beam),
        .head_phasor        (b_phasor),
        .head_gain          (b_gain),
        .head_power_other   (b_power_other),
        .head_corr_self     (b_corr_self),
        .head_corr_other    (b_corr_other)
    );

    // =========================================================================
    // Arithmetic units
    // =========================================================================

    logic               ring_b_selected;
    logic               head_valid;
    logic signed [34:0] head_gain;
    logic [63:0]        head_corr_self;

    logic               cordic_start;
    logic               cordic_done;
    logic signed [15:0] cordic_real;
    logic signed [15:0] cordic_imag;

    logic               mac_issue;
    logic               mac_accumulate;
    logic signed [35:0] mac_multiplicand;
    logic signed [15:0] mac_multiplier;
    logic signed [51:0] mac_sum;
    logic signed [37:0] projection;

    assign head_valid = ring_b_selected ? b_valid : a_valid;
    assign head_gain = ring_b_selected ? b_gain : a_gain;
    assign head_corr_self = ring_b_selected ? b_corr_self : a_corr_self;

    bcc_cordic u_cordic (
        .clk         (clk_search),
        .reset       (reset_core),
        .start       (cordic_start),
        .real_in     (head_corr_self[31:0]),
        .imag_in     (head_corr_self[63:32]),
        .done        (cordic_done),
        .phasor_real (cordic_real),
        .phasor_imag (cordic_imag)
    );

    bcc_mac u_mac (
        .clk          (clk_search),
        .reset        (reset_core),
        .issue        (mac_issue),
        .accumulate   (mac_accumulate),
        .multiplicand (mac_multiplicand),
        .multiplier   (mac_multiplier),
        .sum          (mac_sum)
    );

    assign projection = mac_sum[51:14];

    // Own gain G, and leakage L clamped at 0
    assign update_phasor = {cordic_imag, cordic_real};
    assign update_gain = head_gain + 35'(projection <<< 1);

    function automatic logic [34:0] leakage(input logic [32:0] power, input logic signed [37:0] part);
        logic signed [38:0] total;
        total = signed'(39'(power)) + 39'(part <<< 1);
        return total < 0 ? '0 : total[34:0];
    endfunction

    // =========================================================================
    // Sequence
    // =========================================================================

    logic [3:0]         step;
    logic [2:0]         slot_count;
    logic [2:0]         pair_count;
    logic               pair_skip;
    logic               slot_done;
    logic               pair_done;
    logic [34:0]        leak_first;
    logic [34:0]        leak_second;
    logic signed [35:0] gain_sum;
    logic signed [44:0] score;
    logic signed [44:0] best_score;
    logic               best_valid;
    logic [7:0]         best_beam_a;
    logic [7:0]         best_beam_b;
    logic [31:0]        winner_phasor_a;
    logic [31:0]        winner_phasor_b;
    logic               no_result;
    logic [15:0]        elapsed;

    assign pair_skip = ~a_valid | ~b_valid | (a_beam == b_beam);
    assign slot_done = (state == PROCESS) & ((step == SLOT_START & ~head_valid) | step == SLOT_WRITE);
    assign pair_done = (state == PAIRS) & ((step == PAIR_START & pair_skip) | step == PAIR_COMPARE);

    assign cordic_start = (state == PROCESS) & (step == SLOT_START) & head_valid;

    assign update_a = slot_done & ~ring_b_selected & (step == SLOT_WRITE);
    assign update_b = slot_done & ring_b_selected & (step == SLOT_WRITE);
    assign rotate_a = (slot_done & ~ring_b_selected) | (pair_done & slot_count == 3'd7);
    assign rotate_b = (slot_done & ring_b_selected) | pair_done;

    // Multiplier operands
    always_comb begin
        mac_issue = 1'b0;
        mac_accumulate = 1'b0;
        mac_multiplicand = 36'(signed'(head_corr_self[31:0]));
        mac_multiplier = cordic_real;
        if (state == PROCESS) begin
            if (step == SLOT_REAL) begin
                mac_issue = cordic_done;
            end
            if (step == SLOT_IMAG) begin
                mac_issue = 1'b1;
                mac_accumulate = 1'b1;
                mac_multiplicand = 36'(signed'(head_corr_self[63:32]));
                mac_multiplier = cordic_imag;
            end
        end else if (state == PAIRS) begin
            case (step)
                PAIR_START: begin
                    mac_issue = ~pair_skip;
                    mac_multiplicand = 36'(signed'(b_corr_other[31:0]));
                    mac_multiplier = a_phasor[15:0];
                end
                PAIR_FIRST_IMAG: begin
                    mac_issue = 1'b1;
                    mac_accumulate = 1'b1;
                    mac_multiplicand = 36'(signed'(b_corr_other[63:32]));
                    mac_multiplier = a_phasor[31:16];
                end
                PAIR_SECOND_REAL: begin
                    mac_issue = 1'b1;
                    mac_multiplicand = 36'(signed'(a_corr_other[31:0]));
                    mac_multiplier = b_phasor[15:0];
                end
                PAIR_SECOND_IMAG: begin
                    mac_issue = 1'b1;
                    mac_accumulate = 1'b1;
                    mac_multiplicand = 36'(signed'(a_corr_other[63:32]));
                    mac_multiplier = b_phasor[31:16];
                end
                PAIR_WEIGHT: begin
                    mac_issue = 1'b1;
                    mac_multiplicand = signed'({1'b0, leak_first} + {1'b0, leak_second});
                    mac_multiplier = {8'd0, leak_weight};
                end
                default: begin
                end
            endcase
        end
    end

    // State
    always_ff @(posedge clk_search) begin
        if (reset_core) begin
            state <= IDLE;
            step <= '0;
            slot_count <= '0;
            pair_count <= '0;
            ring_b_selected <= 1'b0;
            scan_address <= '0;
            search_read <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (starting) begin
                        state <= WAIT_DELAYED;
                    end
                end
                WAIT_DELAYED: begin
                    if (delayed_strobe) begin
                        state <= symbol_opening ? WAIT_WRITE : WAIT_OPENING;
                        step <= '0;
                    end
                end
                WAIT_OPENING: begin
                    if (symbol_opening) begin
                        state <= WAIT_WRITE;
                    end
                end
                WAIT_WRITE: begin
                    if (step != SETTLE_CYCLES) begin
                        step <= step + 4'd1;
                    end else if (~entry_write_pending) begin
                        state <= SCAN;
                        scan_address <= '0;
                        search_read <= swept[0];
                    end
                end
                SCAN: begin
                    if (~search_read | search_grant) begin
                        scan_address <= scan_next;
                        search_read <= swept[scan_next] & (scan_address != 8'hff);
                        if (scan_address == 8'hff) begin
                            state <= DRAIN;
                        end
                    end
                end
                DRAIN: begin
                    if (~read_pending & ~stage_valid) begin
                        state <= PROCESS;
                        step <= '0;
                        slot_count <= '0;
                        ring_b_selected <= 1'b0;
                    end
                end
                PROCESS: begin
                    if (slot_done) begin
                        step <= '0;
                        slot_count <= slot_count + 3'd1;
                        if (slot_count == 3'd7) begin
                            ring_b_selected <= 1'b1;
                            if (ring_b_selected) begin
                                state <= PAIRS;
                                pair_count <= '0;
                            end
                        end
                    end else if (step != SLOT_REAL | cordic_done) begin
                        step <= step + 4'd1;
                    end
                end
                PAIRS: begin
                    if (pair_done) begin
                        step <= '0;
                        slot_count <= slot_count + 3'd1;
                        if (slot_count == 3'd7) begin
                            pair_count <= pair_count + 3'd1;
                            if (pair_count == 3'd7) begin
                                state <= FINISH;
                            end
                        end
                    end else begin
                        step <= step + 4'd1;
                    end
                end
                FINISH: begin
                    state <= IDLE;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // =========================================================================
    // Scoring
    // =========================================================================

    // Pairs are visited from last to first, so an equal score replaces
    // the best: the first highest pair in the specified order wins.
    always_ff @(posedge clk_search) begin
        if (state == PAIRS) begin
            if (step == PAIR_START) begin
                gain_sum <= 36'(a_gain) + 36'(b_gain);
            end
            if (step == PAIR_LEAK_FIRST) begin
                leak_first <= leakage(b_power_other, projection);
            end
            if (step == PAIR_LEAK_SECOND) begin
                leak_second <= leakage(a_power_other, projection);
            end
            if (step == PAIR_SCORE) begin
                score <= (45'(gain_sum) <<< 4) - mac_sum[44:0];
            end
        end
    end

    logic best_replace;

    assign best_replace = (state == PAIRS) & (step == PAIR_COMPARE) & (~best_valid | score >= best_score);

    always_ff @(posedge clk_search) begin
        if (best_replace) begin
            best_score <= score;
            best_beam_a <= a_beam;
            best_beam_b <= b_beam;
        end
    end

    // The winner's phasors are written as the best pair changes: a new
    // search starts only at a strobe, which has installed the last winner.
    always_ff @(posedge clk_search) begin
        if (reset_core) begin
            best_valid <= 1'b0;
            winner_phasor_a <= '0;
            winner_phasor_b <= '0;
        end else if (starting) begin
            best_valid <= 1'b0;
        end else if (best_replace) begin
            best_valid <= 1'b1;
            winner_phasor_a <= a_phasor;
            winner_phasor_b <= b_phasor;
        end
    end

    // =========================================================================
    // Winner, status and cycle count
    // =========================================================================

    always_ff @(posedge clk_search) begin
        if (reset_core) begin
            winner_waiting <= 1'b0;
            winner_install <= 1'b0;
            winner_beam_a <= '0;
            winner_beam_b <= '0;
            no_result <= 1'b0;
            search_cycles <= '0;
            elapsed <= '0;
        end else begin
            winner_install <= strobe_accepted & winner_waiting;
            if (strobe_accepted) begin
                winner_waiting <= 1'b0;
            end
            // starting is seen in cycle n + 2 of the strobe's edge n
            if (starting) begin
                elapsed <= 16'd3;
            end else if (busy) begin
                elapsed <= elapsed + 16'd1;
            end
            if (state == FINISH) begin
                winner_waiting <= best_valid;
                no_result <= ~best_valid;
                search_cycles <= elapsed + 16'd1;
                if (best_valid) begin
                    winner_beam_a <= best_beam_a;
                    winner_beam_b <= best_beam_b;
                end
            end
        end
    end

    assign winner_weights = {winner_phasor_b, HALF_WEIGHT, 64'd0, 64'd0, winner_phasor_a, HALF_WEIGHT};

    assign status = {8'd0, winner_beam_b, winner_beam_a, 4'd0, no_result, winner_waiting, request_waiting, busy};

    assign need_search = strobe_window | busy | winner_waiting | winner_install | request_waiting;

endmodule
