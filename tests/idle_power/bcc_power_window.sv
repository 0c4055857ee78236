// =============================================================================
// bcc_power_window.sv     Net activity dump over two workload windows
// =============================================================================

`timescale 1ns/1ps

module bcc_power_window;

    string dump_file;
    real   load_start;
    real   idle_start;
    real   length;

    // Load stretch first, then the idle slot, each the same length. Two
    // levels are dumped, because power is read from cell pins and the top's
    // nets alone annotate only its ports.
    initial begin
        if (!$value$plusargs("power_vcd=%s", dump_file) ||
            !$value$plusargs("power_load_ns=%f", load_start) ||
            !$value$plusargs("power_idle_ns=%f", idle_start) ||
            !$value$plusargs("power_length_ns=%f", length))
            $fatal(1, "power window: +power_vcd, +power_load_ns, +power_idle_ns and +power_length_ns are needed");
        if (length <= 0.0 || load_start + length > idle_start)
            $fatal(1, "power window: %0.3f ns from %0.3f ns runs into the idle slot at %0.3f ns",
                   length, load_start, idle_start);

        $dumpfile(dump_file);
        #(load_start);
        $display("POWER WINDOW load %0.3f %0.3f", $realtime, $realtime + length);
        $dumpvars(2, bcc_tb.dut);
        #(length);
        $dumpoff;
        #(idle_start - load_start - length);
        $display("POWER WINDOW idle %0.3f %0.3f", $realtime, $realtime + length);
        $dumpon;
        #(length);
        $dumpoff;
        $dumpflush;
    end

endmodule
