// =============================================================================
// bcc_sram_shift_wide.sv  SRAM chip enables low in scan shift, wide bank
// =============================================================================

`timescale 1ns/1ps

module bcc_sram_shift_wide;

    logic        clk = 1'b0;
    logic        scan_en;
    logic        enable;
    logic        write;
    logic [7:0]  address;
    logic [31:0] data_32;
    logic [255:0] data_256;
    logic [127:0] data_128;
    logic [31:0] read_32;
    logic [255:0] read_256;
    logic [127:0] read_128;

    int errors = 0;
    int checks = 0;

    always #0.5 clk = ~clk;

    // One wrapper of each kind
    bcc_sram_256x32 u_schedule (
        .clk (clk), .scan_en (scan_en), .enable (enable), .write (write),
        .address (address), .write_data (data_32), .read_data (read_32)
    );

    bcc_sram_256x256 u_bank (
        .clk (clk), .scan_en (scan_en), .enable (enable), .write (write),
        .address (address), .write_data (data_256), .read_data (read_256)
    );

    bcc_sram_256x128 u_codebook (
        .clk (clk), .scan_en (scan_en), .enable (enable), .write (write),
        .address (address), .write_data (data_128), .read_data (read_128)
    );

    // Chip enables at every rising edge
    always @(posedge clk) begin
        logic expected;
        expected = enable & ~scan_en;
        checks++;
        if (u_schedule.u_ram.ce_in !== expected || u_bank.u_ram.ce_in !== expected ||
            u_codebook.u_ram.ce_in !== expected) begin
            errors++;
            if (errors <= 5)
                $display("edge %0d: scan_en %b enable %b, chip enables %b %b %b, expected %b", checks,
                         scan_en, enable, u_schedule.u_ram.ce_in, u_bank.u_ram.ce_in,
                         u_codebook.u_ram.ce_in, expected);
        end
    end

    task automatic drive(input logic shift, input logic access, input logic store, input logic [7:0] where);
        @(negedge clk);
        scan_en  = shift;
        enable   = access;
        write    = store;
        address  = where;
        data_32  = {4{where}};
        data_256 = {32{where}};
        data_128 = {16{where}};
    endtask

    initial begin
        drive(1'b0, 1'b0, 1'b0, 8'd0);

        // A word written in functional mode
        drive(1'b0, 1'b1, 1'b1, 8'h5A);
        drive(1'b0, 1'b0, 1'b0, 8'h00);

        // Accesses with scan_en high must leave every macro idle
        for (int n = 0; n < 64; n++)
            drive(1'b1, n[0] | n[3], n[1], 8'h5A ^ 8'(n));

        // The word reads back unchanged
        drive(1'b0, 1'b1, 1'b0, 8'h5A);
        drive(1'b0, 1'b0, 1'b0, 8'h00);
        if (read_32 !== {4{8'h5A}} || read_256 !== {32{8'h5A}} || read_128 !== {16{8'h5A}}) begin
            errors++;
            $display("word at 0x5A changed in scan shift: %h %h %h", read_32, read_256, read_128);
        end

        if (errors == 0)
            $display("CHECK sram-shift PASS %0d edges, every chip enable low in scan shift", checks);
        else
            $display("CHECK sram-shift FAIL %0d of %0d edges with a chip enable wrong", errors, checks);
        $finish;
    end

endmodule
