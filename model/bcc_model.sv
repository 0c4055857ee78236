// =============================================================================
// bcc_model.sv            Bit-exact reference model of the block
// =============================================================================

package bcc_model_pkg;

    // -------------------------------------------------------------------------
    // Types and constants
    // -------------------------------------------------------------------------

    typedef logic [127:0]     vector_t;
    typedef logic [15:0][31:0] entry_t;
    typedef logic [7:0][31:0]  weights_t;
    typedef logic [3:0][7:0]   beams_t;

    localparam logic [31:0] ID_VALUE = 32'h0BCC_0001;

    localparam logic [15:0] ADDR_ID             = 16'h0000;
    localparam logic [15:0] ADDR_SCHED_LEN      = 16'h0004;
    localparam logic [15:0] ADDR_SAMPLE_DELAY   = 16'h0008;
    localparam logic [15:0] ADDR_LEAK_WEIGHT    = 16'h000C;
    localparam logic [15:0] ADDR_SYM_COUNT      = 16'h0010;
    localparam logic [15:0] ADDR_BEAMS          = 16'h0014;
    localparam logic [15:0] ADDR_SEARCH_CTRL    = 16'h0018;
    localparam logic [15:0] ADDR_SEARCH_STATUS  = 16'h001C;
    localparam logic [15:0] ADDR_SEARCH_CYCLES  = 16'h0020;
    localparam logic [15:0] ADDR_WEIGHT_COMMIT  = 16'h0024;
    localparam logic [15:0] ADDR_SER_STATUS     = 16'h0028;
    localparam logic [15:0] ADDR_SER_STICKY     = 16'h002C;
    localparam logic [15:0] ADDR_FIFO_DROPS     = 16'h0030;
    localparam logic [15:0] ADDR_FIFO_DISCARDS  = 16'h0034;
    localparam logic [15:0] ADDR_STROBES_IGN    = 16'h0038;
    localparam logic [15:0] ADDR_SEARCH_IGN     = 16'h003C;
    localparam logic [15:0] ADDR_BOUNDARY_ERR   = 16'h0040;
    localparam logic [15:0] ADDR_WEIGHT_STAGE   = 16'h0100;
    localparam logic [15:0] ADDR_WEIGHT_ACTIVE  = 16'h0140;
    localparam logic [15:0] ADDR_SCHEDULE       = 16'h1000;
    localparam logic [15:0] ADDR_CODEBOOK       = 16'h4000;
    localparam logic [15:0] ADDR_ENTRY          = 16'h8000;

    localparam logic [1:0] RESP_OKAY   = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;

    localparam int TYPE_DOWNLINK = 0;
    localparam int TYPE_DATA     = 1;
    localparam int TYPE_SWEEP    = 2;
    localparam int TYPE_GUARD    = 3;

    localparam int STROBE_LATENCY = 5;
    localparam int SEARCH_LIMIT   = 9480;

    // -------------------------------------------------------------------------
    // Schedule word fields
    // -------------------------------------------------------------------------

    function automatic logic [31:0] sched_word(int kind, bit search, bit clear,
                                               int beam, int length);
        logic [31:0] word;
        word        = '0;
        word[1:0]   = kind[1:0];
        word[2]     = search;
        word[3]     = clear;
        word[11:4]  = beam[7:0];
        word[24:12] = length[12:0];
        return word;
    endfunction

    function automatic int word_type(logic [31:0] word);
        return int'(word[1:0]);
    endfunction

    function automatic int word_beam(logic [31:0] word);
        return int'(word[11:4]);
    endfunction

    function automatic int word_length(logic [31:0] word);
        return int'(word[24:12]);
    endfunction

    // -------------------------------------------------------------------------
    // Sample fields
    // -------------------------------------------------------------------------

    function automatic longint sample_i(vector_t x, int chain);
        return longint'($signed(x[32*chain +: 16]));
    endfunction

    function automatic longint sample_q(vector_t x, int chain);
        return longint'($signed(x[32*chain+16 +: 16]));
    endfunction

    function automatic vector_t make_vector(int i0, int q0, int i1, int q1,
                                            int i2, int q2, int i3, int q3);
        vector_t x;
        x = {q3[15:0], i3[15:0], q2[15:0], i2[15:0],
             q1[15:0], i1[15:0], q0[15:0], i0[15:0]};
        return x;
    endfunction

    // -------------------------------------------------------------------------
    // Combiner
    // -------------------------------------------------------------------------

    function automatic logic [15:0] sat16(longint value);
        if (value > 32767)
            return 16'h7FFF;
        if (value < -32768)
            return 16'h8000;
        return value[15:0];
    endfunction

    function automatic longint weight_re(weights_t w, int layer, int chain);
        return longint'($signed(w[4*layer+chain][15:0]));
    endfunction

    function automatic longint weight_im(weights_t w, int layer, int chain);
        return longint'($signed(w[4*layer+chain][31:16]));
    endfunction

    // Returns {q, i} of one layer
    function automatic logic [31:0] combine(weights_t w, int layer, vector_t x);
        longint re;
        longint im;
        re = 0;
        im = 0;
        for (int c = 0; c < 4; c++) begin
            re += weight_re(w, layer, c) * sample_i(x, c) - weight_im(w, layer, c) * sample_q(x, c);
            im += weight_re(w, layer, c) * sample_q(x, c) + weight_im(w, layer, c) * sample_i(x, c);
        end
        return {sat16((im + 16384) >>> 15), sat16((re + 16384) >>> 15)};
    endfunction

    // -------------------------------------------------------------------------
    // Measurement
    // -------------------------------------------------------------------------

    function automatic longint round8(longint x);
        longint r;
        r = (x + 128) >>> 8;
        return (r > 127) ? 127 : r;
    endfunction

    function automatic logic [31:0] add_unsigned(logic [31:0] sum, longint term);
        longint total;
        total = longint'(sum) + term;
        if (total > 64'sd4294967295)
            return 32'hFFFF_FFFF;
        if (total < 0)
            return '0;
        return total[31:0];
    endfunction

    function automatic logic [31:0] add_signed(logic [31:0] sum, longint term);
        longint total;
        total = longint'($signed(sum)) + term;
        if (total > 64'sd2147483647)
            return 32'h7FFF_FFFF;
        if (total < -64'sd2147483648)
            return 32'h8000_0000;
        return total[31:0];
    endfunction

    // Word index of the pair (j, k) with j < k
    function automatic int pair_word(int j, int k);
        case ({j[1:0], k[1:0]})
            4'b0001: return 4;
            4'b0010: return 6;
            4'b0011: return 8;
            4'b0110: return 10;
            4'b0111: return 12;
            default: return 14;
        endcase
    endfunction

    function automatic entry_t accumulate(entry_t sums, vector_t x);
        longint ri [4];
        longint rq [4];
        for (int c = 0; c < 4; c++) begin
            ri[c] = round8(sample_i(x, c));
            rq[c] = round8(sample_q(x, c));
        end
        for (int k = 0; k < 4; k++)
            sums[k] = add_unsigned(sums[k], ri[k] * ri[k] + rq[k] * rq[k]);
        for (int j = 0; j < 4; j++) begin
            for (int k = j + 1; k < 4; k++) begin
                sums[pair_word(j, k)]     = add_signed(sums[pair_word(j, k)],
                                                       ri[j] * ri[k] + rq[j] * rq[k]);
                sums[pair_word(j, k) + 1] = add_signed(sums[pair_word(j, k) + 1],
                                                       rq[j] * ri[k] - ri[j] * rq[k]);
            end
        end
        return sums;
    endfunction

    // -------------------------------------------------------------------------
    // CORDIC phasor
    // -------------------------------------------------------------------------

    function automatic longint wrap18(longint value);
        logic [17:0] bits;
        bits = value[17:0];
        return longint'($signed(bits));
    endfunction

    // Returns {u, v} as two 18-bit fields
    function automatic logic [35:0] cordic(logic [31:0] re, logic [31:0] im);
        longint x, y, u, v;
        longint x_next, y_next, u_next, v_next;
        bit     flip;
        x = longint'($signed(re));
        y = longint'($signed(im));
        flip = (x < 0);
        if (flip) begin
            x = -x;
            y = -y;
        end
        u = 9949;
        v = 0;
        for (int i = 0; i < 14; i++) begin
            if (y >= 0) begin
                x_next = x + (y >>> i);
                y_next = y - (x >>> i);
                u_next = u - (v >>> i);
                v_next = v + (u >>> i);
            end else begin
                x_next = x - (y >>> i);
                y_next = y + (x >>> i);
                u_next = u + (v >>> i);
                v_next = v - (u >>> i);
            end
            x = x_next;
            y = y_next;
            u = wrap18(u_next);
            v = wrap18(v_next);
        end
        if (flip) begin
            u = wrap18(-u);
            v = wrap18(-v);
        end
        return {u[17:0], v[17:0]};
    endfunction

    function automatic longint phasor_u(logic [35:0] phasor);
        return longint'($signed(phasor[35:18]));
    endfunction

    function automatic longint phasor_v(logic [35:0] phasor);
        return longint'($signed(phasor[17:0]));
    endfunction

    // -------------------------------------------------------------------------
    // Search
    // -------------------------------------------------------------------------

    typedef struct {
        bit       found;
        int       beam_a;
        int       beam_b;
        longint   score;
        weights_t weights;
        int       list [4][4];
        int       list_size [4];
    } search_result_t;

    function automatic longint entry_signed(entry_t e, int word);
        return longint'($signed(e[word]));
    endfunction

    function automatic longint entry_unsigned(entry_t e, int word);
        return longint'({32'b0, e[word]});
    endfunction

    // (C(y) . w(x)) >>> 14 for the pair word of chains (0,1) or (2,3)
    function automatic longint projection(entry_t ey, logic [35:0] phasor_x, int word);
        longint value;
        value = entry_signed(ey, word) * phasor_u(phasor_x)
              + entry_signed(ey, word + 1) * phasor_v(phasor_x);
        return value >>> 14;
    endfunction

    function automatic longint pair_score(entry_t ea, entry_t eb, logic [35:0] w01_a,
                                          logic [35:0] w23_b, longint leak_weight);
        longint g0, g1, l0, l1;
        g0 = entry_unsigned(ea, 0) + entry_unsigned(ea, 1) + 2 * projection(ea, w01_a, 4);
        g1 = entry_unsigned(eb, 2) + entry_unsigned(eb, 3) + 2 * projection(eb, w23_b, 14);
        l0 = entry_unsigned(eb, 0) + entry_unsigned(eb, 1) + 2 * projection(eb, w01_a, 4);
        l1 = entry_unsigned(ea, 2) + entry_unsigned(ea, 3) + 2 * projection(ea, w23_b, 14);
        if (l0 < 0)
            l0 = 0;
        if (l1 < 0)
            l1 = 0;
        return 16 * (g0 + g1) - leak_weight * (l0 + l1);
    endfunction

    function automatic logic [31:0] phasor_weight(logic [35:0] phasor);
        logic [15:0] re;
        logic [15:0] im;
        re = phasor[33:18];
        im = phasor[15:0];
        return {im, re};
    endfunction

    function automatic search_result_t search(entry_t entries [256], bit swept [256],
                                              logic [7:0] leak_weight);
        search_result_t result;
        int             candidates_a [8];
        int             candidates_b [8];
        int             count_a;
        int             count_b;
        logic [35:0]    w01 [256];
        logic [35:0]    w23 [256];
        longint         score;

        result.found  = 0;
        result.beam_a = 0;
        result.beam_b = 0;
        result.score  = 0;
        result.weights = '0;

        // Top four of each subarray, ties to the lower beam
        for (int k = 0; k < 4; k++) begin
            result.list_size[k] = 0;
            for (int r = 0; r < 4; r++)
                result.list[k][r] = -1;
            for (int beam = 0; beam < 256; beam++) begin
                int position;
                if (!swept[beam])
                    continue;
                position = result.list_size[k];
                while (position > 0 &&
                       entries[beam][k] > entries[result.list[k][position-1]][k])
                    position--;
                if (position >= 4)
                    continue;
                for (int r = 3; r > position; r--)
                    result.list[k][r] = result.list[k][r-1];
                result.list[k][position] = beam;
                if (result.list_size[k] < 4)
                    result.list_size[k]++;
            end
        end

        // Candidate order
        count_a = 0;
        count_b = 0;
        for (int r = 0; r < result.list_size[0]; r++)
            candidates_a[count_a++] = result.list[0][r];
        for (int r = 0; r < result.list_size[1]; r++)
            candidates_a[count_a++] = result.list[1][r];
        for (int r = 0; r < result.list_size[2]; r++)
            candidates_b[count_b++] = result.list[2][r];
        for (int r = 0; r < result.list_size[3]; r++)
            candidates_b[count_b++] = result.list[3][r];

        for (int n = 0; n < count_a; n++)
            w01[candidates_a[n]] = cordic(entries[candidates_a[n]][4], entries[candidates_a[n]][5]);
        for (int n = 0; n < count_b; n++)
            w23[candidates_b[n]] = cordic(entries[candidates_b[n]][14], entries[candidates_b[n]][15]);

        // Pair scores, the first best pair wins
        for (int n = 0; n < count_a; n++) begin
            for (int m = 0; m < count_b; m++) begin
                int a;
                int b;
                a = candidates_a[n];
                b = candidates_b[m];
                if (a == b)
                    continue;
                score = pair_score(entries[a], entries[b], w01[a], w23[b],
                                   longint'({56'b0, leak_weight}));
                if (!result.found || score > result.score) begin
                    result.found  = 1;
                    result.beam_a = a;
                    result.beam_b = b;
                    result.score  = score;
                end
            end
        end

        if (result.found) begin
            result.weights[0] = 32'h0000_4000;
            result.weights[1] = phasor_weight(w01[result.beam_a]);
            result.weights[2] = '0;
            result.weights[3] = '0;
            result.weights[4] = '0;
            result.weights[5] = '0;
            result.weights[6] = 32'h0000_4000;
            result.weights[7] = phasor_weight(w23[result.beam_b]);
        end
        return result;
    endfunction

    // -------------------------------------------------------------------------
    // Block state
    // -------------------------------------------------------------------------

    typedef enum int {
        SEARCH_IDLE,
        SEARCH_WAITING,
        SEARCH_RUNNING,
        SEARCH_READY
    } search_state_t;

    typedef struct {
        bit          accepted;
        bit          counted_ignore;
        int          address;
        logic [31:0] word;
        logic [511:0] codeword;
        bit          codeword_known;
        bit          search_started;
        bit          installed_winner;
    } strobe_result_t;

    typedef struct {
        logic [31:0] data;
        logic [31:0] mask;
        logic [1:0]  resp;
    } read_result_t;

    class bcc_model;

        // Tables, with a flag for each location that the bench has written
        logic [31:0]  schedule [256];
        bit           schedule_known [256];
        logic [127:0] codebook [4][256];
        bit           codebook_known [4][256];
        entry_t       entries [256];
        bit           entry_known [256];

        // Core registers
        logic [8:0]   sched_len;
        logic [11:0]  sample_delay;
        logic [7:0]   leak_weight;
        logic [7:0]   symbol_counter;
        bit           load_pending;
        logic [7:0]   load_value;
        beams_t       installed;
        bit           beams_waiting;
        beams_t       beams_value;
        bit           swept [256];
        weights_t     staged;
        weights_t     pending;
        weights_t     active;
        logic [31:0]  code_stage [3];
        logic [15:0]  ser_last;
        logic [15:0]  ser_sticky;

        // Counters, marked unknown where a test can't predict them
        int           fifo_drops;
        int           fifo_discards;
        int           strobes_ignored;
        int           search_ignored;
        int           boundary_errors;
        bit           drops_known;
        bit           discards_known;
        bit           boundary_known;

        // Search
        search_state_t  search_state;
        bit             request_waiting;
        longint         search_start_edge;
        search_result_t result;
        bit             last_no_result;
        logic [7:0]     last_a;
        logic [7:0]     last_b;
        int             searches_done;
        int             search_cycles;
        bit             search_cycles_known;

        // Strobes
        bit           core_in_reset;
        bit           strobe_seen;
        longint       last_accept_edge;

        function new();
            for (int i = 0; i < 256; i++) begin
                schedule[i]       = '0;
                schedule_known[i] = 0;
                entries[i]        = '0;
                entry_known[i]    = 0;
                for (int s = 0; s < 4; s++) begin
                    codebook[s][i]       = '0;
                    codebook_known[s][i] = 0;
                end
            end
            fifo_drops  = 0;
            drops_known = 1;
            ser_last    = '0;
            reset_core();
        endfunction

        // ---------------------------------------------------------------------
        // Resets
        // ---------------------------------------------------------------------

        function void reset_core();
            sched_len       = 9'd256;
            sample_delay    = '0;
            leak_weight     = 8'd16;
            symbol_counter  = '0;
            load_pending    = 0;
            load_value      = '0;
            installed       = '0;
            beams_waiting   = 0;
            beams_value     = '0;
            for (int i = 0; i < 256; i++)
                swept[i] = 0;
            staged          = '0;
            pending         = '0;
            active          = '0;
            for (int k = 0; k < 3; k++)
                code_stage[k] = '0;
            ser_sticky      = ser_last;
            fifo_discards   = 0;
            strobes_ignored = 0;
            search_ignored  = 0;
            boundary_errors = 0;
            discards_known  = 1;
            boundary_known  = 1;
            search_state    = SEARCH_IDLE;
            request_waiting = 0;
            search_start_edge = 0;
            last_no_result  = 0;
            last_a          = '0;
            last_b          = '0;
            search_cycles   = 0;
            search_cycles_known = 1;
            strobe_seen     = 0;
            last_accept_edge = 0;
        endfunction

        function void reset_adc();
            fifo_drops  = 0;
            drops_known = 0;
        endfunction

        // ---------------------------------------------------------------------
        // Helpers
        // ---------------------------------------------------------------------

        function int schedule_length();
            if (sched_len == 0 || sched_len > 256)
                return 256;
            return int'(sched_len);
        endfunction

        function int next_address();
            return load_pending ? int'(load_value) : int'(symbol_counter);
        endfunction

        // Address read by the n-th accepted strobe from now, with no writes between
        function int peek_address(int n);
            int address;
            address = next_address();
            for (int i = 0; i < n; i++)
                address = advance(address);
            return address;
        endfunction

        function int advance(int address);
            int next;
            next = (address + 1) % 256;
            if (address + 1 == schedule_length())
                next = 0;
            return next;
        endfunction

        function logic [31:0] peek_word(int n);
            return schedule[peek_address(n)];
        endfunction

        function bit search_busy();
            return search_state == SEARCH_WAITING || search_state == SEARCH_RUNNING;
        endfunction

        function logic [511:0] codeword_of(logic [31:0] word, output bit known);
            logic [511:0] codeword;
            known = 1;
            for (int s = 0; s < 4; s++) begin
                int beam;
                beam = (word_type(word) == TYPE_SWEEP) ? word_beam(word) : int'(installed[s]);
                codeword[128*s +: 128] = codebook[s][beam];
                if (!codebook_known[s][beam])
                    known = 0;
            end
            return codeword;
        endfunction

        // ---------------------------------------------------------------------
        // Strobe
        // ---------------------------------------------------------------------

        function strobe_result_t strobe(longint clock_edge);
            strobe_result_t r;
            r.accepted         = 0;
            r.counted_ignore   = 0;
            r.address          = -1;
            r.word             = '0;
            r.codeword         = '0;
            r.codeword_known   = 0;
            r.search_started   = 0;
            r.installed_winner = 0;
            if (core_in_reset)
                return r;
            if (strobe_seen && clock_edge - last_accept_edge <= 5) begin
                strobes_ignored++;
                r.counted_ignore = 1;
                return r;
            end
            strobe_seen      = 1;
            last_accept_edge = clock_edge;
            r.accepted       = 1;

            r.address = next_address();
            load_pending = 0;
            r.word = schedule[r.address];
            if (!schedule_known[r.address])
                $display("MODEL: strobe reads schedule word %0d, never written", r.address);
            symbol_counter = 8'(advance(r.address));

            // Winner first, then a BEAMS write
            if (search_state == SEARCH_READY) begin
                installed[0] = 8'(result.beam_a);
                installed[1] = 8'(result.beam_a);
                installed[2] = 8'(result.beam_b);
                installed[3] = 8'(result.beam_b);
                pending      = result.weights;
                search_state = SEARCH_IDLE;
                r.installed_winner = 1;
            end
            if (beams_waiting) begin
                installed     = beams_value;
                beams_waiting = 0;
            end

            if (r.word[3])
                for (int i = 0; i < 256; i++)
                    swept[i] = 0;

            if (r.word[2] || request_waiting) begin
                if (search_busy()) begin
                    search_ignored++;
                end else begin
                    search_state      = SEARCH_WAITING;
                    search_start_edge = clock_edge;
                    search_cycles_known = 0;
                    r.search_started  = 1;
                end
                request_waiting = 0;
            end

            r.codeword = codeword_of(r.word, r.codeword_known);
            return r;
        endfunction

        // ---------------------------------------------------------------------
        // Sample side
        // ---------------------------------------------------------------------

        // Sums of a closing sweep symbol overwrite its beam's entry
        function void write_entry(int beam, entry_t sums);
            entries[beam]     = sums;
            entry_known[beam] = 1;
            swept[beam]       = 1;
        endfunction

        // A sweep symbol that waited for the last vector of the one before and
        // is closed in the cycle after that vector's pop took no vector. It is
        // dropped whole and leaves the entry and the swept set as they were.
        function void close_sweep(int beam, entry_t sums, bit waited, longint cycles_after_pop);
            if (waited && cycles_after_pop == 1)
                return;
            write_entry(beam, sums);
        endfunction

        // A search waiting for this opening scans the banks now
        function void open_symbol(bit search_scan);
            active = pending;
            if (search_scan && search_state == SEARCH_WAITING) begin
                result = search(entries, swept, leak_weight);
                search_state = SEARCH_RUNNING;
            end
        endfunction

        // A delayed strobe that finds a symbol waiting is dropped with its
        // schedule word and counted. The waiting symbol opens after it, so the
        // pending weights and a search started by the dropped strobe take that
        // opening.
        function void drop_delayed_strobe(bit search_scan);
            boundary_errors++;
            open_symbol(search_scan);
        endfunction

        // The bench has seen the search finish
        function void search_finished();
            if (search_state != SEARCH_RUNNING)
                return;
            searches_done++;
            last_no_result = !result.found;
            if (result.found) begin
                last_a       = 8'(result.beam_a);
                last_b       = 8'(result.beam_b);
                search_state = SEARCH_READY;
            end else begin
                search_state = SEARCH_IDLE;
            end
        endfunction

        // ---------------------------------------------------------------------
        // Register access
        // ---------------------------------------------------------------------

        function bit mapped(logic [15:0] address);
            logic [15:0] a;
            a = {address[15:2], 2'b00};
            if (a <= ADDR_BOUNDARY_ERR)
                return 1;
            if (a >= ADDR_WEIGHT_STAGE && a < ADDR_WEIGHT_STAGE + 16'h20)
                return 1;
            if (a >= ADDR_WEIGHT_ACTIVE && a < ADDR_WEIGHT_ACTIVE + 16'h20)
                return 1;
            if (a >= ADDR_SCHEDULE && a < ADDR_SCHEDULE + 16'h400)
                return 1;
            if (a >= ADDR_CODEBOOK && a < ADDR_ENTRY + 16'h4000)
                return 1;
            return 0;
        endfunction

        function bit read_only(logic [15:0] address);
            logic [15:0] a;
            a = {address[15:2], 2'b00};
            case (a)
                ADDR_ID, ADDR_SEARCH_STATUS, ADDR_SEARCH_CYCLES, ADDR_SER_STATUS,
                ADDR_FIFO_DROPS, ADDR_FIFO_DISCARDS, ADDR_STROBES_IGN,
                ADDR_SEARCH_IGN, ADDR_BOUNDARY_ERR:
                    return 1;
                default: ;
            endcase
            if (a >= ADDR_WEIGHT_ACTIVE && a < ADDR_WEIGHT_ACTIVE + 16'h20)
                return 1;
            if (a >= ADDR_ENTRY)
                return 1;
            return 0;
        endfunction

        function logic [1:0] write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe_mask);
            logic [15:0] a;
            a = {address[15:2], 2'b00};
            if (!mapped(a) || strobe_mask != 4'b1111 || read_only(a))
                return RESP_SLVERR;
            case (a)
                ADDR_SCHED_LEN:     sched_len    = data[8:0];
                ADDR_SAMPLE_DELAY:  sample_delay = data[11:0];
                ADDR_LEAK_WEIGHT:   leak_weight  = data[7:0];
                ADDR_SYM_COUNT: begin
                    load_value   = data[7:0];
                    load_pending = 1;
                end
                ADDR_BEAMS: begin
                    beams_value   = data;
                    beams_waiting = 1;
                end
                ADDR_SEARCH_CTRL: begin
                    if (data[1])
                        for (int i = 0; i < 256; i++)
                            swept[i] = 0;
                    if (data[0]) begin
                        if (search_busy())
                            search_ignored++;
                        else
                            request_waiting = 1;
                    end
                end
                ADDR_WEIGHT_COMMIT: pending = staged;
                ADDR_SER_STICKY:    ser_sticky = ser_last;
                default: begin
                    if (a >= ADDR_WEIGHT_STAGE && a < ADDR_WEIGHT_STAGE + 16'h20) begin
                        staged[(a - ADDR_WEIGHT_STAGE) >> 2] = data;
                    end else if (a >= ADDR_SCHEDULE && a < ADDR_SCHEDULE + 16'h400) begin
                        schedule[(a - ADDR_SCHEDULE) >> 2]       = data;
                        schedule_known[(a - ADDR_SCHEDULE) >> 2] = 1;
                    end else if (a >= ADDR_CODEBOOK && a < ADDR_ENTRY) begin
                        int s, r, k;
                        s = int'(a[13:12]);
                        r = int'(a[11:4]);
                        k = int'(a[3:2]);
                        if (k < 3) begin
                            code_stage[k] = data;
                        end else begin
                            codebook[s][r]       = {data, code_stage[2], code_stage[1], code_stage[0]};
                            codebook_known[s][r] = 1;
                        end
                    end
                end
            endcase
            return RESP_OKAY;
        endfunction

        function logic [31:0] search_status();
            logic [31:0] status;
            status        = '0;
            status[0]     = search_busy();
            status[1]     = request_waiting;
            status[2]     = (search_state == SEARCH_READY);
            status[3]     = last_no_result;
            status[15:8]  = last_a;
            status[23:16] = last_b;
            return status;
        endfunction

        function read_result_t read(logic [15:0] address);
            read_result_t r;
            logic [15:0]  a;
            a      = {address[15:2], 2'b00};
            r.data = '0;
            r.mask = '1;
            r.resp = RESP_OKAY;
            if (!mapped(a)) begin
                r.resp = RESP_SLVERR;
                return r;
            end
            case (a)
                ADDR_ID:            r.data = ID_VALUE;
                ADDR_SCHED_LEN:     r.data = {23'b0, sched_len};
                ADDR_SAMPLE_DELAY:  r.data = {20'b0, sample_delay};
                ADDR_LEAK_WEIGHT:   r.data = {24'b0, leak_weight};
                ADDR_SYM_COUNT:     r.data = {23'b0, load_pending, 8'(next_address())};
                ADDR_BEAMS:         r.data = installed;
                ADDR_SEARCH_CTRL:   r.data = '0;
                ADDR_SEARCH_STATUS: begin
                    r.data = search_status();
                    // Only busy and request waiting are sure while a search runs
                    if (search_busy())
                        r.mask = 32'h0000_0003;
                end
                ADDR_SEARCH_CYCLES: begin
                    r.data = {16'b0, search_cycles[15:0]};
                    if (!search_cycles_known)
                        r.mask = 32'hFFFF_0000;
                end
                ADDR_WEIGHT_COMMIT: r.data = '0;
                ADDR_SER_STATUS:    r.data = {16'b0, ser_last};
                ADDR_SER_STICKY:    r.data = {16'b0, ser_sticky};
                ADDR_FIFO_DROPS: begin
                    r.data = {16'b0, fifo_drops[15:0]};
                    if (!drops_known)
                        r.mask = 32'hFFFF_0000;
                end
                ADDR_FIFO_DISCARDS: begin
                    r.data = {16'b0, fifo_discards[15:0]};
                    if (!discards_known)
                        r.mask = 32'hFFFF_0000;
                end
                ADDR_STROBES_IGN:   r.data = {16'b0, strobes_ignored[15:0]};
                ADDR_SEARCH_IGN:    r.data = {16'b0, search_ignored[15:0]};
                ADDR_BOUNDARY_ERR: begin
                    r.data = {16'b0, boundary_errors[15:0]};
                    if (!boundary_known)
                        r.mask = 32'hFFFF_0000;
                end
                default: begin
                    if (a >= ADDR_WEIGHT_STAGE && a < ADDR_WEIGHT_STAGE + 16'h20) begin
                        r.data = staged[(a - ADDR_WEIGHT_STAGE) >> 2];
                    end else if (a >= ADDR_WEIGHT_ACTIVE && a < ADDR_WEIGHT_ACTIVE + 16'h20) begin
                        r.data = active[(a - ADDR_WEIGHT_ACTIVE) >> 2];
                    end else if (a >= ADDR_SCHEDULE && a < ADDR_SCHEDULE + 16'h400) begin
                        r.data = schedule[(a - ADDR_SCHEDULE) >> 2];
                        if (!schedule_known[(a - ADDR_SCHEDULE) >> 2])
                            r.mask = '0;
                    end else if (a >= ADDR_CODEBOOK && a < ADDR_ENTRY) begin
                        int s, row, k;
                        s   = int'(a[13:12]);
                        row = int'(a[11:4]);
                        k   = int'(a[3:2]);
                        r.data = codebook[s][row][32*k +: 32];
                        if (!codebook_known[s][row])
                            r.mask = '0;
                    end else begin
                        int e, w;
                        e = int'(a[13:6]);
                        w = int'(a[5:2]);
                        r.data = entries[e][w];
                        if (!entry_known[e])
                            r.mask = '0;
                    end
                end
            endcase
            return r;
        endfunction

    endclass

endpackage
