// ==========================================================================
// time_cycle_miter.sv : time_cycle against a changed copy
// ==========================================================================

module time_cycle_miter (
    input logic        clk,
    input logic        rst_n,
    input logic        ready,
    input logic [7:0]  time_sec,
    input logic [29:0] time_ns,
    input logic [31:0] period_ns,
    input logic [31:0] close_ns,
    input logic        timing_load,
    input logic        step_load
);

    logic        swap       [2];
    logic        cycle_start[2];
    logic        rx_close   [2];
    logic        cycle_valid[2];
    logic [29:0] cycle_time [2];

    time_cycle original (
        .clk         (clk),
        .rst_n       (rst_n),
        .ready       (ready),
        .time_sec    (time_sec),
        .time_ns     (time_ns),
        .period_ns   (period_ns),
        .close_ns    (close_ns),
        .timing_load (timing_load),
        .step_load   (step_load),
        .swap        (swap[0]),
        .cycle_start (cycle_start[0]),
        .rx_close    (rx_close[0]),
        .cycle_valid (cycle_valid[0]),
        .cycle_time  (cycle_time[0])
    );

    `MUTANT changed (
        .clk         (clk),
        .rst_n       (rst_n),
        .ready       (ready),
        .time_sec    (time_sec),
        .time_ns     (time_ns),
        .period_ns   (period_ns),
        .close_ns    (close_ns),
        .timing_load (timing_load),
        .step_load   (step_load),
        .swap        (swap[1]),
        .cycle_start (cycle_start[1]),
        .rx_close    (rx_close[1]),
        .cycle_valid (cycle_valid[1]),
        .cycle_time  (cycle_time[1])
    );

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

    // Induction hints: one-hot state, every register alike but the
    // remainder, which must agree wherever it is read. A bad input is
    // judged on the outputs alone.
`ifndef OUTPUTS_ONLY
    always_comb begin
        if (started && rst_n) begin
            assert ((original.state & (original.state - 13'd1)) == 13'd0 && original.state != 13'd0);
            assert (original.state == changed.state);
            assert (original.selecting == changed.selecting);
            assert (original.work == changed.work);
            assert (original.work_sec == changed.work_sec);
            assert (original.dividend == changed.dividend);
            assert (original.count == changed.count);
            assert (original.boundary_sec == changed.boundary_sec);
            assert (original.boundary_ns == changed.boundary_ns);
            assert (original.close_point_sec == changed.close_point_sec);
            assert (original.close_point_ns == changed.close_point_ns);
            assert (original.last_ns == changed.last_ns);
            assert (original.cycle_time == changed.cycle_time);
            assert (original.load_q == changed.load_q);
            assert (original.ready_q == changed.ready_q);
            assert (original.armed == changed.armed);
            assert (original.boundary_armed == changed.boundary_armed);
            assert (original.skip == changed.skip);
            assert (original.boundary_sec_gt == changed.boundary_sec_gt);
            assert (original.boundary_sec_eq == changed.boundary_sec_eq);
            assert (original.boundary_ns_ge == changed.boundary_ns_ge);
            assert (original.close_point_sec_gt == changed.close_point_sec_gt);
            assert (original.close_point_sec_eq == changed.close_point_sec_eq);
            assert (original.close_point_ns_ge == changed.close_point_ns_ge);
            if (original.state[3] || original.state[4] || original.state[5]) begin
                assert (original.remainder == changed.remainder);
            end
        end
    end
`endif

    // Outputs
    always_comb begin
        assert (swap[0] == swap[1]);
        assert (cycle_start[0] == cycle_start[1]);
        assert (rx_close[0] == rx_close[1]);
        assert (cycle_valid[0] == cycle_valid[1]);
        assert (cycle_time[0] == cycle_time[1]);
    end

endmodule
