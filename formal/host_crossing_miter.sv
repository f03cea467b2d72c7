// ==========================================================================
// host_crossing_miter.sv : host path against a changed copy, two clocks
// ==========================================================================

module host_crossing_miter (
    input logic        clk_core,
    input logic        rst_core_n,
    input logic        clk_host,
    input logic        rst_host_n,
    input logic        test_mode,
    input logic        core_ready,
    input logic [3:0]  s_axi_awid,
    input logic [15:0] s_axi_awaddr,
    input logic [7:0]  s_axi_awlen,
    input logic [2:0]  s_axi_awsize,
    input logic [1:0]  s_axi_awburst,
    input logic        s_axi_awvalid,
    input logic [31:0] s_axi_wdata,
    input logic [3:0]  s_axi_wstrb,
    input logic        s_axi_wlast,
    input logic        s_axi_wvalid,
    input logic        s_axi_bready,
    input logic [3:0]  s_axi_arid,
    input logic [15:0] s_axi_araddr,
    input logic [7:0]  s_axi_arlen,
    input logic [2:0]  s_axi_arsize,
    input logic [1:0]  s_axi_arburst,
    input logic        s_axi_arvalid,
    input logic        s_axi_rready,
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

    localparam int OUT_BITS = 1 + 1 + 4 + 2 + 1 + 1 + 4 + 32 + 2 + 1 + 1
                            + 1 + 10 + 1 + 1 + 8 + 64 + 8 + 1 + 6 + 1 + 6 + 1 + 3 + 1;

`ifdef BAD_INPUT
    localparam bit CORE_CHANGED = 1'b0;
    localparam bit HOST_CHANGED = 1'b1;
`else
    localparam bit CORE_CHANGED = 1'b1;
    localparam bit HOST_CHANGED = 1'b0;
`endif

    logic [OUT_BITS-1:0] outputs [2];

    for (genvar copy = 0; copy < 2; copy++) begin : g_copy
        logic        s_axi_awready;
        logic        s_axi_wready;
        logic [3:0]  s_axi_bid;
        logic [1:0]  s_axi_bresp;
        logic        s_axi_bvalid;
        logic        s_axi_arready;
        logic [3:0]  s_axi_rid;
        logic [31:0] s_axi_rdata;
        logic [1:0]  s_axi_rresp;
        logic        s_axi_rlast;
        logic        s_axi_rvalid;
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
            host_crossing unit (.*);
        end else begin : g_changed
            host_crossing #(
                .CORE_CHANGED (CORE_CHANGED),
                .HOST_CHANGED (HOST_CHANGED)
            ) unit (.*);
        end

        assign outputs[copy] = {s_axi_awready, s_axi_wready, s_axi_bid, s_axi_bresp, s_axi_bvalid,
                                s_axi_arready, s_axi_rid, s_axi_rdata, s_axi_rresp, s_axi_rlast,
                                s_axi_rvalid, lm_req, lm_word, tm_req, tm_we, tm_word, tm_wdata,
                                tm_wstrb, ot_req, ot_index, st_req, st_index, sp_req, sp_word,
                                sp_sample};
    end

    // ----------------------------------------------------------------------
    // Start, test mode and clocks
    // ----------------------------------------------------------------------

    // Both resets are asserted until the first clk_core edge, and test_mode
    // keeps the value that it starts with
    logic started = 1'b0;
    logic mode;

    always_ff @(posedge clk_core) begin
        started <= 1'b1;
        mode    <= test_mode;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_core_n && !rst_host_n);
        end else begin
            assume (test_mode == mode);
        end
    end

    // Every clk_host period holds a clk_core rising edge, which the periods
    // of 8.695 ns and 10.0 ns give at any phase. A host edge that finds no
    // core edge since the host edge before it raises skipped, which is
    // excluded.
    logic [1:0] core_edges;
    logic [1:0] core_seen;
    logic       skipped;

    always_ff @(posedge clk_core) begin
        core_edges <= core_edges + 2'd1;
    end

    always_ff @(posedge clk_host) begin
        core_seen <= core_edges;
        skipped   <= core_edges == core_seen;
    end

`ifndef FREE_CLOCKS
    always_comb begin
        assume (!skipped);
    end
`endif

    // The changed core side leaves reset first, and a request reaches the
    // memories after a core reset
`ifdef REACH
    logic core_reset_seen = 1'b0;

    always_ff @(posedge clk_core) begin
        if (started && !rst_core_n) begin
            core_reset_seen <= 1'b1;
        end
    end

    always_comb begin
        cover (!test_mode && g_copy[1].g_changed.unit.fifo_core_rst_n && !g_copy[0].g_original.unit.fifo_core_rst_n);
        cover (core_reset_seen && g_copy[0].lm_req);
    end
`endif

    // ----------------------------------------------------------------------
    // Induction hints
    // ----------------------------------------------------------------------

    // The host side and the core side alike in both copies, except while the
    // core side of the changed copy has left reset before the original's.
    // A bad input is judged on the outputs alone.
`ifndef OUTPUTS_ONLY
    `define BOTH(name) (g_copy[0].g_original.unit.name == g_copy[1].g_changed.unit.name)
    `define ORIGINAL(name) g_copy[0].g_original.unit.name
    `define CHANGED(name) g_copy[1].g_changed.unit.name

    logic waiting;
    logic host_meta;
    logic host_release;

    assign waiting      = !`ORIGINAL(g_fifo_core_reset.u_sync.release_n);
    assign host_meta    = `ORIGINAL(g_fifo_host_reset.u_sync.meta);
    assign host_release = `ORIGINAL(g_fifo_host_reset.u_sync.release_n);

    always_comb begin
        if (started) begin
            // Resets and bridge
            assert (`BOTH(u_host_reset.meta));
            assert (`BOTH(u_host_reset.release_n));
            assert (`BOTH(g_fifo_host_reset.u_sync.meta));
            assert (`BOTH(g_fifo_host_reset.u_sync.release_n));
            assert (`BOTH(u_host_bridge.core_up));
            assert (`BOTH(u_host_bridge.abort));
            assert (`BOTH(u_host_bridge.u_ready_sync.meta));
            assert (`BOTH(u_host_bridge.u_ready_sync.q));
            assert (`BOTH(u_host_bridge.w_bursts));
            assert (`BOTH(u_host_bridge.s_axi_wready));
            assert (`BOTH(u_host_bridge.prefer_write));
            assert (`BOTH(u_host_bridge.second_half));
            assert (`BOTH(u_host_bridge.write_resp));
            assert (`BOTH(u_host_bridge.s_axi_rvalid));
            assert (`BOTH(u_host_bridge.s_axi_rid));
            assert (`BOTH(u_host_bridge.s_axi_rdata));
            assert (`BOTH(u_host_bridge.s_axi_rresp));
            assert (`BOTH(u_host_bridge.s_axi_rlast));
            assert (`BOTH(u_host_bridge.s_axi_bvalid));
            assert (`BOTH(u_host_bridge.s_axi_bid));
            assert (`BOTH(u_host_bridge.s_axi_bresp));
            assert (`BOTH(u_host_bridge.u_write_data.entry[0]));
            assert (`BOTH(u_host_bridge.u_write_data.entry[1]));
            assert (`BOTH(u_host_bridge.u_write_data.write_ptr));
            assert (`BOTH(u_host_bridge.u_write_data.read_ptr));
            assert (`BOTH(u_host_bridge.u_write_data.count));
            assert (`BOTH(u_host_bridge.u_track.write_ptr));
            assert (`BOTH(u_host_bridge.u_track.read_ptr));
            assert (`BOTH(u_host_bridge.u_track.count));
            for (int i = 0; i < 8; i++) begin
                assert (`BOTH(u_host_bridge.u_track.entry[i]));
            end
            assert (`BOTH(u_host_bridge.u_read_burst.skid_valid));
            assert (`BOTH(u_host_bridge.u_read_burst.skid_id));
            assert (`BOTH(u_host_bridge.u_read_burst.skid_addr));
            assert (`BOTH(u_host_bridge.u_read_burst.skid_len));
            assert (`BOTH(u_host_bridge.u_read_burst.skid_size));
            assert (`BOTH(u_host_bridge.u_read_burst.skid_burst));
            assert (`BOTH(u_host_bridge.u_read_burst.axi_ready));
            assert (`BOTH(u_host_bridge.u_read_burst.active_valid));
            assert (`BOTH(u_host_bridge.u_read_burst.active_id));
            assert (`BOTH(u_host_bridge.u_read_burst.active_addr));
            assert (`BOTH(u_host_bridge.u_read_burst.active_left));
            assert (`BOTH(u_host_bridge.u_read_burst.active_size));
            assert (`BOTH(u_host_bridge.u_read_burst.active_fixed));
            assert (`BOTH(u_host_bridge.u_read_burst.active_wrap));
            assert (`BOTH(u_host_bridge.u_read_burst.active_mask));
            assert (`BOTH(u_host_bridge.u_read_burst.active_error));
            assert (`BOTH(u_host_bridge.u_write_burst.skid_valid));
            assert (`BOTH(u_host_bridge.u_write_burst.skid_id));
            assert (`BOTH(u_host_bridge.u_write_burst.skid_addr));
            assert (`BOTH(u_host_bridge.u_write_burst.skid_len));
            assert (`BOTH(u_host_bridge.u_write_burst.skid_size));
            assert (`BOTH(u_host_bridge.u_write_burst.skid_burst));
            assert (`BOTH(u_host_bridge.u_write_burst.axi_ready));
            assert (`BOTH(u_host_bridge.u_write_burst.active_valid));
            assert (`BOTH(u_host_bridge.u_write_burst.active_id));
            assert (`BOTH(u_host_bridge.u_write_burst.active_addr));
            assert (`BOTH(u_host_bridge.u_write_burst.active_left));
            assert (`BOTH(u_host_bridge.u_write_burst.active_size));
            assert (`BOTH(u_host_bridge.u_write_burst.active_fixed));
            assert (`BOTH(u_host_bridge.u_write_burst.active_wrap));
            assert (`BOTH(u_host_bridge.u_write_burst.active_mask));
            assert (`BOTH(u_host_bridge.u_write_burst.active_error));

            // FIFOs, both sides
            assert (`BOTH(u_request_fifo.wr_bin));
            assert (`BOTH(u_request_fifo.wr_gray));
            assert (`BOTH(u_request_fifo.rd_bin));
            assert (`BOTH(u_request_fifo.rd_gray));
            assert (`BOTH(u_response_fifo.wr_bin));
            assert (`BOTH(u_response_fifo.wr_gray));
            assert (`BOTH(u_response_fifo.rd_bin));
            assert (`BOTH(u_response_fifo.rd_gray));
            for (int i = 0; i < 4; i++) begin
                assert (`BOTH(u_request_fifo.storage[i]));
                assert (`BOTH(u_response_fifo.storage[i]));
            end
            assert (`ORIGINAL(u_request_fifo.wr_gray) == (`ORIGINAL(u_request_fifo.wr_bin) ^ (`ORIGINAL(u_request_fifo.wr_bin) >> 1)));
            assert (`ORIGINAL(u_request_fifo.rd_gray) == (`ORIGINAL(u_request_fifo.rd_bin) ^ (`ORIGINAL(u_request_fifo.rd_bin) >> 1)));
            assert (`ORIGINAL(u_response_fifo.wr_gray) == (`ORIGINAL(u_response_fifo.wr_bin) ^ (`ORIGINAL(u_response_fifo.wr_bin) >> 1)));
            assert (`ORIGINAL(u_response_fifo.rd_gray) == (`ORIGINAL(u_response_fifo.rd_bin) ^ (`ORIGINAL(u_response_fifo.rd_bin) >> 1)));
            assert (`BOTH(u_request_fifo.g_sync[0].u_wr_gray_sync.meta));
            assert (`BOTH(u_request_fifo.g_sync[1].u_wr_gray_sync.meta));
            assert (`BOTH(u_request_fifo.g_sync[2].u_wr_gray_sync.meta));
            assert (`BOTH(u_request_fifo.g_sync[0].u_wr_gray_sync.q));
            assert (`BOTH(u_request_fifo.g_sync[1].u_wr_gray_sync.q));
            assert (`BOTH(u_request_fifo.g_sync[2].u_wr_gray_sync.q));
            assert (`BOTH(u_request_fifo.g_sync[0].u_rd_gray_sync.meta));
            assert (`BOTH(u_request_fifo.g_sync[1].u_rd_gray_sync.meta));
            assert (`BOTH(u_request_fifo.g_sync[2].u_rd_gray_sync.meta));
            assert (`BOTH(u_request_fifo.g_sync[0].u_rd_gray_sync.q));
            assert (`BOTH(u_request_fifo.g_sync[1].u_rd_gray_sync.q));
            assert (`BOTH(u_request_fifo.g_sync[2].u_rd_gray_sync.q));
            assert (`BOTH(u_response_fifo.g_sync[0].u_wr_gray_sync.meta));
            assert (`BOTH(u_response_fifo.g_sync[1].u_wr_gray_sync.meta));
            assert (`BOTH(u_response_fifo.g_sync[2].u_wr_gray_sync.meta));
            assert (`BOTH(u_response_fifo.g_sync[0].u_wr_gray_sync.q));
            assert (`BOTH(u_response_fifo.g_sync[1].u_wr_gray_sync.q));
            assert (`BOTH(u_response_fifo.g_sync[2].u_wr_gray_sync.q));
            assert (`BOTH(u_response_fifo.g_sync[0].u_rd_gray_sync.meta));
            assert (`BOTH(u_response_fifo.g_sync[1].u_rd_gray_sync.meta));
            assert (`BOTH(u_response_fifo.g_sync[2].u_rd_gray_sync.meta));
            assert (`BOTH(u_response_fifo.g_sync[0].u_rd_gray_sync.q));
            assert (`BOTH(u_response_fifo.g_sync[1].u_rd_gray_sync.q));
            assert (`BOTH(u_response_fifo.g_sync[2].u_rd_gray_sync.q));

            // Host port, whose stage sources may still hold their reset value
            // in the original while the changed copy runs idle
            assert (`BOTH(u_host_port.held));
            assert (`BOTH(u_host_port.s1_valid));
            assert (`BOTH(u_host_port.s1_resp));
            assert (`BOTH(u_host_port.s1_word));
            assert (`BOTH(u_host_port.s1_sample));
            assert (`BOTH(u_host_port.s2_valid));
            assert (`BOTH(u_host_port.s2_resp));
            assert (`BOTH(u_host_port.s2_word));
            assert (`BOTH(u_host_port.s2_sample));
            assert (`BOTH(u_host_port.s3_valid));
            assert (`BOTH(u_host_port.s3_resp));
            assert (`BOTH(u_host_port.u_response.write_ptr));
            assert (`BOTH(u_host_port.u_response.read_ptr));
            assert (`BOTH(u_host_port.u_response.count));
            for (int i = 0; i < 3; i++) begin
                assert (`BOTH(u_host_port.u_response.entry[i]));
            end
            assert (`ORIGINAL(u_host_port.u_response.write_ptr) != 2'd3);
            assert (`ORIGINAL(u_host_port.u_response.read_ptr) != 2'd3);
            assert (`BOTH(u_host_port.s1_source) || (!`ORIGINAL(u_host_port.s1_valid)
                    && `ORIGINAL(u_host_port.s1_source) == 5'd0 && `CHANGED(u_host_port.s1_source) == 5'd1));
            assert (`BOTH(u_host_port.s2_source) || (!`ORIGINAL(u_host_port.s2_valid)
                    && `ORIGINAL(u_host_port.s2_source) == 5'd0 && `CHANGED(u_host_port.s2_source) == 5'd1));
            assert (`BOTH(u_host_port.s3_source) || (!`ORIGINAL(u_host_port.s3_valid)
                    && `ORIGINAL(u_host_port.s3_source) == 5'd0 && `CHANGED(u_host_port.s3_source) == 5'd1));

            // Core-side synchronizer of the FIFOs
            assert (!`ORIGINAL(g_fifo_core_reset.u_sync.meta) || `CHANGED(g_fifo_core_reset.u_sync.meta));
            assert (`ORIGINAL(g_fifo_core_reset.u_sync.release_n) <= `CHANGED(g_fifo_core_reset.u_sync.release_n));
            assert (`BOTH(g_fifo_core_reset.u_sync.release_n) || `ORIGINAL(g_fifo_core_reset.u_sync.meta));
            assert (!host_release || host_meta);
            assert (!`ORIGINAL(g_fifo_core_reset.u_sync.release_n) || `ORIGINAL(g_fifo_core_reset.u_sync.meta));
            assert (!`CHANGED(g_fifo_core_reset.u_sync.release_n) || `CHANGED(g_fifo_core_reset.u_sync.meta));
            assert (!`ORIGINAL(u_host_reset.release_n) || `ORIGINAL(u_host_reset.meta));

            // No request can enter either FIFO while the original's core
            // side is still in reset, because the bridge is aborting until
            // well after it leaves
            if (waiting && !test_mode) begin
                assert (`ORIGINAL(u_request_fifo.wr_bin) == 3'd0);
                assert (`ORIGINAL(u_request_fifo.rd_bin) == 3'd0);
                assert (`ORIGINAL(u_response_fifo.wr_bin) == 3'd0);
                assert (`ORIGINAL(u_response_fifo.rd_bin) == 3'd0);
                assert (`ORIGINAL(u_request_fifo.g_sync[0].u_wr_gray_sync.meta) == 1'b0);
                assert (`ORIGINAL(u_request_fifo.g_sync[1].u_wr_gray_sync.meta) == 1'b0);
                assert (`ORIGINAL(u_request_fifo.g_sync[2].u_wr_gray_sync.meta) == 1'b0);
                assert (`ORIGINAL(u_request_fifo.g_sync[0].u_wr_gray_sync.q) == 1'b0);
                assert (`ORIGINAL(u_request_fifo.g_sync[1].u_wr_gray_sync.q) == 1'b0);
                assert (`ORIGINAL(u_request_fifo.g_sync[2].u_wr_gray_sync.q) == 1'b0);
                assert (`ORIGINAL(u_request_fifo.wr_gray) == 3'd0);
                assert (`ORIGINAL(u_response_fifo.wr_gray) == 3'd0);
                assert (`ORIGINAL(u_host_port.held) == 2'd0);
                assert (!`ORIGINAL(u_host_port.s1_valid));
                assert (!`ORIGINAL(u_host_port.s2_valid));
                assert (!`ORIGINAL(u_host_port.s3_valid));
                assert (`ORIGINAL(u_host_port.u_response.count) == 2'd0);
                if (host_meta) begin
                    assert (!`ORIGINAL(u_host_bridge.core_up));
                end
                if (host_meta && core_edges != core_seen) begin
                    assert (`ORIGINAL(g_fifo_core_reset.u_sync.meta));
                end
                if (host_release) begin
                    assert (`ORIGINAL(u_host_bridge.abort));
                    assert (!`ORIGINAL(u_host_bridge.u_ready_sync.meta));
                    assert (!`ORIGINAL(u_host_bridge.u_ready_sync.q));
                    assert (`ORIGINAL(g_fifo_core_reset.u_sync.meta));
                    assert (core_edges == core_seen);
                end
            end
        end
    end
`endif

    // Outputs
    always_comb begin
        assert (outputs[0] == outputs[1]);
    end

endmodule
