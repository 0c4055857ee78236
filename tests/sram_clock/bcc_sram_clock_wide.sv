// =============================================================================
// bcc_sram_clock_wide.sv  SRAM clock edges, two wide banks, RTL names
// =============================================================================

`timescale 1ns/1ps

module bcc_sram_clock_wide;

    import bcc_sram_clock_pkg::*;

    localparam int MACROS = 7;

    string   names [MACROS] = '{
        "u_measure/u_bank_0",
        "u_measure/u_bank_1",
        "u_sequencer/u_schedule",
        "u_sequencer/u_codebook_0",
        "u_sequencer/u_codebook_1",
        "u_sequencer/u_codebook_2",
        "u_sequencer/u_codebook_3"
    };
    counts_t counts [MACROS];
    logic    counting = 1'b0;

    // Counting starts at the first core edge after the core reset pin rises,
    // because the chip enables and the gates' latches are unknown until the
    // reset reaches them
    always @(posedge bcc_tb.core_clk) begin
        if (bcc_tb.rst_core_n === 1'b1)
            counting <= 1'b1;
    end

    // Macro pins
    bcc_sram_clock_count count_bank_0 (
        .core_clk    (bcc_tb.core_clk),
        .counting    (counting),
        .scan_en     (bcc_tb.scan_en),
        .macro_clk   (bcc_tb.dut.u_measure.u_bank_0.u_ram.clk),
        .chip_enable (bcc_tb.dut.u_measure.u_bank_0.u_ram.ce_in),
        .counts      (counts[0])
    );

    bcc_sram_clock_count count_bank_1 (
        .core_clk    (bcc_tb.core_clk),
        .counting    (counting),
        .scan_en     (bcc_tb.scan_en),
        .macro_clk   (bcc_tb.dut.u_measure.u_bank_1.u_ram.clk),
        .chip_enable (bcc_tb.dut.u_measure.u_bank_1.u_ram.ce_in),
        .counts      (counts[1])
    );

    bcc_sram_clock_count count_schedule (
        .core_clk    (bcc_tb.core_clk),
        .counting    (counting),
        .scan_en     (bcc_tb.scan_en),
        .macro_clk   (bcc_tb.dut.u_sequencer.u_schedule.u_ram.clk),
        .chip_enable (bcc_tb.dut.u_sequencer.u_schedule.u_ram.ce_in),
        .counts      (counts[2])
    );

    bcc_sram_clock_count count_codebook_0 (
        .core_clk    (bcc_tb.core_clk),
        .counting    (counting),
        .scan_en     (bcc_tb.scan_en),
        .macro_clk   (bcc_tb.dut.u_sequencer.u_codebook_0.u_ram.clk),
        .chip_enable (bcc_tb.dut.u_sequencer.u_codebook_0.u_ram.ce_in),
        .counts      (counts[3])
    );

    bcc_sram_clock_count count_codebook_1 (
        .core_clk    (bcc_tb.core_clk),
        .counting    (counting),
        .scan_en     (bcc_tb.scan_en),
        .macro_clk   (bcc_tb.dut.u_sequencer.u_codebook_1.u_ram.clk),
        .chip_enable (bcc_tb.dut.u_sequencer.u_codebook_1.u_ram.ce_in),
        .counts      (counts[4])
    );

    bcc_sram_clock_count count_codebook_2 (
        .core_clk    (bcc_tb.core_clk),
        .counting    (counting),
        .scan_en     (bcc_tb.scan_en),
        .macro_clk   (bcc_tb.dut.u_sequencer.u_codebook_2.u_ram.clk),
        .chip_enable (bcc_tb.dut.u_sequencer.u_codebook_2.u_ram.ce_in),
        .counts      (counts[5])
    );

    bcc_sram_clock_count count_codebook_3 (
        .core_clk    (bcc_tb.core_clk),
        .counting    (counting),
        .scan_en     (bcc_tb.scan_en),
        .macro_clk   (bcc_tb.dut.u_sequencer.u_codebook_3.u_ram.clk),
        .chip_enable (bcc_tb.dut.u_sequencer.u_codebook_3.u_ram.ce_in),
        .counts      (counts[6])
    );

    final
        report(names, counts);

endmodule
