// ==========================================================================
// rx_port.sv : receive port, frame parse and payload packing
// ==========================================================================

module rx_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        ready,
    input  logic        close,
    input  logic        swap,

    input  logic [31:0] s_tdata,
    input  logic [1:0]  s_tuser,
    input  logic        s_tlast,
    input  logic        s_tvalid,
    output logic        s_tready,

    output logic        desc_valid,
    input  logic        desc_ready,
    output logic [5:0]  desc_station,
    output logic [11:0] desc_ry_bits,
    output logic [10:0] desc_rww_words,

    output logic        word_valid,
    input  logic        word_ready,
    output logic [63:0] word_data,
    output logic        word_last,
    output logic        word_bad,

    output logic        rec_valid,
    input  logic        rec_ready,
    output logic [7:0]  rec_type,
    output logic [5:0]  rec_index,
    output logic [63:0] rec_value,

    output logic        idle,
    output logic        bad_frame
);

endmodule
