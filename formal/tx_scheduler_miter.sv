// ==========================================================================
// tx_scheduler_miter.sv : tx_scheduler against a changed copy
// ==========================================================================

module tx_scheduler_miter (
    input logic         clk,
    input logic         rst_n,
    input logic         ready,
    input logic         cycle_begin,
    input logic         cycle_valid,
    input logic [31:0]  cycle_time_ns,
    input logic         cfg_valid,
    input logic         cfg_ready,
    input logic [5:0]   cfg_index,
    input logic [23:0]  cfg_window,
    input logic         st_gnt,
    input logic [63:0]  st_rdata,
    input logic [127:0] tx_header,
    input logic [5:0]   tx_station,
    input logic [11:0]  tx_rx_bits,
    input logic [10:0]  tx_rwr_words,
    input logic [13:0]  tx_rx_offset,
    input logic [13:0]  tx_rwr_offset,
    input logic [63:0]  gather_rdata,
    input logic         m_tready
);

    localparam int OUT_BITS = 1 + 6 + 1 + 1 + 8 + 32 + 1 + 1;

    logic [OUT_BITS-1:0] outputs [2];

    for (genvar copy = 0; copy < 2; copy++) begin : g_copy
        logic        st_req;
        logic [5:0]  st_index;
        logic        frame_active;
        logic        gather_req;
        logic [7:0]  gather_word;
        logic [31:0] m_tdata;
        logic        m_tlast;
        logic        m_tvalid;

        if (copy == 0) begin : g_original
            tx_scheduler unit (.*, .scan_en(1'b0));
        end else begin : g_changed
            `MUTANT unit (.*, .scan_en(1'b0));
        end

        assign outputs[copy] = {st_req, st_index, frame_active, gather_req, gather_word,
                                m_tdata, m_tlast, m_tvalid};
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

    // Induction hints: every register alike in both copies. A bad input is
    // judged on the outputs alone.
`ifndef OUTPUTS_ONLY
    `define BOTH(name) (g_copy[0].g_original.unit.name == g_copy[1].g_changed.unit.name)

    always_comb begin
        if (started) begin
            // Walk and queue
            assert (`BOTH(used));
            assert (`BOTH(first_entry));
            assert (`BOTH(first_valid));
            assert (`BOTH(walk_entry));
            assert (`BOTH(walk_valid));
            assert (`BOTH(fetch_pipe));
            assert (`BOTH(slot_valid));
            assert (`BOTH(slot_start));
            assert (`BOTH(slot_end));
            assert (`BOTH(due));
            assert (`BOTH(remaining));

            // Frame, beats and output
            assert (`BOTH(gather_state));
            assert (`BOTH(frame_station));
            assert (`BOTH(frame_rx_bits));
            assert (`BOTH(frame_rwr_words));
            assert (`BOTH(frame_rx_offset));
            assert (`BOTH(frame_rwr_offset));
            assert (`BOTH(beat_state));
            assert (`BOTH(header_index));
            assert (`BOTH(beats_left));
            assert (`BOTH(upper));
            assert (`BOTH(frame_busy));
            assert (`BOTH(m_tvalid));
            assert (`BOTH(m_tdata));
            assert (`BOTH(m_tlast));
            assert (`BOTH(skid_valid));
            assert (`BOTH(skid_data));
            assert (`BOTH(skid_last));

            // Gather
            assert (`BOTH(u_gather.reading));
            assert (`BOTH(u_gather.reading_rwr));
            assert (`BOTH(u_gather.first));
            assert (`BOTH(u_gather.address));
            assert (`BOTH(u_gather.reads_left));
            assert (`BOTH(u_gather.reserved));
            assert (`BOTH(u_gather.tag_valid));
            assert (`BOTH(u_gather.tag_rwr));
            assert (`BOTH(u_gather.tag_first));
            assert (`BOTH(u_gather.carry));
            assert (`BOTH(u_gather.coarse));
            assert (`BOTH(u_gather.coarse_valid));
            assert (`BOTH(u_gather.coarse_rwr));
            assert (`BOTH(u_gather.fifo));
            assert (`BOTH(u_gather.write_ptr));
            assert (`BOTH(u_gather.read_ptr));
            assert (`BOTH(u_gather.count));
            assert (`BOTH(u_gather.primed));
        end
    end
`endif

    // Outputs
    always_comb begin
        assert (outputs[0] == outputs[1]);
    end

endmodule
