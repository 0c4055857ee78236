// =============================================================================
// bcc_mac.sv              Pipelined 36 x 16 multiply-accumulate
// =============================================================================

module bcc_mac (
    input  logic               clk,
    input  logic               reset,
    input  logic               issue,
    input  logic               accumulate,
    input  logic signed [35:0] multiplicand,
    input  logic signed [15:0] multiplier,
    output logic signed [51:0] sum
);

    logic               operand_valid;
    logic               operand_accumulate;
    logic signed [35:0] operand_wide;
    logic signed [15:0] operand_narrow;

    logic               nibble_valid;
    logic               nibble_accumulate;
    logic signed [39:0] nibble_product [4];

    logic               byte_valid;
    logic               byte_accumulate;
    logic signed [43:0] byte_product [2];

    // Operands
    always_ff @(posedge clk) begin
        if (issue) begin
            operand_accumulate <= accumulate;
            operand_wide <= multiplicand;
            operand_narrow <= multiplier;
        end
    end

    // Four 36 x 4 products, only the top nibble signed
    always_ff @(posedge clk) begin
        if (operand_valid) begin
            nibble_accumulate <= operand_accumulate;
            for (int nibble = 0; nibble < 3; nibble++) begin
                nibble_product[nibble] <= 40'(operand_wide) * signed'(40'(operand_narrow[4*nibble +: 4]));
            end
            nibble_product[3] <= 40'(operand_wide) * 40'(signed'(operand_narrow[15:12]));
        end
    end

    // Two 36 x 8 products
    always_ff @(posedge clk) begin
        if (nibble_valid) begin
            byte_accumulate <= nibble_accumulate;
            for (int half = 0; half < 2; half++) begin
                byte_product[half] <= 44'(nibble_product[2*half]) + (44'(nibble_product[2*half + 1]) <<< 4);
            end
        end
    end

    // Sum
    always_ff @(posedge clk) begin
        if (byte_valid) begin
            sum <= (byte_accumulate ? sum : 52'sd0) + (52'(byte_product[1]) <<< 8) + 52'(byte_product[0]);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            operand_valid <= 1'b0;
            nibble_valid <= 1'b0;
            byte_valid <= 1'b0;
        end else begin
            operand_valid <= issue;
            nibble_valid <= operand_valid;
            byte_valid <= nibble_valid;
        end
    end

endmodule
