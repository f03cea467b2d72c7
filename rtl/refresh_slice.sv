// ==========================================================================
// refresh_slice.sv : merge slice of one link-memory bank
// ==========================================================================

module refresh_slice (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        kill,

    input  logic        in_valid,
    input  logic        in_port,
    input  logic [8:0]  in_row,
    input  logic [63:0] in_data,
    input  logic [63:0] in_mask,

    output logic        busy,
    output logic [63:0] merge_data,

    output logic        wr_valid,
    output logic        wr_port,
    output logic [8:0]  wr_row,
    output logic [63:0] wr_data
);

    // ----------------------------------------------------------------------
    // Merge stage
    // ----------------------------------------------------------------------

    logic        d_valid;
    logic        d_port;
    logic        d_forward;
    logic [8:0]  d_row;
    logic [63:0] d_data;
    logic [63:0] d_mask;
    logic        forward_next;

    // The select is formed a cycle ahead so that the forward loop is one AND-OR per bit
    assign forward_next = d_valid & (d_row == in_row);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            d_valid   <= 1'b0;
            d_port    <= 1'b0;
            d_forward <= 1'b0;
            d_row     <= '0;
            d_data    <= '0;
            d_mask    <= '0;
        end else begin
            d_valid   <= in_valid & ~kill;
            d_port    <= in_port;
            d_forward <= forward_next;
            d_row     <= in_row;
            d_data    <= in_data;
            d_mask    <= in_mask;
        end
    end

    logic [63:0] select_merge;
    logic [63:0] select_forward;

    assign select_forward = {64{d_forward}} & ~d_mask;
    assign select_merge   = ~select_forward;
    assign merge_data     = (select_merge & d_data) | (select_forward & wr_data);
    assign busy           = d_valid;

    // ----------------------------------------------------------------------
    // Write stage
    // ----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_valid <= 1'b0;
            wr_port  <= 1'b0;
            wr_row   <= '0;
            wr_data  <= '0;
        end else begin
            wr_valid <= d_valid & ~kill;
            wr_port  <= d_port;
            wr_row   <= d_row;
            wr_data  <= merge_data;
        end
    end

endmodule
