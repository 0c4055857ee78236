// =============================================================================
// bcc_combiner.sv         Two-layer beam combiner with shared multipliers
// =============================================================================

module bcc_combiner #(
    parameter int COMBINER_CMULS = 4
) (
    input  logic         clk_comb,
    input  logic         reset_core,
    input  logic         vector_valid,
    input  logic [127:0] vector_data,
    input  logic         vector_first,
    output logic         vector_ready,
    input  logic [255:0] weights,
    output logic         busy,
    output logic         layer_valid,
    output logic         layer_index,
    output logic         layer_first,
    output logic [15:0]  layer_i,
    output logic [15:0]  layer_q
);

    // Products are numbered 4l + c within a vector and issued in that order,
    // COMBINER_CMULS at a time, so an issue can start anywhere in a vector.
    // ALIGN is the spacing of the possible start positions.
    localparam int LANES      = COMBINER_CMULS;
    localparam int ALIGN      = (LANES % 8 == 0) ? 8 : (LANES % 4 == 0) ? 4 : (LANES % 2 == 0) ? 2 : 1;
    localparam int STEPS      = 8 / ALIGN;
    localparam int LANE_STEPS = LANES / ALIGN;
    localparam int STEP_BITS  = (STEPS > 4) ? 3 : (STEPS > 2) ? 2 : 1;
    localparam int QUEUE_SIZE = 8;

    localparam logic signed [34:0] ROUNDING = 35'sd16384;

    logic       issue_room;
    logic       take;
    logic       slot_issue;
    logic       issue;
    logic [2:0] alignment;
    logic [1:0] issue_samples;
    logic       slot_first;

    logic signed [15:0] lane_sample_i [LANES];
    logic signed [15:0] lane_sample_q [LANES];
    logic signed [15:0] lane_weight_re [LANES];
    logic signed [15:0] lane_weight_im [LANES];
    logic signed [31:0] lane_re [LANES];
    logic signed [32:0] lane_im [LANES];

    // =========================================================================
    // Issue
    // =========================================================================

    assign vector_ready = ({1'b0, alignment} < 4'(LANES)) & issue_room;
    assign take         = vector_valid & vector_ready;
    assign slot_issue   = (alignment != '0) & issue_room;
    assign issue        = take | slot_issue;

    if (STEPS > 1) begin : g_slot

        // Rest of the vector taken last, with its weights from the take
        logic [STEP_BITS-1:0] slot_steps;
        logic signed [15:0]   slot_sample_i [4];
        logic signed [15:0]   slot_sample_q [4];
        logic [31:0]          slot_weight [ALIGN:7];

        assign alignment = 3'(slot_steps * ALIGN);

        always_ff @(posedge clk_comb) begin
            if (reset_core) begin
                slot_steps <= '0;
            end else if (take) begin
                slot_steps <= slot_steps + STEP_BITS'(STEPS - LANE_STEPS);
            end else if (slot_issue) begin
                slot_steps <= ({1'b0, alignment} >= 4'(LANES)) ? STEP_BITS'(slot_steps - LANE_STEPS) : '0;
            end
        end

        always_ff @(posedge clk_comb) begin
            if (take) begin
                slot_first <= vector_first;
                for (int c = 0; c < 4; c++) begin
                    slot_sample_i[c] <= vector_data[32*c +: 16];
                    slot_sample_q[c] <= vector_data[32*c+16 +: 16];
                end
                for (int k = ALIGN; k < 8; k++) begin
                    slot_weight[k] <= weights[32*k +: 32];
                end
            end
        end

        for (genvar j = 0; j < LANES; j++) begin : g_lane
            logic [2:0] position;
            logic       from_slot;

            assign position  = 3'(j) - alignment;
            assign from_slot = 4'(j) < {1'b0, alignment};

            assign lane_sample_i[j]  = from_slot ? slot_sample_i[position[1:0]] : vector_data[32*position[1:0] +: 16];
            assign lane_sample_q[j]  = from_slot ? slot_sample_q[position[1:0]] : vector_data[32*position[1:0]+16 +: 16];
            assign lane_weight_re[j] = from_slot ? slot_weight[position][15:0] : weights[32*position +: 16];
            assign lane_weight_im[j] = from_slot ? slot_weight[position][31:16] : weights[32*position+16 +: 16];
        end

    end else begin : g_no_slot

        assign alignment  = '0;
        assign slot_first = 1'b0;

        for (genvar j = 0; j < LANES; j++) begin : g_lane
            assign lane_sample_i[j]  = vector_data[32*(j%4) +: 16];
            assign lane_sample_q[j]  = vector_data[32*(j%4)+16 +: 16];
            assign lane_weight_re[j] = weights[32*j +: 16];
            assign lane_weight_im[j] = weights[32*j+16 +: 16];
        end

    end

    // =========================================================================
    // Multipliers
    // =========================================================================

    for (genvar j = 0; j < LANES; j++) begin : g_cmul
        bcc_cmul u_cmul (
            .clk        (clk_comb),
            .sample_i   (lane_sample_i[j]),
            .sample_q   (lane_sample_q[j]),
            .weight_re  (lane_weight_re[j]),
            .weight_im  (lane_weight_im[j]),
            .product_re (lane_re[j]),
            .product_im (lane_im[j])
        );
    end

    // =========================================================================
    // Issue tags, in step with the multipliers
    // =========================================================================

    logic [2:0]       tag_valid;
    logic [2:1]       tag_first [3];
    logic [LANES-1:0] lane_in [3];

    always_ff @(posedge clk_comb) begin
        if (reset_core) begin
            tag_valid <= '0;
        end else begin
            tag_valid <= {tag_valid[1:0], issue};
        end
    end

    // Firsts of the first and second new group
    always_ff @(posedge clk_comb) begin
        tag_first[0] <= {vector_first, (alignment >= 3'd4) ? slot_first : vector_first};
        tag_first[1] <= tag_first[0];
        tag_first[2] <= tag_first[1];
    end

    // =========================================================================
    // Group sums
    // =========================================================================

    // Lanes before the first group start finish the group left open by the
    // previous issue, and every group after them starts with the rounding term
    logic signed [34:0] group_re [3];
    logic signed [34:0] group_im [3];
    logic               sum_valid;
    logic signed [34:0] sum_re [3];
    logic signed [34:0] sum_im [3];
    logic [2:1]         sum_first;

    always_comb begin
        for (int segment = 0; segment < 3; segment++) begin
            group_re[segment] = (segment == 0) ? 35'sd0 : ROUNDING;
            group_im[segment] = (segment == 0) ? 35'sd0 : ROUNDING;
            for (int j = 0; j < LANES; j++) begin
                group_re[segment] = group_re[segment] + ({35{lane_in[segment][j]}} & 35'(lane_re[j]));
                group_im[segment] = group_im[segment] + ({35{lane_in[segment][j]}} & 35'(lane_im[j]));
            end
        end
    end

    always_ff @(posedge clk_comb) begin
        if (reset_core) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= tag_valid[2];
        end
    end

    always_ff @(posedge clk_comb) begin
        sum_re    <= group_re;
        sum_im    <= group_im;
        sum_first <= tag_first[2];
    end

    // =========================================================================
    // Samples
    // =========================================================================

    // Sample slots 0 and 1 of the cycle, in layer order
    logic               done_valid [2];
    logic signed [34:0] done_re [2];
    logic signed [34:0] done_im [2];
    logic               done_first [2];

    if (ALIGN < 4) begin : g_split

        logic [3:0]         issue_count;
        logic [1:0]         tag_start [3];
        logic [3:0]         tag_count [3];
        logic               tag_open_first [3];
        logic               sum_open_first;
        logic [2:0]         segment_done;
        logic [2:1]         segment_open;
        logic signed [34:0] carry_re;
        logic signed [34:0] carry_im;

        always_comb begin
            if (take || {1'b0, alignment} >= 4'(LANES)) begin
                issue_count = 4'(LANES);
            end else begin
                issue_count = {1'b0, alignment};
            end
        end

        // Samples that this issue completes
        assign issue_samples = 2'(alignment[1:0] != 2'd0)
                             + 2'(issue_count >= {2'b00, alignment[1:0]} + 4'd4)
                             + 2'(issue_count >= {2'b00, alignment[1:0]} + 4'd8);

        always_ff @(posedge clk_comb) begin
            tag_open_first[0] <= slot_first;
            tag_open_first[1] <= tag_open_first[0];
            tag_open_first[2] <= tag_open_first[1];
            sum_open_first    <= tag_open_first[2];
            tag_start[0] <= alignment[1:0];
            tag_count[0] <= issue_count;
            tag_start[1] <= tag_start[0];
            tag_count[1] <= tag_count[0];
            tag_start[2] <= tag_start[1];
            tag_count[2] <= tag_count[1];
        end

        // Segment 0 closes the open group, 1 and 2 start new groups
        always_comb begin
            for (int j = 0; j < LANES; j++) begin
                lane_in[0][j] = 4'(j) < {2'b00, tag_start[2]};
                lane_in[1][j] = (4'(j) >= {2'b00, tag_start[2]}) & (4'(j) < {2'b00, tag_start[2]} + 4'd4) & (4'(j) < tag_count[2]);
                lane_in[2][j] = (4'(j) >= {2'b00, tag_start[2]} + 4'd4) & (4'(j) < tag_count[2]);
            end
        end

        always_ff @(posedge clk_comb) begin
            segment_done <= {tag_count[2] >= {2'b00, tag_start[2]} + 4'd8,
                             tag_count[2] >= {2'b00, tag_start[2]} + 4'd4,
                             tag_start[2] != 2'd0};
            segment_open <= {(tag_count[2] > {2'b00, tag_start[2]} + 4'd4) & (tag_count[2] < {2'b00, tag_start[2]} + 4'd8),
                             (tag_count[2] > {2'b00, tag_start[2]}) & (tag_count[2] < {2'b00, tag_start[2]} + 4'd4)};
        end

        // Group left open for the next issue
        always_ff @(posedge clk_comb) begin
            if (sum_valid && segment_open[1]) begin
                carry_re <= sum_re[1];
                carry_im <= sum_im[1];
            end else if (sum_valid && segment_open[2]) begin
                carry_re <= sum_re[2];
                carry_im <= sum_im[2];
            end
        end

        assign done_valid[0] = sum_valid & (segment_done[0] | segment_done[1]);
        assign done_re[0]    = segment_done[0] ? carry_re + sum_re[0] : sum_re[1];
        assign done_im[0]    = segment_done[0] ? carry_im + sum_im[0] : sum_im[1];
        assign done_first[0] = segment_done[0] ? sum_open_first : sum_first[1];
        assign done_valid[1] = sum_valid & (segment_done[0] ? segment_done[1] : segment_done[2]);
        assign done_re[1]    = segment_done[0] ? sum_re[1] : sum_re[2];
        assign done_im[1]    = segment_done[0] ? sum_im[1] : sum_im[2];
        assign done_first[1] = segment_done[0] ? sum_first[1] : sum_first[2];

    end else begin : g_whole

        assign issue_samples = 2'(LANES / 4);

        for (genvar j = 0; j < LANES; j++) begin : g_segment
            assign lane_in[0][j] = 1'b0;
            assign lane_in[1][j] = j < 4;
            assign lane_in[2][j] = j >= 4;
        end

        assign done_valid[0] = sum_valid;
        assign done_re[0]    = sum_re[1];
        assign done_im[0]    = sum_im[1];
        assign done_first[0] = sum_first[1];
        assign done_valid[1] = sum_valid & (LANES == 8);
        assign done_re[1]    = sum_re[2];
        assign done_im[1]    = sum_im[2];
        assign done_first[1] = sum_first[2];

    end

    // Takes the sum shifted right by 15
    function automatic logic [15:0] saturate(input logic [19:0] scaled);
        if (scaled[19:15] == 5'b00000 || scaled[19:15] == 5'b11111) begin
            return scaled[15:0];
        end else if (scaled[19]) begin
            return 16'h8000;
        end else begin
            return 16'h7fff;
        end
    endfunction

    // =========================================================================
    // Layer output
    // =========================================================================

    logic        out_valid;
    logic        out_first;
    logic [15:0] out_i;
    logic [15:0] out_q;
    logic        queue_busy;

    if (LANES == 4) begin : g_direct

        // One group completes per issue, so samples go straight out
        assign issue_room = 1'b1;
        assign queue_busy = 1'b0;
        assign out_valid  = done_valid[0];
        assign out_first  = done_first[0];
        assign out_i      = saturate(done_re[0][34:15]);
        assign out_q      = saturate(done_im[0][34:15]);

    end else begin : g_queue

        // Issue waits for room for two more samples, counted from issue to exit
        logic [32:0] queue [QUEUE_SIZE];
        logic [2:0]  queue_write;
        logic [2:0]  queue_read;
        logic [3:0]  queue_count;
        logic [3:0]  reserved;
        logic [1:0]  queue_adds;
        logic        queue_take;

        assign issue_room = reserved <= 4'(QUEUE_SIZE - 2);
        assign queue_adds = 2'(done_valid[0]) + 2'(done_valid[1]);
        assign queue_take = queue_count != '0;
        assign queue_busy = reserved != '0;

        always_ff @(posedge clk_comb) begin
            if (reset_core) begin
                reserved    <= '0;
                queue_write <= '0;
                queue_read  <= '0;
                queue_count <= '0;
            end else begin
                reserved    <= reserved + (issue ? {2'b00, issue_samples} : 4'd0) - 4'(queue_take);
                queue_write <= queue_write + 3'(queue_adds);
                queue_read  <= queue_read + 3'(queue_take);
                queue_count <= queue_count + 4'(queue_adds) - 4'(queue_take);
            end
        end

        always_ff @(posedge clk_comb) begin
            if (done_valid[0]) begin
                queue[queue_write] <= {done_first[0], saturate(done_re[0][34:15]), saturate(done_im[0][34:15])};
            end
            if (done_valid[1]) begin
                queue[3'(queue_write + 3'(done_valid[0]))] <= {done_first[1], saturate(done_re[1][34:15]), saturate(done_im[1][34:15])};
            end
        end

        assign out_valid = queue_take;
        assign out_first = queue[queue_read][32];
        assign out_i     = queue[queue_read][31:16];
        assign out_q     = queue[queue_read][15:0];

    end

    // Samples leave in strict layer 0, layer 1 order
    logic next_index;

    always_ff @(posedge clk_comb) begin
        if (reset_core) begin
            next_index  <= 1'b0;
            layer_valid <= 1'b0;
            layer_index <= 1'b0;
            layer_first <= 1'b0;
            layer_i     <= '0;
            layer_q     <= '0;
        end else begin
            next_index  <= next_index ^ out_valid;
            layer_valid <= out_valid;
            layer_index <= out_valid & next_index;
            layer_first <= out_valid & out_first;
            layer_i     <= out_valid ? out_i : '0;
            layer_q     <= out_valid ? out_q : '0;
        end
    end

    assign busy = (alignment != '0) | (tag_valid != '0) | sum_valid | queue_busy | layer_valid;

endmodule
