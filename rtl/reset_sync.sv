// ==========================================================================
// reset_sync.sv : asynchronous assert, synchronous release
// ==========================================================================

module reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_sync_n
);

endmodule
