// =============================================================================
// bcc_bench_pkg.sv        Stimulus plan and scoreboards of the testbench
// =============================================================================

package bcc_bench_pkg;

    import bcc_model_pkg::*;

    // =========================================================================
    // Records
    // =========================================================================

    localparam int ALT_NONE     = 0;
    localparam int ALT_SCHEDULE = 1;
    localparam int ALT_CODEBOOK = 2;

    localparam int GEN_RANDOM   = 0;
    localparam int GEN_SCENE    = 1;
    localparam int GEN_CONSTANT = 2;

    typedef struct {
        logic [31:0]  word;
        int           address;
        longint       strobe_edge;
        longint       open_edge;
        int           first_vec;
        int           vec_count;
        int           errors_at_open;
        int           alt_kind;
        logic [31:0]  alt_word;
        int           alt_codebook;
        logic [127:0] alt_old_row;
        logic [127:0] alt_new_row;
        bit           opened;
        bit           dropped;
        int           delivered;
        longint       waited_until;
    } symbol_t;

    typedef struct {
        longint clock_edge;
        int     symbol;
    } strobe_plan_t;

    typedef struct {
        longint start;
        int     first;
        int     count;
    } burst_t;

    typedef struct {
        longint       clock_edge;
        logic [511:0] codeword;
        bit           known;
        bit           has_alt;
        logic [511:0] alt_codeword;
        int           symbol;
    } cw_expect_t;

    typedef struct {
        longint clock_edge;
        int     symbol;
    } open_event_t;

    typedef struct {
        logic [31:0] y0;
        logic [31:0] y1;
        bit          first;
        bit          loose;
        int          symbol;
        int          vec;
    } layer_expect_t;

    typedef struct {
        logic [31:0] y0;
        logic [31:0] y1;
        bit          first;
        real         time0;
        real         time1;
    } layer_seen_t;

    typedef struct {
        int          ticket;
        bit          write;
        logic [15:0] address;
        logic [31:0] data;
        logic [3:0]  strobe_mask;
    } axi_request_t;

    typedef struct {
        logic [31:0] data;
        logic [1:0]  resp;
        bit          responded;
        longint      accept_edge;
        longint      response_edge;
    } axi_result_t;

    typedef struct {
        bit          write;
        logic [15:0] address;
        logic [31:0] data;
        axi_result_t result;
    } access_t;

    // =========================================================================
    // Bench state
    // =========================================================================

    class bcc_bench;

        bcc_model model;

        // Clocks, mirrored from the bench module
        real    core_period;
        real    adc_period;
        real    adc_phase;
        longint cycle;
        longint adc_edge;
        int     seed;

        // Errors
        int     error_count;
        string  first_error;

        logic [31:0] rng_state;

        // Sample vectors and the scene for sweep symbols
        vector_t vectors [$];
        longint  vector_sent [$];
        bit      vector_delivered [int];
        int      scene_users;
        int      user_beam [2];
        real     user_amplitude [2];
        real     user_phase [2][4];
        real     noise_amplitude;
        int      gen_kind;
        int      gen_amplitude;
        vector_t gen_constant;

        // Plan
        symbol_t      symbols [$];
        strobe_plan_t strobe_plan [$];
        burst_t       bursts [$];
        bit           plan_in_burst;
        longint       plan_burst_end;
        longint       plan_next_free;
        longint       plan_rx_free;
        int           plan_unstrobed;
        int           plan_pending_errors;
        logic [31:0]  word_list [$];

        // Expectations
        cw_expect_t    cw_expected [$];
        open_event_t   open_events [$];
        layer_expect_t layer_expected [$];
        layer_seen_t   layer_seen [$];
        int            accepted_strobes;
        int            last_open_symbol;
        longint        search_start_edge;
        longint        search_scan_edge;
        logic [511:0]  last_codeword;
        int            latency_min;
        int            latency_max;
        int            latency_count;
        bit            alt_results [int];
        longint        layer_pairs;

        // Register port, served by the bench module
        axi_request_t  axi_requests [$];
        axi_result_t   axi_results [int];
        int            axi_issued;
        int            axi_done;
        int            axi_outstanding;
        longint        axi_last_accept;
        longint        axi_last_response;
        int            axi_max_wait;
        bit            core_reset_hold;
        bit            cfg_reset_hold;
        bit            forced_strobe;

        // Throughput window, by symbol
        int            rate_symbol_low;
        int            rate_symbol_high;
        int            rate_count;
        real           rate_first [2];
        real           rate_last [2];

        function new(int seed_value, real core_period_value);
            model             = new();
            seed              = seed_value;
            core_period       = core_period_value;
            adc_period        = 2.034505;
            cycle             = 0;
            adc_edge          = 0;
            error_count       = 0;
            first_error       = "";
            rng_state         = mix32(32'(seed) ^ 32'h5EED_0BCC);
            if (rng_state == 0)
                rng_state = 1;
            adc_phase         = real'(rand_range(0, 2000)) / 1000.0;
            scene_users       = 0;
            noise_amplitude   = 0.0;
            gen_kind          = GEN_RANDOM;
            gen_amplitude     = 32767;
            gen_constant      = '0;
            accepted_strobes  = 0;
            last_open_symbol  = -1;
            search_start_edge = 0;
            search_scan_edge  = 0;
            last_codeword     = '0;
            latency_min       = 1000;
            latency_max       = 0;
            latency_count     = 0;
            layer_pairs       = 0;
            rate_symbol_low   = -1;
            rate_symbol_high  = -2;
            rate_count        = 0;
            rx_offset         = 0;
            axi_issued        = 0;
            axi_done          = 0;
            axi_outstanding   = 0;
            axi_last_accept   = 0;
            axi_last_response = 0;
            axi_max_wait      = 0;
            core_reset_hold   = 0;
            cfg_reset_hold    = 0;
            forced_strobe     = 0;
            search_cycles_max = 0;
            search_count      = 0;
            for (int u = 0; u < 2; u++) begin
                user_beam[u]      = 0;
                user_amplitude[u] = 0.0;
                for (int c = 0; c < 4; c++)
                    user_phase[u][c] = 0.0;
            end
            plan_reset();
        endfunction

        // ---------------------------------------------------------------------
        // Messages
        // ---------------------------------------------------------------------

        function void fail(string message);
            if (error_count == 0)
                first_error = $sformatf("t=%0.3f ns cycle %0d: %s", $realtime, cycle, message);
            if (error_count < 20)
                $display("ERROR t=%0.3f ns cycle %0d: %s", $realtime, cycle, message);
            error_count++;
        endfunction

        function void note(string message);
            $display("NOTE  t=%0.3f ns cycle %0d: %s", $realtime, cycle, message);
        endfunction

        // ---------------------------------------------------------------------
        // Time
        // ---------------------------------------------------------------------

        function real core_time(longint clock_edge);
            return real'(clock_edge) * core_period;
        endfunction

        function real adc_time(longint clock_edge);
            return adc_phase + real'(clock_edge) * adc_period;
        endfunction

        // Edges are compared on the simulator's 1 ps grid, because an adc edge
        // less than 1 ps ahead of a core edge can land in the same step, where
        // the core edge does not see it.
        function longint core_edge_after(real t);
            longint clock_edge;
            clock_edge = longint'($floor(t / core_period));
            while (grid_ps(core_time(clock_edge)) <= grid_ps(t))
                clock_edge++;
            return clock_edge;
        endfunction

        function longint grid_ps(real t);
            return longint'($floor(t * 1000.0 + 0.5));
        endfunction

        function longint adc_edge_after(real t);
            return longint'($ceil((t - adc_phase) / adc_period + 1.0e-6));
        endfunction

        // ---------------------------------------------------------------------
        // Random numbers
        // ---------------------------------------------------------------------

        function logic [31:0] rand32();
            rng_state ^= rng_state << 13;
            rng_state ^= rng_state >> 17;
            rng_state ^= rng_state << 5;
            return rng_state;
        endfunction

        function int rand_range(int low, int high);
            return low + int'(rand32() % 32'(high - low + 1));
        endfunction

        static function logic [31:0] mix32(logic [31:0] value);
            value ^= value >> 16;
            value *= 32'h7FEB_352D;
            value ^= value >> 15;
            value *= 32'h846C_A68B;
            value ^= value >> 16;
            return value;
        endfunction

        // ---------------------------------------------------------------------
        // Vectors
        // ---------------------------------------------------------------------

        static function int clamp16(real value);
            int result;
            result = int'(value);
            if (result > 32767)
                result = 32767;
            if (result < -32768)
                result = -32768;
            return result;
        endfunction

        static function real beam_gain(int distance);
            if (distance < 0)
                distance = -distance;
            case (distance)
                0:       return 1.0;
                1:       return 0.5;
                2:       return 0.25;
                default: return 0.0625;
            endcase
        endfunction

        function void set_scene_user(int user, int beam, real amplitude,
                                     real p0, real p1, real p2, real p3);
            user_beam[user]      = beam;
            user_amplitude[user] = amplitude;
            user_phase[user][0]  = p0;
            user_phase[user][1]  = p1;
            user_phase[user][2]  = p2;
            user_phase[user][3]  = p3;
        endfunction

        function int add_random_vectors(int count, int amplitude);
            int first;
            first = vectors.size();
            for (int n = 0; n < count; n++) begin
                vector_t x;
                for (int h = 0; h < 8; h++)
                    x[16*h +: 16] = 16'(rand_range(-amplitude, amplitude));
                vectors.push_back(x);
                vector_sent.push_back(0);
            end
            return first;
        endfunction

        // Each user adds its own phase on every chain, a QPSK symbol and a gain
        // that falls with the distance from its beam
        function int add_scene_vectors(int count, int beam);
            int  first;
            real pi;
            pi    = 3.14159265358979;
            first = vectors.size();
            for (int n = 0; n < count; n++) begin
                real     re [4];
                real     im [4];
                vector_t x;
                for (int c = 0; c < 4; c++) begin
                    re[c] = noise_amplitude * (real'(rand_range(-1000, 1000)) / 1000.0);
                    im[c] = noise_amplitude * (real'(rand_range(-1000, 1000)) / 1000.0);
                end
                for (int u = 0; u < scene_users; u++) begin
                    real amplitude;
                    real symbol_phase;
                    amplitude    = user_amplitude[u] * beam_gain(beam - user_beam[u]);
                    symbol_phase = 0.5 * pi * real'(rand_range(0, 3));
                    for (int c = 0; c < 4; c++) begin
                        re[c] += amplitude * $cos(user_phase[u][c] + symbol_phase);
                        im[c] += amplitude * $sin(user_phase[u][c] + symbol_phase);
                    end
                end
                x = make_vector(clamp16(re[0]), clamp16(im[0]), clamp16(re[1]), clamp16(im[1]),
                                clamp16(re[2]), clamp16(im[2]), clamp16(re[3]), clamp16(im[3]));
                vectors.push_back(x);
                vector_sent.push_back(0);
            end
            return first;
        endfunction

        function int make_vectors(int count, logic [31:0] word);
            if (gen_kind == GEN_CONSTANT) begin
                int first;
                first = vectors.size();
                for (int n = 0; n < count; n++) begin
                    vectors.push_back(gen_constant);
                    vector_sent.push_back(0);
                end
                return first;
            end
            if (gen_kind == GEN_SCENE && word_type(word) == TYPE_SWEEP)
                return add_scene_vectors(count, word_beam(word));
            return add_random_vectors(count, gen_amplitude);
        endfunction

        // ---------------------------------------------------------------------
        // Plan
        // ---------------------------------------------------------------------

        function void plan_reset();
            plan_in_burst       = 0;
            plan_burst_end      = 0;
            plan_next_free      = 0;
            plan_rx_free        = 0;
            plan_unstrobed      = 0;
            plan_pending_errors = 0;
        endfunction

        function void plan_burst(longint start, int first, int count);
            burst_t b;
            for (int n = 0; n < count; n++)
                vector_sent[first + n] = -(start + n);
            b.start = start;
            b.first = first;
            b.count = count;
            bursts.push_back(b);
            plan_rx_free = start + count;
        endfunction

        function void add_word(int kind, int beam = 0, int length = 0, bit search = 0,
                               bit clear = 0);
            word_list.push_back(sched_word(kind, search, clear, beam, length));
        endfunction

        // Plans the next accepted strobe and its samples from the schedule word
        // it will read. A counted symbol with samples continues the running
        // burst, with its delayed strobe offset cycles after its first vector
        // is written. Offsets of 0 to 5 stay inside the window that software
        // must meet. A burst starts with its delayed strobe ahead of its first
        // vector. fill is the number of vectors sent of a counted symbol,
        // vectors_in the number sent in the middle of an uncounted one, gap the
        // length of an uncounted symbol, and late the delay of a strobe after
        // a counted symbol. A full counted symbol can hold back its last held
        // vectors for pause adc edges.
        function int plan_symbol(int fill = -1, int vectors_in = 0, int gap = 600,
                                 int late = 0, bit replace = 0, int offset = 3,
                                 int held = 0, int pause = 0);
            symbol_t     s;
            logic [31:0] word;
            int          length;
            int          delay;
            longint      strobe_edge;
            longint      start;

            s      = next_symbol();
            word   = s.word;
            length = word_length(word);
            delay  = int'(model.sample_delay);
            if (fill < 0)
                fill = length;
            s.errors_at_open    = plan_pending_errors;
            plan_pending_errors = 0;

            if (plan_in_burst && late == 0) begin
                strobe_edge = core_edge_after(adc_time(plan_burst_end)) + offset - delay - 4;
            end else begin
                strobe_edge = plan_next_free;
                if (strobe_edge < cycle + 30)
                    strobe_edge = cycle + 30;
                if (plan_in_burst) begin
                    // A late strobe lets the counted symbol before it time out
                    strobe_edge = core_edge_after(adc_time(plan_burst_end)) + 3 - delay - 4 + late;
                    if (late > 12)
                        s.errors_at_open++;
                end
            end
            check_strobe_edge(strobe_edge, replace);

            if (length > 0 && fill > 0) begin
                if (plan_in_burst && late == 0)
                    start = plan_burst_end;
                else
                    start = adc_edge_after(core_time(strobe_edge + delay + 4 + 10));
                if (start < plan_rx_free || start <= adc_edge + 1)
                    fail("bench: burst overlaps the previous one or is in the past");
                s.first_vec = make_vectors(fill, word);
                s.vec_count = fill;
                if (pause > 0 && (fill != length || held < 1 || held >= fill))
                    fail("bench: only a full symbol holds back its last vectors");
                if (pause > 0) begin
                    plan_burst(start, s.first_vec, fill - held);
                    plan_burst(start + fill - held + pause, s.first_vec + fill - held, held);
                end else begin
                    plan_burst(start, s.first_vec, fill);
                end
                if (fill == length) begin
                    plan_in_burst  = 1;
                    plan_burst_end = start + length + pause;
                end else begin
                    plan_in_burst  = 0;
                    plan_next_free = core_edge_after(adc_time(start + fill)) + 30 - delay;
                    if (length - fill > 4)
                        plan_pending_errors = 1;
                    else
                        fail("bench: a short fill must leave more than four vectors");
                end
                if (plan_next_free < strobe_edge + 6)
                    plan_next_free = strobe_edge + 6;
            end else begin
                plan_in_burst  = 0;
                plan_next_free = strobe_edge + gap;
                if (vectors_in > 0) begin
                    longint done;
                    start = adc_edge_after(core_time(strobe_edge + delay + 4 + 20));
                    s.first_vec = make_vectors(vectors_in, word);
                    s.vec_count = vectors_in;
                    plan_burst(start, s.first_vec, vectors_in);
                    done = core_edge_after(adc_time(start + vectors_in)) + 20 - delay;
                    if (done > plan_next_free)
                        plan_next_free = done;
                end
                if (length > 4)
                    plan_pending_errors = 1;
            end

            return push_symbol(s, strobe_edge);
        endfunction

        // Plans the next accepted strobe at the given edge with no vectors of
        // its own. The running burst goes on to the symbol after it.
        function int plan_bare_strobe(longint strobe_edge);
            symbol_t s;
            s = next_symbol();
            check_strobe_edge(strobe_edge, 0);
            if (plan_next_free < strobe_edge + 6)
                plan_next_free = strobe_edge + 6;
            return push_symbol(s, strobe_edge);
        endfunction

        // Symbol of the next unplanned strobe, with nothing sent yet
        function symbol_t next_symbol();
            symbol_t s;
            s.word           = model.peek_word(plan_unstrobed);
            s.address        = model.peek_address(plan_unstrobed);
            s.first_vec      = vectors.size();
            s.vec_count      = 0;
            s.errors_at_open = 0;
            s.alt_kind       = ALT_NONE;
            s.alt_word       = '0;
            s.alt_codebook   = 0;
            s.alt_old_row    = '0;
            s.alt_new_row    = '0;
            s.opened         = 0;
            s.dropped        = 0;
            s.delivered      = 0;
            s.waited_until   = 0;
            return s;
        endfunction

        function void check_strobe_edge(longint strobe_edge, bit replace);
            if (strobe_edge <= cycle + 1)
                fail($sformatf("bench: strobe planned for edge %0d, now %0d", strobe_edge, cycle));
            if (strobe_plan.size() > 0 && strobe_edge < strobe_plan[$].clock_edge + 6)
                fail($sformatf("bench: strobe plan too dense at edge %0d", strobe_edge));
            if (!replace && symbols.size() > 0 && !symbols[$].opened &&
                symbols[$].open_edge >= strobe_edge)
                fail($sformatf("bench: strobe at edge %0d would replace a waiting delayed strobe",
                               strobe_edge));
        endfunction

        function int push_symbol(symbol_t s, longint strobe_edge);
            strobe_plan_t p;
            int           id;
            s.strobe_edge = strobe_edge;
            s.open_edge   = strobe_edge + longint'(model.sample_delay) + 4;
            id = symbols.size();
            symbols.push_back(s);
            p.clock_edge = strobe_edge;
            p.symbol     = id;
            strobe_plan.push_back(p);
            plan_unstrobed++;
            return id;
        endfunction

        // A strobe that the block must ignore
        function void plan_extra_strobe(longint clock_edge);
            strobe_plan_t p;
            int           position;
            p.clock_edge = clock_edge;
            p.symbol     = -1;
            position     = strobe_plan.size();
            while (position > 0 && strobe_plan[position-1].clock_edge > clock_edge)
                position--;
            strobe_plan.insert(position, p);
        endfunction

        // The open symbol and every waiting delayed strobe are gone after a
        // core reset, and the samples still expected may be lost
        function void flush_sample_side();
            for (int n = 0; n < layer_expected.size(); n++)
                layer_expected[n].loose = 1;
            open_events.delete();
            cw_expected.delete();
            strobe_plan.delete();
            last_open_symbol = -1;
            last_codeword    = '0;
            plan_reset();
            model.discards_known = 0;
        endfunction

        // ---------------------------------------------------------------------
        // Strobes
        // ---------------------------------------------------------------------

        // Strobe for the edge after this one, left in strobe_drive
        bit strobe_drive;

        function void strobe_step(bit forced);
            strobe_plan_t   p;
            strobe_result_t r;
            bit             drive;
            drive = forced;
            if (strobe_plan.size() > 0 && strobe_plan[0].clock_edge <= cycle) begin
                fail($sformatf("bench: strobe planned for edge %0d is in the past",
                               strobe_plan[0].clock_edge));
                void'(strobe_plan.pop_front());
            end
            if (strobe_plan.size() > 0 && strobe_plan[0].clock_edge == cycle + 1) begin
                p     = strobe_plan.pop_front();
                r     = model.strobe(cycle + 1);
                drive = 1;
                if (p.symbol >= 0 && !r.accepted)
                    fail("bench: a planned strobe is not accepted by the model");
                if (p.symbol < 0 && r.accepted)
                    fail("bench: an extra strobe is accepted by the model");
                if (r.accepted)
                    take_strobe(p.symbol, r);
            end else if (forced) begin
                r = model.strobe(cycle + 1);
                if (r.accepted)
                    fail("bench: a forced strobe is accepted by the model");
            end
            strobe_drive = drive;
        endfunction

        function void take_strobe(int id, strobe_result_t r);
            cw_expect_t  e;
            open_event_t o;
            accepted_strobes++;
            plan_unstrobed--;
            if (word_type(symbols[id].word) != word_type(r.word) ||
                word_length(symbols[id].word) != word_length(r.word))
                fail($sformatf("bench: symbol %0d planned for word %h, the strobe reads %h",
                               id, symbols[id].word, r.word));
            e.clock_edge   = cycle + 1;
            e.codeword     = r.codeword;
            e.known        = r.codeword_known;
            e.has_alt      = (symbols[id].alt_kind != ALT_NONE);
            e.alt_codeword = '0;
            e.symbol       = id;
            if (symbols[id].alt_kind == ALT_SCHEDULE) begin
                // Old and new word, whichever the model holds now
                bit known;
                e.codeword     = model.codeword_of(symbols[id].word, known);
                e.alt_codeword = model.codeword_of(symbols[id].alt_word, known);
                r.word         = symbols[id].word;
            end else if (symbols[id].alt_kind == ALT_CODEBOOK) begin
                e.codeword     = r.codeword;
                e.alt_codeword = r.codeword;
                e.codeword[128*symbols[id].alt_codebook +: 128]     = symbols[id].alt_old_row;
                e.alt_codeword[128*symbols[id].alt_codebook +: 128] = symbols[id].alt_new_row;
            end
            symbols[id].word = r.word;
            cw_expected.push_back(e);

            // One delayed strobe waits at a time
            if (open_events.size() > 0) begin
                void'(open_events.pop_front());
                model.boundary_errors++;
            end
            o.clock_edge = cycle + 1 + longint'(model.sample_delay) + 4;
            o.symbol     = id;
            symbols[id].open_edge = o.clock_edge;
            open_events.push_back(o);
            if (r.search_started)
                search_start_edge = cycle + 1;
        endfunction

        // ---------------------------------------------------------------------
        // Sample side
        // ---------------------------------------------------------------------

        function void open_step();
            while (open_events.size() > 0 && open_events[0].clock_edge <= cycle) begin
                open_event_t o;
                o = open_events.pop_front();
                if (symbol_waits(o.clock_edge))
                    drop_symbol(o.symbol, o.clock_edge);
                else
                    open_symbol(o.symbol, o.clock_edge);
            end
        endfunction

        // The symbol opened last still waits for the last vector of the one
        // before it, up to the cycle of that vector's pop
        function bit symbol_waits(longint clock_edge);
            return last_open_symbol >= 0 && symbols[last_open_symbol].waited_until >= clock_edge;
        endfunction

        function void drop_symbol(int id, longint clock_edge);
            bit scan;
            scan = (model.search_state == SEARCH_WAITING);
            model.drop_delayed_strobe(scan);
            if (scan)
                search_scan_edge = clock_edge;
            symbols[id].dropped = 1;
        endfunction

        // A sweep that closes while the model's search runs is a plan error.
        // The block may or may not take such a sweep into the search, and the
        // model leaves it out.
        function void close_symbol(int id, longint clock_edge);
            if (word_type(symbols[id].word) != TYPE_SWEEP)
                return;
            if (model.search_state == SEARCH_RUNNING)
                fail($sformatf("bench: sweep symbol %0d closes while a search runs", id));
            model.close_sweep(word_beam(symbols[id].word), symbol_sums(id), symbols[id].waited_until > 0,
                              clock_edge - symbols[id].waited_until);
        endfunction

        // Edge after which the read side pops a vector that finds the FIFO
        // empty and its consumer ready. The write pointer passes two
        // synchronizer flops first.
        function longint pop_edge(int vec);
            longint sent;
            sent = (vector_sent[vec] < 0) ? -vector_sent[vec] : vector_sent[vec];
            return core_edge_after(adc_time(sent)) + 1;
        endfunction

        function entry_t symbol_sums(int id);
            entry_t sums;
            sums = '0;
            for (int n = 0; n < symbols[id].vec_count; n++)
                sums = accumulate(sums, vectors[symbols[id].first_vec + n]);
            return sums;
        endfunction

        function void open_symbol(int id, longint clock_edge);
            bit scan;
            if (last_open_symbol >= 0)
                close_symbol(last_open_symbol, clock_edge);
            model.boundary_errors += symbols[id].errors_at_open;
            scan = (model.search_state == SEARCH_WAITING);
            model.open_symbol(scan);
            if (scan)
                search_scan_edge = clock_edge;
            case (word_type(symbols[id].word))
                TYPE_DATA: begin
                    for (int n = 0; n < symbols[id].vec_count; n++) begin
                        layer_expect_t e;
                        vector_t       x;
                        x        = vectors[symbols[id].first_vec + n];
                        e.y0     = combine(model.active, 0, x);
                        e.y1     = combine(model.active, 1, x);
                        e.first  = (n == 0);
                        e.loose  = 0;
                        e.symbol = id;
                        e.vec    = symbols[id].first_vec + n;
                        layer_expected.push_back(e);
                    end
                end
                TYPE_DOWNLINK, TYPE_GUARD:
                    model.fifo_discards += symbols[id].vec_count;
                default: ;
            endcase
            symbols[id].opened = 1;
            last_open_symbol   = id;
        endfunction

        // Vector for the adc edge after this one, or -1
        int rx_offset;

        function int rx_step();
            longint next_edge;
            next_edge = adc_edge + 1;
            if (bursts.size() > 0 && rx_offset == 0 && bursts[0].start < next_edge) begin
                fail($sformatf("bench: burst planned for adc edge %0d is in the past", bursts[0].start));
                void'(bursts.pop_front());
            end
            if (bursts.size() > 0 && bursts[0].start + rx_offset == next_edge) begin
                int n;
                n = bursts[0].first + rx_offset;
                vector_sent[n] = next_edge;
                rx_offset++;
                if (rx_offset == bursts[0].count) begin
                    void'(bursts.pop_front());
                    rx_offset = 0;
                end
                return n;
            end
            return -1;
        endfunction

        // ---------------------------------------------------------------------
        // Codewords
        // ---------------------------------------------------------------------

        function void check_codeword(logic valid, logic [511:0] data);
            if (valid === 1'b1) begin
                if (cw_expected.size() == 0) begin
                    fail("cw_valid with no accepted strobe waiting");
                end else begin
                    cw_expect_t e;
                    int         latency;
                    e = cw_expected.pop_front();
                    latency = int'(cycle - e.clock_edge);
                    latency_count++;
                    if (latency < latency_min)
                        latency_min = latency;
                    if (latency > latency_max)
                        latency_max = latency;
                    if (latency != STROBE_LATENCY)
                        fail($sformatf("strobe at edge %0d: cw_valid after edge %0d, latency %0d",
                                       e.clock_edge, cycle, latency));
                    if (e.has_alt) begin
                        if (data === e.codeword) begin
                            alt_results[e.symbol] = 0;
                        end else if (data === e.alt_codeword) begin
                            alt_results[e.symbol] = 1;
                            if (symbols[e.symbol].alt_kind == ALT_SCHEDULE)
                                symbols[e.symbol].word = symbols[e.symbol].alt_word;
                        end else begin
                            fail($sformatf("strobe at edge %0d: codeword is neither the old nor the new table content",
                                           e.clock_edge));
                        end
                    end else if (!e.known) begin
                        fail($sformatf("bench: strobe at edge %0d uses a codebook row never written",
                                       e.clock_edge));
                    end else if (data !== e.codeword) begin
                        for (int s = 0; s < 4; s++)
                            if (data[128*s +: 128] !== e.codeword[128*s +: 128])
                                fail($sformatf("strobe at edge %0d: cw_data subarray %0d expected %h seen %h",
                                               e.clock_edge, s, e.codeword[128*s +: 128],
                                               data[128*s +: 128]));
                    end
                end
                last_codeword = data;
            end else begin
                if (valid !== 1'b0)
                    fail("cw_valid is not 0 or 1");
                if (data !== last_codeword)
                    fail("cw_data changed without cw_valid");
                if (cw_expected.size() > 0 &&
                    cycle > cw_expected[0].clock_edge + STROBE_LATENCY + 2) begin
                    fail($sformatf("no codeword for the strobe at edge %0d", cw_expected[0].clock_edge));
                    void'(cw_expected.pop_front());
                end
            end
        endfunction

        // ---------------------------------------------------------------------
        // Layer samples
        // ---------------------------------------------------------------------

        function void compare_layers();
            while (layer_seen.size() > 0 && layer_expected.size() > 0) begin
                layer_seen_t   s;
                layer_expect_t e;
                s = layer_seen[0];
                e = layer_expected[0];
                if (e.loose && (s.y0 !== e.y0 || s.y1 !== e.y1)) begin
                    void'(layer_expected.pop_front());
                    continue;
                end
                void'(layer_seen.pop_front());
                void'(layer_expected.pop_front());
                if (s.y0 !== e.y0 || s.y1 !== e.y1 || (!e.loose && s.first !== e.first))
                    fail($sformatf("symbol %0d vector %0d: layers expected %h %h first %0d, seen %h %h first %0d%s",
                                   e.symbol, e.vec - symbols[e.symbol].first_vec, e.y0, e.y1, e.first,
                                   s.y0, s.y1, s.first, locate_layers(s, e)));
                if (vector_sent[e.vec] <= 0)
                    fail("bench: a layer sample matches a vector not yet sent");
                symbols[e.symbol].delivered++;
                vector_delivered[e.vec] = 1;
                if (e.symbol >= rate_symbol_low && e.symbol <= rate_symbol_high) begin
                    if (rate_count == 0) begin
                        rate_first[0] = s.time0;
                        rate_first[1] = s.time1;
                    end
                    rate_last[0] = s.time0;
                    rate_last[1] = s.time1;
                    rate_count++;
                end
            end
            if (layer_seen.size() > 0 && layer_expected.size() == 0) begin
                fail($sformatf("layer samples %h %h with none expected", layer_seen[0].y0, layer_seen[0].y1));
                void'(layer_seen.pop_front());
            end
        endfunction

        // Names the sent vector near the expected one that gives the samples seen
        function string locate_layers(layer_seen_t s, layer_expect_t e);
            for (int v = e.vec - 300; v <= e.vec + 300; v++) begin
                if (v < 0 || v >= vectors.size())
                    continue;
                if (combine(model.active, 0, vectors[v]) === s.y0 &&
                    combine(model.active, 1, vectors[v]) === s.y1)
                    return $sformatf(" (vector %0d from the one expected)", v - e.vec);
            end
            return "";
        endfunction

        // ---------------------------------------------------------------------
        // Register checks
        // ---------------------------------------------------------------------

        function void check_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe_mask,
                                  logic [1:0] resp, bit responded);
            logic [1:0] expected;
            if (!responded) begin
                fail($sformatf("AXI write to %h got no response", address));
                return;
            end
            expected = model.write(address, data, strobe_mask);
            if (resp !== expected)
                fail($sformatf("AXI write to %h data %h strobe %b: response %b expected %b",
                               address, data, strobe_mask, resp, expected));
        endfunction

        function void check_read(logic [15:0] address, logic [31:0] data, logic [1:0] resp,
                                 bit responded);
            read_result_t expected;
            if (!responded) begin
                fail($sformatf("AXI read of %h got no response", address));
                return;
            end
            expected = model.read(address);
            if (resp !== expected.resp)
                fail($sformatf("AXI read of %h: response %b expected %b", address, resp, expected.resp));
            else if ((data & expected.mask) !== (expected.data & expected.mask))
                fail($sformatf("AXI read of %h: data %h expected %h (mask %h)",
                               address, data, expected.data, expected.mask));
        endfunction

        // ---------------------------------------------------------------------
        // Search
        // ---------------------------------------------------------------------

        int search_cycles_max;
        int search_count;

        // The status read that saw busy was accepted before the winner was
        // ready, and the one that saw it done was answered after
        function void check_search_cycles(logic [31:0] cycles, longint busy_accept,
                                          longint done_response);
            search_count++;
            if (int'(cycles[15:0]) > search_cycles_max)
                search_cycles_max = int'(cycles[15:0]);
            if (cycles[31:16] !== 16'b0)
                fail("SEARCH_CYCLES upper bits not 0");
            if (longint'(cycles[15:0]) < busy_accept - search_start_edge - 2 ||
                longint'(cycles[15:0]) > done_response - search_start_edge + 2)
                fail($sformatf("SEARCH_CYCLES %0d outside the %0d to %0d cycles seen from the start strobe",
                               cycles[15:0], busy_accept - search_start_edge,
                               done_response - search_start_edge));
            if (int'(cycles[15:0]) > SEARCH_LIMIT)
                fail($sformatf("search took %0d cycles", cycles[15:0]));
            model.search_cycles       = int'(cycles[15:0]);
            model.search_cycles_known = 1;
            note($sformatf("search %0d: a=%0d b=%0d found=%0d score=%0d, %0d cycles", search_count,
                           model.result.beam_a, model.result.beam_b, model.result.found,
                           model.result.score, cycles[15:0]));
        endfunction

        // ---------------------------------------------------------------------
        // Table content
        // ---------------------------------------------------------------------

        function logic [127:0] row_value(int codebook, int row, int version = 0);
            logic [127:0] value;
            for (int k = 0; k < 4; k++)
                value[32*k +: 32] = mix32(32'(codebook * 65536 + row * 16 + k + version * 4096 +
                                              seed * 7919));
            return value;
        endfunction

        function weights_t random_weights(int magnitude);
            weights_t w;
            for (int n = 0; n < 8; n++)
                w[n] = {16'(rand_range(-magnitude, magnitude)), 16'(rand_range(-magnitude, magnitude))};
            return w;
        endfunction

    endclass

endpackage
