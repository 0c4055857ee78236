// =============================================================================
// bcc_bench_if.sv         Reset and status pins driven by the tests
// =============================================================================

interface bcc_bench_if;

    logic        rst_core_n;
    logic        rst_cfg_n;
    logic        rst_adc_n;
    logic [15:0] ser_status;

endinterface
