// ==========================================================================
// link_memory.sv : receive copies A and B, bank ports and swap
// ==========================================================================

module link_memory (
    input  logic        clk,
    input  logic        rst_n,
    output logic        init_done,
    input  logic        swap,
    output logic        back_sel,

    input  logic        even_req,
    input  logic        even_we,
    input  logic [8:0]  even_row,
    input  logic [63:0] even_wdata,
    output logic [63:0] even_rdata,

    input  logic        odd_req,
    input  logic        odd_we,
    input  logic [8:0]  odd_row,
    input  logic [63:0] odd_wdata,
    output logic [63:0] odd_rdata,

    input  logic        cf_req,
    input  logic [9:0]  cf_word,
    output logic [63:0] cf_rdata,

    input  logic        host_req,
    output logic        host_gnt,
    input  logic [9:0]  host_word,
    output logic [63:0] host_rdata
);

    // Banks are indexed {copy, parity}: A even, A odd, B even, B odd
    logic        bank_init_done [4];
    logic        bank_req       [4];
    logic        bank_we        [4];
    logic [8:0]  bank_row       [4];
    logic [63:0] bank_rdata     [4];
    logic        bank_back      [4];

    logic        back_req       [2];
    logic        back_we        [2];
    logic [8:0]  back_row       [2];
    logic        cf_hit         [2];
    logic        front_req      [2];
    logic [8:0]  front_row      [2];

    logic        cf_bank;
    logic        host_bank;
    logic [2:0]  back_sel_pipe;
    logic [2:0]  cf_bank_pipe;
    logic [2:0]  host_bank_pipe;
    logic        back_issued;

    // ----------------------------------------------------------------------
    // Copy swap
    // ----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            back_sel <= 1'b0;
        end else if (swap) begin
            back_sel <= ~back_sel;
        end
    end

    // ----------------------------------------------------------------------
    // Port arbitration
    // ----------------------------------------------------------------------

    assign cf_bank   = cf_word[0];
    assign host_bank = host_word[0];
    assign host_gnt  = host_req & init_done & ~(cf_req & (cf_bank == host_bank));

    assign back_req[0] = even_req;
    assign back_we[0]  = even_we;
    assign back_row[0] = even_row;
    assign back_req[1] = odd_req;
    assign back_we[1]  = odd_we;
    assign back_row[1] = odd_row;

    for (genvar p = 0; p < 2; p++) begin : g_front
        assign cf_hit[p]    = cf_req & (cf_bank == 1'(p));
        assign front_req[p] = cf_hit[p] | (host_gnt & (host_bank == 1'(p)));
        assign front_row[p] = cf_hit[p] ? cf_word[9:1] : host_word[9:1];
    end

    for (genvar b = 0; b < 4; b++) begin : g_select
        assign bank_back[b] = back_sel == 1'(b / 2);
        assign bank_req[b]  = bank_back[b] ? back_req[b % 2] : front_req[b % 2];
        assign bank_we[b]   = bank_back[b] & back_we[b % 2];
        assign bank_row[b]  = bank_back[b] ? back_row[b % 2] : front_row[b % 2];
    end

    // ----------------------------------------------------------------------
    // Banks
    // ----------------------------------------------------------------------

    sram_1p #(
        .WORDS (512)
    ) u_a_even (
        .clk       (clk),
        .rst_n     (rst_n),
        .init_done (bank_init_done[0]),
        .req       (bank_req[0]),
        .we        (bank_we[0]),
        .addr      (bank_row[0]),
        .wdata     (even_wdata),
        .wmask     ('1),
        .rdata     (bank_rdata[0])
    );

    sram_1p #(
        .WORDS (512)
    ) u_a_odd (
        .clk       (clk),
        .rst_n     (rst_n),
        .init_done (bank_init_done[1]),
        .req       (bank_req[1]),
        .we        (bank_we[1]),
        .addr      (bank_row[1]),
        .wdata     (odd_wdata),
        .wmask     ('1),
        .rdata     (bank_rdata[1])
    );

    sram_1p #(
        .WORDS (512)
    ) u_b_even (
        .clk       (clk),
        .rst_n     (rst_n),
        .init_done (bank_init_done[2]),
        .req       (bank_req[2]),
        .we        (bank_we[2]),
        .addr      (bank_row[2]),
        .wdata     (even_wdata),
        .wmask     ('1),
        .rdata     (bank_rdata[2])
    );

    sram_1p #(
        .WORDS (512)
    ) u_b_odd (
        .clk       (clk),
        .rst_n     (rst_n),
        .init_done (bank_init_done[3]),
        .req       (bank_req[3]),
        .we        (bank_we[3]),
        .addr      (bank_row[3]),
        .wdata     (odd_wdata),
        .wmask     ('1),
        .rdata     (bank_rdata[3])
    );

    assign init_done = bank_init_done[0] & bank_init_done[1] & bank_init_done[2] & bank_init_done[3];

    // ----------------------------------------------------------------------
    // Read data return
    // ----------------------------------------------------------------------

    // The copy and bank of each request travel with it, so a read issued
    // just before a swap still returns from the copy it addressed.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            back_sel_pipe  <= '0;
            cf_bank_pipe   <= '0;
            host_bank_pipe <= '0;
        end else begin
            back_sel_pipe  <= {back_sel_pipe[1:0], back_sel};
            cf_bank_pipe   <= {cf_bank_pipe[1:0], cf_bank};
            host_bank_pipe <= {host_bank_pipe[1:0], host_bank};
        end
    end

    assign back_issued = back_sel_pipe[2];
    assign even_rdata  = bank_rdata[{back_issued, 1'b0}];
    assign odd_rdata   = bank_rdata[{back_issued, 1'b1}];
    assign cf_rdata    = bank_rdata[{~back_issued, cf_bank_pipe[2]}];
    assign host_rdata  = bank_rdata[{~back_issued, host_bank_pipe[2]}];

endmodule
