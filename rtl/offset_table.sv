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

    // Engine writes reach only lost_count and fault (bits 59:55)
    localparam logic [63:0] ENGINE_MASK = 64'h0F80_0000_0000_0000;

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
        .lookup_req   (eng_req),
        .lookup_gnt   (eng_gnt),
        .lookup_we    (eng_we),
        .lookup_index (eng_index),
        .lookup_wdata (eng_wdata),
        .lookup_wmask (ENGINE_MASK),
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

    assign eng_rdata  = mem_rdata;
    assign host_rdata = mem_rdata;

endmodule
