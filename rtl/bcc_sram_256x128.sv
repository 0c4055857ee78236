// =============================================================================
// bcc_sram_256x128.sv     Wrapper for the 256 x 128 codebook
// =============================================================================

module bcc_sram_256x128 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [127:0] write_data,
    output logic [127:0] read_data
);

    // Macros stay idle during scan shift
    logic chip_enable;

    assign chip_enable = enable & ~scan_en;

    fakeram_256x128 u_ram (
        .clk     (clk),
        .ce_in   (chip_enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
