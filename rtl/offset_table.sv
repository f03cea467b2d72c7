// ==========================================================================
// offset_table.sv : station entry memory and its ports
// ==========================================================================

module offset_table (
    input  logic        clk,
    input  logic        rst_n,
    output logic        init_done,

    input  logic        cfg_valid,
    output logic        cfg_ready,
    input  logic [5:0]  cfg_index,
    input  logic [63:0] cfg_data,

    input  logic        eng_req,
    output logic        eng_gnt,
    input  logic        eng_we,
    input  logic [5:0]  eng_index,
    input  logic [63:0] eng_wdata,
    output logic [63:0] eng_rdata,

    input  logic        host_req,
    output logic        host_gnt,
    input  logic [5:0]  host_index,
    output logic [63:0] host_rdata
);

endmodule
