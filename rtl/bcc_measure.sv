// =============================================================================
// bcc_measure.sv          Sweep power and correlation measurement
// =============================================================================

module bcc_measure (
    input  logic         core_clk,
    input  logic         clk_meas,
    input  logic         reset_core,
    input  logic         scan_en,
    input  logic         enabled_meas,
    output logic         need_meas,

    input  logic         meas_valid,
    input  logic [127:0] meas_data,
    input  logic         sweep_open,
    input  logic [7:0]   sweep_beam,
    input  logic         sweep_close,

    output logic         entry_write_pending,
    input  logic         clear_swept,
    output logic [255:0] swept,

    input  logic         search_read,
    input  logic [7:0]   search_address,
    output logic         search_grant,
    output logic [511:0] search_data,

    input  logic         table_read,
    input  logic [7:0]   table_address,
    input  logic [3:0]   table_word,
    output logic         table_grant,
    output logic [31:0]  table_data
);

    // =========================================================================
    // Rounding to 8 bits
    // =========================================================================

    // Only bits 15 to 7 of a sample matter: (x + 128) >>> 8 is x[15:8] + x[7]
    function automatic logic [7:0] round_sample(input logic [8:0] upper);
        logic [8:0] rounded;
        rounded = {upper[8], upper[8:1]} + {8'd0, upper[0]};
        if (rounded == 9'h080) begin
            return 8'h7f;
        end
        return rounded[7:0];
    endfunction

    // Signed 8 x 8 product
    function automatic logic signed [15:0] product(input logic [7:0] left, input logic [7:0] right);
        logic signed [15:0] wide_left;
        logic signed [15:0] wide_right;
        wide_left = 16'(signed'(left));
        wide_right = 16'(signed'(right));
        return wide_left * wide_right;
    endfunction

    logic       valid_rounded;
    logic       open_rounded;
    logic       close_rounded;
    logic [7:0] rounded_i [4];
    logic [7:0] rounded_q [4];
    logic [7:0] open_beam;
    logic [7:0] write_beam;

    always_ff @(posedge clk_meas) begin
        if (reset_core) begin
            valid_rounded <= 1'b0;
            open_rounded <= 1'b0;
            close_rounded <= 1'b0;
        end else begin
            valid_rounded <= meas_valid;
            open_rounded <= sweep_open;
            close_rounded <= sweep_close;
        end
    end

    always_ff @(posedge clk_meas) begin
        if (meas_valid) begin
            for (int chain = 0; chain < 4; chain++) begin
                rounded_i[chain] <= round_sample(meas_data[32*chain+7 +: 9]);
                rounded_q[chain] <= round_sample(meas_data[32*chain+23 +: 9]);
            end
        end
    end

    // The closing symbol's beam is taken at the close, because a new sweep
    // can open in the same cycle and replace open_beam.
    always_ff @(posedge clk_meas) begin
        if (sweep_open) begin
            open_beam <= sweep_beam;
        end
        if (sweep_close) begin
            write_beam <= open_beam;
        end
    end

    // =========================================================================
    // Products
    // =========================================================================

    // Chain pairs j < k in entry word order
    localparam int PAIR_FIRST [6]  = '{0, 0, 0, 1, 1, 2};
    localparam int PAIR_SECOND [6] = '{1, 2, 3, 2, 3, 3};

    // Each sum word adds two products per vector: term_first + term_second,
    // or term_first - term_second for the imaginary parts
    logic               valid_products;
    logic               open_products;
    logic               close_products;
    logic signed [15:0] term_first [16];
    logic signed [15:0] term_second [16];

    always_ff @(posedge clk_meas) begin
        if (reset_core) begin
            valid_products <= 1'b0;
            open_products <= 1'b0;
            close_products <= 1'b0;
        end else begin
            valid_products <= valid_rounded;
            open_products <= open_rounded;
            close_products <= close_rounded;
        end
    end

    always_ff @(posedge clk_meas) begin
        if (valid_rounded) begin
            for (int chain = 0; chain < 4; chain++) begin
                term_first[chain] <= product(rounded_i[chain], rounded_i[chain]);
                term_second[chain] <= product(rounded_q[chain], rounded_q[chain]);
            end
            for (int pair = 0; pair < 6; pair++) begin
                term_first[4 + 2*pair] <= product(rounded_i[PAIR_FIRST[pair]], rounded_i[PAIR_SECOND[pair]]);
                term_second[4 + 2*pair] <= product(rounded_q[PAIR_FIRST[pair]], rounded_q[PAIR_SECOND[pair]]);
                term_first[5 + 2*pair] <= product(rounded_q[PAIR_FIRST[pair]], rounded_i[PAIR_SECOND[pair]]);
                term_second[5 + 2*pair] <= product(rounded_i[PAIR_FIRST[pair]], rounded_q[PAIR_SECOND[pair]]);
            end
        end
    end

    // =========================================================================
    // Saturating accumulators
    // =========================================================================

    // Words 0 to 3 are powers (unsigned), words 4 to 15 correlations (signed)
    logic [31:0] sum [16];
    logic [32:0] sum_next [16];

    always_comb begin
        for (int word = 0; word < 4; word++) begin
            sum_next[word] = {1'b0, sum[word]} + 33'(term_first[word]) + 33'(term_second[word]);
        end
        for (int word = 4; word < 16; word += 2) begin
            sum_next[word] = {sum[word][31], sum[word]} + 33'(term_first[word]) + 33'(term_second[word]);
            sum_next[word + 1] = {sum[word + 1][31], sum[word + 1]}
                               + 33'(term_first[word + 1]) - 33'(term_second[word + 1]);
        end
    end

    // The sums are cleared at the opening, not at the close, so the entry
    // write can take them straight from these registers.
    always_ff @(posedge clk_meas) begin
        if (open_products) begin
            for (int word = 0; word < 16; word++) begin
                sum[word] <= '0;
            end
        end else if (valid_products) begin
            for (int word = 0; word < 4; word++) begin
                sum[word] <= sum_next[word][32] ? 32'hffff_ffff : sum_next[word][31:0];
            end
            for (int word = 4; word < 16; word++) begin
                if (sum_next[word][32] != sum_next[word][31]) begin
                    sum[word] <= sum_next[word][32] ? 32'h8000_0000 : 32'h7fff_ffff;
                end else begin
                    sum[word] <= sum_next[word][31:0];
                end
            end
        end
    end

    // Pipeline and the pulses entering it
    assign need_meas = meas_valid | sweep_open | sweep_close
                     | valid_rounded | open_rounded | close_rounded
                     | valid_products | open_products | close_products;

    // The close itself counts, so a close in the opening cycle holds off the search
    assign entry_write_pending = sweep_close | close_rounded | close_products;

    // =========================================================================
    // Bank arbitration
    // =========================================================================

    logic        entry_write;
    logic [7:0]  bank_address;
    logic [7:0]  bank_enable;
    logic [63:0] bank_write_data [8];
    logic [63:0] bank_read_data [8];
    logic [3:0]  table_word_read;

    assign entry_write = close_products;
    assign search_grant = search_read & ~entry_write;
    assign table_grant = table_read & ~entry_write & ~search_read;

    always_comb begin
        if (entry_write) begin
            bank_address = write_beam;
        end else if (search_read) begin
            bank_address = search_address;
        end else begin
            bank_address = table_address;
        end
    end

    always_comb begin
        for (int bank = 0; bank < 8; bank++) begin
            bank_enable[bank] = entry_write | search_grant | (table_grant & (table_word[3:1] == 3'(bank)));
            bank_write_data[bank] = {sum[2*bank + 1], sum[2*bank]};
            search_data[64*bank +: 64] = bank_read_data[bank];
        end
    end

    always_ff @(posedge core_clk) begin
        if (table_grant) begin
            table_word_read <= table_word;
        end
    end

    assign table_data = bank_read_data[table_word_read[3:1]][32*table_word_read[0] +: 32];

    bcc_sram_256x64 u_bank_0 (
        .clk        (core_clk),
        .scan_en    (scan_en),
        .enable     (bank_enable[0]),
        .write      (entry_write),
        .address    (bank_address),
        .write_data (bank_write_data[0]),
        .read_data  (bank_read_data[0])
    );

    bcc_sram_256x64 u_bank_1 (
        .clk        (core_clk),
        .scan_en    (scan_en),
        .enable     (bank_enable[1]),
        .write      (entry_write),
        .address    (bank_address),
        .write_data (bank_write_data[1]),
        .read_data  (bank_read_data[1])
    );

    bcc_sram_256x64 u_bank_2 (
        .clk        (core_clk),
        .scan_en    (scan_en),
        .enable     (bank_enable[2]),
        .write      (entry_write),
        .address    (bank_address),
        .write_data (bank_write_data[2]),
        .read_data  (bank_read_data[2])
    );

    bcc_sram_256x64 u_bank_3 (
        .clk        (core_clk),
        .scan_en    (scan_en),
        .enable     (bank_enable[3]),
        .write      (entry_write),
        .address    (bank_address),
        .write_data (bank_write_data[3]),
        .read_data  (bank_read_data[3])
    );

    bcc_sram_256x64 u_bank_4 (
        .clk        (core_clk),
        .scan_en    (scan_en),
        .enable     (bank_enable[4]),
        .write      (entry_write),
        .address    (bank_address),
        .write_data (bank_write_data[4]),
        .read_data  (bank_read_data[4])
    );

    bcc_sram_256x64 u_bank_5 (
        .clk        (core_clk),
        .scan_en    (scan_en),
        .enable     (bank_enable[5]),
        .write      (entry_write),
        .address    (bank_address),
        .write_data (bank_write_data[5]),
        .read_data  (bank_read_data[5])
    );

    bcc_sram_256x64 u_bank_6 (
        .clk        (core_clk),
        .scan_en    (scan_en),
        .enable     (bank_enable[6]),
        .write      (entry_write),
        .address    (bank_address),
        .write_data (bank_write_data[6]),
        .read_data  (bank_read_data[6])
    );

    bcc_sram_256x64 u_bank_7 (
        .clk        (core_clk),
        .scan_en    (scan_en),
        .enable     (bank_enable[7]),
        .write      (entry_write),
        .address    (bank_address),
        .write_data (bank_write_data[7]),
        .read_data  (bank_read_data[7])
    );

    // =========================================================================
    // Swept set
    // =========================================================================

    // A clear in the cycle of an entry write empties the set first, so the
    // written beam stays in it.
    always_ff @(posedge core_clk) begin
        if (reset_core) begin
            swept <= '0;
        end else begin
            if (clear_swept) begin
                swept <= '0;
            end
            if (entry_write) begin
                swept[write_beam] <= 1'b1;
            end
        end
    end

    // Sample inputs must come only in cycles that reach clk_meas
    always_ff @(posedge core_clk) begin
        if (!reset_core) begin
            assert (enabled_meas | ~(meas_valid | sweep_open | sweep_close));
        end
    end

endmodule
