// =============================================================================
// bcc_bank_read.sv        Table and search reads of the two wide banks
// =============================================================================

`timescale 1ns/1ps

module bcc_bank_read;

    localparam int SHOWN = 5;

    localparam logic [7:0] ADDRESSES [6] = '{8'h00, 8'h01, 8'h5A, 8'h80, 8'hA5, 8'hFF};

    logic         core_clk = 1'b0;
    logic         reset_core;
    logic         search_read;
    logic [7:0]   search_address;
    logic         search_grant;
    logic [511:0] search_data;
    logic         table_read;
    logic [7:0]   table_address;
    logic [3:0]   table_word;
    logic         table_grant;
    logic [31:0]  table_data;

    always #0.5 core_clk = ~core_clk;

    // The measurement side stays idle, so the banks serve reads alone
    bcc_measure dut (
        .core_clk            (core_clk),
        .clk_meas            (core_clk),
        .reset_core          (reset_core),
        .scan_en             (1'b0),
        .enabled_meas        (1'b1),
        .need_meas           (),
        .meas_valid          (1'b0),
        .meas_data           ('0),
        .sweep_open          (1'b0),
        .sweep_beam          ('0),
        .sweep_close         (1'b0),
        .entry_write_pending (),
        .clear_swept         (1'b0),
        .swept               (),
        .search_read         (search_read),
        .search_address      (search_address),
        .search_grant        (search_grant),
        .search_data         (search_data),
        .table_read          (table_read),
        .table_address       (table_address),
        .table_word          (table_word),
        .table_grant         (table_grant),
        .table_data          (table_data)
    );

    // =========================================================================
    // Stored words
    // =========================================================================

    // Every word of every entry differs from every other
    function automatic logic [31:0] stored(logic [7:0] address, logic [3:0] word);
        return {address, word, 4'hA, 16'({address, word}) ^ 16'hC3A5};
    endfunction

    function automatic logic [511:0] entry(logic [7:0] address);
        for (int word = 0; word < 16; word++)
            entry[32*word +: 32] = stored(address, 4'(word));
    endfunction

    // Words 0 to 7 of an entry in bank 0, words 8 to 15 in bank 1
    task automatic preload();
        for (int address = 0; address < 256; address++) begin
            dut.u_bank_0.u_ram.memory[address] = entry(8'(address))[255:0];
            dut.u_bank_1.u_ram.memory[address] = entry(8'(address))[511:256];
        end
    endtask

    // =========================================================================
    // Results
    // =========================================================================

    string failures [$];
    int    failure_count = 0;
    int    table_reads   = 0;
    int    search_reads  = 0;

    function automatic void fail(string what);
        failure_count++;
        if (failures.size() < SHOWN)
            failures.push_back($sformatf("at %0.3f ns %s", $realtime, what));
    endfunction

    // Chip enables of both banks at an edge
    function automatic logic [1:0] enables();
        return {dut.u_bank_1.u_ram.ce_in, dut.u_bank_0.u_ram.ce_in};
    endfunction

    // =========================================================================
    // Reads
    // =========================================================================

    // The word is presented with the read in its own cycle, after a cycle
    // that held the previous read's word, so that a word select loaded at
    // any other edge than the grant returns the previous word
    task automatic read_table(logic [7:0] address, logic [3:0] word);
        @(negedge core_clk);
        table_read    = 1'b1;
        table_address = address;
        table_word    = word;
        @(posedge core_clk);
        table_reads++;
        if (table_grant !== 1'b1)
            fail($sformatf("table read of entry %0d word %0d not granted", address, word));
        if (enables() !== 2'b01 << word[3])
            fail($sformatf("table read of entry %0d word %0d enables banks %b", address, word, enables()));
        @(negedge core_clk);
        table_read = 1'b0;
        if (table_data !== stored(address, word))
            fail($sformatf("table read of entry %0d word %0d gives %h, not %h", address, word, table_data,
                           stored(address, word)));
    endtask

    task automatic read_search(logic [7:0] address);
        @(negedge core_clk);
        search_read    = 1'b1;
        search_address = address;
        @(posedge core_clk);
        search_reads++;
        if (search_grant !== 1'b1)
            fail($sformatf("search read of entry %0d not granted", address));
        if (enables() !== 2'b11)
            fail($sformatf("search read of entry %0d enables banks %b", address, enables()));
        @(negedge core_clk);
        search_read = 1'b0;
        if (search_data !== entry(address))
            fail($sformatf("search read of entry %0d gives %h", address, search_data));
    endtask

    // =========================================================================
    // Sequence
    // =========================================================================

    initial begin
        reset_core     = 1'b1;
        search_read    = 1'b0;
        search_address = '0;
        table_read     = 1'b0;
        table_address  = '0;
        table_word     = '0;
        repeat (4) @(posedge core_clk);
        @(negedge core_clk);
        reset_core = 1'b0;
        preload();

        // Each word after every other at each address, in both banks and
        // across them
        foreach (ADDRESSES[a]) begin
            for (int previous = 0; previous < 16; previous++) begin
                for (int word = 0; word < 16; word++) begin
                    if (word == previous)
                        continue;
                    read_table(ADDRESSES[a], 4'(previous));
                    read_table(ADDRESSES[a], 4'(word));
                end
            end
            read_search(ADDRESSES[a]);
        end

        if (failure_count == 0) begin
            $display("CHECK bank-read PASS %0d table reads, each from the bank that holds its word alone, %0d search reads from both",
                     table_reads, search_reads);
        end else begin
            foreach (failures[n])
                $display("BANK READ error: %s", failures[n]);
            $display("CHECK bank-read FAIL %s%s", failures[0],
                     (failure_count > 1) ? $sformatf(" (and %0d more)", failure_count - 1) : "");
        end
        $finish;
    end

endmodule
