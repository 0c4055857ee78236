// =============================================================================
// bcc_table_access.sv     Core registers, weight sets and table access
// =============================================================================

module bcc_table_access (
    input  logic         core_clk,
    input  logic         clk_table,
    input  logic         reset_core,
    input  logic         enabled_table,
    output logic         need_table,

    // Access from the register clock domain
    input  logic         access_request,
    input  logic         access_write,
    input  logic [15:0]  access_address,
    input  logic [31:0]  access_write_data,
    output logic         access_done,
    output logic         access_error,
    output logic [31:0]  access_read_data,

    // Control registers
    output logic [8:0]   sched_len,
    output logic [11:0]  sample_delay,
    output logic [7:0]   leak_weight,
    output logic         sym_count_load,
    output logic [7:0]   sym_count_value,
    output logic         beams_write,
    output logic [31:0]  beams_value,
    output logic         search_request,
    output logic         clear_swept,
    output logic         ser_sticky_clear,
    output logic [255:0] weights_active,

    // Status for reads
    input  logic [7:0]   sym_count_next,
    input  logic         sym_count_pending,
    input  logic [31:0]  installed_beams,
    input  logic [31:0]  search_status,
    input  logic [15:0]  search_cycles,
    input  logic [15:0]  ser_status_last,
    input  logic [15:0]  ser_status_sticky,
    input  logic [15:0]  drop_count,
    input  logic [15:0]  discard_count,
    input  logic [15:0]  strobes_ignored,
    input  logic [15:0]  search_ignored,
    input  logic [15:0]  boundary_errors,

    // Winner install and weight switch
    input  logic         winner_install,
    input  logic [255:0] winner_weights,
    input  logic         winner_waiting,
    input  logic         symbol_opening,

    // Schedule and codebook port
    output logic         table_request,
    output logic         table_write,
    output logic [2:0]   table_macro,
    output logic [7:0]   table_address,
    output logic [127:0] table_write_data,
    input  logic         table_grant,
    input  logic [127:0] table_read_data,

    // Measurement bank port
    output logic         bank_read,
    output logic [7:0]   bank_address,
    output logic [3:0]   bank_word,
    input  logic         bank_grant,
    input  logic [31:0]  bank_data
);

    localparam logic [31:0] ID_VALUE = 32'h0BCC_0001;

    // Register indices (address bits 7:2)
    localparam int REG_ID              = 0;
    localparam int REG_SCHED_LEN       = 1;
    localparam int REG_SAMPLE_DELAY    = 2;
    localparam int REG_LEAK_WEIGHT     = 3;
    localparam int REG_SYM_COUNT       = 4;
    localparam int REG_BEAMS           = 5;
    localparam int REG_SEARCH_CTRL     = 6;
    localparam int REG_SEARCH_STATUS   = 7;
    localparam int REG_SEARCH_CYCLES   = 8;
    localparam int REG_WEIGHT_COMMIT   = 9;
    localparam int REG_SER_STATUS      = 10;
    localparam int REG_SER_STICKY      = 11;
    localparam int REG_FIFO_DROPS      = 12;
    localparam int REG_FIFO_DISCARDS   = 13;
    localparam int REG_STROBES_IGNORED = 14;
    localparam int REG_SEARCH_IGNORED  = 15;
    localparam int REG_BOUNDARY_ERRORS = 16;
    localparam int REGISTER_COUNT      = 17;

    localparam logic [REGISTER_COUNT-1:0] WRITABLE = (1 << REG_SCHED_LEN)
                                                   | (1 << REG_SAMPLE_DELAY)
                                                   | (1 << REG_LEAK_WEIGHT)
                                                   | (1 << REG_SYM_COUNT)
                                                   | (1 << REG_BEAMS)
                                                   | (1 << REG_SEARCH_CTRL)
                                                   | (1 << REG_WEIGHT_COMMIT)
                                                   | (1 << REG_SER_STICKY);

    typedef enum logic [1:0] {
        IDLE,
        TABLE,
        BANK,
        DATA
    } access_state_t;

    access_state_t state;

    logic                      done;
    logic                      error;
    logic [31:0]               read_data;
    logic [255:0]              weight_stage;
    logic [255:0]              weights_pending;
    logic                      pending_valid;
    logic [95:0]               codebook_stage;

    // -------------------------------------------------------------------------
    // Address decode
    // -------------------------------------------------------------------------

    logic [5:0]                register_index;
    logic                      register_space;
    logic [REGISTER_COUNT-1:0] register_select;
    logic                      register_hit;
    logic                      stage_hit;
    logic                      active_hit;
    logic                      schedule_hit;
    logic                      codebook_hit;
    logic                      entry_hit;
    logic [1:0]                codebook_word;
    logic                      staged_word;
    logic                      mapped;
    logic                      read_only;
    logic                      decode_error;
    logic                      table_hit;
    logic                      immediate;

    assign register_index = access_address[7:2];
    assign register_space = (access_address[15:8] == 8'h00);
    assign register_hit   = register_space & (register_index < 6'(REGISTER_COUNT));
    assign stage_hit      = (access_address[15:8] == 8'h01) & (access_address[7:5] == 3'b000);
    assign active_hit     = (access_address[15:8] == 8'h01) & (access_address[7:5] == 3'b010);
    assign schedule_hit   = (access_address[15:10] == 6'b000100);
    assign codebook_hit   = (access_address[15:14] == 2'b01);
    assign entry_hit      = (access_address[15:14] == 2'b10);

    always_comb begin
        for (int i = 0; i < REGISTER_COUNT; i++) begin
            register_select[i] = register_space & (register_index == 6'(i));
        end
    end

    assign codebook_word = access_address[3:2];
    assign staged_word   = (codebook_word != 2'd3);

    assign mapped       = register_hit | stage_hit | active_hit | schedule_hit | codebook_hit | entry_hit;
    assign read_only    = (|(register_select & ~WRITABLE)) | active_hit | entry_hit;
    assign decode_error = ~mapped | (access_write & read_only);

    // Codebook words 0 to 2 are written to the staging register only
    assign table_hit = schedule_hit | (codebook_hit & ~(access_write & staged_word));
    assign immediate = decode_error | ~(table_hit | entry_hit);

    // -------------------------------------------------------------------------
    // Access sequence
    // -------------------------------------------------------------------------

    logic busy;
    logic start;
    logic write_start;
    logic complete;
    logic abandoned;

    // No access starts in reset, because the codebook staging register
    // is not reset and must not take a write from an aborted access.
    assign busy        = (state != IDLE);
    assign start       = ~busy & ~done & access_request & ~reset_core;
    assign write_start = start & access_write & ~decode_error;

    assign complete = (start & immediate)
                    | ((state == TABLE) & table_grant & access_write)
                    | (state == DATA);

    // A register clock reset drops the request while the core still holds
    // the access. Raising done at once keeps the slave from starting a new
    // access until this one has finished and done has fallen again.
    assign abandoned = busy & ~access_request;

    always_ff @(posedge clk_table) begin
        if (reset_core) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (start & ~immediate & entry_hit) begin
                        state <= BANK;
                    end else if (start & ~immediate) begin
                        state <= TABLE;
                    end
                end
                TABLE: begin
                    if (table_grant & access_write) begin
                        state <= IDLE;
                    end else if (table_grant) begin
                        state <= DATA;
                    end
                end
                BANK: begin
                    if (bank_grant) begin
                        state <= DATA;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk_table) begin
        if (reset_core) begin
            done  <= 1'b0;
            error <= 1'b0;
        end else begin
            done <= complete | abandoned | (done & (access_request | busy));
            if (start) begin
                error <= decode_error;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Read data
    // -------------------------------------------------------------------------

    logic [31:0] register_value;
    logic [31:0] stage_value;
    logic [31:0] active_value;
    logic [31:0] immediate_value;
    logic [31:0] table_value;
    logic [31:0] late_value;

    always_comb begin
        register_value = '0;
        case (register_index)
            6'(REG_ID):              register_value        = ID_VALUE;
            6'(REG_SCHED_LEN):       register_value[8:0]   = sched_len;
            6'(REG_SAMPLE_DELAY):    register_value[11:0]  = sample_delay;
            6'(REG_LEAK_WEIGHT):     register_value[7:0]   = leak_weight;
            6'(REG_SYM_COUNT):       register_value[8:0]   = {sym_count_pending, sym_count_next};
            6'(REG_BEAMS):           register_value        = installed_beams;
            6'(REG_SEARCH_STATUS):   register_value        = search_status;
            6'(REG_SEARCH_CYCLES):   register_value[15:0]  = search_cycles;
            6'(REG_SER_STATUS):      register_value[15:0]  = ser_status_last;
            6'(REG_SER_STICKY):      register_value[15:0]  = ser_status_sticky;
            6'(REG_FIFO_DROPS):      register_value[15:0]  = drop_count;
            6'(REG_FIFO_DISCARDS):   register_value[15:0]  = discard_count;
            6'(REG_STROBES_IGNORED): register_value[15:0]  = strobes_ignored;
            6'(REG_SEARCH_IGNORED):  register_value[15:0]  = search_ignored;
            6'(REG_BOUNDARY_ERRORS): register_value[15:0]  = boundary_errors;
            default:                 register_value        = '0;
        endcase
    end

    assign stage_value  = weight_stage[32*access_address[4:2] +: 32];
    assign active_value = weights_active[32*access_address[4:2] +: 32];

    // Unmapped addresses fall through to 0
    always_comb begin
        immediate_value = '0;
        if (register_space) begin
            immediate_value = register_value;
        end else if (stage_hit) begin
            immediate_value = stage_value;
        end else if (active_hit) begin
            immediate_value = active_value;
        end
    end

    assign table_value = codebook_hit ? table_read_data[32*codebook_word +: 32] : table_read_data[31:0];
    assign late_value  = entry_hit ? bank_data : table_value;

    always_ff @(posedge clk_table) begin
        if (start) begin
            read_data <= immediate_value;
        end else if (state == DATA) begin
            read_data <= late_value;
        end
    end

    assign access_done      = done;
    assign access_error     = error;
    assign access_read_data = read_data;

    // -------------------------------------------------------------------------
    // Control registers
    // -------------------------------------------------------------------------

    always_ff @(posedge clk_table) begin
        if (reset_core) begin
            sched_len    <= 9'd256;
            sample_delay <= 12'd0;
            leak_weight  <= 8'd16;
        end else if (write_start) begin
            if (register_select[REG_SCHED_LEN]) begin
                sched_len <= access_write_data[8:0];
            end
            if (register_select[REG_SAMPLE_DELAY]) begin
                sample_delay <= access_write_data[11:0];
            end
            if (register_select[REG_LEAK_WEIGHT]) begin
                leak_weight <= access_write_data[7:0];
            end
        end
    end

    always_ff @(posedge clk_table) begin
        if (write_start & register_select[REG_SYM_COUNT]) begin
            sym_count_value <= access_write_data[7:0];
        end
        if (write_start & register_select[REG_BEAMS]) begin
            beams_value <= access_write_data;
        end
    end

    // One-cycle pulses; done holds the clock on for the clearing edge
    always_ff @(posedge clk_table) begin
        if (reset_core) begin
            sym_count_load   <= 1'b0;
            beams_write      <= 1'b0;
            search_request   <= 1'b0;
            clear_swept      <= 1'b0;
            ser_sticky_clear <= 1'b0;
        end else begin
            sym_count_load   <= write_start & register_select[REG_SYM_COUNT];
            beams_write      <= write_start & register_select[REG_BEAMS];
            search_request   <= write_start & register_select[REG_SEARCH_CTRL] & access_write_data[0];
            clear_swept      <= write_start & register_select[REG_SEARCH_CTRL] & access_write_data[1];
            ser_sticky_clear <= write_start & register_select[REG_SER_STICKY];
        end
    end

    // -------------------------------------------------------------------------
    // Weight sets
    // -------------------------------------------------------------------------

    logic commit;
    logic switching;

    assign commit    = write_start & register_select[REG_WEIGHT_COMMIT];
    assign switching = symbol_opening & pending_valid;

    always_ff @(posedge clk_table) begin
        if (reset_core) begin
            weight_stage <= '0;
        end else begin
            for (int w = 0; w < 8; w++) begin
                if (write_start & stage_hit & (access_address[4:2] == 3'(w))) begin
                    weight_stage[32*w +: 32] <= access_write_data;
                end
            end
        end
    end

    // A commit in the same cycle as an install is applied after it
    always_ff @(posedge clk_table) begin
        if (commit) begin
            weights_pending <= weight_stage;
        end else if (winner_install) begin
            weights_pending <= winner_weights;
        end
    end

    always_ff @(posedge clk_table) begin
        if (reset_core) begin
            pending_valid  <= 1'b0;
            weights_active <= '0;
        end else begin
            pending_valid <= commit | winner_install | (pending_valid & ~symbol_opening);
            if (switching) begin
                weights_active <= weights_pending;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Codebook staging and table port
    // -------------------------------------------------------------------------

    always_ff @(posedge clk_table) begin
        for (int k = 0; k < 3; k++) begin
            if (write_start & codebook_hit & (codebook_word == 2'(k))) begin
                codebook_stage[32*k +: 32] <= access_write_data;
            end
        end
    end

    assign table_request    = (state == TABLE);
    assign table_write      = access_write;
    assign table_macro      = codebook_hit ? {1'b0, access_address[13:12]} : 3'd4;
    assign table_address    = codebook_hit ? access_address[11:4] : access_address[9:2];
    assign table_write_data = {access_write_data, codebook_stage[95:32],
                               codebook_hit ? codebook_stage[31:0] : access_write_data};

    assign bank_read    = (state == BANK);
    assign bank_address = access_address[13:6];
    assign bank_word    = access_address[5:2];

    // -------------------------------------------------------------------------
    // Clock request
    // -------------------------------------------------------------------------

    // winner_install keeps the clock on for an opening right after it
    assign need_table = access_request | busy | done | pending_valid | winner_waiting | winner_install;

    // -------------------------------------------------------------------------
    // Gating checks
    // -------------------------------------------------------------------------

    // Events from other regions must find the table clock open
    always_ff @(posedge core_clk) begin
        if (!reset_core) begin
            assert (enabled_table || !winner_install);
            assert (enabled_table || !switching);
        end
    end

endmodule
