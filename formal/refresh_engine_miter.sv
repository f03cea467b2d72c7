// ==========================================================================
// refresh_engine_miter.sv : refresh_engine against a changed copy
// ==========================================================================

module refresh_engine_miter (
    input logic        clk,
    input logic        rst_n,
    input logic        scan_en,
    input logic        swap,
    input logic        close,
    input logic        desc0_valid,
    input logic [5:0]  desc0_station,
    input logic [11:0] desc0_ry_bits,
    input logic [10:0] desc0_rww_words,
    input logic        word0_valid,
    input logic [63:0] word0_data,
    input logic        word0_last,
    input logic        word0_bad,
    input logic        port0_idle,
    input logic        desc1_valid,
    input logic [5:0]  desc1_station,
    input logic [11:0] desc1_ry_bits,
    input logic [10:0] desc1_rww_words,
    input logic        word1_valid,
    input logic [63:0] word1_data,
    input logic        word1_last,
    input logic        word1_bad,
    input logic        port1_idle,
    input logic        ot_gnt,
    input logic [63:0] ot_rdata,
    input logic [63:0] even_rdata,
    input logic [63:0] odd_rdata,
    input logic [63:0] cf_rdata
);

    for (genvar copy = 0; copy < 2; copy++) begin : g_copy
        logic        desc0_ready;
        logic        word0_ready;
        logic        desc1_ready;
        logic        word1_ready;
        logic        ot_req;
        logic        ot_we;
        logic [5:0]  ot_index;
        logic [63:0] ot_wdata;
        logic        even_req;
        logic        even_we;
        logic [8:0]  even_row;
        logic [63:0] even_wdata;
        logic        odd_req;
        logic        odd_we;
        logic [8:0]  odd_row;
        logic [63:0] odd_wdata;
        logic        cf_req;
        logic [9:0]  cf_word;
        logic [63:0] refreshed;
        logic [31:0] refresh_cycles;
        logic        overrun;
        logic        segment_error;

        if (copy == 0) begin : g_original
            refresh_engine unit (.*);
        end else begin : g_changed
            `MUTANT unit (.*);
        end
    end

    // Both copies start in reset
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    // Outputs, one assertion each
    always_comb begin
        assert (g_copy[0].desc0_ready == g_copy[1].desc0_ready);
        assert (g_copy[0].word0_ready == g_copy[1].word0_ready);
        assert (g_copy[0].desc1_ready == g_copy[1].desc1_ready);
        assert (g_copy[0].word1_ready == g_copy[1].word1_ready);
        assert (g_copy[0].ot_req == g_copy[1].ot_req);
        assert (g_copy[0].ot_we == g_copy[1].ot_we);
        assert (g_copy[0].ot_index == g_copy[1].ot_index);
        assert (g_copy[0].ot_wdata == g_copy[1].ot_wdata);
        assert (g_copy[0].even_req == g_copy[1].even_req);
        assert (g_copy[0].even_we == g_copy[1].even_we);
        assert (g_copy[0].even_row == g_copy[1].even_row);
        assert (g_copy[0].even_wdata == g_copy[1].even_wdata);
        assert (g_copy[0].odd_req == g_copy[1].odd_req);
        assert (g_copy[0].odd_we == g_copy[1].odd_we);
        assert (g_copy[0].odd_row == g_copy[1].odd_row);
        assert (g_copy[0].odd_wdata == g_copy[1].odd_wdata);
        assert (g_copy[0].cf_req == g_copy[1].cf_req);
        assert (g_copy[0].cf_word == g_copy[1].cf_word);
        assert (g_copy[0].refreshed == g_copy[1].refreshed);
        assert (g_copy[0].refresh_cycles == g_copy[1].refresh_cycles);
        assert (g_copy[0].overrun == g_copy[1].overrun);
        assert (g_copy[0].segment_error == g_copy[1].segment_error);
    end

endmodule
