// =============================================================================
// bcc_reset_top.sv        Control outputs known after reset, from X, and
//                         scan_out at 0 in functional mode
// =============================================================================

`timescale 1ns/1ps

module bcc_reset_top;

    logic         core_clk = 1'b0;
    logic         cfg_clk  = 1'b0;
    logic         adc_clk  = 1'b0;
    logic         rst_core_n = 1'b0;
    logic         rst_cfg_n  = 1'b0;
    logic         rst_adc_n  = 1'b0;

    logic         cw_valid;
    logic [511:0] cw_data;
    logic         layer_valid;
    logic         layer_index;
    logic         layer_first;
    logic [15:0]  layer_i;
    logic [15:0]  layer_q;
    logic         s_axi_awready;
    logic         s_axi_wready;
    logic         s_axi_bvalid;
    logic [1:0]   s_axi_bresp;
    logic         s_axi_arready;
    logic         s_axi_rvalid;
    logic [31:0]  s_axi_rdata;
    logic [1:0]   s_axi_rresp;
    logic [9:0]   scan_out;

    // Clocks
    always #0.470588 core_clk = ~core_clk;
    always #0.941176 cfg_clk  = ~cfg_clk;
    always #1.017300 adc_clk  = ~adc_clk;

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
        .s_axi_awvalid (1'b0),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  ('0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   ('0),
        .s_axi_wstrb   ('0),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b0),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  ('0),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b0),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .scan_en       (1'b0),
        .scan_in       ('0),
        .scan_out      (scan_out)
    );

    // Check
    int unknown;

    task automatic expect_known(string name, logic [9:0] value, int width);
        for (int bit_index = 0; bit_index < width; bit_index++) begin
            if ($isunknown(value[bit_index])) begin
                unknown++;
                $display("unknown after reset: %s[%0d] = %b", name, bit_index, value[bit_index]);
            end
        end
    endtask

    // scan_en is 0 throughout, so the block is in functional mode, where the
    // RTL's scan_out is 0 (Interface Specification, section 2.3): it is
    // sampled at every core_clk edge, in reset and after it
    int scan_out_edges;
    int scan_out_wrong;

    always @(posedge core_clk) begin
        scan_out_edges++;
        if (scan_out !== 10'b0) begin
            scan_out_wrong++;
            if (scan_out_wrong <= 4)
                $display("scan_out not 0 in functional mode: %b at %0t", scan_out, $realtime);
        end
    end

    // Every domain is held in reset for 16 of its slowest clock's cycles,
    // then given 32 more to leave its synchronizer
    initial begin
        $timeformat(-12, 0, " ps", 0);
        #32.6;
        rst_core_n = 1'b1;
        rst_cfg_n  = 1'b1;
        rst_adc_n  = 1'b1;
        #65.1;

        unknown = 0;
        expect_known("cw_valid",      cw_valid,      1);
        expect_known("layer_valid",   layer_valid,   1);
        expect_known("layer_index",   layer_index,   1);
        expect_known("layer_first",   layer_first,   1);
        expect_known("s_axi_awready", s_axi_awready, 1);
        expect_known("s_axi_wready",  s_axi_wready,  1);
        expect_known("s_axi_arready", s_axi_arready, 1);
        expect_known("s_axi_bvalid",  s_axi_bvalid,  1);
        expect_known("s_axi_rvalid",  s_axi_rvalid,  1);
        expect_known("scan_out",      scan_out,      10);

        if (scan_out_edges == 0)
            $error("CHECK reset-xcheck FAIL scan_out was sampled at no core_clk edge");
        else if (unknown == 0 && scan_out_wrong == 0)
            $display("CHECK reset-xcheck PASS 0/19 unknown, scan_out 0 at %0d of %0d core_clk edges",
                     scan_out_edges, scan_out_edges);
        else
            $error("CHECK reset-xcheck FAIL %0d/19 unknown control outputs X or Z after reset, scan_out not 0 at %0d of %0d core_clk edges",
                   unknown, scan_out_wrong, scan_out_edges);
        $finish;
    end

endmodule
