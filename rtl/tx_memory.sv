// ==========================================================================
// tx_memory.sv : transmit copies, swap and copy to the back copy
// ==========================================================================

module tx_memory (
    input  logic        clk,
    input  logic        rst_n,
    output logic        init_done,
    input  logic        swap,

    input  logic        frame_active,
    input  logic        gather_req,
    input  logic [7:0]  gather_word,
    output logic [63:0] gather_rdata,

    input  logic        host_req,
    output logic        host_gnt,
    input  logic        host_we,
    input  logic [7:0]  host_word,
    input  logic [63:0] host_wdata,
    input  logic [7:0]  host_wstrb,
    output logic [63:0] host_rdata,

    output logic        copy_busy
);

endmodule
