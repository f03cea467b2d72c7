// ==========================================================================
// config_loader.sv : configuration records into tables and registers
// ==========================================================================

module config_loader (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         rec0_valid,
    output logic         rec0_ready,
    input  logic [7:0]   rec0_type,
    input  logic [5:0]   rec0_index,
    input  logic [63:0]  rec0_value,

    input  logic         rec1_valid,
    output logic         rec1_ready,
    input  logic [7:0]   rec1_type,
    input  logic [5:0]   rec1_index,
    input  logic [63:0]  rec1_value,

    output logic         ot_wr_valid,
    input  logic         ot_wr_ready,
    output logic [5:0]   ot_wr_index,
    output logic [63:0]  ot_wr_data,

    output logic         st_wr_valid,
    input  logic         st_wr_ready,
    output logic [5:0]   st_wr_index,
    output logic [63:0]  st_wr_data,

    output logic [31:0]  period_ns,
    output logic [31:0]  close_ns,
    output logic         timing_load,
    output logic [15:0]  kp,
    output logic [15:0]  ki,
    output logic [31:0]  step_ns,
    output logic [31:0]  incr_nominal,

    output logic [127:0] tx_header,
    output logic [5:0]   tx_station,
    output logic [11:0]  tx_rx_bits,
    output logic [10:0]  tx_rwr_words,
    output logic [13:0]  tx_rx_offset,
    output logic [13:0]  tx_rwr_offset,
    output logic [3:0]   timeout_limit,

    output logic         reject
);

endmodule
