// =============================================================================
// bcc_symbol_ctrl.sv      Sample-side symbol boundaries and vector routing
// =============================================================================

module bcc_symbol_ctrl (
    input  logic         core_clk,
    input  logic         reset_core,
    input  logic         strobe_accepted,
    input  logic         symbol_start,
    input  logic [31:0]  symbol_word,
    input  logic [11:0]  sample_delay,
    input  logic         vector_valid,
    input  logic [127:0] vector_data,
    output logic         pop,
    output logic         comb_valid,
    output logic [127:0] comb_data,
    output logic         comb_first,
    input  logic         comb_ready,
    input  logic         enabled_comb,
    output logic         need_comb_symbols,
    output logic         meas_valid,
    output logic [127:0] meas_data,
    output logic         sweep_open,
    output logic [7:0]   sweep_beam,
    output logic         sweep_close,
    input  logic         enabled_meas,
    output logic         need_meas_symbols,
    output logic         delayed_strobe,
    output logic         symbol_opening,
    output logic [15:0]  discard_count,
    output logic [15:0]  boundary_errors
);

    localparam logic [1:0] TYPE_DATA  = 2'd1;
    localparam logic [1:0] TYPE_SWEEP = 2'd2;

    // Open symbol
    logic        open_valid;
    logic [1:0]  open_type;
    logic [7:0]  open_beam;
    logic        open_counted;
    logic [12:0] open_remaining;
    logic        open_first;

    // Symbol waiting for the last vectors of the open one
    logic        next_valid;
    logic [1:0]  next_type;
    logic [7:0]  next_beam;
    logic [12:0] next_length;

    // Read side waiting for a delayed strobe
    logic        hold_active;
    logic [2:0]  hold_count;

    logic        delay_waiting;
    logic [12:0] delay_count;

    logic        open_pending;
    logic        close_pending;
    logic [7:0]  measure_beam;

    logic [1:0]  word_type;
    logic [7:0]  word_beam;
    logic [12:0] word_length;
    logic        pop_blocked;
    logic        to_combiner;
    logic        to_measure;
    logic        discard;
    logic        open_pop;
    logic        beyond_window;
    logic        counted_open;
    logic        last_vector;
    logic        strobe_open_now;
    logic        strobe_waits;
    logic        strobe_error;
    logic        strobe_dropped;
    logic        replace_error;
    logic        hold_timeout;
    logic        open_new;
    logic        sweep_ends;
    logic        open_unsent;

    assign word_type   = symbol_word[1:0];
    assign word_beam   = symbol_word[11:4];
    assign word_length = symbol_word[24:12];

    // =========================================================================
    // Delayed strobe
    // =========================================================================

    assign replace_error = strobe_accepted & delay_waiting;

    // A count of SAMPLE_DELAY + 2 puts the pulse SAMPLE_DELAY + 4 cycles after the strobe
    always_ff @(posedge core_clk) begin
        if (reset_core) begin
            delay_waiting  <= 1'b0;
            delay_count    <= '0;
            delayed_strobe <= 1'b0;
        end else begin
            delayed_strobe <= 1'b0;
            if (strobe_accepted) begin
                delay_waiting <= 1'b1;
                delay_count   <= {1'b0, sample_delay} + 13'd2;
            end else if (delay_waiting) begin
                if (delay_count == '0) begin
                    delay_waiting  <= 1'b0;
                    delayed_strobe <= 1'b1;
                end else begin
                    delay_count <= delay_count - 13'd1;
                end
            end
        end
    end

    // =========================================================================
    // Vector routing
    // =========================================================================

    assign pop_blocked = hold_active | symbol_opening | open_pending | close_pending;

    assign to_combiner = open_valid & (open_type == TYPE_DATA);
    assign to_measure  = open_valid & (open_type == TYPE_SWEEP);
    assign discard     = vector_valid & ~pop_blocked & ~to_combiner & ~to_measure;

    assign comb_valid = vector_valid & ~pop_blocked & to_combiner & enabled_comb;
    assign comb_data  = vector_data;
    assign comb_first = open_first;
    assign meas_valid = vector_valid & ~pop_blocked & to_measure & enabled_meas;
    assign meas_data  = vector_data;

    assign pop      = (comb_valid & comb_ready) | meas_valid | discard;
    assign open_pop = pop & open_valid;

    assign need_comb_symbols = to_combiner | (next_valid & (next_type == TYPE_DATA));
    assign need_meas_symbols = to_measure | open_pending | close_pending;

    // =========================================================================
    // Boundaries
    // =========================================================================

    // R is counted after this cycle's pop, and compared without a subtractor
    // in front because the pop arrives late in the cycle
    assign counted_open  = open_valid & open_counted;
    assign last_vector   = counted_open & open_pop & (open_remaining == 13'd1);
    assign beyond_window = (open_remaining > 13'd5) | ((open_remaining == 13'd5) & ~open_pop);

    // A delayed strobe that finds a symbol already waiting has no vectors of
    // its own, so it is dropped and the waiting symbol keeps its place
    assign strobe_dropped  = delayed_strobe & next_valid;
    assign strobe_open_now = delayed_strobe & ~next_valid & (~counted_open | last_vector | beyond_window);
    assign strobe_waits    = delayed_strobe & ~next_valid & ~strobe_open_now;
    assign strobe_error    = delayed_strobe & counted_open & beyond_window;
    assign hold_timeout    = hold_active & ~delayed_strobe & (hold_count == 3'd7);

    assign open_new = strobe_open_now | (last_vector & next_valid);

    always_ff @(posedge core_clk) begin
        if (reset_core) begin
            open_valid     <= 1'b0;
            open_type      <= '0;
            open_beam      <= '0;
            open_counted   <= 1'b0;
            open_remaining <= '0;
            open_first     <= 1'b0;
            next_valid     <= 1'b0;
            next_type      <= '0;
            next_beam      <= '0;
            next_length    <= '0;
            hold_active    <= 1'b0;
            hold_count     <= '0;
            symbol_opening <= 1'b0;
        end else begin
            symbol_opening <= open_new;
            if (open_new) begin
                open_valid  <= 1'b1;
                open_first  <= 1'b1;
                next_valid  <= 1'b0;
                hold_active <= 1'b0;
                if (strobe_open_now) begin
                    open_type      <= word_type;
                    open_beam      <= word_beam;
                    open_counted   <= word_length != '0;
                    open_remaining <= word_length;
                end else begin
                    open_type      <= next_type;
                    open_beam      <= next_beam;
                    open_counted   <= next_length != '0;
                    open_remaining <= next_length;
                end
            end else if (last_vector) begin
                open_valid  <= 1'b0;
                hold_active <= 1'b1;
                hold_count  <= '0;
            end else begin
                if (counted_open && open_pop) begin
                    open_remaining <= open_remaining - 13'd1;
                end
                if (comb_valid && comb_ready) begin
                    open_first <= 1'b0;
                end
                if (strobe_waits) begin
                    next_valid  <= 1'b1;
                    next_type   <= word_type;
                    next_beam   <= word_beam;
                    next_length <= word_length;
                end
                if (hold_timeout) begin
                    hold_active <= 1'b0;
                end else if (hold_active) begin
                    hold_count <= hold_count + 3'd1;
                end
            end
        end
    end

    // =========================================================================
    // Sweep events
    // =========================================================================

    // A sweep symbol that closes before its open was sent is dropped whole
    assign sweep_close = close_pending & enabled_meas;
    assign sweep_open  = open_pending & ~close_pending & enabled_meas;
    assign sweep_beam  = close_pending ? measure_beam : open_beam;
    assign sweep_ends  = to_measure & (open_new | last_vector);
    assign open_unsent = open_pending & ~sweep_open;

    always_ff @(posedge core_clk) begin
        if (reset_core) begin
            open_pending  <= 1'b0;
            close_pending <= 1'b0;
            measure_beam  <= '0;
        end else begin
            if (sweep_ends && !open_unsent) begin
                close_pending <= 1'b1;
            end else if (sweep_close) begin
                close_pending <= 1'b0;
            end
            if (open_new) begin
                open_pending <= strobe_open_now ? (word_type == TYPE_SWEEP) : (next_type == TYPE_SWEEP);
            end else if (sweep_ends || sweep_open) begin
                open_pending <= 1'b0;
            end
            if (sweep_open) begin
                measure_beam <= open_beam;
            end
        end
    end

    // =========================================================================
    // Counters
    // =========================================================================

    always_ff @(posedge core_clk) begin
        if (reset_core) begin
            discard_count   <= '0;
            boundary_errors <= '0;
        end else begin
            discard_count   <= discard_count + {15'd0, discard};
            boundary_errors <= boundary_errors + {15'd0, replace_error} + {15'd0, strobe_error | strobe_dropped | hold_timeout};
        end
    end

endmodule
