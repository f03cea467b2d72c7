// ==========================================================================
// host_port_miter.sv : host_port against a changed copy
// ==========================================================================

module host_port_miter (
    input logic        clk,
    input logic        rst_n,
    input logic        clear,
    input logic        req_valid,
    input logic [85:0] req_data,
    input logic        rsp_ready,
    input logic        lm_gnt,
    input logic [63:0] lm_rdata,
    input logic        tm_gnt,
    input logic [63:0] tm_rdata,
    input logic        ot_gnt,
    input logic [63:0] ot_rdata,
    input logic        st_gnt,
    input logic [63:0] st_rdata,
    input logic [63:0] sp_rdata
);

    localparam int OUT_BITS = 1 + 1 + 66 + 1 + 10 + 1 + 1 + 8 + 64 + 8 + 1 + 6 + 1 + 6 + 1 + 3 + 1;

    logic [OUT_BITS-1:0] outputs [2];

    for (genvar copy = 0; copy < 2; copy++) begin : g_copy
        logic        req_ready;
        logic        rsp_valid;
        logic [65:0] rsp_data;
        logic        lm_req;
        logic [9:0]  lm_word;
        logic        tm_req;
        logic        tm_we;
        logic [7:0]  tm_word;
        logic [63:0] tm_wdata;
        logic [7:0]  tm_wstrb;
        logic        ot_req;
        logic [5:0]  ot_index;
        logic        st_req;
        logic [5:0]  st_index;
        logic        sp_req;
        logic [2:0]  sp_word;
        logic        sp_sample;

        if (copy == 0) begin : g_original
            host_port unit (.*);
        end else begin : g_changed
            `MUTANT unit (.*);
        end

        assign outputs[copy] = {req_ready, rsp_valid, rsp_data, lm_req, lm_word, tm_req, tm_we,
                                tm_word, tm_wdata, tm_wstrb, ot_req, ot_index, st_req, st_index,
                                sp_req, sp_word, sp_sample};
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

    // Outputs
    always_comb begin
        assert (outputs[0] == outputs[1]);
    end

endmodule
