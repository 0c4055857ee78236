// =============================================================================
// bcc_sync.sv             Two-flop synchronizer
// =============================================================================

module bcc_sync #(
    parameter int WIDTH = 1,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             reset,
    input  logic [WIDTH-1:0] async_in,
    output logic [WIDTH-1:0] sync_out
);

    logic [WIDTH-1:0] stage_1;
    logic [WIDTH-1:0] stage_2;

    always_ff @(posedge clk) begin
        if (reset) begin
            stage_1 <= RESET_VALUE;
            stage_2 <= RESET_VALUE;
        end else begin
            stage_1 <= async_in;
            stage_2 <= stage_1;
        end
    end

    assign sync_out = stage_2;

endmodule
