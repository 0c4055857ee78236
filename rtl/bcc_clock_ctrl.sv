// =============================================================================
// bcc_clock_ctrl.sv       Reset synchronizers and regional clock gates
// =============================================================================

module bcc_clock_ctrl (
    input  logic core_clk,
    input  logic cfg_clk,
    input  logic adc_clk,
    input  logic rst_core_n,
    input  logic rst_cfg_n,
    input  logic rst_adc_n,
    input  logic scan_en,
    input  logic need_comb,
    input  logic need_meas,
    input  logic need_search,
    input  logic need_seq,
    input  logic need_table,
    output logic reset_core,
    output logic reset_cfg,
    output logic reset_adc,
    output logic clk_comb,
    output logic clk_meas,
    output logic clk_search,
    output logic clk_seq,
    output logic clk_table,
    output logic enabled_comb,
    output logic enabled_meas,
    output logic enabled_search,
    output logic enabled_seq,
    output logic enabled_table
);

    // =========================================================================
    // Reset synchronizers
    // =========================================================================

    bcc_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_sync_core (
        .clk      (core_clk),
        .reset    (1'b0),
        .async_in (~rst_core_n),
        .sync_out (reset_core)
    );

    bcc_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_sync_cfg (
        .clk      (cfg_clk),
        .reset    (1'b0),
        .async_in (~rst_cfg_n),
        .sync_out (reset_cfg)
    );

    bcc_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_sync_adc (
        .clk      (adc_clk),
        .reset    (1'b0),
        .async_in (~rst_adc_n),
        .sync_out (reset_adc)
    );

    // =========================================================================
    // Gate enables
    // =========================================================================

    // Every gate opens during reset so that gated registers see it
    always_ff @(posedge core_clk) begin
        enabled_comb   <= reset_core | need_comb;
        enabled_meas   <= reset_core | need_meas;
        enabled_search <= reset_core | need_search;
        enabled_seq    <= reset_core | need_seq;
        enabled_table  <= reset_core | need_table;
    end

    // =========================================================================
    // Regional gates
    // =========================================================================

    // reset_core also opens the gates directly, so that gated registers are
    // reset at the third core edge after rst_core_n falls, like the rest
    logic [4:0] gate_enable;

    assign gate_enable = {enabled_comb, enabled_meas, enabled_search, enabled_seq, enabled_table} | {5{reset_core}};

    bcc_clock_gate u_gate_comb (
        .clk         (core_clk),
        .enable      (gate_enable[4]),
        .test_enable (scan_en),
        .gated_clk   (clk_comb)
    );

    bcc_clock_gate u_gate_meas (
        .clk         (core_clk),
        .enable      (gate_enable[3]),
        .test_enable (scan_en),
        .gated_clk   (clk_meas)
    );

    bcc_clock_gate u_gate_search (
        .clk         (core_clk),
        .enable      (gate_enable[2]),
        .test_enable (scan_en),
        .gated_clk   (clk_search)
    );

    bcc_clock_gate u_gate_seq (
        .clk         (core_clk),
        .enable      (gate_enable[1]),
        .test_enable (scan_en),
        .gated_clk   (clk_seq)
    );

    bcc_clock_gate u_gate_table (
        .clk         (core_clk),
        .enable      (gate_enable[0]),
        .test_enable (scan_en),
        .gated_clk   (clk_table)
    );

endmodule
