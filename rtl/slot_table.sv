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

    logic        mem_req;
    logic        mem_we;
    logic [5:0]  mem_addr;
    logic [63:0] mem_wdata;
    logic [63:0] mem_wmask;
    logic [63:0] mem_rdata;

    table_arbiter u_arbiter (
        .init_done    (init_done),
        .cfg_valid    (cfg_valid),
        .cfg_ready    (cfg_ready),
        .cfg_index    (cfg_index),
        .cfg_data     (cfg_data),
        .lookup_req   (sch_req),
        .lookup_gnt   (sch_gnt),
        .lookup_we    (1'b0),
        .lookup_index (sch_index),
        .lookup_wdata ('0),
        .lookup_wmask ('0),
        .host_req     (host_req),
        .host_gnt     (host_gnt),
        .host_index   (host_index),
        .mem_req      (mem_req),
        .mem_we       (mem_we),
        .mem_addr     (mem_addr),
        .mem_wdata    (mem_wdata),
        .mem_wmask    (mem_wmask)
    );

    sram_1p #(
        .WORDS (64)
    ) u_sram (
        .clk       (clk),
        .rst_n     (rst_n),
        .init_done (init_done),
        .req       (mem_req),
        .we        (mem_we),
        .addr      (mem_addr),
        .wdata     (mem_wdata),
        .wmask     (mem_wmask),
        .rdata     (mem_rdata)
    );

    assign sch_rdata  = mem_rdata;
    assign host_rdata = mem_rdata;

endmodule
