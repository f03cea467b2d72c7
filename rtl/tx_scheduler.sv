// ==========================================================================
// tx_scheduler.sv : slot compare, header and gather of our segment
// ==========================================================================

module tx_scheduler (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         ready,

    input  logic         cycle_begin,
    input  logic         cycle_valid,
    input  logic [31:0]  cycle_time_ns,

    output logic         st_req,
    input  logic         st_gnt,
    output logic [5:0]   st_index,
    input  logic [63:0]  st_rdata,

    input  logic [127:0] tx_header,
    input  logic [5:0]   tx_station,
    input  logic [11:0]  tx_rx_bits,
    input  logic [10:0]  tx_rwr_words,
    input  logic [13:0]  tx_rx_offset,
    input  logic [13:0]  tx_rwr_offset,

    output logic         frame_active,
    output logic         gather_req,
    output logic [7:0]   gather_word,
    input  logic [63:0]  gather_rdata,

    output logic [31:0]  m_tdata,
    output logic         m_tlast,
    output logic         m_tvalid,
    input  logic         m_tready
);

endmodule
