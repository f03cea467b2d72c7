// ==========================================================================
// refresh_aligner.sv : two-stage payload aligner, bytes then bits
// ==========================================================================

module refresh_aligner #(
    parameter int  REFRESH_WIDTH = 64,
    localparam int W             = REFRESH_WIDTH,
    localparam int LW            = $clog2(REFRESH_WIDTH),
    localparam int UA            = 16 - LW
) (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          kill,
    input  logic          kill_release,

    input  logic          in_slot,
    input  logic          in_context,
    input  logic          in_take,
    // verilator lint_off UNUSEDSIGNAL
    // The half select is read at width 32 only
    input  logic          in_half,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [63:0]   word0_data,
    input  logic [63:0]   word1_data,
    input  logic          in_write,
    input  logic          in_release,
    input  logic [1:0]    in_pair,
    input  logic [UA-1:0] in_unit,
    input  logic          in_first,
    input  logic          in_last,
    input  logic [5:0]    in_start,
    input  logic [5:0]    in_end,

    output logic          busy,
    output logic          out_slot,
    output logic          out_context,
    output logic          out_write,
    output logic          out_release,
    output logic [1:0]    out_pair,
    output logic [UA-1:0] out_unit,
    output logic          out_first,
    output logic          out_last,
    output logic [5:0]    out_start,
    output logic [5:0]    out_end,
    output logic [W-1:0]  out_data
);

    // ----------------------------------------------------------------------
    // Window of the current and carried unit
    // ----------------------------------------------------------------------

    logic [63:0]    word;
    logic [W-1:0]   unit_in;
    logic [W-1:1]   carry   [2];
    logic [2*W-1:1] window;

    assign word = in_context ? word1_data : word0_data;

    generate
        if (W == 64) begin : g_word
            assign unit_in = word;
        end else begin : g_half
            assign unit_in = in_half ? word[63:32] : word[31:0];
        end
    endgenerate

    // The lowest carried bit never reaches the output, so it is not kept
    assign window = {unit_in, carry[in_context]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carry[0] <= '0;
            carry[1] <= '0;
        end else if (in_take) begin
            carry[in_context] <= unit_in[W-1:1];
        end
    end

    // ----------------------------------------------------------------------
    // Byte stage
    // ----------------------------------------------------------------------

    logic [LW-4:0] byte_shift;
    logic [W+6:0]  byte_next;

    assign byte_shift = in_start[LW-1:3];

    // Output bit j of the byte stage is window bit j + W - 7 - 8 * byte_shift
    assign byte_next = (W+7)'(window >> {~byte_shift, 3'b000});

    logic          a1_slot;
    logic          a1_context;
    logic          a1_write;
    logic          a1_release;
    logic [1:0]    a1_pair;
    logic [UA-1:0] a1_unit;
    logic          a1_first;
    logic          a1_last;
    logic [5:0]    a1_start;
    logic [5:0]    a1_end;
    logic [W+6:0]  a1_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a1_slot    <= 1'b0;
            a1_context <= 1'b0;
            a1_write   <= 1'b0;
            a1_release <= 1'b0;
            a1_pair    <= '0;
            a1_unit    <= '0;
            a1_first   <= 1'b0;
            a1_last    <= 1'b0;
            a1_start   <= '0;
            a1_end     <= '0;
            a1_data    <= '0;
        end else begin
            a1_slot    <= in_slot;
            a1_context <= in_context;
            a1_write   <= in_write & ~kill;
            a1_release <= in_release & ~kill_release;
            a1_pair    <= in_pair;
            a1_unit    <= in_unit;
            a1_first   <= in_first;
            a1_last    <= in_last;
            a1_start   <= in_start;
            a1_end     <= in_end;
            a1_data    <= byte_next;
        end
    end

    // ----------------------------------------------------------------------
    // Bit stage
    // ----------------------------------------------------------------------

    logic [W-1:0] bit_next;

    assign busy = a1_slot | out_slot;

    assign bit_next = W'(a1_data >> ~a1_start[2:0]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_slot    <= 1'b0;
            out_context <= 1'b0;
            out_write   <= 1'b0;
            out_release <= 1'b0;
            out_pair    <= '0;
            out_unit    <= '0;
            out_first   <= 1'b0;
            out_last    <= 1'b0;
            out_start   <= '0;
            out_end     <= '0;
            out_data    <= '0;
        end else begin
            out_slot    <= a1_slot;
            out_context <= a1_context;
            out_write   <= a1_write & ~kill;
            out_release <= a1_release & ~kill_release;
            out_pair    <= a1_pair;
            out_unit    <= a1_unit;
            out_first   <= a1_first;
            out_last    <= a1_last;
            out_start   <= a1_start;
            out_end     <= a1_end;
            out_data    <= bit_next;
        end
    end

endmodule
