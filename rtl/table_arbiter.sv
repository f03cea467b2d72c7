// ==========================================================================
// table_arbiter.sv : port priority for a 64-entry table
// ==========================================================================

module table_arbiter (
    input  logic        init_done,

    input  logic        cfg_valid,
    output logic        cfg_ready,
    input  logic [5:0]  cfg_index,
    input  logic [63:0] cfg_data,

    input  logic        lookup_req,
    output logic        lookup_gnt,
    input  logic        lookup_we,
    input  logic [5:0]  lookup_index,
    input  logic [63:0] lookup_wdata,
    input  logic [63:0] lookup_wmask,

    input  logic        host_req,
    output logic        host_gnt,
    input  logic [5:0]  host_index,

    output logic        mem_req,
    output logic        mem_we,
    output logic [5:0]  mem_addr,
    output logic [63:0] mem_wdata,
    output logic [63:0] mem_wmask
);

    logic        lookup_write;
    logic [63:0] lookup_bits;

    // Configuration writes win, so a lookup of the entry being written
    // retries and reads the new value.
    assign cfg_ready  = init_done;
    assign lookup_gnt = lookup_req & init_done & ~cfg_valid;
    assign host_gnt   = host_req & init_done & ~cfg_valid & ~lookup_req;

    assign mem_req  = cfg_valid | lookup_req | host_req;
    assign mem_we   = cfg_valid | (lookup_req & lookup_we);
    assign mem_addr = cfg_valid ? cfg_index : (lookup_req ? lookup_index : host_index);

    // Write data is muxed only where a lookup write is enabled, because
    // masked bits are never stored and a constant mask then needs no gates.
    assign lookup_write = lookup_req & lookup_we & ~cfg_valid;
    assign lookup_bits  = {64{lookup_write}} & lookup_wmask;
    assign mem_wdata    = (lookup_wdata & lookup_bits) | (cfg_data & ~lookup_bits);
    assign mem_wmask    = lookup_bits | {64{~lookup_write}};

endmodule
