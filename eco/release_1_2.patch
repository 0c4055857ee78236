Release 1.2 of bcc: SER_STATUS_STICKY written one to clear and ID 0x0BCC0003
(Interface Specification, sections 7.5 and 10), on the RTL, reference model
and testbench of release 1.1. make applies it to a copy of release 1.1's
sources in build/metal/source (make metal-source).

--- a/rtl/bcc.sv
+++ b/rtl/bcc.sv
@@ -296,6 +296,7 @@
     logic [15:0]  ser_status_last;
     logic [15:0]  ser_status_sticky;
     logic         ser_sticky_clear;
+    logic [15:0]  ser_sticky_mask;
     logic [8:0]   sched_len;
     logic         sym_count_load;
     logic [7:0]   sym_count_value;
@@ -327,6 +328,7 @@
         .ser_status_last       (ser_status_last),
         .ser_status_sticky     (ser_status_sticky),
         .ser_sticky_clear      (ser_sticky_clear),
+        .ser_sticky_mask       (ser_sticky_mask),
         .sched_len             (sched_len),
         .sym_count_load        (sym_count_load),
         .sym_count_value       (sym_count_value),
@@ -365,6 +367,10 @@
     logic        access_error;
     logic [31:0] access_read_data;
 
+    // The slave holds the write data from acceptance until the access is
+    // done, so the sticky clear reads its mask from there
+    assign ser_sticky_mask = access_write_data[15:0];
+
     bcc_table_access u_table_access (
         .core_clk          (core_clk),
         .clk_table         (clk_table),
--- a/rtl/bcc_sequencer.sv
+++ b/rtl/bcc_sequencer.sv
@@ -16,6 +16,7 @@
     output logic [15:0]  ser_status_last,
     output logic [15:0]  ser_status_sticky,
     input  logic         ser_sticky_clear,
+    input  logic [15:0]  ser_sticky_mask,
     input  logic [8:0]   sched_len,
     input  logic         sym_count_load,
     input  logic [7:0]   sym_count_value,
@@ -287,7 +288,7 @@
         if (reset_core) begin
             ser_status_sticky <= '0;
         end else begin
-            ser_status_sticky <= (ser_sticky_clear ? 16'd0 : ser_status_sticky) | ser_status_sample;
+            ser_status_sticky <= (ser_status_sticky & ~(ser_sticky_clear ? ser_sticky_mask : 16'd0)) | ser_status_sample;
         end
     end
 
--- a/rtl/bcc_table_access.sv
+++ b/rtl/bcc_table_access.sv
@@ -69,7 +69,7 @@
     input  logic [31:0]  bank_data
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h0BCC_0002;
+    localparam logic [31:0] ID_VALUE = 32'h0BCC_0003;
 
     // Register indices (address bits 7:2)
     localparam int REG_ID              = 0;
--- a/model/bcc_model.sv
+++ b/model/bcc_model.sv
@@ -13,8 +13,9 @@
     typedef logic [7:0][31:0]  weights_t;
     typedef logic [3:0][7:0]   beams_t;
 
-    // Release 1.1 added COUNTER_CLEAR
-    localparam logic [31:0] ID_VALUE = 32'h0BCC_0002;
+    // Release 1.1 added COUNTER_CLEAR, and release 1.2 made
+    // SER_STATUS_STICKY write one to clear
+    localparam logic [31:0] ID_VALUE = 32'h0BCC_0003;
 
     localparam logic [15:0] ADDR_ID             = 16'h0000;
     localparam logic [15:0] ADDR_SCHED_LEN      = 16'h0004;
@@ -810,7 +811,7 @@
                     end
                 end
                 ADDR_WEIGHT_COMMIT: pending = staged;
-                ADDR_SER_STICKY:    ser_sticky = ser_last;
+                ADDR_SER_STICKY:    ser_sticky = (ser_sticky & ~data[15:0]) | ser_last;
                 ADDR_COUNTER_CLEAR: clear_counters(data[4:0]);
                 default: begin
                     if (a >= ADDR_WEIGHT_STAGE && a < ADDR_WEIGHT_STAGE + 16'h20) begin
--- a/tb/bcc_bench_pkg.sv
+++ b/tb/bcc_bench_pkg.sv
@@ -85,6 +85,7 @@
         logic [15:0] address;
         logic [31:0] data;
         logic [3:0]  strobe_mask;
+        int          ready_delay;
     } axi_request_t;
 
     typedef struct {
--- a/tb/bcc_bench_tests.sv
+++ b/tb/bcc_bench_tests.sv
@@ -34,6 +34,16 @@
             #(0.5 * core_period);
         endtask
 
+        // A quarter cycle after the falling core edge that follows a cfg_clk
+        // rising edge. An access issued here is taken by the bench module at
+        // the next falling edge, never in a race with the current one.
+        task align_to_cfg();
+            do
+                wait_falling();
+            while (cycle % 2 == 0);
+            #(0.25 * core_period);
+        endtask
+
         task wait_adc_falling();
             longint target;
             target = adc_edge + 1;
@@ -55,14 +65,17 @@
         // AXI4-Lite accesses, served in order by the bench module
         // =====================================================================
 
+        // A ready_delay of -1 lets the bench module draw one
         task axi_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
-                          input logic [3:0] strobe_mask, output axi_result_t result);
+                          input logic [3:0] strobe_mask, output axi_result_t result,
+                          input int ready_delay = -1);
             axi_request_t request;
             request.ticket      = axi_issued;
             request.write       = write;
             request.address     = address;
             request.data        = data;
             request.strobe_mask = strobe_mask;
+            request.ready_delay = ready_delay;
             axi_issued++;
             axi_requests.push_back(request);
             wait (axi_done > request.ticket);
@@ -120,6 +133,32 @@
             model.ser_sticky = model.ser_sticky | value;
         endtask
 
+        // ser_status raised by the given bits at one core edge only. The
+        // model's sticky copy is left to the caller.
+        task pulse_ser_status(longint clock_edge, logic [15:0] bits);
+            real delay;
+            delay = core_time(clock_edge) - 0.5 * core_period - $realtime;
+            if (delay < -0.01) begin
+                fail($sformatf("bench: ser_status pulse for edge %0d comes too late", clock_edge));
+                return;
+            end
+            if (delay > 0.0)
+                #(delay);
+            pins.ser_status = model.ser_last | bits;
+            #(core_period);
+            pins.ser_status = model.ser_last;
+        endtask
+
+        // A bit of SER_STATUS_STICKY after a one-edge pulse and a write that
+        // has it as 1 or 0, or -1 where either value is allowed
+        function int pulse_outcome(longint pulse_edge, axi_result_t result, bit written);
+            if (!written || pulse_edge >= result.valid_edge - 1)
+                return 1;
+            if (pulse_edge <= result.accept_edge - 1)
+                return 0;
+            return -1;
+        endfunction
+
         // rst_core_n low for the given cycles, falling and rising phase_ps
         // after a core rising edge
         task pulse_core_reset(int low_cycles, int phase_ps);
@@ -491,6 +530,39 @@
             axi_check(ADDR_SER_STICKY);
             axi_write(ADDR_SER_STICKY, 32'h1);
             axi_check(ADDR_SER_STICKY);
+
+            // Held bits stay set through a clear
+            set_ser_status(16'h8001);
+            axi_write(ADDR_SER_STICKY, 32'h0000_8001);
+            axi_check(ADDR_SER_STICKY);
+            axi_write(ADDR_SER_STICKY, 32'h0000_FFFF);
+            axi_check(ADDR_SER_STICKY);
+            set_ser_status(16'h0000);
+            axi_check(ADDR_SER_STICKY);
+
+            // Bits 31:16 and partial strobes clear nothing
+            set_ser_status(16'hFFFF);
+            set_ser_status(16'h0000);
+            axi_write(ADDR_SER_STICKY, 32'hFFFF_0000);
+            axi_write(ADDR_SER_STICKY, 32'hFFFF_FFFF, 4'b0111);
+            axi_write(ADDR_SER_STICKY, 32'hFFFF_FFFF, 4'b1110);
+            axi_write(ADDR_SER_STICKY, 32'hFFFF_FFFF, 4'b0011);
+            axi_write(ADDR_SER_STICKY, 32'hFFFF_FFFF, 4'b0000);
+            axi_check(ADDR_SER_STICKY);
+
+            // Each bit alone, then mixed masks
+            for (int bit_index = 15; bit_index >= 0; bit_index--) begin
+                axi_write(ADDR_SER_STICKY, (32'h1 << bit_index) | ((bit_index % 4 == 1) ? 32'h5A5A_0000 : 32'h0));
+                axi_check(ADDR_SER_STICKY);
+            end
+            set_ser_status(16'h6F96);
+            set_ser_status(16'h0000);
+            axi_write(ADDR_SER_STICKY, 32'h0000_3C0A);
+            axi_check(ADDR_SER_STICKY);
+            axi_write(ADDR_SER_STICKY, 32'hC3F5_0081);
+            axi_check(ADDR_SER_STICKY);
+            axi_write(ADDR_SER_STICKY, 32'hFFFF_FFFF);
+            axi_check(ADDR_SER_STICKY);
             set_ser_status(16'h8001);
 
             wait_plan_done();
@@ -1391,9 +1463,109 @@
             check_counters();
             axi_write(ADDR_COUNTER_CLEAR, 32'h1F);
             check_counters();
+
+            // Serializer status pulses around sticky clears
+            pulses_around_sticky_clears();
+            sticky_clears_back_to_back();
             check_registers();
         endtask
 
+        // A one-edge ser_status pulse on two bits swept across a
+        // SER_STATUS_STICKY write that clears the first and keeps the second.
+        // The pulse moves by one edge from trial to trial, and the pair moves
+        // along the sixteen bits.
+        task pulses_around_sticky_clears();
+            int     trials;
+            longint offsets [$];
+            int     outcomes [$];
+            longint earliest;
+            longint latest;
+
+            trials   = 16;
+            earliest = 1000;
+            latest   = -1000;
+            for (int n = 0; n < trials; n++) begin
+                axi_result_t result;
+                longint      pulse_edge;
+                logic [15:0] cleared;
+                logic [15:0] kept;
+                logic [31:0] data;
+                logic [1:0]  resp;
+                bit          responded;
+                int          expected;
+
+                cleared = 16'h1 << n;
+                kept    = 16'h1 << ((n + 7) % 16);
+                axi_write(ADDR_SER_STICKY, 32'h0000_FFFF);
+                align_to_cfg();
+                pulse_edge = cycle + 2 + n;
+                fork
+                    axi_transfer(1, ADDR_SER_STICKY, 32'(cleared), 4'hF, result);
+                    pulse_ser_status(pulse_edge, cleared | kept);
+                join
+                check_write(ADDR_SER_STICKY, 32'(cleared), 4'hF, result.resp, result.responded);
+                axi_read_raw(ADDR_SER_STICKY, data, resp, responded);
+                if (!responded || resp !== RESP_OKAY) begin
+                    fail("AXI read of SER_STATUS_STICKY failed");
+                    continue;
+                end
+
+                expected = pulse_outcome(pulse_edge, result, 1);
+                if ((data[15:0] & kept) == 0 || (data & ~32'(cleared | kept)) != 0 ||
+                    (expected >= 0 && ((data[15:0] & cleared) != 0) != (expected == 1)))
+                    fail($sformatf("SER_STATUS_STICKY reads %h after a pulse of %h at edge %0d and a clear of %h accepted at %0d with BVALID at %0d",
+                                   data, cleared | kept, pulse_edge, cleared, result.accept_edge, result.valid_edge));
+                offsets.push_back(result.accept_edge - pulse_edge);
+                outcomes.push_back((data[15:0] & cleared) != 0);
+                if (pulse_edge - result.accept_edge < earliest)
+                    earliest = pulse_edge - result.accept_edge;
+                if (pulse_edge - result.valid_edge > latest)
+                    latest = pulse_edge - result.valid_edge;
+                model.ser_sticky = data[15:0];
+            end
+            check_order("SER_STATUS_STICKY pulse", offsets, outcomes, 0);
+            note($sformatf("ser_status pulses from %0d edges before the acceptance to %0d after BVALID",
+                           -earliest, latest));
+            if (earliest > -3 || latest < 3)
+                fail($sformatf("bench: ser_status pulses from %0d edges after the acceptance to %0d after BVALID do not span the clear",
+                               earliest, latest));
+            axi_write(ADDR_SER_STICKY, 32'h0000_FFFF);
+        endtask
+
+        // Two sticky clears back to back with different masks, and bits 4 and
+        // 13 raised between them. The second clears bit 4 and keeps bit 13.
+        task sticky_clears_back_to_back();
+            for (int round = 0; round < 2; round++) begin
+                axi_result_t first;
+                axi_result_t second;
+                int          ticket;
+                longint      pulse_edge;
+
+                set_ser_status(16'h0F0F);
+                set_ser_status(16'h0000);
+                ticket = axi_issued;
+                fork
+                    begin
+                        axi_transfer(1, ADDR_SER_STICKY, 32'h0000_0003, 4'hF, first);
+                        pulse_edge = cycle + 2;
+                        pulse_ser_status(pulse_edge, 16'h2010);
+                    end
+                    begin
+                        wait (axi_issued > ticket);
+                        axi_transfer(1, ADDR_SER_STICKY, 32'h0000_0310, 4'hF, second);
+                    end
+                join
+                if (pulse_edge < first.valid_edge - 1 || pulse_edge >= second.accept_edge)
+                    fail($sformatf("bench: pulse at edge %0d is not between BVALID at %0d and the next acceptance at %0d",
+                                   pulse_edge, first.valid_edge, second.accept_edge));
+                check_write(ADDR_SER_STICKY, 32'h0000_0003, 4'hF, first.resp, first.responded);
+                model.ser_sticky = model.ser_sticky | 16'h2010;
+                check_write(ADDR_SER_STICKY, 32'h0000_0310, 4'hF, second.resp, second.responded);
+                axi_check(ADDR_SER_STICKY);
+                axi_write(ADDR_SER_STICKY, 32'h0000_FFFF);
+            end
+        endtask
+
         // A clear of FIFO_DISCARDS in the middle of a downlink symbol's
         // vectors. Each vector is popped from the core edge after its adc edge
         // to eight edges later.
@@ -1954,6 +2126,75 @@
             wait_plan_done();
             wait_cycles(50);
             check_registers();
+
+            // Sticky clears around two more resets
+            sticky_around_core_reset(5, 250, 0);
+            sticky_around_core_reset(3, 600, 1);
+            set_ser_status(16'h0000);
+            check_registers();
+        endtask
+
+        // SER_STATUS_STICKY writes around a core reset, with bit 12 held high
+        // and bits 4 to 7 set before. The first write is open when rst_core_n
+        // falls, accepted before it or, with accepted_low, after it, and the
+        // second waits for the end of the reset. Bit 3 is high only inside the
+        // reset, and bits 2 and 9 rise as the second write is accepted, which
+        // clears bit 2 and keeps bit 9.
+        task sticky_around_core_reset(int lead, int phase_ps, bit accepted_low);
+            axi_result_t open_write;
+            axi_result_t late_write;
+            longint      fall_edge;
+            longint      rise_edge;
+            longint      pulse_edge;
+            logic [31:0] data;
+            logic [1:0]  resp;
+            bit          responded;
+            int          expected;
+
+            set_ser_status(16'h10F0);
+            set_ser_status(16'h1000);
+            axi_check(ADDR_SER_STICKY);
+            align_to_cfg();
+            fork
+                begin
+                    wait_cycles(lead);
+                    fall_edge = cycle;
+                    fork
+                        pulse_core_reset(12, phase_ps);
+                        pulse_ser_status(fall_edge + 7, 16'h0008);
+                    join
+                    rise_edge  = cycle - 4;
+                    pulse_edge = cycle + 2;
+                    pulse_ser_status(pulse_edge, 16'h0204);
+                end
+                begin
+                    axi_transfer(1, ADDR_SER_STICKY, 32'h0000_10C0, 4'hF, open_write);
+                    axi_transfer(1, ADDR_SER_STICKY, 32'h0000_1004, 4'hF, late_write);
+                end
+            join
+            accesses.delete();
+            accesses.push_back('{1, ADDR_SER_STICKY, 32'h0000_10C0, open_write});
+            accesses.push_back('{1, ADDR_SER_STICKY, 32'h0000_1004, late_write});
+            check_core_reset_accesses(fall_edge, rise_edge, 40);
+            note($sformatf("sticky writes around a core reset from edge %0d to %0d: accepted %0d and %0d, answered %b and %b, pulse at %0d",
+                           fall_edge + 1, rise_edge, open_write.accept_edge, late_write.accept_edge,
+                           open_write.resp, late_write.resp, pulse_edge));
+            if (open_write.resp !== RESP_SLVERR || (open_write.accept_edge > fall_edge + 1) != accepted_low)
+                fail($sformatf("bench: the first sticky write, accepted at %0d and answered %b, does not meet a reset falling after edge %0d as planned",
+                               open_write.accept_edge, open_write.resp, fall_edge + 1));
+            check_write(ADDR_SER_STICKY, 32'h0000_1004, 4'hF, late_write.resp, late_write.responded);
+
+            // Only bit 12 comes through the reset
+            axi_read_raw(ADDR_SER_STICKY, data, resp, responded);
+            expected = pulse_outcome(pulse_edge, late_write, 1);
+            if (!responded || resp !== RESP_OKAY || (data & ~32'h0000_0004) !== 32'h0000_1200 ||
+                (expected >= 0 && data[2] != expected[0]))
+                fail($sformatf("SER_STATUS_STICKY reads %h after a core reset, bit 12 held, a pulse of 0204 at edge %0d and a clear of 1004 accepted at %0d with BVALID at %0d",
+                               data, pulse_edge, late_write.accept_edge, late_write.valid_edge));
+            model.ser_sticky = data[15:0];
+            axi_check(ADDR_SER_STATUS);
+            axi_write(ADDR_SER_STICKY, 32'h0000_FFFF);
+            axi_check(ADDR_SER_STICKY);
         endtask
 
         // Three uncounted sweep symbols, each long enough to saturate half of
@@ -2034,6 +2275,46 @@
             wait_cycles(50);
             check_entry(5);
             check_registers();
+
+            // Sticky clears cut by a cfg reset
+            sticky_around_cfg_reset();
+            check_registers();
+        endtask
+
+        // SER_STATUS_STICKY writes with rst_cfg_n falling after the acceptance
+        // and before the response, and bit 8 held high. BREADY is held low so
+        // that the reset drops the response. Each clear takes effect with its
+        // accepted data, and no bit is reset.
+        task sticky_around_cfg_reset();
+            for (int n = 0; n < 3; n++) begin
+                axi_result_t result;
+                longint      fall_edge;
+
+                set_ser_status(16'h0F0F);
+                set_ser_status(16'h0100);
+                axi_check(ADDR_SER_STICKY);
+                align_to_cfg();
+                fork
+                    axi_transfer(1, ADDR_SER_STICKY, 32'h0000_010F, 4'hF, result, 3);
+                    begin
+                        wait_cycles(5 + n % 2);
+                        fall_edge = cycle;
+                        pulse_cfg_reset(6, 300 + 200 * n);
+                    end
+                join
+                note($sformatf("sticky write accepted at %0d, rst_cfg_n falling after edge %0d, response %0d",
+                               result.accept_edge, fall_edge + 1, result.responded));
+                if (result.accept_edge == 0 || result.accept_edge > fall_edge + 1 || result.responded)
+                    fail($sformatf("bench: sticky write accepted at %0d and answered %0d, with rst_cfg_n falling after edge %0d",
+                                   result.accept_edge, result.responded, fall_edge + 1));
+                if (result.accept_edge != 0)
+                    void'(model.write(ADDR_SER_STICKY, 32'h0000_010F, 4'hF));
+                wait_cycles(10);
+                axi_check(ADDR_SER_STICKY);
+                axi_check(ADDR_SER_STATUS);
+                set_ser_status(16'h0000);
+                axi_write(ADDR_SER_STICKY, 32'h0000_FFFF);
+            end
         endtask
 
         // FIFO_DROPS read back to back, with the accept edge of each read
--- a/tb/bcc_tb.sv
+++ b/tb/bcc_tb.sv
@@ -292,8 +292,10 @@
 
             // Response phase. A cfg reset drops the access once it has passed
             // the synchronizer. BREADY and RREADY stay low for a few cycles in
-            // one response of two.
+            // one response of two, or for as many as the request asks.
             ready_delay   = (env.rand32() % 2 == 0) ? 0 : int'(env.rand32() % 4);
+            if (request.ready_delay >= 0)
+                ready_delay = request.ready_delay;
             s_axi_bready  = (ready_delay == 0);
             s_axi_rready  = (ready_delay == 0);
             held          = 0;
