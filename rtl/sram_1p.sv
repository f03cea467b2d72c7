// ==========================================================================
// sram_1p.sv : single-port SRAM macro with registered ports
// ==========================================================================

module sram_1p #(
    parameter int WORDS = 512,
    localparam int ADDR_BITS = $clog2(WORDS)
) (
    input  logic                 clk,
    input  logic                 rst_n,
    output logic                 init_done,

    input  logic                 req,
    input  logic                 we,
    input  logic [ADDR_BITS-1:0] addr,
    input  logic [63:0]          wdata,
    input  logic [63:0]          wmask,
    output logic [63:0]          rdata
);

    logic                 clearing;
    logic                 last_row;
    logic                 write;
    logic                 mem_enable;
    logic                 write_enable;
    logic                 read_enable;
    logic [ADDR_BITS-1:0] row;
    logic [63:0]          din;
    logic [63:0]          bit_mask;
    logic [63:0]          dout;

    assign init_done = ~clearing;
    assign last_row  = &row;
    assign write     = req & we & ~clearing;

    // ----------------------------------------------------------------------
    // Request registers
    // ----------------------------------------------------------------------

    // The row register counts through the memory after reset and writes
    // every row with the reset values of din and bit_mask. Requests are
    // ignored until the last row is written.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing     <= 1'b1;
            mem_enable   <= 1'b1;
            write_enable <= 1'b1;
            read_enable  <= 1'b0;
            row          <= '0;
        end else if (clearing) begin
            clearing     <= ~last_row;
            mem_enable   <= ~last_row;
            write_enable <= ~last_row;
            row          <= row + 1'b1;
        end else begin
            mem_enable   <= req;
            write_enable <= req & we;
            read_enable  <= req & ~we;
            if (req) begin
                row <= addr;
            end
        end
    end

    // Zero data and a full mask serve the clear, and a constant full mask
    // from the requester then folds away in synthesis.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            din      <= '0;
            bit_mask <= '1;
        end else if (write) begin
            din      <= wdata;
            bit_mask <= wmask;
        end
    end

    // ----------------------------------------------------------------------
    // Macro
    // ----------------------------------------------------------------------

    if (WORDS == 512) begin : g_macro
        RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
            .A_CLK       (clk),
            .A_MEN       (mem_enable),
            .A_WEN       (write_enable),
            .A_REN       (read_enable),
            .A_ADDR      (row),
            .A_DIN       (din),
            .A_DLY       (1'b1),
            .A_DOUT      (dout),
            .A_BM        (bit_mask),
            .A_BIST_CLK  (1'b0),
            .A_BIST_EN   (1'b0),
            .A_BIST_MEN  (1'b0),
            .A_BIST_WEN  (1'b0),
            .A_BIST_REN  (1'b0),
            .A_BIST_ADDR ('0),
            .A_BIST_DIN  ('0),
            .A_BIST_BM   ('0)
        );
    end else if (WORDS == 256) begin : g_macro
        RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
            .A_CLK       (clk),
            .A_MEN       (mem_enable),
            .A_WEN       (write_enable),
            .A_REN       (read_enable),
            .A_ADDR      (row),
            .A_DIN       (din),
            .A_DLY       (1'b1),
            .A_DOUT      (dout),
            .A_BM        (bit_mask),
            .A_BIST_CLK  (1'b0),
            .A_BIST_EN   (1'b0),
            .A_BIST_MEN  (1'b0),
            .A_BIST_WEN  (1'b0),
            .A_BIST_REN  (1'b0),
            .A_BIST_ADDR ('0),
            .A_BIST_DIN  ('0),
            .A_BIST_BM   ('0)
        );
    end else if (WORDS == 64) begin : g_macro
        RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
            .A_CLK       (clk),
            .A_MEN       (mem_enable),
            .A_WEN       (write_enable),
            .A_REN       (read_enable),
            .A_ADDR      (row),
            .A_DIN       (din),
            .A_DLY       (1'b1),
            .A_DOUT      (dout),
            .A_BM        (bit_mask),
            .A_BIST_CLK  (1'b0),
            .A_BIST_EN   (1'b0),
            .A_BIST_MEN  (1'b0),
            .A_BIST_WEN  (1'b0),
            .A_BIST_REN  (1'b0),
            .A_BIST_ADDR ('0),
            .A_BIST_DIN  ('0),
            .A_BIST_BM   ('0)
        );
    end

    // ----------------------------------------------------------------------
    // Read data register beside the macro pins
    // ----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rdata <= '0;
        end else begin
            rdata <= dout;
        end
    end

endmodule
