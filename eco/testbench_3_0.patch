The corrected plan of the testbench (Design Review, rows 38, 40 and 41). It is
part of tb/ from commit 048d67d on, so make no longer applies it; it stays
here as the record of that change. Its md5 before this header was
adee4e440a3ede0b6ceff72c98e7669c.

diff -ruN a/tb/bcc_bench_pkg.sv b/tb/bcc_bench_pkg.sv
--- a/tb/bcc_bench_pkg.sv
+++ b/tb/bcc_bench_pkg.sv
@@ -264,8 +264,19 @@
             return adc_phase + real'(clock_edge) * adc_period;
         endfunction
 
+        // Edges are compared on the simulator's 1 ps grid, because an adc edge
+        // less than 1 ps ahead of a core edge can land in the same step, where
+        // the core edge does not see it.
         function longint core_edge_after(real t);
-            return longint'($ceil(t / core_period + 1.0e-6));
+            longint clock_edge;
+            clock_edge = longint'($floor(t / core_period));
+            while (grid_ps(core_time(clock_edge)) <= grid_ps(t))
+                clock_edge++;
+            return clock_edge;
+        endfunction
+
+        function longint grid_ps(real t);
+            return longint'($floor(t * 1000.0 + 0.5));
         endfunction
 
         function longint adc_edge_after(real t);
diff -ruN a/tb/bcc_bench_tests.sv b/tb/bcc_bench_tests.sv
--- a/tb/bcc_bench_tests.sv
+++ b/tb/bcc_bench_tests.sv
@@ -154,9 +154,14 @@
             cfg_reset_hold = 0;
         endtask
 
+        // The samples of vectors sent near the reset may be lost. They are
+        // marked loose at the release, because the caller may still be busy
+        // with register accesses when the first later sample comes out.
         task pulse_adc_reset(int low_cycles, int phase_ps);
             longint target;
-            target = adc_edge + 1;
+            longint fall_adc;
+            fall_adc = adc_edge;
+            target   = adc_edge + 1;
             wait (adc_edge >= target);
             #(real'(phase_ps) / 1000.0);
             pins.rst_adc_n = 0;
@@ -165,6 +170,16 @@
             wait (adc_edge >= target);
             #(real'(phase_ps) / 1000.0);
             pins.rst_adc_n = 1;
+
+            // Loose samples
+            foreach (layer_expected[n]) begin
+                longint planned;
+                planned = vector_sent[layer_expected[n].vec];
+                if (planned < 0)
+                    planned = -planned;
+                if (planned >= fall_adc - 12 && planned <= adc_edge + 40)
+                    layer_expected[n].loose = 1;
+            end
         endtask
 
         // =====================================================================
@@ -669,12 +684,19 @@
             add_word(TYPE_DOWNLINK, 0, 0, 1);
             load_words();
             for (int n = 0; n < 2; n++) begin
-                int data;
-                int sweep;
-                data  = plan_symbol();
-                sweep = plan_symbol(.offset(-6), .gap(6 + n));
+                int     data;
+                int     sweep;
+                longint last_pop;
+                data     = plan_symbol();
+                last_pop = pop_edge(symbols[data].first_vec + symbols[data].vec_count - 1);
+
+                // The sweep opens five edges before the last pop. It is placed
+                // from that pop, because the next adc edge can lie two or three
+                // core edges after the last vector's own.
+                sweep = plan_symbol(.offset(int'(last_pop - 5 - core_edge_after(adc_time(plan_burst_end)))),
+                                    .gap(6 + n));
                 void'(plan_symbol(.gap(400 - 100 * n)));
-                symbols[sweep].waited_until = pop_edge(symbols[data].first_vec + symbols[data].vec_count - 1);
+                symbols[sweep].waited_until = last_pop;
                 if (symbols[sweep].open_edge >= symbols[sweep].waited_until ||
                     symbols[sweep + 1].open_edge != symbols[sweep].waited_until + 1 + n)
                     fail($sformatf("bench: sweep symbol %0d does not wait, or is closed %0d cycles after it",
diff -ruN a/tb/unit/bcc_counter_tb.sv b/tb/unit/bcc_counter_tb.sv
--- a/tb/unit/bcc_counter_tb.sv
+++ b/tb/unit/bcc_counter_tb.sv
@@ -16,14 +16,37 @@
     logic reset_core = 1'b1;
     logic reset_adc  = 1'b1;
 
-    // 1062 MHz and 491 MHz. The rising edges are an odd number of
-    // picoseconds apart, so that no adc_clk edge meets a core_clk edge.
-    always #0.471 core_clk = ~core_clk;
+    localparam real CORE_PERIOD_NS = 0.942;
+    localparam real ADC_PERIOD_NS  = 2.036;
+
+    real core_period = CORE_PERIOD_NS;
+
+    // The core half period is the odd number of picoseconds nearest to half
+    // of +period_ns. Every adc_clk edge falls on an even picosecond (0.314 ns
+    // plus multiples of 1.018 ns), so no adc_clk edge meets a core_clk
+    // rising edge.
+    initial begin : core_clock
+        real    period_ns;
+        longint half_ps;
+        if (!$value$plusargs("period_ns=%f", period_ns))
+            period_ns = CORE_PERIOD_NS;
+        half_ps     = 2 * longint'((period_ns * 500.0 - 1.0) / 2.0) + 1;
+        core_period = real'(2 * half_ps) / 1000.0;
+        $display("NOTE  core period %0.3f ns for %0.6f ns, adc period %0.3f ns", core_period, period_ns,
+                 ADC_PERIOD_NS);
+
+        // The sample FIFO steps its drop count at most once in two core cycles
+        if (half_ps < 1 || 2.0 * core_period > ADC_PERIOD_NS)
+            $fatal(1, "UNIT BENCH FAIL core period %0.3f ns is not within half the adc period", core_period);
+
+        forever
+            #(real'(half_ps) / 1000.0) core_clk = ~core_clk;
+    end
 
     initial begin : adc_clock
         #0.314;
         forever
-            #1.018 adc_clk = ~adc_clk;
+            #(ADC_PERIOD_NS / 2.0) adc_clk = ~adc_clk;
     end
 
     initial begin : resets
@@ -93,7 +116,8 @@
         total = symbol_errors + sequencer_errors + search_errors + fifo_errors;
         if (total != 0)
             $fatal(1, "UNIT BENCH FAIL %0d errors", total);
-        $display("UNIT BENCH PASS 5 counters cleared at 0xFFFF and wrapped, %0.1f us", $realtime / 1000.0);
+        $display("UNIT BENCH PASS 5 counters cleared at 0xFFFF and wrapped, core period %0.3f ns, %0.1f us",
+                 core_period, $realtime / 1000.0);
         $finish;
     end
 
