${UNIT_RTL}/bcc_sync.sv
${UNIT_RTL}/bcc_clock_gate.sv
${UNIT_RTL}/bcc_sram_256x32.sv
${UNIT_RTL}/bcc_sram_256x128.sv
${UNIT_RTL}/bcc_sample_fifo.sv
${UNIT_RTL}/bcc_symbol_ctrl.sv
${UNIT_RTL}/bcc_sequencer.sv
${UNIT_RTL}/bcc_mac.sv
${UNIT_RTL}/bcc_cordic.sv
${UNIT_RTL}/bcc_search_ring.sv
${UNIT_RTL}/bcc_search.sv
tb/macros/fakeram7_256x32.sv
tb/macros/fakeram_256x128.sv
tests/reset_xcheck/icg_model.sv
tb/unit/bcc_counter_symbol.sv
tb/unit/bcc_counter_sequencer.sv
tb/unit/bcc_counter_search.sv
tb/unit/bcc_counter_fifo.sv
tb/unit/bcc_counter_tb.sv
