// =============================================================================
// bcc_cordic.sv           Iterative CORDIC for unit phasors
// =============================================================================

module bcc_cordic (
    input  logic               clk,
    input  logic               reset,
    input  logic               start,
    input  logic signed [31:0] real_in,
    input  logic signed [31:0] imag_in,
    output logic               done,
    output logic signed [15:0] phasor_real,
    output logic signed [15:0] phasor_imag
);

    localparam logic signed [17:0] START_REAL = 18'sd9949;
    localparam logic [3:0]         LAST_STEP  = 4'd13;

    // x and y are exact: |x + jy| stays below 2.33 * 2^31
    logic signed [33:0] x;
    logic signed [33:0] y;
    logic signed [17:0] u;
    logic signed [17:0] v;
    logic               flip;
    logic               rotating;
    logic               finishing;
    logic [3:0]         step;

    logic signed [33:0] x_shifted;
    logic signed [33:0] y_shifted;
    logic signed [17:0] u_shifted;
    logic signed [17:0] v_shifted;

    assign x_shifted = x >>> step;
    assign y_shifted = y >>> step;
    assign u_shifted = u >>> step;
    assign v_shifted = v >>> step;

    // Control
    always_ff @(posedge clk) begin
        if (reset) begin
            rotating <= 1'b0;
            finishing <= 1'b0;
            done <= 1'b0;
            step <= '0;
        end else begin
            done <= finishing;
            finishing <= rotating & (step == LAST_STEP);
            if (start) begin
                rotating <= 1'b1;
                step <= '0;
            end else if (rotating) begin
                rotating <= step != LAST_STEP;
                step <= step + 4'd1;
            end
        end
    end

    // Rotation
    always_ff @(posedge clk) begin
        if (start) begin
            flip <= real_in < 0;
            x <= real_in < 0 ? -34'(real_in) : 34'(real_in);
            y <= real_in < 0 ? -34'(imag_in) : 34'(imag_in);
            u <= START_REAL;
            v <= '0;
        end else if (rotating) begin
            if (y >= 0) begin
                x <= x + y_shifted;
                y <= y - x_shifted;
                u <= u - v_shifted;
                v <= v + u_shifted;
            end else begin
                x <= x - y_shifted;
                y <= y + x_shifted;
                u <= u + v_shifted;
                v <= v - u_shifted;
            end
        end else if (finishing & flip) begin
            u <= -u;
            v <= -v;
        end
    end

    // The magnitude never exceeds 16,420, so 16 bits carry the result
    assign phasor_real = u[15:0];
    assign phasor_imag = v[15:0];

endmodule
