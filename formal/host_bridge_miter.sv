// ==========================================================================
// host_bridge_miter.sv : host_bridge against a changed copy
// ==========================================================================

module host_bridge_miter (
    input logic        clk,
    input logic        rst_n,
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
    input logic        req_ready,
    input logic        rsp_valid,
    input logic [65:0] rsp_data
);

    localparam int OUT_BITS = 1 + 1 + 1 + 4 + 2 + 1 + 1 + 4 + 32 + 2 + 1 + 1 + 1 + 86 + 1;

    logic [OUT_BITS-1:0] outputs [2];

    for (genvar copy = 0; copy < 2; copy++) begin : g_copy
        logic        ready_sync;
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
        logic        req_valid;
        logic [85:0] req_data;
        logic        rsp_ready;

        if (copy == 0) begin : g_original
            host_bridge unit (.*);
        end else begin : g_changed
            `MUTANT unit (.*);
        end

        assign outputs[copy] = {ready_sync, s_axi_awready, s_axi_wready, s_axi_bid, s_axi_bresp, s_axi_bvalid,
                                s_axi_arready, s_axi_rid, s_axi_rdata, s_axi_rresp, s_axi_rlast,
                                s_axi_rvalid, req_valid, req_data, rsp_ready};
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

    // ----------------------------------------------------------------------
    // AXI4 host
    // ----------------------------------------------------------------------

    // Write data follows the write addresses in order, and s_axi_wlast is
    // set on the last beat of each burst and on no other beat
    logic       aw_accept;
    logic       w_accept;
    logic [7:0] burst_length [4];
    logic [1:0] head;
    logic [1:0] tail;
    logic [2:0] pending;
    logic [7:0] beat;

    assign aw_accept = s_axi_awvalid && g_copy[0].s_axi_awready;
    assign w_accept  = s_axi_wvalid && g_copy[0].s_axi_wready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head    <= '0;
            tail    <= '0;
            pending <= '0;
            beat    <= '0;
            for (int i = 0; i < 4; i++) begin
                burst_length[i] <= '0;
            end
        end else begin
            if (aw_accept) begin
                burst_length[tail] <= s_axi_awlen;
                tail               <= tail + 2'd1;
            end
            if (w_accept) begin
                beat <= s_axi_wlast ? 8'd0 : beat + 8'd1;
            end
            if (w_accept && s_axi_wlast) begin
                head <= head + 2'd1;
            end
            pending <= pending + 3'(aw_accept) - 3'(w_accept && s_axi_wlast);
        end
    end

`ifndef FREE_WLAST
    always_comb begin
        if (w_accept) begin
            assume (s_axi_wlast == (beat == burst_length[head]));
        end
    end
`endif

    // Two write bursts wait for data while the bridge aborts with the core up
`ifdef REACH
    always_comb begin
        cover (started && rst_n && g_copy[0].g_original.unit.w_bursts == 2'd2
               && g_copy[0].g_original.unit.abort && g_copy[0].g_original.unit.core_up
               && !g_copy[0].g_original.unit.read_busy && !g_copy[0].g_original.unit.head_valid);
    end
