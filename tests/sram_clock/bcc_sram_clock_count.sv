// =============================================================================
// bcc_sram_clock_count.sv Clock edges and accesses of one SRAM macro
// =============================================================================

module bcc_sram_clock_count
    import bcc_sram_clock_pkg::*;
(
    input  logic    core_clk,
    input  logic    counting,
    input  logic    scan_en,
    input  logic    macro_clk,
    input  logic    chip_enable,
    output counts_t counts
);

    longint cycles          = 0;
    longint edges           = 0;
    longint accesses        = 0;
    longint idle_edges      = 0;
    longint missed_accesses = 0;
    longint scan_edges      = 0;
    longint scan_cycles     = 0;
    longint unknown         = 0;

    bit cycle_open   = 1'b0;
    bit cycle_access = 1'b0;
    int cycle_edges  = 0;

    assign counts = '{cycles, edges, accesses, idle_edges, missed_accesses, scan_edges, scan_cycles, unknown};

    // Accesses at the core edge
    always @(posedge core_clk) begin
        if (counting === 1'b1) begin
            cycles++;
            cycle_open   = 1'b1;
            cycle_access = (chip_enable === 1'b1);
            if (chip_enable === 1'b1)
                accesses++;
            else if (chip_enable !== 1'b0)
                unknown++;
            if (scan_en === 1'b1)
                scan_cycles++;
        end
    end

    // Edges at the macro pin. A second edge in one core cycle, or one while
    // core_clk is low, has no access of its own. In scan shift the test enable
    // opens every gate while the chip enables are held low, so those edges are
    // counted apart.
    always @(posedge macro_clk) begin
        if (counting === 1'b1) begin
            edges++;
            cycle_edges++;
            if (macro_clk !== 1'b1 || (scan_en !== 1'b1 && chip_enable !== 1'b0 && chip_enable !== 1'b1))
                unknown++;
            else if (scan_en === 1'b1)
                scan_edges++;
            else if (chip_enable !== 1'b1 || cycle_edges > 1 || core_clk !== 1'b1)
                idle_edges++;
        end
    end

    // Each cycle closes at the falling core edge
    always @(negedge core_clk) begin
        if (cycle_open && cycle_access && cycle_edges == 0)
            missed_accesses++;
        cycle_open  = 1'b0;
        cycle_edges = 0;
    end

endmodule
