// =============================================================================
// bcc_sync_skew.sv        Synchronizer model with late-resolving bits
// =============================================================================

`timescale 1ns/1fs

package bcc_sync_skew_pkg;

    localparam int MOST = 32;

    int          count = 0;
    string       names      [MOST];
    int          widths     [MOST];
    realtime     periods    [MOST];
    logic [63:0] late       [MOST];
    longint      late_taken [MOST];

    // Instances past MOST are counted, and never late
    function automatic int enrol(string path, int width);
        if (count < MOST) begin
            names[count]      = path;
            widths[count]     = width;
            periods[count]    = 0.0;
            late[count]       = '0;
            late_taken[count] = 0;
        end
        count++;
        return count - 1;
    endfunction

endpackage

module bcc_sync #(
    parameter int WIDTH = 1,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             reset,
    input  logic [WIDTH-1:0] async_in,
    output logic [WIDTH-1:0] sync_out
);

    import bcc_sync_skew_pkg::*;

    int               slot;
    logic [WIDTH-1:0] stage_1;
    logic [WIDTH-1:0] stage_2;
    logic [WIDTH-1:0] present;
    logic [WIDTH-1:0] previous;
    logic [WIDTH-1:0] flipped;
    longint           edges       = 0;
    longint           change_edge = -1;
    realtime          change_time = -1.0;
    realtime          edge_time   = -1.0;

    initial slot = enrol($sformatf("%m"), WIDTH);

    // Last change of the input
    // Changes within one time step count as one, since the source flops of
    // a bus may update the input in several steps of the same edge.
    always @(async_in) begin
        if (change_edge == edges && change_time == $realtime) begin
            flipped = flipped | (async_in ^ present);
        end else begin
            previous = present;
            flipped  = async_in ^ present;
        end
        present     = async_in;
        change_edge = edges;
        change_time = $realtime;
    end

    // First stage
    // A chosen bit that took part in the last change before this edge keeps
    // its old value for one edge. A bit that changed earlier in the cycle is
    // never late, so a Gray count that moves several times per receiving
    // cycle is still seen as one of its own values.
    always @(posedge clk) begin
        logic [WIDTH-1:0] taken;

        taken = async_in;
        if (change_edge == edges && !reset && slot < MOST) begin
            for (int b = 0; b < WIDTH; b++) begin
                if (late[slot][b] && flipped[b] === 1'b1) begin
                    taken[b] = previous[b];
                    late_taken[slot]++;
                end
            end
        end

        if (edge_time >= 0.0 && slot < MOST) periods[slot] = $realtime - edge_time;
        edge_time = $realtime;
        edges++;

        if (reset) begin
            stage_1 <= RESET_VALUE;
            stage_2 <= RESET_VALUE;
        end else begin
            stage_1 <= taken;
            stage_2 <= stage_1;
        end
    end

    assign sync_out = stage_2;

endmodule
