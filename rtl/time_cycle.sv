// ==========================================================================
// time_cycle.sv : cycle boundaries, cycle start and receive close
// ==========================================================================

module time_cycle (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ready,

    input  logic [7:0]  time_sec,
    input  logic [29:0] time_ns,

    input  logic [31:0] period_ns,
    input  logic [31:0] close_ns,
    input  logic        timing_load,
    input  logic        step_load,

    output logic        swap,
    output logic        cycle_start,
    output logic        rx_close,
    output logic        cycle_valid,
    output logic [29:0] cycle_time
);

    localparam logic [33:0] SECOND = 34'd1_000_000_000;

    // One-hot state, so that the adder selects come straight from flops
    localparam int IDLE        = 0;
    localparam int TARGET      = 1;
    localparam int TARGET_WRAP = 2;
    localparam int DIVIDE      = 3;
    localparam int ROUND_DOWN  = 4;
    localparam int ROUND_UP    = 5;
    localparam int WRAP        = 6;
    localparam int CLOSE       = 7;
    localparam int CLOSE_WRAP  = 8;
    localparam int CHECK_WAIT  = 9;
    localparam int CHECK       = 10;
    localparam int RUN         = 11;
    localparam int ADVANCE     = 12;
    localparam int STATES      = 13;

    logic [STATES-1:0] state;
    logic [STATES-1:0] state_next;
    logic              selecting;
    logic [33:0]       work;
    logic [7:0]        work_sec;
    logic [31:0]       remainder;
    logic [29:0]       dividend;
    logic [4:0]        count;

    logic [7:0]        boundary_sec;
    logic [29:0]       boundary_ns;
    logic [7:0]        close_point_sec;
    logic [29:0]       close_point_ns;
    logic [29:0]       last_ns;

    // ----------------------------------------------------------------------
    // Restart after a timing record, a step or the end of the memory clear
    // ----------------------------------------------------------------------

    logic load_q;
    logic ready_q;
    logic restart;
    logic restart_run;

    assign restart     = step_load || load_q || (ready && !ready_q);
    assign restart_run = ready && (period_ns != 32'd0);

    // ----------------------------------------------------------------------
    // Time against boundary and close point, split over two cycles
    // ----------------------------------------------------------------------

    // Seconds are kept and compared modulo 256. This is exact, because while
    // armed the boundary and its close point lie within about 9 s of local
    // time, and a step chooses the boundary again.
    logic [7:0] boundary_gap;
    logic [7:0] close_point_gap;

    assign boundary_gap    = time_sec - boundary_sec;
    assign close_point_gap = time_sec - close_point_sec;

    logic boundary_sec_gt;
    logic boundary_sec_eq;
    logic boundary_ns_ge;
    logic close_point_sec_gt;
    logic close_point_sec_eq;
    logic close_point_ns_ge;
    logic armed;
    logic boundary_armed;
    logic skip;
    logic boundary_hit;
    logic close_hit;
    logic crossing;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            boundary_sec_gt    <= 1'b0;
            boundary_sec_eq    <= 1'b0;
            boundary_ns_ge     <= 1'b0;
            close_point_sec_gt <= 1'b0;
            close_point_sec_eq <= 1'b0;
            close_point_ns_ge  <= 1'b0;
            armed              <= 1'b0;
            boundary_armed     <= 1'b0;
        end else begin
            boundary_sec_gt    <= !boundary_gap[7] && (boundary_gap != 8'd0);
            boundary_sec_eq    <= boundary_gap == 8'd0;
            boundary_ns_ge     <= time_ns >= boundary_ns;
            close_point_sec_gt <= !close_point_gap[7] && (close_point_gap != 8'd0);
            close_point_sec_eq <= close_point_gap == 8'd0;
            close_point_ns_ge  <= time_ns >= close_point_ns;
            armed              <= state[RUN] && !restart && !crossing;
            boundary_armed     <= (state[RUN] || (!selecting && (state[CLOSE] || state[CLOSE_WRAP])))
                                  && !restart && !crossing;
        end
    end

    assign boundary_hit = boundary_sec_gt || (boundary_sec_eq && boundary_ns_ge);
    assign close_hit    = close_point_sec_gt || (close_point_sec_eq && close_point_ns_ge);
    assign crossing     = boundary_armed && boundary_hit;

    // ----------------------------------------------------------------------
    // Shared adder
    // ----------------------------------------------------------------------

    logic [33:0] add_a;
    logic [33:0] add_b;
    logic        add_carry;
    logic [33:0] add_sum;
    logic        add_neg;
    logic [7:0]  sec_step;

    always_comb begin
        add_a     = work;
        add_b     = ~SECOND;
        add_carry = 1'b1;
        if (state[TARGET]) begin
            add_a = {4'd0, time_ns};
            add_b = {2'd0, close_ns};
        end
        if (state[DIVIDE]) begin
            add_a = {1'b0, remainder, dividend[29]};
            add_b = ~{2'd0, period_ns};
        end
        if (state[ROUND_DOWN]) begin
            add_b = ~{2'd0, remainder};
        end
        if (state[ROUND_UP]) begin
            add_b     = {2'd0, period_ns};
            add_carry = 1'b0;
        end
        if (state[CLOSE]) begin
            add_a = {4'd0, boundary_ns};
            add_b = ~{2'd0, close_ns};
        end
        if (state[CLOSE_WRAP]) begin
            add_b     = SECOND;
            add_carry = 1'b0;
        end
        if (state[ADVANCE] || state[RUN]) begin
            add_a     = {4'd0, boundary_ns};
            add_b     = {2'd0, period_ns};
            add_carry = 1'b0;
        end
    end

    assign add_sum  = add_a + add_b + {33'd0, add_carry};
    assign add_neg  = add_sum[33];
    assign sec_step = state[CLOSE_WRAP] ? work_sec - 8'd1 : work_sec + 8'd1;

    // Work against 10^9 from the register, beside the adder
    logic work_high;

    assign work_high = !work[33] && (work >= SECOND);

    // ----------------------------------------------------------------------
    // Boundary choice and advance
    // ----------------------------------------------------------------------

    always_comb begin
        state_next = state;
        if (state[TARGET]) begin
            state_next = STATES'(1) << TARGET_WRAP;
        end
        if (state[TARGET_WRAP] && !work_high) begin
            state_next = STATES'(1) << DIVIDE;
        end
        if (state[DIVIDE] && (count == 5'd0)) begin
            state_next = STATES'(1) << ROUND_DOWN;
        end
        if (state[ROUND_DOWN]) begin
            state_next = STATES'(1) << ROUND_UP;
        end
        if (state[ROUND_UP]) begin
            state_next = STATES'(1) << WRAP;
        end
        if (state[WRAP]) begin
            state_next = skip ? (STATES'(1) << ADVANCE) : (STATES'(1) << CLOSE);
        end
        if (state[CLOSE]) begin
            state_next = STATES'(1) << CLOSE_WRAP;
        end
        if (state[CLOSE_WRAP] && !work[33]) begin
            state_next = selecting ? (STATES'(1) << CHECK_WAIT) : (STATES'(1) << RUN);
        end
        if (state[CHECK_WAIT]) begin
            state_next = STATES'(1) << CHECK;
        end
        // The choice takes about 40 cycles, so take the next boundary if
        // receive close for this one has started meanwhile.
        if (state[CHECK]) begin
            state_next = close_hit ? (STATES'(1) << ADVANCE) : (STATES'(1) << RUN);
        end
        // The boundary is compared again from CLOSE on, so that a short last
        // cycle of a second is crossed in time. In RUN the adder already holds
        // the next boundary.
        if (crossing) begin
            state_next = state[RUN] ? (STATES'(1) << WRAP) : (STATES'(1) << ADVANCE);
        end
        if (state[ADVANCE]) begin
            state_next = STATES'(1) << WRAP;
        end
        if (restart) begin
            state_next = restart_run ? (STATES'(1) << TARGET) : (STATES'(1) << IDLE);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= STATES'(1) << IDLE;
            selecting    <= 1'b0;
            work         <= 34'd0;
            work_sec     <= 8'd0;
            remainder    <= 32'd0;
            dividend     <= 30'd0;
            count        <= 5'd0;
            boundary_sec <= 8'd0;
            boundary_ns  <= 30'd0;
            close_point_sec <= 8'd0;
            close_point_ns  <= 30'd0;
            load_q       <= 1'b0;
            ready_q      <= 1'b0;
            skip         <= 1'b0;
        end else begin
            state   <= state_next;
            load_q  <= timing_load;
            ready_q <= ready;

            // Local time already in the next second at a crossing has passed
            // its start too, so that boundary is skipped.
            if (restart) begin
                skip <= 1'b0;
            end else if (crossing) begin
                skip <= boundary_sec_gt;
            end else if (state[WRAP]) begin
                skip <= 1'b0;
            end

            if (restart) begin
                selecting <= 1'b1;
            end else if (state[CHECK] && !close_hit) begin
                selecting <= 1'b0;
            end

            // Earliest boundary, local time + close + 1 ns
            if (state[TARGET]) begin
                work     <= add_sum;
                work_sec <= time_sec;
            end

            if (state[TARGET_WRAP]) begin
                if (work_high) begin
                    work     <= add_sum;
                    work_sec <= sec_step;
                end else begin
                    dividend  <= work[29:0];
                    remainder <= 32'd0;
                    count     <= 5'd29;
                end
            end

            // Restoring division, remainder only
            if (state[DIVIDE]) begin
                if (!add_neg) begin
                    remainder <= add_sum[31:0];
                end else begin
                    remainder <= {remainder[30:0], dividend[29]};
                end
                dividend <= {dividend[28:0], 1'b0};
                count    <= count - 5'd1;
            end

            if (state[ROUND_DOWN]) begin
                work <= add_sum;
            end

            if (state[ROUND_UP] && (remainder != 32'd0)) begin
                work <= add_sum;
            end

            // A boundary at or past 10^9 is the next second's start
            if (state[WRAP]) begin
                if (work_high) begin
                    boundary_sec <= sec_step;
                    boundary_ns  <= 30'd0;
                end else begin
                    boundary_sec <= work_sec;
                    boundary_ns  <= work[29:0];
                end
            end

            if (state[CLOSE] || state[ADVANCE] || (state[RUN] && crossing)) begin
                work     <= add_sum;
                work_sec <= boundary_sec;
            end

            if (state[CLOSE_WRAP]) begin
                if (work[33]) begin
                    work     <= add_sum;
                    work_sec <= sec_step;
                end else begin
                    close_point_sec <= work_sec;
                    close_point_ns  <= work[29:0];
                end
            end
        end
    end

    // ----------------------------------------------------------------------
    // Swap, cycle start and receive close
    // ----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            swap        <= 1'b0;
            cycle_start <= 1'b0;
            rx_close    <= 1'b0;
            cycle_valid <= 1'b0;
        end else begin
            swap        <= crossing;
            cycle_start <= crossing;

            if (restart && !restart_run) begin
                rx_close <= 1'b0;
            end else if (crossing) begin
                rx_close <= 1'b0;
            end else if (armed && close_hit) begin
                rx_close <= 1'b1;
            end

            if (restart) begin
                cycle_valid <= 1'b0;
            end else if (crossing) begin
                cycle_valid <= 1'b1;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Time since the last boundary
    // ----------------------------------------------------------------------

    localparam logic [29:0] SECOND_PLUS_ONE = 30'd1_000_000_001;

    logic [29:0] base_ns;
    logic [29:0] base_inv;
    logic [30:0] since;
    logic [29:0] wrap_sum;
    logic [28:0] wrap_carry;
    logic [29:0] since_wrap;

    // time - base + 10^9 is formed beside time - base, not after it
    assign base_ns    = crossing ? (boundary_ns & {30{!boundary_sec_gt}}) : last_ns;
    assign base_inv   = ~base_ns;
    assign since      = {1'b0, time_ns} - {1'b0, base_ns};
    assign wrap_sum   = time_ns ^ base_inv ^ SECOND_PLUS_ONE;
    assign wrap_carry = (time_ns[28:0] & base_inv[28:0]) | ((time_ns[28:0] | base_inv[28:0]) & SECOND_PLUS_ONE[28:0]);
    assign since_wrap = wrap_sum + {wrap_carry, 1'b0};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_ns    <= 30'd0;
            cycle_time <= 30'd0;
        end else begin
            if (crossing) begin
                last_ns <= base_ns;
            end
            if (since[30]) begin
                cycle_time <= since_wrap;
            end else begin
                cycle_time <= since[29:0];
            end
        end
    end

endmodule
