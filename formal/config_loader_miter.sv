// ==========================================================================
// config_loader_miter.sv : config_loader against a changed copy
// ==========================================================================

module config_loader_miter (
    input logic        clk,
    input logic        rst_n,
    input logic        rec0_valid,
    input logic [7:0]  rec0_type,
    input logic [5:0]  rec0_index,
    input logic [63:0] rec0_value,
    input logic        rec1_valid,
    input logic [7:0]  rec1_type,
    input logic [5:0]  rec1_index,
    input logic [63:0] rec1_value,
    input logic        ot_wr_ready,
    input logic        st_wr_ready
);

    localparam int OUT_BITS = 1 + 1 + 1 + 6 + 64 + 1 + 6 + 64 + 32 + 32 + 1 + 16 + 16 + 32 + 32
                            + 128 + 6 + 12 + 11 + 14 + 14 + 4 + 1;

    logic [OUT_BITS-1:0] outputs [2];

    for (genvar copy = 0; copy < 2; copy++) begin : g_copy
        logic         rec0_ready;
        logic         rec1_ready;
        logic         ot_wr_valid;
        logic [5:0]   ot_wr_index;
        logic [63:0]  ot_wr_data;
        logic         st_wr_valid;
        logic [5:0]   st_wr_index;
        logic [63:0]  st_wr_data;
        logic [31:0]  period_ns;
        logic [31:0]  close_ns;
        logic         timing_load;
        logic [15:0]  kp;
        logic [15:0]  ki;
        logic [31:0]  step_ns;
        logic [31:0]  incr_nominal;
        logic [127:0] tx_header;
        logic [5:0]   tx_station;
        logic [11:0]  tx_rx_bits;
        logic [10:0]  tx_rwr_words;
        logic [13:0]  tx_rx_offset;
        logic [13:0]  tx_rwr_offset;
        logic [3:0]   timeout_limit;
        logic         reject;

        if (copy == 0) begin : g_original
            config_loader unit (.*, .scan_en(1'b0));
        end else begin : g_changed
            `MUTANT unit (.*, .scan_en(1'b0));
        end

        assign outputs[copy] = {rec0_ready, rec1_ready, ot_wr_valid, ot_wr_index, ot_wr_data,
                                st_wr_valid, st_wr_index, st_wr_data, period_ns, close_ns,
                                timing_load, kp, ki, step_ns, incr_nominal, tx_header,
                                tx_station, tx_rx_bits, tx_rwr_words, tx_rx_offset,
                                tx_rwr_offset, timeout_limit, reject};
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

    // The ports never offer records in the same cycle, the one case whose
    // order the specification leaves free
    always_comb begin
        assume (!(rec0_valid && rec1_valid));
    end

    // The staged record and header are alike in both copies
    always_comb begin
        if (started) begin
            assert (g_copy[0].g_original.unit.staged == g_copy[1].g_changed.unit.staged);
            assert (g_copy[0].g_original.unit.record_type == g_copy[1].g_changed.unit.record_type);
            assert (g_copy[0].g_original.unit.record_index == g_copy[1].g_changed.unit.record_index);
            assert (g_copy[0].g_original.unit.record_value == g_copy[1].g_changed.unit.record_value);
            assert (g_copy[0].g_original.unit.header_low == g_copy[1].g_changed.unit.header_low);
            assert (g_copy[0].g_original.unit.header_high == g_copy[1].g_changed.unit.header_high);
        end
    end

    always_comb begin
        assert (outputs[0] == outputs[1]);
    end

endmodule
