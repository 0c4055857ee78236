// =============================================================================
// bcc_gate_test_enable.sv  Test enable of one SRAM gate stuck at 1
// =============================================================================

module bcc_gate_test_enable;

    // Sign-off run 9's surviving mutant 13 holds this gate's SE at 1, so the
    // gate stays open while the chip enable and the function stay as they
    // are. The SE net is scan_en itself, so the gate's latch is held instead.
    initial begin
        force bcc_tb.dut.u_sequencer.u_codebook_2.u_gate.u_icg.enabled = 1'b1;
    end

endmodule
