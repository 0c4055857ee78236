// =============================================================================
// bcc_bench_tests.sv      Test sequences of the testbench
// =============================================================================

package bcc_bench_tests_pkg;

    import bcc_model_pkg::*;
    import bcc_bench_pkg::*;

    class bcc_bench_tests extends bcc_bench;

        virtual bcc_bench_if pins;

        function new(int seed_value, real core_period_value, virtual bcc_bench_if pins_value);
            super.new(seed_value, core_period_value);
            pins = pins_value;
        endfunction

        // =====================================================================
        // Time
        // =====================================================================

        task wait_edge(longint target);
            wait (cycle >= target);
        endtask

        task wait_cycles(int count);
            wait_edge(cycle + count);
        endtask

        // To the falling edge after the next rising edge
        task wait_falling();
            wait_edge(cycle + 1);
            #(0.5 * core_period);
        endtask

        task wait_adc_falling();
            longint target;
            target = adc_edge + 1;
            wait (adc_edge >= target);
            #(0.5 * adc_period);
        endtask

        task wait_plan_done();
            while (strobe_plan.size() > 0 || bursts.size() > 0)
                wait_edge(cycle + 1);
        endtask

        task wait_symbol_open(int id);
            while (!symbols[id].opened)
                wait_edge(cycle + 1);
        endtask

        // =====================================================================
        // AXI4-Lite accesses, served in order by the bench module
        // =====================================================================

        task axi_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          input logic [3:0] strobe_mask, output axi_result_t result);
            axi_request_t request;
            request.ticket      = axi_issued;
            request.write       = write;
            request.address     = address;
            request.data        = data;
            request.strobe_mask = strobe_mask;
            axi_issued++;
            axi_requests.push_back(request);
            wait (axi_done > request.ticket);
            result = axi_results[request.ticket];
            axi_results.delete(request.ticket);
        endtask

        task axi_write_raw(input logic [15:0] address, input logic [31:0] data,
                           input logic [3:0] strobe_mask, output logic [1:0] resp,
                           output bit responded);
            axi_result_t result;
            axi_transfer(1, address, data, strobe_mask, result);
            resp      = result.resp;
            responded = result.responded;
        endtask

        task axi_read_raw(input logic [15:0] address, output logic [31:0] data,
                          output logic [1:0] resp, output bit responded);
            axi_result_t result;
            axi_transfer(0, address, 32'b0, 4'b0, result);
            data      = result.data;
            resp      = result.resp;
            responded = result.responded;
        endtask

        // Checked accesses: the model takes a write when its response arrives
        task axi_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe_mask = 4'hF);
            logic [1:0] resp;
            bit         responded;
            axi_write_raw(address, data, strobe_mask, resp, responded);
            check_write(address, data, strobe_mask, resp, responded);
        endtask

        task axi_read(logic [15:0] address, output logic [31:0] data);
            logic [1:0] resp;
            bit         responded;
            axi_read_raw(address, data, resp, responded);
            check_read(address, data, resp, responded);
        endtask

        task axi_check(logic [15:0] address);
            logic [31:0] data;
            axi_read(address, data);
        endtask

        // =====================================================================
        // Pins
        // =====================================================================

        task set_ser_status(logic [15:0] value);
            wait_falling();
            pins.ser_status = value;
            wait_falling();
            model.ser_last   = value;
            model.ser_sticky = model.ser_sticky | value;
        endtask

        // rst_core_n low for the given cycles, falling and rising phase_ps
        // after a core rising edge
        task pulse_core_reset(int low_cycles, int phase_ps);
            wait_edge(cycle + 1);
            #(real'(phase_ps) / 1000.0);
            pins.rst_core_n = 0;
            model.core_in_reset = 1;
            wait_edge(cycle + 3);
            model.reset_core();
            model.drops_known = 0;
            flush_sample_side();
            wait_edge(cycle + 5);
            core_reset_hold = 1;
            wait_edge(cycle + low_cycles - 8);
            #(real'(phase_ps) / 1000.0);
            pins.rst_core_n = 1;
            core_reset_hold = 0;
            wait_edge(cycle + 4);
            model.core_in_reset = 0;
        endtask

        task pulse_cfg_reset(int low_cycles, int phase_ps);
            wait_edge(cycle + 1);
            #(real'(phase_ps) / 1000.0);
            pins.rst_cfg_n = 0;
            wait_edge(cycle + 8);
            cfg_reset_hold  = 1;
            axi_outstanding = 0;
            wait_edge(cycle + 2 * low_cycles - 8);
            #(real'(phase_ps) / 1000.0);
            pins.rst_cfg_n = 1;
            cfg_reset_hold = 0;
        endtask

        // The samples of vectors sent near the reset may be lost. They are
        // marked loose at the release, because the caller may still be busy
        // with register accesses when the first later sample comes out.
        task pulse_adc_reset(int low_cycles, int phase_ps);
            longint target;
            longint fall_adc;
            fall_adc = adc_edge;
            target   = adc_edge + 1;
            wait (adc_edge >= target);
            #(real'(phase_ps) / 1000.0);
            pins.rst_adc_n = 0;
            model.reset_adc();
            target = adc_edge + low_cycles;
            wait (adc_edge >= target);
            #(real'(phase_ps) / 1000.0);
            pins.rst_adc_n = 1;

            // Loose samples
            foreach (layer_expected[n]) begin
                longint planned;
                planned = vector_sent[layer_expected[n].vec];
                if (planned < 0)
                    planned = -planned;
                if (planned >= fall_adc - 12 && planned <= adc_edge + 40)
                    layer_expected[n].loose = 1;
            end
        endtask

        // =====================================================================
        // Tables and registers
        // =====================================================================

        task write_row(int codebook, int row, logic [127:0] value);
            for (int k = 0; k < 4; k++)
                axi_write(ADDR_CODEBOOK + 16'(codebook * 4096 + row * 16 + 4 * k), value[32*k +: 32]);
        endtask

        task write_rows(int first_row, int last_row, int version = 0);
            for (int row = first_row; row <= last_row; row++)
                for (int s = 0; s < 4; s++)
                    write_row(s, row, row_value(s, row, version));
        endtask

        task write_schedule(int address, logic [31:0] word);
            axi_write(ADDR_SCHEDULE + 16'(4 * address), word);
        endtask

        task write_weights(weights_t w, bit commit = 1);
            for (int n = 0; n < 8; n++)
                axi_write(ADDR_WEIGHT_STAGE + 16'(4 * n), w[n]);
            if (commit)
                axi_write(ADDR_WEIGHT_COMMIT, 32'h0);
        endtask

        task check_registers();
            logic [15:0] address;
            for (int n = 0; n < 33; n++) begin
                if (n < 17)
                    address = 16'(4 * n);
                else if (n < 25)
                    address = ADDR_WEIGHT_STAGE + 16'(4 * (n - 17));
                else
                    address = ADDR_WEIGHT_ACTIVE + 16'(4 * (n - 25));
                axi_check(address);
            end
        endtask

        task check_entry(int beam);
            for (int w = 0; w < 16; w++)
                axi_check(ADDR_ENTRY + 16'(64 * beam + 4 * w));
        endtask

        task read_counter(logic [15:0] address, output int value);
            logic [31:0] data;
            logic [1:0]  resp;
            bit          responded;
            axi_read_raw(address, data, resp, responded);
            value = int'(data[15:0]);
            if (!responded || resp !== RESP_OKAY)
                fail($sformatf("AXI read of counter %h failed", address));
        endtask

        // Polls SEARCH_STATUS until the search is done, then checks status and
        // SEARCH_CYCLES against the bench's own count from the start strobe
        task wait_search_done();
            logic [31:0] status;
            logic [1:0]  resp;
            bit          responded;
            longint      busy_accept;
            longint      done_response;
            logic [31:0] cycles;
            busy_accept   = search_start_edge;
            done_response = 0;
            forever begin
                axi_read_raw(ADDR_SEARCH_STATUS, status, resp, responded);
                if (!responded || resp !== RESP_OKAY || cycle > search_start_edge + 4 * SEARCH_LIMIT) begin
                    fail("SEARCH_STATUS read failed or the search never finished");
                    return;
                end
                if (!status[0]) begin
                    done_response = axi_last_response;
                    break;
                end
                busy_accept = axi_last_accept;
            end
            if (model.search_state != SEARCH_RUNNING)
                fail("bench: search finished before the model scanned the banks");
            model.search_finished();
            axi_check(ADDR_SEARCH_STATUS);
            axi_read_raw(ADDR_SEARCH_CYCLES, cycles, resp, responded);
            check_search_cycles(cycles, busy_accept, done_response);
        endtask

        // Writes the listed words where the next strobes will read them
        task load_words();
            for (int n = 0; n < word_list.size(); n++)
                write_schedule(model.peek_address(plan_unstrobed + n), word_list[n]);
            word_list.delete();
        endtask

        task set_sample_delay(int delay);
            axi_write(ADDR_SAMPLE_DELAY, 32'(delay));
        endtask

        // =====================================================================
        // Test: workload
        // =====================================================================

        task test_workload();
            int     ids [$];
            real    rate [2];
            longint idle_start;
            longint idle_end;
            longint load_start;
            longint load_end;

            write_rows(0, 7);
            add_word(TYPE_DATA, 0, 256);
            add_word(TYPE_SWEEP, 3, 128, 0, 1);
            add_word(TYPE_SWEEP, 5, 128);
            add_word(TYPE_SWEEP, 6, 128);
            add_word(TYPE_SWEEP, 7, 128);
            for (int n = 5; n <= 20; n++)
                add_word(TYPE_DATA, 0, 256);
            for (int n = 21; n <= 24; n++)
                add_word(TYPE_DOWNLINK);
            for (int n = 25; n <= 31; n++)
                add_word(TYPE_DATA, 0, 256);
            add_word(TYPE_GUARD);
            load_words();
            axi_write(ADDR_SCHED_LEN, 32'd33);
            axi_write(ADDR_BEAMS, 32'h0403_0201);
            write_weights(random_weights(23000));
            check_registers();

            for (int n = 0; n <= 32; n++)
                ids.push_back(plan_symbol(.gap(700)));
            rate_symbol_low  = ids[5];
            rate_symbol_high = ids[20];

            // Entries of the four sweeps
            wait_symbol_open(ids[5]);
            wait_cycles(40);
            check_entry(3);
            check_entry(5);
            check_entry(6);
            check_entry(7);

            // New weights and beams in mid-symbol
            wait_symbol_open(ids[10]);
            wait_cycles(100);
            write_weights(random_weights(32767));
            axi_check(ADDR_WEIGHT_ACTIVE + 4);
            wait_symbol_open(ids[12]);
            wait_cycles(100);
            axi_write(ADDR_BEAMS, 32'h0706_0500);
            axi_check(ADDR_BEAMS);

            wait_plan_done();
            wait_cycles(100);
            check_registers();

            load_start = symbols[ids[6]].open_edge + 20;
            load_end   = symbols[ids[20]].open_edge;
            idle_start = symbols[ids[21]].open_edge + 100;
            idle_end   = symbols[ids[25]].strobe_edge - 10;
            for (int l = 0; l < 2; l++)
                rate[l] = (rate_count < 2) ? 0.0 :
                          1000.0 * real'(rate_count - 1) / (rate_last[l] - rate_first[l]);
            note($sformatf("layer rates %0.3f and %0.3f Msps over %0d vectors", rate[0], rate[1], rate_count));
            if (rate_count < 4000)
                fail($sformatf("only %0d vectors in the throughput window", rate_count));
            $display("FIGURE layer_msps %0.3f", (rate[0] < rate[1]) ? rate[0] : rate[1]);
            if (rate[0] < 491.0 || rate[1] < 491.0)
                fail("layer rate below 491.0 Msps");
            $display("FIGURE idle_start_ns %0.3f", core_time(idle_start));
            $display("FIGURE idle_end_ns %0.3f", core_time(idle_end));
            $display("FIGURE load_start_ns %0.3f", core_time(load_start));
            $display("FIGURE load_end_ns %0.3f", core_time(load_end));
        endtask

        // =====================================================================
        // Test: tables
        // =====================================================================

        task test_tables();
            logic [15:0] unmapped [12];
            logic [15:0] read_only [14];
            int          ids [$];
            logic [127:0] row;

            unmapped = '{16'h0044, 16'h0048, 16'h00FC, 16'h0120, 16'h013C, 16'h0160,
                         16'h0FFC, 16'h1400, 16'h2000, 16'h3FFC, 16'hC000, 16'hFFFC};
            read_only = '{ADDR_ID, ADDR_SEARCH_STATUS, ADDR_SEARCH_CYCLES, ADDR_SER_STATUS,
                          ADDR_FIFO_DROPS, ADDR_FIFO_DISCARDS, ADDR_STROBES_IGN, ADDR_SEARCH_IGN,
                          ADDR_BOUNDARY_ERR, ADDR_WEIGHT_ACTIVE, ADDR_WEIGHT_ACTIVE + 16'h1C,
                          ADDR_ENTRY, ADDR_ENTRY + 16'h2A04, 16'hBFFC};

            // Reset values
            check_registers();
            axi_check(ADDR_SEARCH_CYCLES);

            // Error responses
            foreach (unmapped[n]) begin
                axi_check(unmapped[n]);
                axi_write(unmapped[n], rand32());
            end
            axi_write(ADDR_SCHED_LEN, 32'd70, 4'b0111);
            axi_write(ADDR_SCHED_LEN, 32'd70, 4'b1110);
            axi_write(ADDR_LEAK_WEIGHT, 32'd3, 4'b0001);
            axi_write(ADDR_WEIGHT_STAGE + 8, 32'h1234_5678, 4'b0000);
            axi_write(ADDR_SCHEDULE + 8, 32'h1234_5678, 4'b1000);
            foreach (read_only[n])
                axi_write(read_only[n], rand32());
            check_registers();

            // Ignored address bits and unused register bits
            axi_write(ADDR_SCHED_LEN + 1, 32'hFFFF_FFFF);
            axi_write(ADDR_SAMPLE_DELAY + 2, 32'hFFFF_FFFF);
            axi_write(ADDR_LEAK_WEIGHT + 3, 32'hFFFF_FFFF);
            axi_write(ADDR_SER_STICKY, 32'hFFFF_FFFF);
            axi_check(ADDR_SCHED_LEN + 3);
            axi_check(ADDR_SAMPLE_DELAY + 1);
            axi_check(ADDR_LEAK_WEIGHT + 2);
            axi_check(ADDR_ID + 3);
            axi_write(ADDR_SCHED_LEN, 32'd0);
            set_sample_delay(0);
            axi_write(ADDR_LEAK_WEIGHT, 32'd16);

            // Schedule words, all bits
            for (int n = 0; n < 40; n++) begin
                int address;
                address = (n == 0) ? 255 : (n * 37 + 100) % 256;
                write_schedule(address, rand32() | 32'h1);
            end
            for (int n = 0; n < 40; n++)
                axi_check(ADDR_SCHEDULE + 16'(4 * ((n == 0) ? 255 : (n * 37 + 100) % 256)));

            // Codebook rows and the shared staging register
            write_rows(0, 7);
            write_row(2, 9, row_value(2, 9, 1));
            for (int r = 0; r < 8; r += 3)
                for (int s = 0; s < 4; s++)
                    for (int k = 0; k < 4; k++)
                        axi_check(ADDR_CODEBOOK + 16'(4096 * s + 16 * r + 4 * k));
            row = row_value(1, 10, 2);
            axi_write(ADDR_CODEBOOK + 16'(4096 * 2 + 16 * 9 + 0), row[31:0]);
            axi_write(ADDR_CODEBOOK + 16'(4096 * 2 + 16 * 9 + 4), row[63:32]);
            axi_write(ADDR_CODEBOOK + 16'(4096 * 2 + 16 * 9 + 8), row[95:64]);
            for (int k = 0; k < 4; k++)
                axi_check(ADDR_CODEBOOK + 16'(4096 * 2 + 16 * 9 + 4 * k));
            axi_write(ADDR_CODEBOOK + 16'(4096 * 1 + 16 * 10 + 12), row[127:96]);
            for (int k = 0; k < 4; k++) begin
                axi_check(ADDR_CODEBOOK + 16'(4096 * 1 + 16 * 10 + 4 * k));
                axi_check(ADDR_CODEBOOK + 16'(4096 * 2 + 16 * 9 + 4 * k));
            end

            // Symbols for weights, beams, entries and a codebook row rewrite
            add_word(TYPE_DATA, 0, 200);
            add_word(TYPE_DATA, 0, 200);
            add_word(TYPE_DATA, 0, 200);
            add_word(TYPE_SWEEP, 3, 100);
            add_word(TYPE_DATA, 0, 200);
            add_word(TYPE_SWEEP, 3, 100);
            add_word(TYPE_DOWNLINK);
            add_word(TYPE_DOWNLINK);
            add_word(TYPE_DOWNLINK);
            add_word(TYPE_GUARD);
            load_words();
            write_weights(random_weights(20000));
            axi_check(ADDR_BEAMS);
            axi_write(ADDR_BEAMS, 32'h0706_0504);
            axi_check(ADDR_BEAMS);
            for (int n = 0; n < 10; n++) begin
                gen_amplitude = (n == 3) ? 20000 : (n == 5) ? 3000 : 32767;
                ids.push_back(plan_symbol(.gap(500)));
            end

            wait_symbol_open(ids[0]);
            axi_check(ADDR_BEAMS);
            wait_cycles(60);
            write_weights(random_weights(32767), 0);
            axi_check(ADDR_WEIGHT_STAGE + 12);
            axi_check(ADDR_WEIGHT_ACTIVE + 12);
            wait_symbol_open(ids[1]);
            wait_cycles(60);
            axi_write(ADDR_WEIGHT_COMMIT, 32'h0);
            axi_check(ADDR_WEIGHT_ACTIVE + 0);
            axi_check(ADDR_WEIGHT_ACTIVE + 28);
            wait_symbol_open(ids[2]);
            wait_cycles(60);
            for (int n = 0; n < 8; n++)
                axi_check(ADDR_WEIGHT_ACTIVE + 16'(4 * n));
            wait_symbol_open(ids[4]);
            wait_cycles(60);
            check_entry(3);
            wait_symbol_open(ids[6]);
            wait_cycles(60);
            check_entry(3);

            // A strobe between the staged words and word 3 gets the whole old row
            row = row_value(1, 5, 3);
            axi_write(ADDR_CODEBOOK + 16'(4096 * 1 + 16 * 5 + 0), row[31:0]);
            axi_write(ADDR_CODEBOOK + 16'(4096 * 1 + 16 * 5 + 4), row[63:32]);
            axi_write(ADDR_CODEBOOK + 16'(4096 * 1 + 16 * 5 + 8), row[95:64]);
            wait_symbol_open(ids[7]);
            axi_write(ADDR_CODEBOOK + 16'(4096 * 1 + 16 * 5 + 12), row[127:96]);

            // Serializer status and its sticky copy
            set_ser_status(16'h0005);
            axi_check(ADDR_SER_STATUS);
            axi_check(ADDR_SER_STICKY);
            set_ser_status(16'h0A00);
            axi_check(ADDR_SER_STATUS);
            axi_check(ADDR_SER_STICKY);
            axi_write(ADDR_SER_STICKY, 32'h0);
            axi_check(ADDR_SER_STICKY);
            set_ser_status(16'h0000);
            axi_check(ADDR_SER_STATUS);
            axi_check(ADDR_SER_STICKY);
            axi_write(ADDR_SER_STICKY, 32'h1);
            axi_check(ADDR_SER_STICKY);
            set_ser_status(16'h8001);

            wait_plan_done();
            wait_cycles(50);
            check_registers();
        endtask

        // =====================================================================
        // Test: schedule
        // =====================================================================

        task test_schedule();
            int ids [$];

            write_rows(0, 15);
            axi_write(ADDR_SCHED_LEN, 32'd70);
            for (int n = 0; n < 80; n++) begin
                logic [31:0] word;
                word = sched_word(rand_range(0, 3), 0, 0, rand_range(0, 15), 0);
                word[31:25] = 7'(rand32());
                if (n >= 70)
                    word = sched_word(TYPE_SWEEP, 0, 0, 15, 0);
                write_schedule(n, word);
            end
            axi_write(ADDR_BEAMS, 32'h0C0B_0A09);

            // Two wraps of a 70-symbol schedule, with early strobes
            for (int n = 0; n < 150; n++)
                ids.push_back(plan_symbol(.gap((n == 120) ? 6 : 24)));
            plan_extra_strobe(symbols[ids[10]].strobe_edge + 3);
            plan_extra_strobe(symbols[ids[50]].strobe_edge + 5);
            plan_extra_strobe(symbols[ids[80]].strobe_edge + 1);
            plan_extra_strobe(symbols[ids[81]].strobe_edge + 2);
            plan_extra_strobe(symbols[ids[81]].strobe_edge + 4);
            wait_plan_done();
            wait_cycles(30);
            axi_check(ADDR_SYM_COUNT);
            axi_check(ADDR_STROBES_IGN);

            // A loaded symbol counter
            axi_write(ADDR_SYM_COUNT, 32'd65);
            axi_check(ADDR_SYM_COUNT);
            for (int n = 0; n < 10; n++)
                void'(plan_symbol(.gap(24)));
            wait_plan_done();
            wait_cycles(30);
            axi_check(ADDR_SYM_COUNT);

            // SCHED_LEN 0 and above 256 act as 256
            for (int n = 80; n < 256; n++)
                write_schedule(n, sched_word(TYPE_SWEEP, 0, 0, n % 16, 0));
            axi_write(ADDR_SCHED_LEN, 32'd0);
            axi_write(ADDR_SYM_COUNT, 32'd250);
            for (int n = 0; n < 10; n++)
                void'(plan_symbol(.gap(24)));
            wait_plan_done();
            wait_cycles(30);
            axi_write(ADDR_SCHED_LEN, 32'd300);
            axi_write(ADDR_SYM_COUNT, 32'd254);
            for (int n = 0; n < 5; n++)
                void'(plan_symbol(.gap(24)));
            wait_plan_done();
            wait_cycles(30);
            check_registers();

            // sym_strobe held high, five ignored strobes to each accepted one,
            // until STROBES_IGNORED passes 4096
            ids.delete();
            for (int n = 0; n < 821; n++)
                ids.push_back(plan_symbol(.gap(6)));
            wait_edge(symbols[ids[0]].strobe_edge);
            forced_strobe = 1;
            wait_edge(symbols[ids[$]].strobe_edge - 1);
            forced_strobe = 0;
            wait_plan_done();
            wait_cycles(30);
            check_registers();
            if (model.strobes_ignored < 4096)
                fail("bench: fewer than 4096 strobes ignored");
        endtask

        // =====================================================================
        // Test: boundaries
        // =====================================================================

        task test_boundaries();
            int ids [$];
            int id;
            int amplitudes [23];

            write_rows(0, 7);
            write_weights(random_weights(16000));
            set_sample_delay(150);
            amplitudes = '{0, 30000, 200, 12000, 32767, 32767, 32767, 0, 20000, 5000, 0,
                           32767, 32767, 32767, 32767, 32767, 32767, 0, 0, 0, 25000, 32767, 0};
            add_word(TYPE_DOWNLINK);
            add_word(TYPE_SWEEP, 1, 100, 0, 1);
            add_word(TYPE_SWEEP, 2, 100);
            add_word(TYPE_SWEEP, 3, 80);
            add_word(TYPE_DATA, 0, 200);
            add_word(TYPE_DATA, 0, 80);
            add_word(TYPE_DATA, 0, 129);
            add_word(TYPE_DOWNLINK);
            add_word(TYPE_DATA, 0, 150);
            add_word(TYPE_SWEEP, 4, 90);
            add_word(TYPE_DOWNLINK);
            add_word(TYPE_DATA, 0, 200);
            add_word(TYPE_DATA, 0, 100);
            add_word(TYPE_GUARD, 0, 150);
            add_word(TYPE_DATA, 0, 90);
            add_word(TYPE_DATA, 0, 110);
            add_word(TYPE_DATA, 0, 100);
            add_word(TYPE_DOWNLINK);
            add_word(TYPE_DOWNLINK);
            add_word(TYPE_DOWNLINK);
            add_word(TYPE_DATA, 0, 100);
            add_word(TYPE_SWEEP, 5, 100);
            add_word(TYPE_DOWNLINK);
            load_words();

            for (int n = 0; n < 23; n++) begin
                gen_amplitude = amplitudes[n];
                case (n)
                    0:       ids.push_back(plan_symbol(.gap(400)));
                    7:       ids.push_back(plan_symbol(.gap(500)));
                    10:      ids.push_back(plan_symbol(.gap(300)));
                    11:      ids.push_back(plan_symbol(.fill(120)));
                    16:      ids.push_back(plan_symbol(.late(40)));
                    17:      ids.push_back(plan_symbol(.gap(400)));
                    18:      ids.push_back(plan_symbol(.gap(100)));
                    19:      ids.push_back(plan_symbol(.gap(400), .replace(1)));
                    default: ids.push_back(plan_symbol(.offset((n * 5) % 6)));
                endcase
            end

            wait_symbol_open(ids[5]);
            wait_cycles(20);
            check_entry(1);
            check_entry(2);
            check_entry(3);
            wait_symbol_open(ids[12]);
            axi_check(ADDR_BOUNDARY_ERR);
            wait_plan_done();
            wait_cycles(100);
            check_entry(4);
            check_entry(5);
            check_registers();
            if (model.boundary_errors != 3 || model.fifo_discards != 150)
                fail("bench: boundary plan did not give the intended counts");

            // Delayed strobes four cycles ahead of the first vector, so that
            // each symbol waits for the last vectors of the one before
            gen_amplitude = 20000;
            add_word(TYPE_DOWNLINK);
            add_word(TYPE_DATA, 0, 120);
            add_word(TYPE_SWEEP, 6, 100);
            add_word(TYPE_DATA, 0, 110);
            add_word(TYPE_SWEEP, 7, 100);
            add_word(TYPE_DOWNLINK);
            load_words();
            void'(plan_symbol(.gap(400)));
            void'(plan_symbol());
            for (int n = 0; n < 3; n++)
                void'(plan_symbol(.offset(-4)));
            void'(plan_symbol(.gap(100)));
            wait_plan_done();
            wait_cycles(100);
            check_entry(6);
            check_entry(7);
            check_registers();

            // Uncounted sweeps that wait for the last vector of a data symbol.
            // The next delayed strobe comes in the cycle after that vector's
            // pop for beam 6, which is dropped, and a cycle later for beam 7,
            // which writes sums of 0, so the search finds beam 7 alone.
            // SAMPLE_DELAY is 0 because a strobe six cycles after the sweep's
            // must not replace its delayed strobe.
            set_sample_delay(0);
            axi_write(ADDR_SEARCH_CTRL, 32'h2);
            add_word(TYPE_DATA, 0, 100);
            add_word(TYPE_SWEEP, 6, 0);
            add_word(TYPE_DOWNLINK);
            add_word(TYPE_DATA, 0, 100);
            add_word(TYPE_SWEEP, 7, 0);
            add_word(TYPE_DOWNLINK);
            add_word(TYPE_DOWNLINK, 0, 0, 1);
            load_words();
            for (int n = 0; n < 2; n++) begin
                int     data;
                int     sweep;
                longint last_pop;
                data     = plan_symbol();
                last_pop = pop_edge(symbols[data].first_vec + symbols[data].vec_count - 1);

                // The sweep opens five edges before the last pop. It is placed
                // from that pop, because the next adc edge can lie two or three
                // core edges after the last vector's own.
                sweep = plan_symbol(.offset(int'(last_pop - 5 - core_edge_after(adc_time(plan_burst_end)))),
                                    .gap(6 + n));
                void'(plan_symbol(.gap(400 - 100 * n)));
                symbols[sweep].waited_until = last_pop;
                if (symbols[sweep].open_edge >= symbols[sweep].waited_until ||
                    symbols[sweep + 1].open_edge != symbols[sweep].waited_until + 1 + n)
                    fail($sformatf("bench: sweep symbol %0d does not wait, or is closed %0d cycles after it",
                                   sweep, symbols[sweep + 1].open_edge - symbols[sweep].waited_until));
            end
            id = plan_symbol();
            wait_symbol_open(id);
            wait_search_done();
            check_entry(6);
            check_entry(7);
            check_registers();
        endtask

        // =====================================================================
        // Test: waiting
        // =====================================================================

        // A data symbol holds back its last vectors for a pause, in which a
        // sweep's delayed strobe comes and waits. A second delayed strobe,
        // at gap cycles after the first or in the cycle of the data symbol's
        // last pop with gap 0, finds the sweep waiting and is dropped.
        // The pause keeps both inside the wait at any adc phase.
        task plan_dropped_strobe(int held, int gap, output int sweep, output int dropped);
            int     data;
            longint pause_pop;
            longint last_pop;
            longint sweep_open;
            int     delay;

            delay = int'(model.sample_delay);
            data  = plan_symbol(.held(held), .pause(24));
            pause_pop  = pop_edge(symbols[data].first_vec + symbols[data].vec_count - held - 1);
            last_pop   = pop_edge(symbols[data].first_vec + symbols[data].vec_count - 1);
            sweep_open = pause_pop + 8;
            sweep = plan_symbol(.offset(int'(sweep_open - core_edge_after(adc_time(plan_burst_end)))));
            if (gap > 0)
                dropped = plan_bare_strobe(sweep_open + gap - delay - 4);
            else
                dropped = plan_bare_strobe(last_pop - delay - 4);
            symbols[sweep].waited_until = last_pop;
            if (symbols[sweep].open_edge != sweep_open || symbols[dropped].open_edge > last_pop ||
                symbols[dropped].strobe_edge < sweep_open + 2)
                fail($sformatf("bench: delayed strobes at edges %0d and %0d miss the wait from %0d to %0d",
                               symbols[sweep].open_edge, symbols[dropped].open_edge, pause_pop, last_pop));
        endtask

        task test_waiting();
            int sweep;
            int dropped;
            int id;

            write_rows(0, 7);
            write_weights(random_weights(16000));
            set_sample_delay(8);
            gen_amplitude = 20000;

            // Known entries for beams 1 and 2, then an empty swept set
            add_word(TYPE_DOWNLINK);
            add_word(TYPE_SWEEP, 1, 64);
            add_word(TYPE_SWEEP, 2, 64);
            add_word(TYPE_DOWNLINK);
            load_words();
            void'(plan_symbol(.gap(400)));
            void'(plan_symbol());
            void'(plan_symbol());
            void'(plan_symbol(.gap(200)));
            wait_plan_done();
            wait_cycles(40);
            check_entry(1);
            check_entry(2);
            axi_write(ADDR_SEARCH_CTRL, 32'h2);

            // Beam 1 waits and beam 2 is dropped, so beam 1 takes the vectors,
            // beam 2 keeps its entry and the search pairs beams 1 and 3
            add_word(TYPE_DOWNLINK);
            add_word(TYPE_SWEEP, 3, 64);
            add_word(TYPE_DATA, 0, 100);
            add_word(TYPE_SWEEP, 1, 64);
            add_word(TYPE_SWEEP, 2, 64);
            add_word(TYPE_DATA, 0, 100);
            add_word(TYPE_DOWNLINK, 0, 0, 1);
            load_words();
            void'(plan_symbol(.gap(400)));
            void'(plan_symbol());
            plan_dropped_strobe(3, 16, sweep, dropped);
            void'(plan_symbol());
            id = plan_symbol(.gap(400));
            wait_symbol_open(id);
            if (!symbols[dropped].dropped)
                fail("bench: the second delayed strobe was not dropped");
            wait_search_done();
            check_entry(1);
            check_entry(2);
            check_entry(3);
            axi_check(ADDR_BOUNDARY_ERR);

            // The dropped delayed strobe comes in the cycle of the last pop and
            // carries a data symbol with the search bit. The data symbol gives
            // no layer samples, and the search reads the banks at the opening of
            // the sweep, which is long enough to close after the search ends.
            add_word(TYPE_DOWNLINK);
            add_word(TYPE_DATA, 0, 100);
            add_word(TYPE_SWEEP, 4, 400);
            add_word(TYPE_DATA, 0, 64, 1);
            add_word(TYPE_DATA, 0, 100);
            add_word(TYPE_DOWNLINK);
            load_words();
            void'(plan_symbol(.gap(400)));
            plan_dropped_strobe(2, 0, sweep, dropped);
            void'(plan_symbol());
            void'(plan_symbol(.gap(300)));
            wait_edge(symbols[dropped].open_edge + 1);
            if (!symbols[dropped].dropped)
                fail("bench: the delayed strobe in the cycle of the last pop was not dropped");
            wait_search_done();
            wait_plan_done();
            wait_cycles(100);
            check_entry(4);
            check_registers();
            if (model.boundary_errors != 2 || model.fifo_discards != 0)
                fail("bench: the waiting plan did not give the intended counts");
        endtask

        // =====================================================================
        // Test: search
        // =====================================================================

        task test_search();
            int          ids [$];
            int          id;
            logic [31:0] data;

            write_rows(0, 7);
            gen_kind        = GEN_SCENE;
            scene_users     = 2;
            noise_amplitude = 150.0;
            set_scene_user(0, 0, 2560.0, 0.0, 0.7, 1.9, 2.4);
            set_scene_user(1, 5, 2290.0, 0.3, 2.9, 4.1, 0.2);

            // A weak entry for beam 0, then a cleared swept set
            add_word(TYPE_DOWNLINK);
            add_word(TYPE_SWEEP, 0, 64);
            add_word(TYPE_DOWNLINK);
            load_words();
            user_amplitude[0] = 300.0;
            void'(plan_symbol(.gap(200)));
            void'(plan_symbol());
            void'(plan_symbol(.gap(200)));
            user_amplitude[0] = 2560.0;
            wait_plan_done();
            wait_cycles(40);
            check_entry(0);
            axi_write(ADDR_SEARCH_CTRL, 32'h2);

            // Sweep with beam 0 last, and the search starts on the next strobe
            add_word(TYPE_SWEEP, 7, 64, 0, 1);
            add_word(TYPE_SWEEP, 3, 64);
            add_word(TYPE_SWEEP, 5, 64);
            add_word(TYPE_SWEEP, 6, 64);
            add_word(TYPE_SWEEP, 1, 64);
            add_word(TYPE_SWEEP, 2, 64);
            add_word(TYPE_SWEEP, 4, 64);
            add_word(TYPE_SWEEP, 0, 64);
            add_word(TYPE_DOWNLINK, 0, 0, 1);
            load_words();
            for (int n = 0; n < 9; n++)
                id = plan_symbol();
            wait_symbol_open(id);
            wait_search_done();
            if (model.result.beam_a != 0 && model.result.beam_b != 0)
                fail("bench: beam 0 is not in the expected winner");

            // Install on the next strobe, then a request late in a data symbol
            add_word(TYPE_DATA, 0, 128);
            add_word(TYPE_DATA, 0, 128);
            add_word(TYPE_DOWNLINK);
            load_words();
            gen_kind = GEN_RANDOM;
            void'(plan_symbol());
            void'(plan_symbol());
            id = plan_symbol();
            wait_edge(symbols[id].strobe_edge - 90);
            axi_check(ADDR_BEAMS);
            axi_write(ADDR_SEARCH_CTRL, 32'h1);
            axi_check(ADDR_SEARCH_STATUS);
            wait_symbol_open(id);
            wait_search_done();

            // Searches during a running search are ignored and counted
            add_word(TYPE_DATA, 0, 128);
            add_word(TYPE_DOWNLINK);
            load_words();
            void'(plan_symbol());
            void'(plan_symbol(.gap(100)));
            wait_plan_done();
            wait_cycles(20);
            set_sample_delay(300);
            add_word(TYPE_DOWNLINK, 0, 0, 1);
            add_word(TYPE_DOWNLINK, 0, 0, 1);
            load_words();
            void'(plan_symbol(.gap(100)));
            id = plan_symbol(.replace(1));
            wait_edge(symbols[id].strobe_edge + 40);
            axi_write(ADDR_SEARCH_CTRL, 32'h1);
            axi_check(ADDR_SEARCH_IGN);
            axi_check(ADDR_SEARCH_STATUS);
            wait_symbol_open(id);
            wait_search_done();
            set_sample_delay(0);

            // Beam 6 swept again with a stronger user
            gen_kind = GEN_SCENE;
            set_scene_user(1, 6, 3000.0, 0.3, 2.9, 4.1, 0.2);
            add_word(TYPE_DOWNLINK);
            add_word(TYPE_SWEEP, 6, 64);
            add_word(TYPE_DOWNLINK, 0, 0, 1);
            load_words();
            void'(plan_symbol(.gap(100)));
            void'(plan_symbol());
            id = plan_symbol();
            wait_symbol_open(id);
            wait_search_done();
            check_entry(6);

            // The longest search, with the largest SAMPLE_DELAY
            add_word(TYPE_DATA, 0, 128);
            add_word(TYPE_DOWNLINK);
            load_words();
            gen_kind = GEN_RANDOM;
            void'(plan_symbol());
            void'(plan_symbol(.gap(100)));
            wait_plan_done();
            wait_cycles(20);
            axi_check(ADDR_BEAMS);
            set_sample_delay(4095);
            add_word(TYPE_DOWNLINK, 0, 0, 1);
            load_words();
            id = plan_symbol();
            wait_symbol_open(id);
            wait_search_done();
            set_sample_delay(0);

            // A swept set of one beam gives no result
            add_word(TYPE_GUARD);
            add_word(TYPE_SWEEP, 3, 64, 0, 1);
            add_word(TYPE_DOWNLINK, 0, 0, 1);
            load_words();
            void'(plan_symbol(.gap(100)));
            void'(plan_symbol());
            id = plan_symbol();
            wait_symbol_open(id);
            wait_search_done();
            add_word(TYPE_DATA, 0, 128);
            add_word(TYPE_DOWNLINK);
            load_words();
            void'(plan_symbol());
            void'(plan_symbol(.gap(100)));
            wait_plan_done();
            wait_cycles(40);
            axi_check(ADDR_BEAMS);
            check_registers();
        endtask

        // =====================================================================
        // Test: leakage
        // =====================================================================

        task sweep_all_and_search(int length);
            int id;
            add_word(TYPE_DOWNLINK);
            for (int beam = 0; beam < 8; beam++)
                add_word(TYPE_SWEEP, beam, length, 0, beam == 0);
            add_word(TYPE_DOWNLINK, 0, 0, 1);
            load_words();
            void'(plan_symbol(.gap(100)));
            for (int beam = 0; beam < 8; beam++)
                void'(plan_symbol());
            id = plan_symbol();
            wait_symbol_open(id);
            wait_search_done();
        endtask

        // Two beams swept with constant vectors, then a search at the next strobe
        task sweep_pair_and_search(int beam [2], vector_t value [2], int length [2]);
            int id;
            gen_kind = GEN_CONSTANT;
            add_word(TYPE_DOWNLINK);
            add_word(TYPE_SWEEP, beam[0], length[0], 0, 1);
            add_word(TYPE_SWEEP, beam[1], length[1]);
            add_word(TYPE_DOWNLINK, 0, 0, 1);
            load_words();
            gen_constant = '0;
            void'(plan_symbol(.gap(100)));
            for (int n = 0; n < 2; n++) begin
                gen_constant = value[n];
                void'(plan_symbol());
            end
            gen_constant = '0;
            id = plan_symbol();
            wait_symbol_open(id);
            wait_search_done();
        endtask

        task install_with_data();
            int kind;
            kind = gen_kind;
            add_word(TYPE_DATA, 0, 128);
            add_word(TYPE_DOWNLINK);
            load_words();
            gen_kind = GEN_RANDOM;
            void'(plan_symbol());
            void'(plan_symbol(.gap(100)));
            wait_plan_done();
            wait_cycles(40);
            axi_check(ADDR_BEAMS);
            for (int n = 0; n < 8; n++)
                axi_check(ADDR_WEIGHT_ACTIVE + 16'(4 * n));
            gen_kind = kind;
        endtask

        task test_leakage();
            search_result_t plain;
            search_result_t weighted;
            int             id;
            int             pair_beam [2];
            vector_t        pair_value [2];
            int             pair_length [2];
            int             close_winner [2];

            write_rows(0, 7);
            gen_kind        = GEN_SCENE;
            scene_users     = 2;
            noise_amplitude = 100.0;

            // Two users on four similar subarrays, phases differing across them
            set_scene_user(0, 2, 2560.0, 0.0, 0.3, 0.9, 1.4);
            set_scene_user(1, 5, 2290.0, 0.4, 2.5, 1.1, 3.9);
            sweep_all_and_search(96);
            if (model.result.beam_a == model.result.beam_b)
                fail("bench: the model chose one beam for both layers");
            install_with_data();

            // A weak second user, where the leakage term decides
            set_scene_user(0, 2, 2560.0, 0.0, 0.3, 0.9, 1.4);
            set_scene_user(1, 6, 1150.0, 0.0, 0.3 + 3.14159, 0.4, 0.9 + 3.14159);
            sweep_all_and_search(96);
            plain    = search(model.entries, model.swept, 8'd0);
            weighted = search(model.entries, model.swept, 8'd16);
            note($sformatf("leakage weight 0 gives %0d,%0d and 16 gives %0d,%0d",
                           plain.beam_a, plain.beam_b, weighted.beam_a, weighted.beam_b));
            if (plain.beam_a == weighted.beam_a && plain.beam_b == weighted.beam_b)
                fail("bench: LEAK_WEIGHT does not change the winner in this scene");
            install_with_data();

            // The same entries searched again without the leakage term
            axi_write(ADDR_LEAK_WEIGHT, 32'd0);
            axi_write(ADDR_SEARCH_CTRL, 32'h1);
            add_word(TYPE_DOWNLINK);
            load_words();
            id = plan_symbol();
            wait_symbol_open(id);
            wait_search_done();
            install_with_data();
            axi_write(ADDR_LEAK_WEIGHT, 32'd255);
            axi_write(ADDR_SEARCH_CTRL, 32'h1);
            add_word(TYPE_DOWNLINK);
            load_words();
            id = plan_symbol();
            wait_symbol_open(id);
            wait_search_done();
            install_with_data();

            // Long sweeps of strong users, with powers above 2^25
            axi_write(ADDR_LEAK_WEIGHT, 32'd16);
            set_scene_user(0, 2, 45000.0, 0.0, 0.3, 0.9, 1.4);
            set_scene_user(1, 5, 30000.0, 0.4, 2.5, 1.1, 3.9);
            noise_amplitude = 2000.0;
            sweep_all_and_search(1600);
            install_with_data();

            // Random entries, where many pairs score close to the winner
            gen_kind = GEN_RANDOM;
            for (int round = 0; round < 4; round++) begin
                gen_amplitude = 2000 + 1500 * round;
                axi_write(ADDR_LEAK_WEIGHT, 32'(rand_range(0, 255)));
                sweep_all_and_search(48);
                install_with_data();
            end

            // P_0 above 2^25 in one beam only, where a carry error in P_0 + P_1 swaps the layers.
            // The vectors are set one at a time, because the simulator drops
            // the second element of an array literal of wide function results.
            axi_write(ADDR_LEAK_WEIGHT, 32'd16);
            pair_beam     = '{3, 4};
            pair_value[0] = make_vector(32600, 32600, 0, 0, 12800, 0, 0, 0);
            pair_value[1] = make_vector(25600, 0, 0, 0, 12800, 0, 0, 0);
            pair_length   = '{1200, 1200};
            sweep_pair_and_search(pair_beam, pair_value, pair_length);
            if (!model.entries[3][0][25] || model.entries[4][0][25])
                fail("bench: P_0 bit 25 does not differ between beams 3 and 4");
            if (model.result.beam_a != 3 || model.result.beam_b != 4)
                fail("bench: the model did not choose beams 3 and 4");
            install_with_data();

            // Chains 0 and 1 in quadrature on beam 1 and in phase on beam 2.
            // The gains are equal but for one vector more on one beam in each
            // round, so an error of more than a vector's worth in either
            // co-phased gain keeps the same winner in both rounds.
            pair_beam     = '{1, 2};
            pair_value[0] = make_vector(25600, 0, 0, 25600, 0, 0, 0, 0);
            pair_value[1] = make_vector(25600, 0, 25600, 0, 0, 0, 0, 0);
            for (int round = 0; round < 2; round++) begin
                pair_length = '{1600 + round, 1601 - round};
                sweep_pair_and_search(pair_beam, pair_value, pair_length);
                close_winner[round] = model.result.beam_a;
                install_with_data();
            end
            if (close_winner[0] == close_winner[1])
                fail("bench: one vector more does not change the winner");

            check_registers();
        endtask

        // =====================================================================
        // Test: collisions
        // =====================================================================

        task test_collisions();
            int          ids [$];
            int          id;
            int          trials;
            logic [31:0] old_word;
            logic [31:0] new_word;
            longint      accept_offset [$];
            longint      response_offset [$];
            int          switch_at;
            logic [31:0] data;
            logic [1:0]  resp;
            bit          responded;

            write_rows(0, 7);
            set_sample_delay(20);
            trials = 18;

            // Schedule word written around the strobe that reads it
            old_word = sched_word(TYPE_SWEEP, 0, 0, 1, 0);
            new_word = sched_word(TYPE_SWEEP, 0, 0, 2, 0);
            for (int n = 0; n < trials; n++)
                word_list.push_back(old_word);
            load_words();
            for (int n = 0; n < trials; n++) begin
                id = plan_symbol(.gap(120));
                symbols[id].alt_kind = ALT_SCHEDULE;
                symbols[id].alt_word = new_word;
                ids.push_back(id);
            end
            for (int n = 0; n < trials; n++) begin
                wait_edge(symbols[ids[n]].strobe_edge - 16 + 2 * n - 3);
                axi_write(ADDR_SCHEDULE + 16'(4 * symbols[ids[n]].address), new_word);
                accept_offset.push_back(axi_last_accept - symbols[ids[n]].strobe_edge);
                response_offset.push_back(axi_last_response - symbols[ids[n]].strobe_edge);
            end
            wait_plan_done();
            wait_cycles(40);
            check_monotone("schedule", ids, accept_offset, response_offset);
            for (int n = 0; n < trials; n++)
                axi_check(ADDR_SCHEDULE + 16'(4 * symbols[ids[n]].address));

            // Codebook row word 3 written around the strobe that reads the row
            ids.delete();
            accept_offset.delete();
            response_offset.delete();
            axi_write(ADDR_BEAMS, 32'h0303_0303);
            for (int n = 0; n < trials; n++)
                add_word(TYPE_DOWNLINK);
            load_words();
            for (int n = 0; n < trials; n++) begin
                id = plan_symbol(.gap(160));
                symbols[id].alt_kind     = ALT_CODEBOOK;
                symbols[id].alt_codebook = 2;
                symbols[id].alt_old_row  = (n == 0) ? row_value(2, 3) : row_value(2, 3, 100 + n);
                symbols[id].alt_new_row  = row_value(2, 3, 101 + n);
                ids.push_back(id);
            end
            for (int n = 0; n < trials; n++) begin
                logic [127:0] row;
                row = symbols[ids[n]].alt_new_row;
                wait_edge(symbols[ids[n]].strobe_edge - 100);
                for (int k = 0; k < 3; k++)
                    axi_write(ADDR_CODEBOOK + 16'(4096 * 2 + 16 * 3 + 4 * k), row[32*k +: 32]);
                wait_edge(symbols[ids[n]].strobe_edge - 16 + 2 * n - 3);
                axi_write(ADDR_CODEBOOK + 16'(4096 * 2 + 16 * 3 + 12), row[127:96]);
                accept_offset.push_back(axi_last_accept - symbols[ids[n]].strobe_edge);
                response_offset.push_back(axi_last_response - symbols[ids[n]].strobe_edge);
            end
            wait_plan_done();
            wait_cycles(40);
            check_monotone("codebook", ids, accept_offset, response_offset);
            for (int k = 0; k < 4; k++)
                axi_check(ADDR_CODEBOOK + 16'(4096 * 2 + 16 * 3 + 4 * k));

            // Entry word read around the close that writes it
            begin
                entry_t sums [$];
                int     outcome [$];
                ids.delete();
                accept_offset.delete();
                response_offset.delete();
                add_word(TYPE_DOWNLINK);
                for (int n = 0; n < 14; n++)
                    add_word(TYPE_SWEEP, 4, 80);
                add_word(TYPE_DOWNLINK);
                load_words();
                gen_amplitude = 20000;
                void'(plan_symbol(.gap(100)));
                for (int n = 0; n < 15; n++)
                    ids.push_back(plan_symbol());
                for (int n = 0; n < 14; n++) begin
                    entry_t e;
                    e = '0;
                    for (int v = 0; v < symbols[ids[n]].vec_count; v++)
                        e = accumulate(e, vectors[symbols[ids[n]].first_vec + v]);
                    sums.push_back(e);
                end
                for (int n = 1; n < 14; n++) begin
                    int word;
                    longint close_edge;
                    word = n % 16;
                    close_edge = symbols[ids[n+1]].open_edge;
                    wait_edge(close_edge - 30 + 5 * n - 3);
                    axi_read_raw(ADDR_ENTRY + 16'(64 * 4 + 4 * word), data, resp, responded);
                    accept_offset.push_back(axi_last_accept - close_edge);
                    response_offset.push_back(axi_last_response - close_edge);
                    if (!responded || resp !== RESP_OKAY)
                        fail("entry read failed");
                    else if (data === sums[n][word])
                        outcome.push_back(1);
                    else if (data === sums[n-1][word])
                        outcome.push_back(0);
                    else begin
                        fail($sformatf("entry 4 word %0d read near a close: %h is neither %h nor %h",
                                       word, data, sums[n-1][word], sums[n][word]));
                        outcome.push_back(-1);
                    end
                end
                for (int n = 0; n < outcome.size(); n++) begin
                    if (outcome[n] == 0 && accept_offset[n] > 16 + 12)
                        fail($sformatf("entry read accepted %0d cycles after the close returns the old sums",
                                       accept_offset[n]));
                    if (outcome[n] == 1 && response_offset[n] < -12)
                        fail($sformatf("entry read answered %0d cycles before the close returns the new sums",
                                       -response_offset[n]));
                end
                check_order("entry read", accept_offset, outcome, 1);
                wait_plan_done();
            end

            // AXI reads of the banks during a search
            begin
                int wait_before;
                ids.delete();
                gen_kind = GEN_SCENE;
                scene_users = 2;
                noise_amplitude = 100.0;
                set_scene_user(0, 2, 2560.0, 0.0, 0.3, 0.9, 1.4);
                set_scene_user(1, 6, 2000.0, 0.4, 2.5, 1.1, 3.9);
                add_word(TYPE_DOWNLINK);
                for (int beam = 0; beam < 8; beam++)
                    add_word(TYPE_SWEEP, beam, 80, 0, beam == 0);
                add_word(TYPE_DOWNLINK, 0, 0, 1);
                load_words();
                void'(plan_symbol(.gap(100)));
                for (int beam = 0; beam < 8; beam++)
                    void'(plan_symbol());
                id = plan_symbol();
                wait_symbol_open(id);
                wait_before  = axi_max_wait;
                axi_max_wait = 0;
                for (int n = 0; n < 24; n++)
                    axi_check(ADDR_ENTRY + 16'(64 * (n % 8) + 4 * (n % 16)));
                wait_search_done();
                note($sformatf("longest AXI access during the search: %0d cycles", axi_max_wait));
                if (axi_max_wait > 600)
                    fail("an AXI read waited longer than a symbol during the search");
                if (wait_before > axi_max_wait)
                    axi_max_wait = wait_before;
            end

            // A search install, then WEIGHT_COMMIT before the opening, which wins
            set_sample_delay(200);
            write_weights(random_weights(30000), 0);
            add_word(TYPE_DATA);
            load_words();
            gen_kind = GEN_RANDOM;
            id = plan_symbol(.vectors_in(100), .gap(700));
            wait_edge(symbols[id].strobe_edge + 60);
            axi_write(ADDR_WEIGHT_COMMIT, 32'h0);
            wait_plan_done();
            wait_cycles(300);
            for (int n = 0; n < 8; n++)
                axi_check(ADDR_WEIGHT_ACTIVE + 16'(4 * n));

            // WEIGHT_COMMIT, then a search install, which wins
            axi_write(ADDR_SEARCH_CTRL, 32'h1);
            add_word(TYPE_DOWNLINK);
            load_words();
            id = plan_symbol(.gap(300));
            wait_symbol_open(id);
            wait_search_done();
            write_weights(random_weights(30000), 1);
            add_word(TYPE_DATA);
            load_words();
            id = plan_symbol(.vectors_in(100), .gap(700));
            wait_plan_done();
            wait_cycles(300);
            for (int n = 0; n < 8; n++)
                axi_check(ADDR_WEIGHT_ACTIVE + 16'(4 * n));

            // A BEAMS write and a winner at one strobe, then a request with a search bit
            axi_write(ADDR_SEARCH_CTRL, 32'h1);
            add_word(TYPE_DOWNLINK, 0, 0, 1);
            load_words();
            id = plan_symbol(.gap(300));
            wait_symbol_open(id);
            wait_search_done();
            axi_write(ADDR_BEAMS, 32'h0102_0304);
            add_word(TYPE_DATA);
            add_word(TYPE_GUARD);
            load_words();
            void'(plan_symbol(.vectors_in(100), .gap(700)));
            void'(plan_symbol(.gap(100)));
            wait_plan_done();
            wait_cycles(300);
            axi_check(ADDR_BEAMS);

            // SEARCH_CTRL requests around the strobes while a search waits for
            // its opening, each ignored and counted
            set_sample_delay(1500);
            axi_write(ADDR_SEARCH_CTRL, 32'h1);
            for (int n = 0; n < 13; n++)
                add_word(TYPE_DOWNLINK);
            load_words();
            ids.delete();
            for (int n = 0; n < 13; n++)
                ids.push_back(plan_symbol(.gap(70 + n % 3), .replace(1)));
            for (int n = 1; n < 13; n++) begin
                wait_edge(symbols[ids[n]].strobe_edge - 10 + n);
                axi_write(ADDR_SEARCH_CTRL, 32'h1);
            end
            axi_check(ADDR_SEARCH_STATUS);
            wait_symbol_open(ids[12]);
            wait_search_done();
            set_sample_delay(0);
            add_word(TYPE_DOWNLINK);
            load_words();
            id = plan_symbol(.gap(100));
            wait_symbol_open(id);
            wait_cycles(30);

            // A SEARCH_CTRL request close to a strobe while a search runs is
            // ignored. The search ends before the next strobe, which must then
            // start nothing.
            set_sample_delay(200);
            accept_offset.delete();
            for (int n = 0; n < 13; n++) begin
                axi_write(ADDR_SEARCH_CTRL, 32'h1);
                add_word(TYPE_DOWNLINK);
                add_word(TYPE_DOWNLINK);
                add_word(TYPE_DOWNLINK);
                load_words();
                plan_next_free = cycle + 40 + n % 2;
                void'(plan_symbol(.gap(60)));
                id = plan_symbol(.replace(1), .gap(100000));
                wait_edge(symbols[id].strobe_edge - 9 + n / 2);
                axi_write(ADDR_SEARCH_CTRL, 32'h1);
                accept_offset.push_back(axi_last_accept - symbols[id].strobe_edge);
                wait_symbol_open(id);
                wait_search_done();
                plan_reset();
                id = plan_symbol(.gap(100));
                wait_symbol_open(id);
                axi_check(ADDR_SEARCH_STATUS);
            end
            note($sformatf("requests around strobes, accept offsets %p", accept_offset));
            set_sample_delay(0);
            add_word(TYPE_DOWNLINK);
            add_word(TYPE_GUARD);
            load_words();
            void'(plan_symbol(.gap(100)));
            void'(plan_symbol(.gap(100)));
            wait_plan_done();
            wait_cycles(30);
            check_registers();
        endtask

        // Outcomes sorted by the offset of the access must change at most once,
        // from 1 to 0 (a write that lands before or after a read) or from 0 to
        // 1 (a read before or after a write)
        function void check_order(string what, longint offsets [$], int outcomes [$], bit rising);
            int    order [$];
            int    changes;
            string line;
            for (int n = 0; n < offsets.size(); n++) begin
                int position;
                position = order.size();
                while (position > 0 && offsets[order[position-1]] > offsets[n])
                    position--;
                order.insert(position, n);
            end
            changes = 0;
            line    = "";
            for (int n = 0; n < order.size(); n++) begin
                line = {line, $sformatf(" %0d:%0d", offsets[order[n]], outcomes[order[n]])};
                if (n > 0 && outcomes[order[n]] != outcomes[order[n-1]]) begin
                    changes++;
                    if (outcomes[order[n]] != int'(rising))
                        fail($sformatf("%s outcomes are not ordered by the access time", what));
                end
            end
            if (changes > 1)
                fail($sformatf("%s outcomes change %0d times over the access times", what, changes));
            note($sformatf("%s outcomes by accept offset:%s", what, line));
        endfunction

        function void check_monotone(string what, int ids [$], longint accept_offset [$],
                                     longint response_offset [$]);
            int outcomes [$];
            for (int n = 0; n < ids.size(); n++) begin
                if (!alt_results.exists(ids[n])) begin
                    fail($sformatf("%s collision %0d has no outcome", what, n));
                    outcomes.push_back(-1);
                    continue;
                end
                outcomes.push_back(int'(alt_results[ids[n]]));
                if (alt_results[ids[n]] == 0 && response_offset[n] < 0)
                    fail($sformatf("%s write answered %0d cycles before the strobe, the strobe got the old value",
                                   what, -response_offset[n]));
            end
            check_order(what, accept_offset, outcomes, 0);
        endfunction

        // =====================================================================
        // Test: resets
        // =====================================================================

        bit          debug;
        access_t     accesses [$];
        bit          traffic_on;
        logic [31:0] written_words [$];

        // Register traffic while a reset comes: reads of ID and SCHED_LEN, and
        // writes of schedule word 200
        task register_traffic();
            int n;
            n = 0;
            while (traffic_on) begin
                access_t a;
                a.write   = (n % 3 == 1);
                a.address = (n % 3 == 0) ? ADDR_ID :
                            (n % 3 == 1) ? ADDR_SCHEDULE + 16'(4 * 200) : ADDR_SCHED_LEN;
                a.data    = 32'h0A00_0000 + 32'(n);
                if (a.write)
                    written_words.push_back(a.data);
                axi_transfer(a.write, a.address, a.data, 4'hF, a.result);
                accesses.push_back(a);
                n++;
            end
        endtask

        task start_traffic();
            accesses.delete();
            written_words.delete();
            traffic_on = 1;
            fork
                register_traffic();
            join_none
        endtask

        task stop_traffic();
            traffic_on = 0;
            while (axi_requests.size() > 0 || axi_done != axi_issued)
                wait_cycles(1);
            wait_cycles(10);
        endtask

        // Schedule word 200 holds the old word or one of those written, and the
        // model takes the value read
        task resync_word_200(logic [31:0] old_word);
            logic [31:0] data;
            logic [1:0]  resp;
            bit          responded;
            bit          found;
            axi_read_raw(ADDR_SCHEDULE + 16'(4 * 200), data, resp, responded);
            found = (data === old_word);
            foreach (written_words[n])
                if (data === written_words[n])
                    found = 1;
            if (!found)
                fail($sformatf("schedule word 200 reads %h, a word never written", data));
            void'(model.write(ADDR_SCHEDULE + 16'(4 * 200), data, 4'hF));
        endtask

        // Every access around a core reset is answered. One still open when the
        // reset acts gets SLVERR, and one accepted after it is served normally
        function void check_core_reset_accesses(longint fall_edge, longint rise_edge, int sched_len);
            bit served_after;
            served_after = 0;
            foreach (accesses[n]) begin
                axi_result_t r;
                r = accesses[n].result;
                if (debug)
                    note($sformatf("access %0d to %h, write %0d: accepted %0d, answered %0d %b data %h, reset %0d to %0d",
                                   n, accesses[n].address, accesses[n].write, r.accept_edge,
                                   r.response_edge, r.resp, r.data, fall_edge, rise_edge));
                if (!r.responded) begin
                    fail($sformatf("access to %h around a core reset got no response", accesses[n].address));
                    continue;
                end
                if (r.resp === RESP_SLVERR) begin
                    if (r.response_edge <= fall_edge || r.accept_edge > rise_edge + 10)
                        fail($sformatf("access to %h accepted at %0d answered SLVERR at %0d, reset from %0d to %0d",
                                       accesses[n].address, r.accept_edge, r.response_edge,
                                       fall_edge, rise_edge));
                    continue;
                end
                if (r.accept_edge < fall_edge && r.response_edge > fall_edge + 10)
                    fail($sformatf("access to %h open across the core reset answered OKAY",
                                   accesses[n].address));
                if (r.accept_edge > rise_edge && r.accept_edge <= rise_edge + 40)
                    served_after = 1;
                if (!accesses[n].write && accesses[n].address == ADDR_ID && r.data !== ID_VALUE)
                    fail($sformatf("ID reads %h around a core reset", r.data));
                if (!accesses[n].write && accesses[n].address == ADDR_SCHED_LEN) begin
                    if (r.accept_edge > rise_edge && r.data !== 32'd256)
                        fail($sformatf("SCHED_LEN reads %0d after a core reset", r.data));
                    if (r.response_edge < fall_edge && r.data !== 32'(sched_len))
                        fail($sformatf("SCHED_LEN reads %0d before a core reset", r.data));
                end
            end
            if (!served_after)
                fail("no access served within 40 cycles after a core reset");
        endfunction

        // A cfg reset drops the open access, and every other one is served
        function void check_cfg_reset_accesses(longint fall_edge, longint rise_edge, int sched_len);
            bit served_after;
            served_after = 0;
            foreach (accesses[n]) begin
                axi_result_t r;
                r = accesses[n].result;
                if (debug)
                    note($sformatf("access %0d to %h, write %0d: accepted %0d, answered %0d %b data %h, reset %0d to %0d",
                                   n, accesses[n].address, accesses[n].write, r.accept_edge,
                                   r.response_edge, r.resp, r.data, fall_edge, rise_edge));
                if (!r.responded) begin
                    if (r.accept_edge > rise_edge || (r.accept_edge != 0 && r.accept_edge < fall_edge - 40))
                        fail($sformatf("access to %h accepted at %0d got no response, cfg reset from %0d to %0d",
                                       accesses[n].address, r.accept_edge, fall_edge, rise_edge));
                    continue;
                end
                if (r.resp !== RESP_OKAY)
                    fail($sformatf("access to %h around a cfg reset answered %b", accesses[n].address, r.resp));
                if (r.accept_edge > rise_edge && r.accept_edge <= rise_edge + 40)
                    served_after = 1;
                if (!accesses[n].write && accesses[n].address == ADDR_ID && r.data !== ID_VALUE)
                    fail($sformatf("ID reads %h around a cfg reset", r.data));
                if (!accesses[n].write && accesses[n].address == ADDR_SCHED_LEN && r.data !== 32'(sched_len))
                    fail($sformatf("SCHED_LEN reads %0d around a cfg reset", r.data));
            end
            if (!served_after)
                fail("no access served within 40 cycles after a cfg reset");
        endfunction

        // Vectors sent after the reset fell are delivered, dropped, discarded
        // or lost in the flushed FIFO, which holds eight
        function void check_conservation(string what, int id, real fall_time, int drops_before,
                                         int drops_after, int discards_after);
            int sent;
            int delivered;
            int lost;
            sent      = 0;
            delivered = 0;
            for (int n = 0; n < symbols[id].vec_count; n++) begin
                int v;
                v = symbols[id].first_vec + n;
                if (vector_sent[v] > 0 && adc_time(vector_sent[v]) > fall_time) begin
                    sent++;
                    if (vector_delivered.exists(v))
                        delivered++;
                end
            end
            lost = sent - delivered - (drops_after - drops_before) - discards_after;
            note($sformatf("%s: %0d vectors sent after the reset fell, %0d delivered, %0d dropped, %0d discarded, %0d lost",
                           what, sent, delivered, drops_after - drops_before, discards_after, lost));
            if (lost < 0 || lost > 16)
                fail($sformatf("%s: %0d vectors unaccounted for", what, lost));
        endfunction

        task setup_after_reset(int sched_len);
            axi_write(ADDR_SCHED_LEN, 32'(sched_len));
            axi_write(ADDR_BEAMS, 32'h0403_0201);
            write_weights(random_weights(30000));
        endtask

        task test_reset_core();
            int          ids [$];
            int          id;
            int          drops_before;
            int          drops_after;
            int          discards_after;
            longint      fall_edge;
            longint      rise_edge;
            real         fall_time;
            logic [31:0] old_word;

            write_rows(0, 7);
            write_schedule(200, 32'h0);
            for (int round = 0; round < 3; round++) begin
                int phase_ps;
                phase_ps = (round == 0) ? 120 : (round == 1) ? 470 : 800;
                setup_after_reset(40);

                // Samples flow into uncounted data symbols. In round 1 the search
                // that the first one starts is done before the reset, and in
                // round 2 it still waits for its opening
                if (round == 1) begin
                    gen_kind        = GEN_SCENE;
                    scene_users     = 1;
                    noise_amplitude = 200.0;
                    set_scene_user(0, 3, 2560.0, 0.0, 0.7, 1.9, 2.4);
                    add_word(TYPE_DOWNLINK);
                    for (int beam = 0; beam < 6; beam++)
                        add_word(TYPE_SWEEP, beam, 64, 0, beam == 0);
                    add_word(TYPE_DOWNLINK);
                    load_words();
                    void'(plan_symbol(.gap(100)));
                    for (int beam = 0; beam < 7; beam++)
                        void'(plan_symbol(.gap(100)));
                    wait_plan_done();
                    gen_kind = GEN_RANDOM;
                    axi_write(ADDR_SEARCH_CTRL, 32'h1);
                end
                if (round == 2) begin
                    set_sample_delay(3000);
                    axi_write(ADDR_SEARCH_CTRL, 32'h1);
                end
                add_word(TYPE_DATA);
                add_word(TYPE_DATA);
                load_words();
                ids.delete();
                if (round == 1) begin
                    ids.push_back(plan_symbol(.vectors_in(1200), .gap(3200)));
                    wait_symbol_open(ids[0]);
                    wait_search_done();
                    ids.push_back(ids[0]);
                    wait_edge(symbols[ids[0]].open_edge + 1800);
                end else begin
                    ids.push_back(plan_symbol(.vectors_in(300), .gap(900), .replace(round == 2)));
                    ids.push_back(plan_symbol(.vectors_in(300), .gap(900), .replace(round == 2)));
                    if (round == 2)
                        wait_edge(symbols[ids[1]].strobe_edge + 200);
                    else
                        wait_edge(symbols[ids[1]].open_edge + 200);
                end
                read_counter(ADDR_FIFO_DROPS, drops_before);
                old_word = model.schedule[200];

                // The reset, with register traffic and a strobe inside it
                start_traffic();
                wait_cycles(12 + 3 * round);
                fall_edge = cycle;
                fall_time = core_time(cycle + 1) + real'(phase_ps) / 1000.0;
                fork
                    pulse_core_reset(12, phase_ps);
                    begin
                        wait_edge(fall_edge + 6);
                        forced_strobe = 1;
                        wait_edge(fall_edge + 7);
                        forced_strobe = 0;
                    end
                join
                rise_edge = cycle - 4;
                wait_cycles(60);
                stop_traffic();
                check_core_reset_accesses(fall_edge, rise_edge, 40);
                resync_word_200(old_word);

                // Nothing of the old state is left
                check_registers();
                wait_plan_done();
                wait_cycles(200);
                read_counter(ADDR_FIFO_DROPS, drops_after);
                read_counter(ADDR_FIFO_DISCARDS, discards_after);
                if (round != 2)
                    check_conservation($sformatf("core reset %0d", round), ids[1], fall_time,
                                       drops_before, drops_after, discards_after);
                model.fifo_drops     = drops_after;
                model.drops_known    = 1;
                model.fifo_discards  = discards_after;
                model.discards_known = 1;
                check_registers();

                // Traffic resumes with an empty FIFO, beams 0 and weights 0
                add_word(TYPE_DOWNLINK);
                add_word(TYPE_DATA, 0, 128);
                add_word(TYPE_DATA, 0, 100);
                add_word(TYPE_DOWNLINK);
                load_words();
                void'(plan_symbol(.gap(100)));
                void'(plan_symbol());
                void'(plan_symbol());
                void'(plan_symbol(.gap(100)));
                wait_plan_done();
                wait_cycles(50);
                check_registers();
            end

            // A reset while the search scans the banks, then a full search
            gen_kind        = GEN_SCENE;
            scene_users     = 2;
            noise_amplitude = 150.0;
            set_scene_user(0, 2, 2560.0, 0.0, 0.3, 0.9, 1.4);
            set_scene_user(1, 5, 2000.0, 0.4, 2.5, 1.1, 3.9);
            add_word(TYPE_DOWNLINK);
            for (int beam = 0; beam < 8; beam++)
                add_word(TYPE_SWEEP, beam, 48, 0, beam == 0);
            add_word(TYPE_DOWNLINK, 0, 0, 1);
            load_words();
            void'(plan_symbol(.gap(100)));
            for (int beam = 0; beam < 8; beam++)
                void'(plan_symbol());
            id = plan_symbol(.gap(2000));
            wait_symbol_open(id);
            wait_cycles(120);
            pulse_core_reset(10, 300);
            wait_cycles(40);
            model.discards_known = 1;
            axi_check(ADDR_SEARCH_STATUS);
            check_registers();
            setup_after_reset(40);
            add_word(TYPE_DOWNLINK);
            for (int beam = 0; beam < 8; beam++)
                add_word(TYPE_SWEEP, beam, 48, 0, beam == 0);
            add_word(TYPE_DOWNLINK, 0, 0, 1);
            add_word(TYPE_DATA, 0, 100);
            add_word(TYPE_DOWNLINK);
            load_words();
            void'(plan_symbol(.gap(100)));
            for (int beam = 0; beam < 8; beam++)
                void'(plan_symbol());
            id = plan_symbol();
            wait_symbol_open(id);
            wait_search_done();
            void'(plan_symbol());
            void'(plan_symbol(.gap(100)));
            wait_plan_done();
            wait_cycles(50);
            check_registers();
        endtask

        // Three uncounted sweep symbols, each long enough to saturate half of
        // the cross-correlation words, with the chains at the corners of the
        // sample range. Every word saturates in one of them.
        task test_saturation();
            int      ids [$];
            int      saturated [16];
            vector_t corners [3];

            write_rows(0, 7);
            corners[0] = make_vector(32767, 32767, -32768, 32767, -32768, -32768, 32767, -32768);
            corners[1] = make_vector(32767, 32767, -32768, 32767, -32768, 32767, 32767, 32767);
            corners[2] = make_vector(32767, 32767, 32767, 32767, 32767, 32767, 32767, 32767);
            add_word(TYPE_DOWNLINK);
            for (int n = 0; n < 3; n++)
                add_word(TYPE_SWEEP, 5 + n);
            add_word(TYPE_DOWNLINK);
            load_words();
            gen_kind = GEN_CONSTANT;
            void'(plan_symbol(.gap(100)));
            for (int n = 0; n < 3; n++) begin
                gen_constant = corners[n];
                ids.push_back(plan_symbol(.vectors_in(66700)));
            end
            void'(plan_symbol(.gap(100)));
            wait_plan_done();
            wait_cycles(40);
            for (int w = 0; w < 16; w++)
                saturated[w] = 0;
            for (int n = 0; n < 3; n++) begin
                check_entry(5 + n);
                for (int w = 4; w < 16; w++)
                    if (model.entries[5 + n][w] == 32'h7FFF_FFFF || model.entries[5 + n][w] == 32'h8000_0000)
                        saturated[w]++;
            end
            for (int w = 4; w < 16; w++)
                if (saturated[w] == 0)
                    fail($sformatf("bench: entry word %0d saturates in no symbol", w));
        endtask

        task test_reset_cfg();
            int     ids [$];
            longint fall_edge;
            longint rise_edge;

            write_rows(0, 7);
            write_schedule(200, 32'h0);
            setup_after_reset(60);
            add_word(TYPE_DOWNLINK);
            for (int n = 0; n < 14; n++)
                add_word(TYPE_DATA, 0, 200);
            add_word(TYPE_SWEEP, 5, 200);
            add_word(TYPE_DOWNLINK);
            load_words();
            void'(plan_symbol(.gap(100)));
            for (int n = 0; n < 16; n++)
                ids.push_back(plan_symbol());

            for (int round = 0; round < 3; round++) begin
                int          phase_ps;
                logic [31:0] old_word;
                phase_ps = (round == 0) ? 300 : (round == 1) ? 650 : 900;
                wait_symbol_open(ids[2 + 4 * round]);
                old_word = model.schedule[200];
                start_traffic();
                wait_cycles(40 + 7 * round);
                fall_edge = cycle;
                pulse_cfg_reset(6 + round, phase_ps);
                rise_edge = cycle;
                wait_cycles(60);
                stop_traffic();
                check_cfg_reset_accesses(fall_edge, rise_edge, 60);
                resync_word_200(old_word);
                check_registers();
            end
            wait_plan_done();
            wait_cycles(50);
            check_entry(5);
            check_registers();
        endtask

        task test_reset_adc();
            int ids [$];
            int drops;
            int missing;

            write_rows(0, 7);
            setup_after_reset(30);
            for (int round = 0; round < 3; round++) begin
                int     phase_ps;
                longint fall_adc;
                longint rise_adc;
                phase_ps = (round == 0) ? 200 : (round == 1) ? 1000 : 1700;
                add_word(TYPE_DATA);
                load_words();
                ids.delete();
                ids.push_back(plan_symbol(.vectors_in(300), .gap(900)));
                wait_symbol_open(ids[0]);
                wait_cycles(150 + 20 * round);

                // Vectors sent near the reset may be lost, and all others arrive in order
                fall_adc = adc_edge;
                pulse_adc_reset(5 + round, phase_ps);
                rise_adc = adc_edge;
                foreach (layer_expected[n]) begin
                    longint planned;
                    planned = vector_sent[layer_expected[n].vec];
                    if (planned < 0)
                        planned = -planned;
                    if (planned >= fall_adc - 12 && planned <= rise_adc + 40)
                        layer_expected[n].loose = 1;
                end
                wait_plan_done();
                wait_cycles(100);
                read_counter(ADDR_FIFO_DROPS, drops);
                missing = 0;
                for (int n = 0; n < symbols[ids[0]].vec_count; n++) begin
                    int v;
                    v = symbols[ids[0]].first_vec + n;
                    if (vector_sent[v] > rise_adc && !vector_delivered.exists(v))
                        missing++;
                end
                note($sformatf("adc reset %0d: FIFO_DROPS %0d, %0d vectors missing after the release, %0d of %0d delivered",
                               round, drops, missing, symbols[ids[0]].delivered, symbols[ids[0]].vec_count));

                // The counter restarts at the reset, so it holds no more than
                // the vectors lost after the release
                if (drops > missing)
                    fail($sformatf("FIFO_DROPS %0d after an adc reset, only %0d vectors missing after it",
                                   drops, missing));

                // The write side resumes only once it has seen the acknowledge
                // fall, which passes two synchronizer stages after its request fell
                if (drops < 2)
                    fail($sformatf("FIFO_DROPS %0d after an adc reset, fewer than the handshake drops", drops));
                if (symbols[ids[0]].delivered < symbols[ids[0]].vec_count - 60)
                    fail("too few vectors delivered around an adc reset");
                model.fifo_drops  = drops;
                model.drops_known = 1;
                check_registers();
            end

            // Counted symbols after the resets
            add_word(TYPE_DOWNLINK);
            add_word(TYPE_DATA, 0, 150);
            add_word(TYPE_SWEEP, 2, 150);
            add_word(TYPE_DATA, 0, 150);
            add_word(TYPE_DOWNLINK);
            load_words();
            void'(plan_symbol(.gap(100)));
            repeat (4)
                void'(plan_symbol());
            wait_plan_done();
            wait_cycles(50);
            check_entry(2);
            check_registers();
        endtask

        // =====================================================================
        // Run
        // =====================================================================

        task run(string test_name);
            debug = $test$plusargs("debug");
            case (test_name)
                "workload":   test_workload();
                "reset_core": test_reset_core();
                "reset_cfg":  test_reset_cfg();
                "reset_adc":  test_reset_adc();
                "collisions": test_collisions();
                "boundaries": test_boundaries();
                "waiting":    test_waiting();
                "search":     test_search();
                "leakage":    test_leakage();
                "schedule":   test_schedule();
                "tables":     test_tables();
                "saturation": test_saturation();
                default:      fail($sformatf("unknown test %s", test_name));
            endcase
            wait_plan_done();
            wait_cycles(200);
        endtask

        // Prints the figures and the verdict
        function void finish(bit layer_half);
            if (layer_half)
                fail("a layer 0 sample without its layer 1 sample");
            foreach (layer_expected[n]) begin
                if (!layer_expected[n].loose) begin
                    fail($sformatf("%0d layer samples never came, first of symbol %0d",
                                   layer_expected.size() - n, layer_expected[n].symbol));
                    break;
                end
            end
            if (cw_expected.size() > 0)
                fail("codewords never came");
            if (axi_outstanding != 0)
                fail("an AXI access was never answered");
            if (latency_count > 0) begin
                $display("FIGURE strobe_latency_cycles %0d", latency_max);
                if (latency_min != latency_max)
                    fail($sformatf("strobe latency varies from %0d to %0d", latency_min, latency_max));
            end
            if (search_count > 0)
                $display("FIGURE search_cycles %0d", search_cycles_max);
            $display("NOTE  %0d strobes, %0d layer vectors, %0d sample vectors, longest AXI access %0d cycles",
                     accepted_strobes, layer_pairs, vectors.size(), axi_max_wait);
            if (error_count == 0) begin
                $display("BENCH PASS");
            end else begin
                $display("first error: %s", first_error);
                $display("BENCH FAIL %0d errors", error_count);
            end
        endfunction

    endclass

endpackage
