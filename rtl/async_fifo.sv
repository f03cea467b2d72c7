// ==========================================================================
// async_fifo.sv : Gray-pointer FIFO between two clocks
// ==========================================================================

module async_fifo #(
    parameter int WIDTH = 64,
    parameter int DEPTH = 4
) (
    input  logic             wr_clk,
    input  logic             wr_rst_n,
    input  logic             wr_clear,
    input  logic             wr_valid,
    output logic             wr_ready,
    input  logic [WIDTH-1:0] wr_data,

    input  logic             rd_clk,
    input  logic             rd_rst_n,
    input  logic             rd_clear,
    output logic             rd_valid,
    input  logic             rd_ready,
    output logic [WIDTH-1:0] rd_data
);

    localparam int ADDR_BITS = $clog2(DEPTH);
    localparam int PTR_BITS  = ADDR_BITS + 1;

    localparam logic [PTR_BITS-1:0] FULL_FLIP = PTR_BITS'(3) << (PTR_BITS - 2);

    logic [WIDTH-1:0]     storage [DEPTH];

    logic [PTR_BITS-1:0]  wr_bin;
    logic [PTR_BITS-1:0]  wr_bin_next;
    logic [PTR_BITS-1:0]  wr_gray;
    logic [PTR_BITS-1:0]  wr_gray_meta;
    logic [PTR_BITS-1:0]  wr_gray_sync;
    logic [ADDR_BITS-1:0] wr_slot;
    logic                 wr_push;

    logic [PTR_BITS-1:0]  rd_bin;
    logic [PTR_BITS-1:0]  rd_bin_next;
    logic [PTR_BITS-1:0]  rd_gray;
    logic [PTR_BITS-1:0]  rd_gray_sync;
    logic [ADDR_BITS-1:0] rd_addr;
    logic                 rd_pop;

    // ----------------------------------------------------------------------
    // Write side
    // ----------------------------------------------------------------------

    // Full when the write pointer leads the read pointer by DEPTH
    assign wr_ready    = (wr_gray != (rd_gray_sync ^ FULL_FLIP)) && !wr_clear;
    assign wr_push     = wr_valid & wr_ready;
    assign wr_bin_next = wr_bin + PTR_BITS'(wr_push);

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_bin  <= '0;
            wr_gray <= '0;
        end else if (wr_clear) begin
            wr_bin  <= '0;
            wr_gray <= '0;
        end else begin
            wr_bin  <= wr_bin_next;
            wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
        end
    end

    // The word select is a copy of the pointer without reset, so a write
    // side reset next to a clock edge can disturb only the word being
    // written, never one that the read side may take. A reset lasts more
    // than one clock, so the copy is back at word 0 before the next push.
    always_ff @(posedge wr_clk) begin
        wr_slot <= wr_clear ? '0 : wr_bin_next[ADDR_BITS-1:0];
    end

    // Words have no reset: rd_data shows a word only while rd_valid is high
    always_ff @(posedge wr_clk) begin
        if (wr_push) begin
            storage[wr_slot] <= wr_data;
        end
    end

    // ----------------------------------------------------------------------
    // Pointer synchronizers
    // ----------------------------------------------------------------------

    for (genvar b = 0; b < PTR_BITS; b++) begin : g_sync
        sync_bit u_wr_gray_sync (
            .clk   (rd_clk),
            .rst_n (rd_rst_n),
            .d     (wr_gray[b]),
            .q     (wr_gray_meta[b])
        );

        sync_bit u_rd_gray_sync (
            .clk   (wr_clk),
            .rst_n (wr_rst_n),
            .d     (rd_gray[b]),
            .q     (rd_gray_sync[b])
        );
    end

    // A third stage on the write pointer, so that a write side reset
    // reaches rd_valid no sooner than rd_clear does.
    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            wr_gray_sync <= '0;
        end else begin
            wr_gray_sync <= wr_gray_meta;
        end
    end

    // ----------------------------------------------------------------------
    // Read side
    // ----------------------------------------------------------------------

    assign rd_valid    = (rd_gray != wr_gray_sync) && !rd_clear;
    assign rd_addr     = rd_bin[ADDR_BITS-1:0];
    assign rd_pop      = rd_valid & rd_ready;
    assign rd_bin_next = rd_bin + PTR_BITS'(rd_pop);

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_bin  <= '0;
            rd_gray <= '0;
        end else if (rd_clear) begin
            rd_bin  <= '0;
            rd_gray <= '0;
        end else begin
            rd_bin  <= rd_bin_next;
            rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
        end
    end

    // Word select is qualified by the synchronized pointers, so only a
    // word that has settled in the write domain reaches rd_data.
    always_comb begin
        rd_data = '0;
        for (int i = 0; i < DEPTH; i++) begin
            if (rd_valid && rd_addr == ADDR_BITS'(i)) begin
                rd_data = storage[i];
            end
        end
    end

endmodule
