// =============================================================================
// bcc_comb_stage_check.sv  Multiplier stages clocked only when loaded
// =============================================================================

`timescale 1ns/1ps

module bcc_comb_stage_check;

    localparam int STAGES = 4;
    localparam int LANES  = 4;
    localparam int SHOWN  = 5;

    string stage_names [STAGES] = '{"sample operands", "weight operands", "half products", "products"};
    string enable_names [STAGES] = '{"take", "issue", "tag_valid[0]", "tag_valid[1]"};

    // =========================================================================
    // Stage enables
    // =========================================================================

    logic [STAGES-1:0] enable;

    assign enable = {
        bcc_tb.dut.u_combiner.tag_valid[1],
        bcc_tb.dut.u_combiner.tag_valid[0],
        bcc_tb.dut.u_combiner.issue,
        bcc_tb.dut.u_combiner.take
    };

    // =========================================================================
    // Results
    // =========================================================================

    string  failures [$];
    longint failure_count = 0;
    longint core_edges    = 0;
    longint comb_edges    = 0;
    longint stage_edges   [STAGES];
    longint loads         [STAGES];
    longint changes       [STAGES];

    initial begin
        foreach (loads[s]) begin
            stage_edges[s] = 0;
            loads[s]       = 0;
            changes[s]     = 0;
        end
    end

    function automatic void fail(string subject, realtime at, string what);
        failure_count++;
        if (failures.size() < SHOWN)
            failures.push_back($sformatf("%s at %0.3f ns %s", subject, at, what));
    endfunction

    function automatic string padded(string text, int width);
        while (text.len() < width)
            text = {text, " "};
        return text;
    endfunction

    function automatic string lane_name(int stage, int lane);
        return $sformatf("%s lane %0d", stage_names[stage], lane);
    endfunction

    // =========================================================================
    // Reset
    // =========================================================================

    // Checks start at the first core edge after the core reset has been
    // released, because the stage enables come from flops that are unknown
    // until the reset reaches them
    logic reset_seen = 1'b0;
    logic armed      = 1'b0;

    always @(posedge bcc_tb.core_clk) begin
        if (bcc_tb.dut.reset_core === 1'b1)
            reset_seen <= 1'b1;
        else if (reset_seen && bcc_tb.dut.reset_core === 1'b0)
            armed <= 1'b1;
        if (armed)
            core_edges++;
    end

    // =========================================================================
    // Clock edges and register changes of each stage
    // =========================================================================

    // Events are only collected here with their times. They are judged at
    // the falling edge of clk_comb, when every event of the rising edge has
    // happened whatever order the simulator ran them in.
    int      clock_count  [STAGES][LANES];
    realtime clock_first  [STAGES][LANES];
    realtime clock_last   [STAGES][LANES];
    int      change_count [STAGES][LANES];
    realtime change_first [STAGES][LANES];
    realtime change_last  [STAGES][LANES];

    initial begin
        foreach (clock_count[s, j]) begin
            clock_count[s][j]  = 0;
            change_count[s][j] = 0;
        end
    end

    function automatic void clocked(int stage, int lane);
        if (!armed)
            return;
        if (clock_count[stage][lane] == 0)
            clock_first[stage][lane] = $realtime;
        clock_last[stage][lane] = $realtime;
        clock_count[stage][lane]++;
    endfunction

    function automatic void changed(int stage, int lane);
        if (!armed)
            return;
        if (change_count[stage][lane] == 0)
            change_first[stage][lane] = $realtime;
        change_last[stage][lane] = $realtime;
        change_count[stage][lane]++;
    endfunction

    for (genvar j = 0; j < LANES; j++) begin : g_lane
        logic [48:0]  samples;
        logic [49:0]  weights;
        logic [146:0] halves;
        logic [64:0]  products;

        assign samples  = {bcc_tb.dut.u_combiner.g_cmul[j].u_cmul.x_i,
                           bcc_tb.dut.u_combiner.g_cmul[j].u_cmul.x_q,
                           bcc_tb.dut.u_combiner.g_cmul[j].u_cmul.x_sum};
        assign weights  = {bcc_tb.dut.u_combiner.g_cmul[j].u_cmul.w_re,
                           bcc_tb.dut.u_combiner.g_cmul[j].u_cmul.w_diff,
                           bcc_tb.dut.u_combiner.g_cmul[j].u_cmul.w_sum};
        assign halves   = {bcc_tb.dut.u_combiner.g_cmul[j].u_cmul.shared_high,
                           bcc_tb.dut.u_combiner.g_cmul[j].u_cmul.shared_low,
                           bcc_tb.dut.u_combiner.g_cmul[j].u_cmul.diff_high,
                           bcc_tb.dut.u_combiner.g_cmul[j].u_cmul.diff_low,
                           bcc_tb.dut.u_combiner.g_cmul[j].u_cmul.sum_high,
                           bcc_tb.dut.u_combiner.g_cmul[j].u_cmul.sum_low};
        assign products = {bcc_tb.dut.u_combiner.g_cmul[j].u_cmul.product_re,
                           bcc_tb.dut.u_combiner.g_cmul[j].u_cmul.product_im};

        always @(posedge bcc_tb.dut.u_combiner.g_cmul[j].u_cmul.clk_samples)  clocked(0, j);
        always @(posedge bcc_tb.dut.u_combiner.g_cmul[j].u_cmul.clk_weights)  clocked(1, j);
        always @(posedge bcc_tb.dut.u_combiner.g_cmul[j].u_cmul.clk_halves)   clocked(2, j);
        always @(posedge bcc_tb.dut.u_combiner.g_cmul[j].u_cmul.clk_products) clocked(3, j);

        always @(samples)  changed(0, j);
        always @(weights)  changed(1, j);
        always @(halves)   changed(2, j);
        always @(products) changed(3, j);
    end

    // =========================================================================
    // Edges of clk_comb
    // =========================================================================

    realtime           edge_time    = 0.0;
    logic              edge_open    = 1'b0;
    logic              edge_checked = 1'b0;
    logic [STAGES-1:0] edge_enable  = '0;

    // An event away from the edge under judgement came between edges, or at
    // an edge that the check skipped
    function automatic void judge_lane(int stage, int lane);
        logic enabled;
        logic edge_clocked;

        enabled      = edge_enable[stage];
        edge_clocked = clock_count[stage][lane] > 0 && clock_last[stage][lane] == edge_time;

        if (clock_count[stage][lane] > 0 && clock_first[stage][lane] != edge_time)
            fail(lane_name(stage, lane), clock_first[stage][lane], "clocked off a clk_comb edge");
        else if (clock_count[stage][lane] > 1)
            fail(lane_name(stage, lane), edge_time, $sformatf("clocked %0d times", clock_count[stage][lane]));

        if (edge_clocked && !enabled)
            fail(lane_name(stage, lane), edge_time, {"clocked with ", enable_names[stage], " low"});
        else if (!edge_clocked && enabled)
            fail(lane_name(stage, lane), edge_time, {"not clocked with ", enable_names[stage], " high"});

        if (change_count[stage][lane] > 0) begin
            if (change_first[stage][lane] != edge_time || change_last[stage][lane] != edge_time)
                fail(lane_name(stage, lane), change_first[stage][lane], "changed off a clk_comb edge");
            else if (!enabled)
                fail(lane_name(stage, lane), edge_time, {"changed with ", enable_names[stage], " low"});
        end
    endfunction

    // Events left over from skipped edges are dropped, and any other event
    // with no open edge came between edges
    function automatic void settle();
        for (int s = 0; s < STAGES; s++) begin
            if (edge_open && edge_checked) begin
                for (int j = 0; j < LANES; j++)
                    judge_lane(s, j);
                if (clock_count[s][0] > 0 && clock_last[s][0] == edge_time)
                    stage_edges[s]++;
                if (edge_enable[s] && clock_count[s][0] > 0 && clock_last[s][0] == edge_time)
                    loads[s]++;
                if (change_count[s][0] > 0 && change_last[s][0] == edge_time)
                    changes[s]++;
            end else if (!edge_open) begin
                for (int j = 0; j < LANES; j++) begin
                    if (clock_count[s][j] > 0)
                        fail(lane_name(s, j), clock_first[s][j], "clocked off a clk_comb edge");
                    if (change_count[s][j] > 0)
                        fail(lane_name(s, j), change_first[s][j], "changed off a clk_comb edge");
                end
            end
            for (int j = 0; j < LANES; j++) begin
                clock_count[s][j]  = 0;
                change_count[s][j] = 0;
            end
        end
        edge_open = 1'b0;
    endfunction

    always @(posedge bcc_tb.dut.clk_comb) begin
        if (edge_open)
            settle();
        edge_time    = $realtime;
        edge_open    = 1'b1;
        edge_checked = armed && bcc_tb.dut.reset_core === 1'b0 && bcc_tb.dut.scan_en === 1'b0;
        edge_enable  = enable;
        if (edge_checked) begin
            comb_edges++;
            if ($isunknown(enable)) begin
                fail("stage enables", edge_time, $sformatf("unknown (%b)", enable));
                edge_checked = 1'b0;
            end
        end
    end

    always @(negedge bcc_tb.dut.clk_comb) begin
        settle();
    end

    // =========================================================================
    // Verdict
    // =========================================================================

    final begin
        string stage_loads;

        settle();

        for (int s = 0; s < STAGES; s++) begin
            $display("COMB STAGE %s on %s %7d of %7d clk_comb edges (%5.1f%%), %7d loads, %7d changes",
                     padded(stage_names[s], 15), padded(enable_names[s], 12), stage_edges[s], comb_edges,
                     (comb_edges > 0) ? 100.0 * stage_edges[s] / comb_edges : 0.0, loads[s], changes[s]);
        end
        $display("COMB STAGE %0d clk_comb edges over %0d core edges after reset (%0.1f%%)", comb_edges, core_edges,
                 (core_edges > 0) ? 100.0 * comb_edges / core_edges : 0.0);

        // Nothing to check is a failure of its own and is named first
        if (!armed) begin
            failure_count++;
            failures.push_front("core reset never seen and released");
        end else if (comb_edges == 0) begin
            failure_count++;
            failures.push_front("no clk_comb edge after reset");
        end else begin
            for (int s = STAGES - 1; s >= 0; s--) begin
                if (loads[s] == 0) begin
                    failure_count++;
                    failures.push_front({stage_names[s], " never loaded"});
                end
            end
        end

        stage_loads = $sformatf("%0d, %0d, %0d and %0d", loads[0], loads[1], loads[2], loads[3]);
        if (failure_count == 0) begin
            $display("CHECK comb-stage PASS %0d stages of %0d lanes clocked at exactly their enabled edges, %s loads over %0d clk_comb edges",
                     STAGES, LANES, stage_loads, comb_edges);
        end else begin
            foreach (failures[n])
                $display("COMB STAGE error: %s", failures[n]);
            $display("CHECK comb-stage FAIL %s%s", failures[0],
                     (failure_count > 1) ? $sformatf(" (and %0d more)", failure_count - 1) : "");
        end
    end

endmodule
