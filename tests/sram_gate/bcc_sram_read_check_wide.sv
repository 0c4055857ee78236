// =============================================================================
// bcc_sram_read_check_wide.sv  SRAM read data after a read, wide banks
// =============================================================================

`timescale 1ns/1ps

module bcc_sram_read_check_wide;

    localparam int MACROS   = 7;
    localparam int SCHEDULE = 2;
    localparam int CODEBOOK = 3;
    localparam int SHOWN    = 5;

    localparam logic [MACROS-1:0] ALL_BANKS     = MACROS'(2'b11);
    localparam logic [MACROS-1:0] ALL_CODEBOOKS = MACROS'(4'hf) << CODEBOOK;

    string names [MACROS] = '{
        "u_measure/u_bank_0",
        "u_measure/u_bank_1",
        "u_sequencer/u_schedule",
        "u_sequencer/u_codebook_0",
        "u_sequencer/u_codebook_1",
        "u_sequencer/u_codebook_2",
        "u_sequencer/u_codebook_3"
    };

    // =========================================================================
    // Macro pins and wrapper enables
    // =========================================================================

    logic [MACROS-1:0] macro_clk;
    logic [MACROS-1:0] chip_enable;
    logic [MACROS-1:0] write_enable;
    logic [MACROS-1:0] enable;

    assign macro_clk = {
        bcc_tb.dut.u_sequencer.u_codebook_3.u_ram.clk, bcc_tb.dut.u_sequencer.u_codebook_2.u_ram.clk,
        bcc_tb.dut.u_sequencer.u_codebook_1.u_ram.clk, bcc_tb.dut.u_sequencer.u_codebook_0.u_ram.clk,
        bcc_tb.dut.u_sequencer.u_schedule.u_ram.clk,
        bcc_tb.dut.u_measure.u_bank_1.u_ram.clk, bcc_tb.dut.u_measure.u_bank_0.u_ram.clk
    };

    assign chip_enable = {
        bcc_tb.dut.u_sequencer.u_codebook_3.u_ram.ce_in, bcc_tb.dut.u_sequencer.u_codebook_2.u_ram.ce_in,
        bcc_tb.dut.u_sequencer.u_codebook_1.u_ram.ce_in, bcc_tb.dut.u_sequencer.u_codebook_0.u_ram.ce_in,
        bcc_tb.dut.u_sequencer.u_schedule.u_ram.ce_in,
        bcc_tb.dut.u_measure.u_bank_1.u_ram.ce_in, bcc_tb.dut.u_measure.u_bank_0.u_ram.ce_in
    };

    assign write_enable = {
        bcc_tb.dut.u_sequencer.u_codebook_3.u_ram.we_in, bcc_tb.dut.u_sequencer.u_codebook_2.u_ram.we_in,
        bcc_tb.dut.u_sequencer.u_codebook_1.u_ram.we_in, bcc_tb.dut.u_sequencer.u_codebook_0.u_ram.we_in,
        bcc_tb.dut.u_sequencer.u_schedule.u_ram.we_in,
        bcc_tb.dut.u_measure.u_bank_1.u_ram.we_in, bcc_tb.dut.u_measure.u_bank_0.u_ram.we_in
    };

    assign enable = {
        bcc_tb.dut.u_sequencer.u_codebook_3.enable, bcc_tb.dut.u_sequencer.u_codebook_2.enable,
        bcc_tb.dut.u_sequencer.u_codebook_1.enable, bcc_tb.dut.u_sequencer.u_codebook_0.enable,
        bcc_tb.dut.u_sequencer.u_schedule.enable,
        bcc_tb.dut.u_measure.u_bank_1.enable, bcc_tb.dut.u_measure.u_bank_0.enable
    };

    // =========================================================================
    // Results
    // =========================================================================

    string  failures [$];
    longint failure_count = 0;
    longint core_edges    = 0;
    longint reads         = 0;
    longint symbol_words  = 0;
    longint codewords     = 0;
    longint search_stages = 0;
    longint table_reads   = 0;
    longint entry_reads   = 0;

    function automatic void fail(string subject, string what);
        failure_count++;
        if (failures.size() < SHOWN)
            failures.push_back($sformatf("%s at %0.3f ns %s", subject, $realtime, what));
    endfunction

    // Macros of a mask that were not read, by name
    function automatic string unread(logic [MACROS-1:0] missing);
        string text = "";
        for (int m = 0; m < MACROS; m++)
            if (missing[m])
                text = (text == "") ? names[m] : {text, ", ", names[m]};
        return text;
    endfunction

    // =========================================================================
    // Reset
    // =========================================================================

    // Checks start at the first core edge after the core reset has been
    // released, because the enables come from flops that are unknown until
    // the reset reaches them
    logic reset_seen = 1'b0;
    logic armed      = 1'b0;

    always @(posedge bcc_tb.core_clk) begin
        if (bcc_tb.dut.reset_core === 1'b1)
            reset_seen <= 1'b1;
        else if (reset_seen && bcc_tb.dut.reset_core === 1'b0)
            armed <= 1'b1;
        if (armed)
            core_edges++;
    end

    // =========================================================================
    // Reads at the macro pins
    // =========================================================================

    // read_now collects the reads of the current rising edge. It moves to
    // read_last at the falling edge, so a capture at the next rising edge
    // sees exactly the reads of the edge before it.
    logic [MACROS-1:0] read_now  = '0;
    logic [MACROS-1:0] read_last = '0;

    for (genvar m = 0; m < MACROS; m++) begin : g_macro
        always @(posedge macro_clk[m]) begin
            if (chip_enable[m] === 1'b1 && write_enable[m] === 1'b0) begin
                read_now[m] = 1'b1;
                if (armed)
                    reads++;
            end
        end

        always @(macro_clk[m]) begin
            if (armed && $isunknown(macro_clk[m]))
                fail({names[m], " clock pin"}, "unknown");
        end
    end

    always @(negedge bcc_tb.core_clk) begin
        read_last = read_now;
        read_now  = '0;
        if (armed && $isunknown(macro_clk))
            fail("SRAM clock pins", $sformatf("unknown (%b)", macro_clk));
    end

    // =========================================================================
    // Gate enables
    // =========================================================================

    // The gate latches its enable while core_clk is low, so the enable must
    // be known at the rising edge
    always @(posedge bcc_tb.core_clk) begin
        if (armed && $isunknown(enable))
            fail("SRAM enables", $sformatf("unknown (%b)", enable));
    end

    // =========================================================================
    // Captures of read data
    // =========================================================================

    task automatic capture(string reader, logic [MACROS-1:0] needed);
        if ((read_last & needed) != needed)
            fail(reader, {"captured without a read of ", unread(needed & ~read_last), " at the edge before"});
    endtask

    // A table read is granted only with no entry write or search, and must
    // enable the one bank that holds its word
    task automatic bank_alone(logic [MACROS-1:0] needed);
        if ((read_last & ALL_BANKS & ~needed) != '0)
            fail("entry read data", {"with ", unread(read_last & ALL_BANKS & ~needed), " read too at the edge before"});
    endtask

    function automatic logic outside_reset();
        return armed && bcc_tb.dut.reset_core === 1'b0 && bcc_tb.dut.scan_en === 1'b0;
    endfunction

    // Schedule word
    always @(posedge bcc_tb.core_clk) begin
        if (outside_reset()) begin
            if ($isunknown(bcc_tb.dut.u_sequencer.stage[1])) begin
                fail("sequencer stage[1]", "unknown");
            end else if (bcc_tb.dut.u_sequencer.stage[1]) begin
                symbol_words++;
                capture("symbol_word", MACROS'(1) << SCHEDULE);
            end
        end
    end

    // Codeword
    always @(posedge bcc_tb.dut.clk_seq) begin
        if (outside_reset() && bcc_tb.dut.u_sequencer.stage[4] === 1'b1) begin
            codewords++;
            capture("cw_data", ALL_CODEBOOKS);
        end
    end

    // Search stage
    always @(posedge bcc_tb.dut.clk_search) begin
        if (outside_reset()) begin
            if ($isunknown(bcc_tb.dut.u_search.read_pending)) begin
                fail("search read_pending", "unknown");
            end else if (bcc_tb.dut.u_search.read_pending) begin
                search_stages++;
                capture("search stage", ALL_BANKS);
            end
        end
    end

    // Table and entry read data
    always @(posedge bcc_tb.dut.clk_table) begin
        logic [2:0] table_macro;
        logic [3:0] entry_word;

        if (outside_reset() && bcc_tb.dut.u_table_access.state === bcc_tb.dut.u_table_access.DATA) begin
            table_macro = bcc_tb.dut.u_sequencer.read_macro;
            entry_word  = bcc_tb.dut.u_measure.table_word_read;
            if (bcc_tb.dut.u_table_access.entry_hit === 1'b1) begin
                entry_reads++;
                if ($isunknown(entry_word))
                    fail("entry read data", "with the bank word unknown");
                else begin
                    capture("entry read data", MACROS'(1) << entry_word[3]);
                    bank_alone(MACROS'(1) << entry_word[3]);
                end
            end else if (bcc_tb.dut.u_table_access.entry_hit === 1'b0) begin
                table_reads++;
                if ($isunknown(table_macro))
                    fail("table read data", "with the macro unknown");
                else if (table_macro < 3'd4)
                    capture("table read data", MACROS'(1) << (CODEBOOK + table_macro));
                else
                    capture("table read data", MACROS'(1) << SCHEDULE);
            end else begin
                fail("table access", "with entry_hit unknown");
            end
        end
    end

    // =========================================================================
    // Verdict
    // =========================================================================

    final begin
        longint captures;

        captures = symbol_words + codewords + search_stages + table_reads + entry_reads;
        $display("SRAM READ captures: symbol_word %0d, cw_data %0d, search stage %0d, table %0d, entry %0d",
                 symbol_words, codewords, search_stages, table_reads, entry_reads);
        $display("SRAM READ %0d core edges after reset, %0d macro reads", core_edges, reads);

        // Nothing to check is a failure of its own and is named first
        if (!armed) begin
            failure_count++;
            failures.push_front("core reset never seen and released");
        end else if (captures == 0) begin
            failure_count++;
            failures.push_front("no SRAM read data captured");
        end

        if (failure_count == 0) begin
            $display("CHECK sram-read PASS %0d captures, each after a read at the edge before, enables and clock pins known over %0d edges",
                     captures, core_edges);
        end else begin
            foreach (failures[n])
                $display("SRAM READ error: %s", failures[n]);
            $display("CHECK sram-read FAIL %s%s", failures[0],
                     (failure_count > 1) ? $sformatf(" (and %0d more)", failure_count - 1) : "");
        end
    end

endmodule
