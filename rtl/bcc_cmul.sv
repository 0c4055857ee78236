// =============================================================================
// bcc_cmul.sv             Pipelined complex 16 x 16 multiplier
// =============================================================================

module bcc_cmul (
    input  logic               clk,
    input  logic signed [15:0] sample_i,
    input  logic signed [15:0] sample_q,
    input  logic signed [15:0] weight_re,
    input  logic signed [15:0] weight_im,
    output logic signed [31:0] product_re,
    output logic signed [32:0] product_im
);

    logic signed [15:0] x_i;
    logic signed [15:0] x_q;
    logic signed [15:0] w_re;
    logic signed [15:0] w_im;

    // Operand registers
    always_ff @(posedge clk) begin
        x_i  <= sample_i;
        x_q  <= sample_q;
        w_re <= weight_re;
        w_im <= weight_im;
    end

    // =========================================================================
    // Half products
    // =========================================================================

    // Each weight is split into a signed high byte and an unsigned low byte so
    // that a 16 x 16 multiply spans two stages
    logic signed [23:0] re_i_high;
    logic signed [23:0] re_i_low;
    logic signed [23:0] im_q_high;
    logic signed [23:0] im_q_low;
    logic signed [23:0] re_q_high;
    logic signed [23:0] re_q_low;
    logic signed [23:0] im_i_high;
    logic signed [23:0] im_i_low;

    always_ff @(posedge clk) begin
        re_i_high <= x_i * signed'(w_re[15:8]);
        re_i_low  <= x_i * signed'({1'b0, w_re[7:0]});
        im_q_high <= x_q * signed'(w_im[15:8]);
        im_q_low  <= x_q * signed'({1'b0, w_im[7:0]});
        re_q_high <= x_q * signed'(w_re[15:8]);
        re_q_low  <= x_q * signed'({1'b0, w_re[7:0]});
        im_i_high <= x_i * signed'(w_im[15:8]);
        im_i_low  <= x_i * signed'({1'b0, w_im[7:0]});
    end

    // =========================================================================
    // Complex sums
    // =========================================================================

    // The real part fits 32 bits, the imaginary part reaches 2^31 when all
    // four operands are -32768
    always_ff @(posedge clk) begin
        product_re <= (32'(re_i_high) <<< 8) + 32'(re_i_low) - (32'(im_q_high) <<< 8) - 32'(im_q_low);
        product_im <= (33'(re_q_high) <<< 8) + 33'(re_q_low) + (33'(im_i_high) <<< 8) + 33'(im_i_low);
    end

endmodule
