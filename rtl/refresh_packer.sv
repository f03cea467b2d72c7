// ==========================================================================
// refresh_packer.sv : 32-bit aligned units into link-memory words
// ==========================================================================

module refresh_packer (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        in_slot,
    input  logic        in_context,
    input  logic        in_write,
    input  logic        in_release,
    input  logic [1:0]  in_pair,
    input  logic [10:0] in_unit,
    input  logic        in_first,
    input  logic        in_last,
    input  logic [5:0]  in_start,
    input  logic [5:0]  in_end,
    input  logic [31:0] in_data,

    output logic        out_write,
    output logic        out_release,
    output logic [1:0]  out_pair,
    output logic [9:0]  out_word,
    output logic        out_first,
    output logic        out_last,
    output logic [5:0]  out_start,
    output logic [5:0]  out_end,
    output logic [63:0] out_data
);

    logic [31:0] low_data  [2];
    logic        low_first [2];
    logic        high;
    logic        emit;
    logic        hold;

    // A low unit waits for its high unit unless the area ends on it
    assign high = in_unit[0];
    assign emit = in_slot & (high | in_last);
    assign hold = in_slot & ~high & ~in_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_data[0]  <= '0;
            low_data[1]  <= '0;
            low_first[0] <= 1'b0;
            low_first[1] <= 1'b0;
        end else if (hold) begin
            low_data[in_context]  <= in_data;
            low_first[in_context] <= in_first;
        end
    end

    assign out_write   = emit & in_write;
    assign out_release = in_release;
    assign out_pair    = in_pair;
    assign out_word    = in_unit[10:1];
    assign out_first   = in_first | (high & low_first[in_context]);
    assign out_last    = in_last;
    assign out_start   = in_start;
    assign out_end     = in_end;
    assign out_data    = {in_data, high ? low_data[in_context] : in_data};

endmodule
