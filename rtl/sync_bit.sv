// ==========================================================================
// sync_bit.sv : two-stage level synchronizer
// ==========================================================================

module sync_bit (
    input  logic clk,
    input  logic rst_n,
    input  logic d,
    output logic q
);

endmodule
