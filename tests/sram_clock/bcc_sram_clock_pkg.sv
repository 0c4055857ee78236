// =============================================================================
// bcc_sram_clock_pkg.sv   SRAM clock counts, table and verdict
// =============================================================================

package bcc_sram_clock_pkg;

    typedef struct packed {
        longint cycles;
        longint edges;
        longint accesses;
        longint idle_edges;
        longint missed_accesses;
        longint scan_edges;
        longint scan_cycles;
        longint unknown;
    } counts_t;

    // Left aligned in a column of the given width
    function automatic string padded(string text, int width);
        padded = text;
        while (padded.len() < width)
            padded = {padded, " "};
    endfunction

    function automatic void report(string names [], counts_t counts []);
        string  failures [$];
        longint edges = 0;
        longint accesses = 0;
        longint scan_cycles = 0;
        longint clocked;

        $display("SRAM CLOCK %s %9s %9s %9s %9s %9s %9s %9s", padded("macro", 26), "cycles", "edges", "accesses",
                 "no access", "no edge", "scan", "unknown");
        foreach (names[m])
            $display("SRAM CLOCK %s %9d %9d %9d %9d %9d %9d %9d", padded(names[m], 26), counts[m].cycles,
                     counts[m].edges, counts[m].accesses, counts[m].idle_edges, counts[m].missed_accesses,
                     counts[m].scan_edges, counts[m].unknown);

        if (names.size() == 0 || names.size() != counts.size())
            failures.push_back($sformatf("%0d macro names for %0d rows of counts", names.size(), counts.size()));

        // Every macro on its own
        foreach (names[m]) begin
            clocked = counts[m].edges - counts[m].idle_edges - counts[m].scan_edges;
            if (counts[m].cycles == 0)
                failures.push_back($sformatf("%s: no core_clk cycles counted", names[m]));
            else if (counts[m].cycles != counts[0].cycles)
                failures.push_back($sformatf("%s: %0d core_clk cycles against %0d at %s", names[m],
                                             counts[m].cycles, counts[0].cycles, names[0]));
            if (counts[m].edges == 0)
                failures.push_back($sformatf("%s: no clock edges", names[m]));
            if (counts[m].accesses == 0)
                failures.push_back($sformatf("%s: no accesses", names[m]));
            if (counts[m].idle_edges != 0)
                failures.push_back($sformatf("%s: %0d edges without an access", names[m], counts[m].idle_edges));
            if (counts[m].missed_accesses != 0)
                failures.push_back($sformatf("%s: %0d accesses without an edge", names[m],
                                             counts[m].missed_accesses));
            if (counts[m].unknown != 0)
                failures.push_back($sformatf("%s: %0d edges or accesses with clock or chip enable unknown",
                                             names[m], counts[m].unknown));
            if (counts[m].missed_accesses == 0 && clocked != counts[m].accesses)
                failures.push_back($sformatf("%s: %0d edges with an access against %0d accesses", names[m],
                                             clocked, counts[m].accesses));
            edges    += counts[m].edges;
            accesses += counts[m].accesses;
            if (counts[m].scan_cycles > scan_cycles)
                scan_cycles = counts[m].scan_cycles;
        end

        if (failures.size() == 0) begin
            $display("CHECK sram-clock PASS %0d macros, %0d cycles each, %0d edges all in accessing cycles, %0d accesses all clocked, scan_en high in %0d cycles",
                     names.size(), counts[0].cycles, edges, accesses, scan_cycles);
        end else begin
            foreach (failures[n])
                $display("SRAM CLOCK error: %s", failures[n]);
            $display("CHECK sram-clock FAIL %s%s", failures[0],
                     (failures.size() > 1) ? $sformatf(" (and %0d more)", failures.size() - 1) : "");
        end
    endfunction

endpackage
