// ==========================================================================
// time_unit.sv : local time, servo, cycle start and receive close
// ==========================================================================

module time_unit (
    input  logic        clk,
    input  logic        rst_n,
    // Scan is stitched by the flow, so scan_en has no load in the RTL
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        scan_en,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        ready,

    input  logic        sync_valid,
    input  logic [47:0] offset_sec,
    input  logic [31:0] offset_ns,
    input  logic [31:0] delay_ns,

    input  logic [31:0] period_ns,
    input  logic [31:0] close_ns,
    input  logic        timing_load,
    input  logic [15:0] kp,
    input  logic [15:0] ki,
    input  logic [31:0] step_ns,
    input  logic [31:0] incr_nominal,

    output logic [47:0] time_sec,
    output logic [31:0] time_ns,
    output logic [31:0] incr,

    output logic        swap,
    output logic        cycle_start,
    output logic        rx_close,
    output logic        cycle_valid,
    output logic [31:0] cycle_time_ns,
    output logic        locked,
    output logic        period_set
);

    localparam logic [30:0] SECOND     = 31'd1_000_000_000;
    localparam logic [31:0] INCR_RESET = 32'h08B2_1640;
    localparam logic [30:0] WRAP_RESET = {23'd0, INCR_RESET[31:24]} - SECOND;

    logic [47:0] sec_q;
    logic [29:0] ns_q;
    logic [23:0] frac_q;
    logic [53:0] subsec;

    logic        incr_hold;
    logic [21:0] adjust;
    logic        step_load;
    logic [47:0] step_sec;
    logic [53:0] step_subsec;

    assign subsec = {ns_q, frac_q};

    // ----------------------------------------------------------------------
    // Increment in use
    // ----------------------------------------------------------------------

    logic [31:0] incr_next;
    logic [31:0] incr_q;
    logic [30:0] wrap_q;

    assign incr_next = incr_nominal + {{10{adjust[21]}}, adjust};

    // wrap_q holds the integer part of incr less 10^9, so that the sum less
    // 10^9 is formed by one adder beside the plain sum.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            incr_q <= INCR_RESET;
            wrap_q <= WRAP_RESET;
        end else if (!incr_hold) begin
            incr_q <= incr_next;
            wrap_q <= {23'd0, incr_next[31:24]} - SECOND;
        end
    end

    // ----------------------------------------------------------------------
    // Local time
    // ----------------------------------------------------------------------

    logic [53:0] sum_plain;
    logic [54:0] sum_wrap;
    logic        rollover;

    assign sum_plain = subsec + {22'd0, incr_q};
    assign sum_wrap  = {1'b0, subsec} + {wrap_q, incr_q[23:0]};
    assign rollover  = !sum_wrap[54];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sec_q  <= 48'd0;
            ns_q   <= 30'd0;
            frac_q <= 24'd0;
        end else if (step_load) begin
            sec_q  <= step_sec;
            ns_q   <= step_subsec[53:24];
            frac_q <= step_subsec[23:0];
        end else if (rollover) begin
            sec_q  <= sec_q + 48'd1;
            ns_q   <= sum_wrap[53:24];
            frac_q <= sum_wrap[23:0];
        end else begin
            ns_q   <= sum_plain[53:24];
            frac_q <= sum_plain[23:0];
        end
    end

    assign time_sec = sec_q;
    assign time_ns  = {2'd0, ns_q};
    assign incr     = incr_q;

    // ----------------------------------------------------------------------
    // Servo and step
    // ----------------------------------------------------------------------

    time_sync u_sync (
        .clk         (clk),
        .rst_n       (rst_n),
        .sync_valid  (sync_valid),
        .offset_sec  (offset_sec),
        .offset_ns   (offset_ns),
        .delay_ns    (delay_ns),
        .kp          (kp),
        .ki          (ki),
        .step_ns     (step_ns),
        .time_sec    (sec_q),
        .time_subsec (subsec),
        .incr        (incr_q),
        .incr_hold   (incr_hold),
        .adjust      (adjust),
        .locked      (locked),
        .step_load   (step_load),
        .step_sec    (step_sec),
        .step_subsec (step_subsec)
    );

    // ----------------------------------------------------------------------
    // Cycle boundaries
    // ----------------------------------------------------------------------

    logic [29:0] cycle_time;

    time_cycle u_cycle (
        .clk         (clk),
        .rst_n       (rst_n),
        .ready       (ready),
        .time_sec    (sec_q[7:0]),
        .time_ns     (ns_q),
        .period_ns   (period_ns),
        .close_ns    (close_ns),
        .timing_load (timing_load),
        .step_load   (step_load),
        .swap        (swap),
        .cycle_start (cycle_start),
        .rx_close    (rx_close),
        .cycle_valid (cycle_valid),
        .cycle_time  (cycle_time)
    );

    assign cycle_time_ns = {2'd0, cycle_time};
    assign period_set    = period_ns != 32'd0;

endmodule
