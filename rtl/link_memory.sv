// ==========================================================================
// link_memory.sv : receive copies A and B, bank ports and swap
// ==========================================================================

module link_memory (
    input  logic        clk,
    input  logic        rst_n,
    output logic        init_done,
    input  logic        swap,
    output logic        back_sel,

    input  logic        even_req,
    input  logic        even_we,
    input  logic [8:0]  even_row,
    input  logic [63:0] even_wdata,
    output logic [63:0] even_rdata,

    input  logic        odd_req,
    input  logic        odd_we,
    input  logic [8:0]  odd_row,
    input  logic [63:0] odd_wdata,
    output logic [63:0] odd_rdata,

    input  logic        cf_req,
    input  logic [9:0]  cf_word,
    output logic [63:0] cf_rdata,

    input  logic        host_req,
    output logic        host_gnt,
    input  logic [9:0]  host_word,
    output logic [63:0] host_rdata
);

endmodule
