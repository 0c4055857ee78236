// =============================================================================
// bcc.sv                  Shuozhou-BCC beam-combiner controller top
// =============================================================================

module bcc (
    input  logic         core_clk,
    input  logic         cfg_clk,
    input  logic         adc_clk,
    input  logic         rst_core_n,
    input  logic         rst_cfg_n,
    input  logic         rst_adc_n,
    input  logic         rx_valid,
    input  logic [127:0] rx_data,
    input  logic         sym_strobe,
    output logic         cw_valid,
    output logic [511:0] cw_data,
    input  logic [15:0]  ser_status,
    output logic         layer_valid,
    output logic         layer_index,
    output logic         layer_first,
    output logic [15:0]  layer_i,
    output logic [15:0]  layer_q,
    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [15:0]  s_axi_awaddr,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    output logic [1:0]   s_axi_bresp,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    input  logic [15:0]  s_axi_araddr,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,
    input  logic         scan_en,
    input  logic [9:0]   scan_in,
    output logic [9:0]   scan_out
);

    localparam int COMBINER_CMULS = 4;

    // Scan chains are stitched by the implementation flow
    assign scan_out = '0;

    // =========================================================================
    // Clocks and resets
    // =========================================================================

    logic reset_core;
    logic reset_cfg;
    logic reset_adc;
    logic clk_comb;
    logic clk_meas;
    logic clk_search;
    logic clk_seq;
    logic clk_table;
    logic enabled_comb;
    logic enabled_meas;
    logic enabled_search;
    logic enabled_seq;
    logic enabled_table;
    logic need_comb;
    logic need_meas;
    logic need_search;
    logic need_seq;
    logic need_table;

    bcc_clock_ctrl u_clock_ctrl (
        .core_clk       (core_clk),
        .cfg_clk        (cfg_clk),
        .adc_clk        (adc_clk),
        .rst_core_n     (rst_core_n),
        .rst_cfg_n      (rst_cfg_n),
        .rst_adc_n      (rst_adc_n),
        .scan_en        (scan_en),
        .need_comb      (need_comb),
        .need_meas      (need_meas),
        .need_search    (need_search),
        .need_seq       (need_seq),
        .need_table     (need_table),
        .reset_core     (reset_core),
        .reset_cfg      (reset_cfg),
        .reset_adc      (reset_adc),
        .clk_comb       (clk_comb),
        .clk_meas       (clk_meas),
        .clk_search     (clk_search),
        .clk_seq        (clk_seq),
        .clk_table      (clk_table),
        .enabled_comb   (enabled_comb),
        .enabled_meas   (enabled_meas),
        .enabled_search (enabled_search),
        .enabled_seq    (enabled_seq),
        .enabled_table  (enabled_table)
    );

    // =========================================================================
    // Sample path
    // =========================================================================

    logic         vector_valid;
    logic [127:0] vector_data;
    logic         pop;
    logic [15:0]  drop_count;

    bcc_sample_fifo u_sample_fifo (
        .adc_clk      (adc_clk),
        .reset_adc    (reset_adc),
        .rx_valid     (rx_valid),
        .rx_data      (rx_data),
        .test_enable  (scan_en),
        .core_clk     (core_clk),
        .reset_core   (reset_core),
        .vector_valid (vector_valid),
        .vector_data  (vector_data),
        .pop          (pop),
        .drop_count   (drop_count)
    );

    logic         strobe_accepted;
    logic         strobe_window;
    logic         symbol_start;
    logic [31:0]  symbol_word;
    logic [11:0]  sample_delay;
    logic         comb_valid;
    logic [127:0] comb_data;
    logic         comb_first;
    logic         comb_ready;
    logic         comb_busy;
    logic         need_comb_symbols;
    logic         meas_valid;
    logic [127:0] meas_data;
    logic         sweep_open;
    logic [7:0]   sweep_beam;
    logic         sweep_close;
    logic         need_meas_symbols;
    logic         delayed_strobe;
    logic         symbol_opening;
    logic [15:0]  discard_count;
    logic [15:0]  boundary_errors;

    bcc_symbol_ctrl u_symbol_ctrl (
        .core_clk          (core_clk),
        .reset_core        (reset_core),
        .strobe_accepted   (strobe_accepted),
        .symbol_start      (symbol_start),
        .symbol_word       (symbol_word),
        .sample_delay      (sample_delay),
        .vector_valid      (vector_valid),
        .vector_data       (vector_data),
        .pop               (pop),
        .comb_valid        (comb_valid),
        .comb_data         (comb_data),
        .comb_first        (comb_first),
        .comb_ready        (comb_ready),
        .enabled_comb      (enabled_comb),
        .need_comb_symbols (need_comb_symbols),
        .meas_valid        (meas_valid),
        .meas_data         (meas_data),
        .sweep_open        (sweep_open),
        .sweep_beam        (sweep_beam),
        .sweep_close       (sweep_close),
        .enabled_meas      (enabled_meas),
        .need_meas_symbols (need_meas_symbols),
        .delayed_strobe    (delayed_strobe),
        .symbol_opening    (symbol_opening),
        .discard_count     (discard_count),
        .boundary_errors   (boundary_errors)
    );

    logic [255:0] weights_active;

    bcc_combiner #(
        .COMBINER_CMULS (COMBINER_CMULS)
    ) u_combiner (
        .clk_comb     (clk_comb),
        .reset_core   (reset_core),
        .vector_valid (comb_valid),
        .vector_data  (comb_data),
        .vector_first (comb_first),
        .vector_ready (comb_ready),
        .weights      (weights_active),
        .busy         (comb_busy),
        .layer_valid  (layer_valid),
        .layer_index  (layer_index),
        .layer_first  (layer_first),
        .layer_i      (layer_i),
        .layer_q      (layer_q)
    );

    assign need_comb = need_comb_symbols | comb_busy;

    // =========================================================================
    // Measurement and search
    // =========================================================================

    logic         measure_need;
    logic         entry_write_pending;
    logic         clear_swept;
    logic         table_clear_swept;
    logic [255:0] swept;
    logic         search_read;
    logic [7:0]   search_address;
    logic         search_grant;
    logic [511:0] search_data;
    logic         bank_read;
    logic [7:0]   bank_address;
    logic [3:0]   bank_word;
    logic         bank_grant;
    logic [31:0]  bank_data;

    // The schedule clear bit empties the swept set at its strobe
    assign clear_swept = (symbol_start & symbol_word[3]) | table_clear_swept;
    assign need_meas   = need_meas_symbols | measure_need;

    bcc_measure u_measure (
        .core_clk            (core_clk),
        .clk_meas            (clk_meas),
        .reset_core          (reset_core),
        .scan_en             (scan_en),
        .enabled_meas        (enabled_meas),
        .need_meas           (measure_need),
        .meas_valid          (meas_valid),
        .meas_data           (meas_data),
        .sweep_open          (sweep_open),
        .sweep_beam          (sweep_beam),
        .sweep_close         (sweep_close),
        .entry_write_pending (entry_write_pending),
        .clear_swept         (clear_swept),
        .swept               (swept),
        .search_read         (search_read),
        .search_address      (search_address),
        .search_grant        (search_grant),
        .search_data         (search_data),
        .table_read          (bank_read),
        .table_address       (bank_address),
        .table_word          (bank_word),
        .table_grant         (bank_grant),
        .table_data          (bank_data)
    );

    logic         search_request;
    logic [7:0]   leak_weight;
    logic         winner_install;
    logic [7:0]   winner_beam_a;
    logic [7:0]   winner_beam_b;
    logic [255:0] winner_weights;
    logic         winner_waiting;
    logic [31:0]  search_status;
    logic [15:0]  search_cycles;
    logic [15:0]  search_ignored;

    bcc_search u_search (
        .core_clk            (core_clk),
        .clk_search          (clk_search),
        .reset_core          (reset_core),
        .enabled_search      (enabled_search),
        .need_search         (need_search),
        .strobe_accepted     (strobe_accepted),
        .strobe_window       (strobe_window),
        .symbol_start        (symbol_start),
        .symbol_word         (symbol_word),
        .request_write       (search_request),
        .delayed_strobe      (delayed_strobe),
        .symbol_opening      (symbol_opening),
        .entry_write_pending (entry_write_pending),
        .swept               (swept),
        .leak_weight         (leak_weight),
        .search_read         (search_read),
        .search_address      (search_address),
        .search_grant        (search_grant),
        .search_data         (search_data),
        .winner_install      (winner_install),
        .winner_beam_a       (winner_beam_a),
        .winner_beam_b       (winner_beam_b),
        .winner_weights      (winner_weights),
        .winner_waiting      (winner_waiting),
        .status              (search_status),
        .search_cycles       (search_cycles),
        .ignored_count       (search_ignored)
    );

    // =========================================================================
    // Sequencer
    // =========================================================================

    logic [15:0]  ser_status_last;
    logic [15:0]  ser_status_sticky;
    logic         ser_sticky_clear;
    logic [8:0]   sched_len;
    logic         sym_count_load;
    logic [7:0]   sym_count_value;
    logic [7:0]   sym_count_next;
    logic         sym_count_pending;
    logic         beams_write;
    logic [31:0]  beams_value;
    logic [31:0]  installed_beams;
    logic [15:0]  strobes_ignored;
    logic         table_request;
    logic         table_write;
    logic [2:0]   table_macro;
    logic [7:0]   table_address;
    logic [127:0] table_write_data;
    logic         table_grant;
    logic [127:0] table_read_data;

    bcc_sequencer u_sequencer (
        .core_clk          (core_clk),
        .clk_seq           (clk_seq),
        .reset_core        (reset_core),
        .scan_en           (scan_en),
        .enabled_seq       (enabled_seq),
        .need_seq          (need_seq),
        .sym_strobe        (sym_strobe),
        .cw_valid          (cw_valid),
        .cw_data           (cw_data),
        .ser_status        (ser_status),
        .ser_status_last   (ser_status_last),
        .ser_status_sticky (ser_status_sticky),
        .ser_sticky_clear  (ser_sticky_clear),
        .sched_len         (sched_len),
        .sym_count_load    (sym_count_load),
        .sym_count_value   (sym_count_value),
        .sym_count_next    (sym_count_next),
        .sym_count_pending (sym_count_pending),
        .beams_write       (beams_write),
        .beams_value       (beams_value),
        .winner_install    (winner_install),
        .winner_beam_a     (winner_beam_a),
        .winner_beam_b     (winner_beam_b),
        .installed_beams   (installed_beams),
        .strobe_accepted   (strobe_accepted),
        .strobe_window     (strobe_window),
        .symbol_start      (symbol_start),
        .symbol_word       (symbol_word),
        .strobes_ignored   (strobes_ignored),
        .table_request     (table_request),
        .table_write       (table_write),
        .table_macro       (table_macro),
        .table_address     (table_address),
        .table_write_data  (table_write_data),
        .table_grant       (table_grant),
        .table_read_data   (table_read_data)
    );

    // =========================================================================
    // Register access
    // =========================================================================

    logic        access_request;
    logic        access_write;
    logic [15:0] access_address;
    logic [31:0] access_write_data;
    logic        access_done;
    logic        access_error;
    logic [31:0] access_read_data;

    bcc_table_access u_table_access (
        .core_clk          (core_clk),
        .clk_table         (clk_table),
        .reset_core        (reset_core),
        .enabled_table     (enabled_table),
        .need_table        (need_table),
        .access_request    (access_request),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_done       (access_done),
        .access_error      (access_error),
        .access_read_data  (access_read_data),
        .sched_len         (sched_len),
        .sample_delay      (sample_delay),
        .leak_weight       (leak_weight),
        .sym_count_load    (sym_count_load),
        .sym_count_value   (sym_count_value),
        .beams_write       (beams_write),
        .beams_value       (beams_value),
        .search_request    (search_request),
        .clear_swept       (table_clear_swept),
        .ser_sticky_clear  (ser_sticky_clear),
        .weights_active    (weights_active),
        .sym_count_next    (sym_count_next),
        .sym_count_pending (sym_count_pending),
        .installed_beams   (installed_beams),
        .search_status     (search_status),
        .search_cycles     (search_cycles),
        .ser_status_last   (ser_status_last),
        .ser_status_sticky (ser_status_sticky),
        .drop_count        (drop_count),
        .discard_count     (discard_count),
        .strobes_ignored   (strobes_ignored),
        .search_ignored    (search_ignored),
        .boundary_errors   (boundary_errors),
        .winner_install    (winner_install),
        .winner_weights    (winner_weights),
        .winner_waiting    (winner_waiting),
        .symbol_opening    (symbol_opening),
        .table_request     (table_request),
        .table_write       (table_write),
        .table_macro       (table_macro),
        .table_address     (table_address),
        .table_write_data  (table_write_data),
        .table_grant       (table_grant),
        .table_read_data   (table_read_data),
        .bank_read         (bank_read),
        .bank_address      (bank_address),
        .bank_word         (bank_word),
        .bank_grant        (bank_grant),
        .bank_data         (bank_data)
    );

    bcc_axi_regs u_axi_regs (
        .cfg_clk           (cfg_clk),
        .reset_cfg         (reset_cfg),
        .reset_core        (reset_core),
        .s_axi_awvalid     (s_axi_awvalid),
        .s_axi_awready     (s_axi_awready),
        .s_axi_awaddr      (s_axi_awaddr),
        .s_axi_wvalid      (s_axi_wvalid),
        .s_axi_wready      (s_axi_wready),
        .s_axi_wdata       (s_axi_wdata),
        .s_axi_wstrb       (s_axi_wstrb),
        .s_axi_bvalid      (s_axi_bvalid),
        .s_axi_bready      (s_axi_bready),
        .s_axi_bresp       (s_axi_bresp),
        .s_axi_arvalid     (s_axi_arvalid),
        .s_axi_arready     (s_axi_arready),
        .s_axi_araddr      (s_axi_araddr),
        .s_axi_rvalid      (s_axi_rvalid),
        .s_axi_rready      (s_axi_rready),
        .s_axi_rdata       (s_axi_rdata),
        .s_axi_rresp       (s_axi_rresp),
        .access_request    (access_request),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_done       (access_done),
        .access_error      (access_error),
        .access_read_data  (access_read_data)
    );

endmodule