`endif

    // ----------------------------------------------------------------------
    // Induction hints
    // ----------------------------------------------------------------------

    // Every register alike in both copies, and the write burst count of the
    // original held by the write burst sequencer. A bad input is judged on
    // the outputs alone.
`ifndef OUTPUTS_ONLY
    `define BOTH(name) (g_copy[0].g_original.unit.name == g_copy[1].g_changed.unit.name)

    logic       active_valid;
    logic       skid_valid;
    logic [8:0] active_left;
    logic [8:0] skid_length;
    logic [8:0] queued;
    logic [8:0] first_length;
    logic [8:0] second_length;
    logic [8:0] received;
    logic [1:0] bursts;
    logic [1:0] held;

    assign active_valid  = g_copy[0].g_original.unit.u_write_burst.active_valid;
    assign skid_valid    = g_copy[0].g_original.unit.u_write_burst.skid_valid;
    assign active_left   = 9'(g_copy[0].g_original.unit.u_write_burst.active_left);
    assign skid_length   = 9'(g_copy[0].g_original.unit.u_write_burst.skid_len);
    assign queued        = 9'(g_copy[0].g_original.unit.w_count);
    assign first_length  = 9'(burst_length[head]);
    assign second_length = 9'(burst_length[head + 2'd1]);
    assign received      = 9'(beat);
    assign bursts        = g_copy[0].g_original.unit.w_bursts;
    assign held          = 2'(active_valid) + 2'(skid_valid);

    always_comb begin
        if (started && rst_n) begin
            assert (`BOTH(core_up));
            assert (`BOTH(abort));
            assert (`BOTH(u_ready_sync.meta));
            assert (`BOTH(u_ready_sync.q));
            assert (`BOTH(w_bursts));
            assert (`BOTH(s_axi_wready));
            assert (`BOTH(prefer_write));
            assert (`BOTH(second_half));
            assert (`BOTH(write_resp));
            assert (`BOTH(s_axi_rvalid));
            assert (`BOTH(s_axi_rid));
            assert (`BOTH(s_axi_rdata));
            assert (`BOTH(s_axi_rresp));
            assert (`BOTH(s_axi_rlast));
            assert (`BOTH(s_axi_bvalid));
            assert (`BOTH(s_axi_bid));
            assert (`BOTH(s_axi_bresp));
            assert (`BOTH(u_write_data.entry[0]));
            assert (`BOTH(u_write_data.entry[1]));
            assert (`BOTH(u_write_data.write_ptr));
            assert (`BOTH(u_write_data.read_ptr));
            assert (`BOTH(u_write_data.count));
            assert (`BOTH(u_track.write_ptr));
            assert (`BOTH(u_track.read_ptr));
            assert (`BOTH(u_track.count));
            for (int i = 0; i < 8; i++) begin
                assert (`BOTH(u_track.entry[i]));
            end
            assert (`BOTH(u_read_burst.skid_valid));
            assert (`BOTH(u_read_burst.skid_id));
            assert (`BOTH(u_read_burst.skid_addr));
            assert (`BOTH(u_read_burst.skid_len));
            assert (`BOTH(u_read_burst.skid_size));
            assert (`BOTH(u_read_burst.skid_burst));
            assert (`BOTH(u_read_burst.axi_ready));
            assert (`BOTH(u_read_burst.active_valid));
            assert (`BOTH(u_read_burst.active_id));
            assert (`BOTH(u_read_burst.active_addr));
            assert (`BOTH(u_read_burst.active_left));
            assert (`BOTH(u_read_burst.active_size));
            assert (`BOTH(u_read_burst.active_fixed));
            assert (`BOTH(u_read_burst.active_wrap));
            assert (`BOTH(u_read_burst.active_mask));
            assert (`BOTH(u_read_burst.active_error));
            assert (`BOTH(u_write_burst.skid_valid));
            assert (`BOTH(u_write_burst.skid_id));
            assert (`BOTH(u_write_burst.skid_addr));
            assert (`BOTH(u_write_burst.skid_len));
            assert (`BOTH(u_write_burst.skid_size));
            assert (`BOTH(u_write_burst.skid_burst));
            assert (`BOTH(u_write_burst.axi_ready));
            assert (`BOTH(u_write_burst.active_valid));
            assert (`BOTH(u_write_burst.active_id));
            assert (`BOTH(u_write_burst.active_addr));
            assert (`BOTH(u_write_burst.active_left));
            assert (`BOTH(u_write_burst.active_size));
            assert (`BOTH(u_write_burst.active_fixed));
            assert (`BOTH(u_write_burst.active_wrap));
            assert (`BOTH(u_write_burst.active_mask));
            assert (`BOTH(u_write_burst.active_error));

            // Host model against the bridge
            assert (pending == 3'(bursts));
            assert (tail == head + bursts);
            assert (pending != 3'd0 || beat == 8'd0);
            assert (pending == 3'd0 || beat <= burst_length[head]);
            assert (!skid_valid || active_valid);
            assert (bursts <= held);
            assert (queued <= 9'd2);
            assert (!g_copy[0].g_original.unit.s_axi_wready || (bursts != 2'd0 && queued != 9'd2));

            // Beats held in the data queue, by which bursts still await data
            if (bursts == held) begin
                if (active_valid) begin
                    assert (active_left == queued + first_length - received);
                end else begin
                    assert (queued == 9'd0);
                end
                if (skid_valid) begin
                    assert (skid_length == second_length);
                end
            end else if (bursts == 2'd1) begin
                assert (queued == active_left + 9'd1 + received);
                assert (skid_length == first_length);
            end else if (skid_valid) begin
                assert (queued == active_left + skid_length + 9'd2);
            end else begin
                assert (queued == active_left + 9'd1);
            end
        end
    end
`endif

    // Outputs
    always_comb begin
        assert (outputs[0] == outputs[1]);
    end

endmodule
