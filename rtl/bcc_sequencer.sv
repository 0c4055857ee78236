// =============================================================================
// bcc_sequencer.sv        Strobe, schedule and codeword sequencer
// =============================================================================

module bcc_sequencer (
    input  logic         core_clk,
    input  logic         clk_seq,
    input  logic         reset_core,
    input  logic         scan_en,
    input  logic         enabled_seq,
    output logic         need_seq,
    input  logic         sym_strobe,
    output logic         cw_valid,
    output logic [511:0] cw_data,
    input  logic [15:0]  ser_status,
    output logic [15:0]  ser_status_last,
    output logic [15:0]  ser_status_sticky,
    input  logic         ser_sticky_clear,
    input  logic [8:0]   sched_len,
    input  logic         sym_count_load,
    input  logic [7:0]   sym_count_value,
    output logic [7:0]   sym_count_next,
    output logic         sym_count_pending,
    input  logic         beams_write,
    input  logic [31:0]  beams_value,
    input  logic         winner_install,
    input  logic [7:0]   winner_beam_a,
    input  logic [7:0]   winner_beam_b,
    output logic [31:0]  installed_beams,
    output logic         strobe_accepted,
    output logic         strobe_window,
    output logic         symbol_start,
    output logic [31:0]  symbol_word,
    output logic [15:0]  strobes_ignored,
    input  logic         table_request,
    input  logic         table_write,
    input  logic [2:0]   table_macro,
    input  logic [7:0]   table_address,
    input  logic [127:0] table_write_data,
    output logic         table_grant,
    output logic [127:0] table_read_data
);

    localparam logic [2:0] MACRO_SCHEDULE = 3'd4;
    localparam logic [1:0] TYPE_SWEEP     = 2'd2;

    // =========================================================================
    // Strobe timeline
    // =========================================================================

    // stage[i] is high i cycles after the accepting edge
    logic [5:0] stage;
    logic       strobe_blocked;
    logic       strobe_take;

    assign strobe_blocked  = |stage[4:0];
    assign strobe_take     = sym_strobe & ~strobe_blocked;
    assign strobe_accepted = stage[0];
    assign symbol_start    = stage[2];
    assign need_seq        = strobe_window;

    always_ff @(posedge core_clk) begin
        if (reset_core) begin
            stage           <= '0;
            strobe_window   <= 1'b0;
            strobes_ignored <= '0;
        end else begin
            stage           <= {stage[4:0], strobe_take};
            strobe_window   <= strobe_take | (|stage);
            strobes_ignored <= strobes_ignored + {15'd0, sym_strobe & strobe_blocked};
        end
    end

    // =========================================================================
    // Symbol counter
    // =========================================================================

    logic [7:0] symbol_counter;
    logic [7:0] load_value;
    logic [8:0] schedule_length;
    logic [8:0] address_after;

    // A loaded value takes the place of the counter at the next strobe
    assign sym_count_next = sym_count_pending ? load_value : symbol_counter;
    assign address_after  = {1'b0, sym_count_next} + 9'd1;

    // SCHED_LEN of 0 or above 256 acts as 256
    assign schedule_length = ((sched_len == '0) || (sched_len > 9'd256)) ? 9'd256 : sched_len;

    always_ff @(posedge core_clk) begin
        if (reset_core) begin
            symbol_counter    <= '0;
            load_value        <= '0;
            sym_count_pending <= 1'b0;
        end else begin
            if (strobe_accepted) begin
                symbol_counter <= (address_after == schedule_length) ? 8'd0 : address_after[7:0];
            end
            if (sym_count_load) begin
                load_value        <= sym_count_value;
                sym_count_pending <= 1'b1;
            end else if (strobe_accepted) begin
                sym_count_pending <= 1'b0;
            end
        end
    end

    // =========================================================================
    // Installed beams
    // =========================================================================

    logic        beams_pending;
    logic [31:0] beams_staged;

    // The winner goes in first, so a waiting BEAMS write overrides its beams
    always_ff @(posedge core_clk) begin
        if (reset_core) begin
            installed_beams <= '0;
            beams_pending   <= 1'b0;
            beams_staged    <= '0;
        end else begin
            if (stage[1] && beams_pending) begin
                installed_beams <= beams_staged;
            end else if (stage[1] && winner_install) begin
                installed_beams <= {winner_beam_b, winner_beam_b, winner_beam_a, winner_beam_a};
            end
            if (beams_write) begin
                beams_staged  <= beams_value;
                beams_pending <= 1'b1;
            end else if (stage[1]) begin
                beams_pending <= 1'b0;
            end
        end
    end

    // =========================================================================
    // Schedule
    // =========================================================================

    logic         schedule_grant;
    logic         schedule_enable;
    logic [7:0]   schedule_port_address;
    logic [31:0]  schedule_data;

    assign schedule_grant        = table_request & (table_macro == MACRO_SCHEDULE) & ~stage[0];
    assign schedule_enable       = stage[0] | schedule_grant;
    assign schedule_port_address = stage[0] ? sym_count_next : table_address;

    bcc_sram_256x32 u_schedule (
        .clk        (core_clk),
        .scan_en    (scan_en),
        .enable     (schedule_enable),
        .write      (schedule_grant & table_write),
        .address    (schedule_port_address),
        .write_data (table_write_data[31:0]),
        .read_data  (schedule_data)
    );

    always_ff @(posedge core_clk) begin
        if (reset_core) begin
            symbol_word <= '0;
        end else if (stage[1]) begin
            symbol_word <= schedule_data;
        end
    end

    // =========================================================================
    // Codebooks
    // =========================================================================

    logic [7:0]   codebook_address [4];
    logic [127:0] codebook_data [4];
    logic [3:0]   codebook_grant;

    // Addresses are taken one cycle after the beams settle
    always_ff @(posedge clk_seq) begin
        if (stage[2]) begin
            for (int s = 0; s < 4; s++) begin
                codebook_address[s] <= (symbol_word[1:0] == TYPE_SWEEP) ? symbol_word[11:4] : installed_beams[8*s +: 8];
            end
        end
    end

    for (genvar s = 0; s < 4; s++) begin : g_codebook_grant
        assign codebook_grant[s] = table_request & (table_macro == 3'(s)) & ~stage[3];
    end

    bcc_sram_256x128 u_codebook_0 (
        .clk        (core_clk),
        .scan_en    (scan_en),
        .enable     (stage[3] | codebook_grant[0]),
        .write      (codebook_grant[0] & table_write),
        .address    (stage[3] ? codebook_address[0] : table_address),
        .write_data (table_write_data),
        .read_data  (codebook_data[0])
    );

    bcc_sram_256x128 u_codebook_1 (
        .clk        (core_clk),
        .scan_en    (scan_en),
        .enable     (stage[3] | codebook_grant[1]),
        .write      (codebook_grant[1] & table_write),
        .address    (stage[3] ? codebook_address[1] : table_address),
        .write_data (table_write_data),
        .read_data  (codebook_data[1])
    );

    bcc_sram_256x128 u_codebook_2 (
        .clk        (core_clk),
        .scan_en    (scan_en),
        .enable     (stage[3] | codebook_grant[2]),
        .write      (codebook_grant[2] & table_write),
        .address    (stage[3] ? codebook_address[2] : table_address),
        .write_data (table_write_data),
        .read_data  (codebook_data[2])
    );

    bcc_sram_256x128 u_codebook_3 (
        .clk        (core_clk),
        .scan_en    (scan_en),
        .enable     (stage[3] | codebook_grant[3]),
        .write      (codebook_grant[3] & table_write),
        .address    (stage[3] ? codebook_address[3] : table_address),
        .write_data (table_write_data),
        .read_data  (codebook_data[3])
    );

    // Straight from the codebooks to the port register
    always_ff @(posedge clk_seq) begin
        if (reset_core) begin
            cw_valid <= 1'b0;
            cw_data  <= '0;
        end else begin
            cw_valid <= stage[4];
            if (stage[4]) begin
                cw_data <= {codebook_data[3], codebook_data[2], codebook_data[1], codebook_data[0]};
            end
        end
    end

    // =========================================================================
    // Table port
    // =========================================================================

    logic [2:0] read_macro;

    assign table_grant = schedule_grant | (|codebook_grant);

    always_ff @(posedge core_clk) begin
        if (reset_core) begin
            read_macro <= '0;
        end else if (table_grant) begin
            read_macro <= table_macro;
        end
    end

    always_comb begin
        case (read_macro)
            3'd0:    table_read_data = codebook_data[0];
            3'd1:    table_read_data = codebook_data[1];
            3'd2:    table_read_data = codebook_data[2];
            3'd3:    table_read_data = codebook_data[3];
            default: table_read_data = {96'd0, schedule_data};
        endcase
    end

    // =========================================================================
    // Serializer status
    // =========================================================================

    // Plain capture flops at the port: the input budget leaves no room for a
    // reset gate or the sticky OR ahead of them
    logic [15:0] ser_status_sample;

    always_ff @(posedge core_clk) begin
        ser_status_sample <= ser_status;
    end

    assign ser_status_last = ser_status_sample;

    always_ff @(posedge core_clk) begin
        if (reset_core) begin
            ser_status_sticky <= '0;
        end else begin
            ser_status_sticky <= (ser_sticky_clear ? 16'd0 : ser_status_sticky) | ser_status_sample;
        end
    end

endmodule
