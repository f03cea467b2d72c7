// ==========================================================================
// slot_table.sv : transmit slot memory and its ports
// ==========================================================================

module slot_table (
    input  logic        clk,
    input  logic        rst_n,
    output logic        init_done,

    input  logic        cfg_valid,
    output logic        cfg_ready,
    input  logic [5:0]  cfg_index,
    input  logic [63:0] cfg_data,

    input  logic        sch_req,
    output logic        sch_gnt,
    input  logic [5:0]  sch_index,
    output logic [63:0] sch_rdata,

    input  logic        host_req,
    output logic        host_gnt,
    input  logic [5:0]  host_index,
    output logic [63:0] host_rdata
);

endmodule
