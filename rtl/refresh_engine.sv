// ==========================================================================
// refresh_engine.sv : station refresh into the back receive copy
// ==========================================================================

module refresh_engine #(
    parameter int REFRESH_WIDTH = 64
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        swap,
    input  logic        close,

    input  logic        desc0_valid,
    output logic        desc0_ready,
    input  logic [5:0]  desc0_station,
    input  logic [11:0] desc0_ry_bits,
    input  logic [10:0] desc0_rww_words,
    input  logic        word0_valid,
    output logic        word0_ready,
    input  logic [63:0] word0_data,
    input  logic        word0_last,
    input  logic        word0_bad,
    input  logic        port0_idle,

    input  logic        desc1_valid,
    output logic        desc1_ready,
    input  logic [5:0]  desc1_station,
    input  logic [11:0] desc1_ry_bits,
    input  logic [10:0] desc1_rww_words,
    input  logic        word1_valid,
    output logic        word1_ready,
    input  logic [63:0] word1_data,
    input  logic        word1_last,
    input  logic        word1_bad,
    input  logic        port1_idle,

    output logic        ot_req,
    input  logic        ot_gnt,
    output logic        ot_we,
    output logic [5:0]  ot_index,
    output logic [63:0] ot_wdata,
    input  logic [63:0] ot_rdata,

    output logic        even_req,
    output logic        even_we,
    output logic [8:0]  even_row,
    output logic [63:0] even_wdata,
    input  logic [63:0] even_rdata,

    output logic        odd_req,
    output logic        odd_we,
    output logic [8:0]  odd_row,
    output logic [63:0] odd_wdata,
    input  logic [63:0] odd_rdata,

    output logic        cf_req,
    output logic [9:0]  cf_word,
    input  logic [63:0] cf_rdata,

    output logic [63:0] refreshed,
    output logic [31:0] refresh_cycles,
    output logic        overrun,
    output logic        segment_error
);

endmodule
