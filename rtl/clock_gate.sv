// ==========================================================================
// clock_gate.sv : integrated clock gate with scan enable
// ==========================================================================

module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_en,
    output logic gclk
);

endmodule
