// ==========================================================================
// host_port.sv : host requests into memories and status page
// ==========================================================================

module host_port (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        req_valid,
    output logic        req_ready,
    input  logic [85:0] req_data,

    output logic        rsp_valid,
    input  logic        rsp_ready,
    output logic [65:0] rsp_data,

    output logic        lm_req,
    input  logic        lm_gnt,
    output logic [9:0]  lm_word,
    input  logic [63:0] lm_rdata,

    output logic        tm_req,
    input  logic        tm_gnt,
    output logic        tm_we,
    output logic [7:0]  tm_word,
    output logic [63:0] tm_wdata,
    output logic [7:0]  tm_wstrb,
    input  logic [63:0] tm_rdata,

    output logic        ot_req,
    input  logic        ot_gnt,
    output logic [5:0]  ot_index,
    input  logic [63:0] ot_rdata,

    output logic        st_req,
    input  logic        st_gnt,
    output logic [5:0]  st_index,
    input  logic [63:0] st_rdata,

    output logic        sp_req,
    output logic [2:0]  sp_word,
    output logic        sp_sample,
    input  logic [63:0] sp_rdata
);

endmodule
