// ==========================================================================
// time_sync.sv : Sync offset, PI servo and time step
// ==========================================================================

module time_sync (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        sync_valid,
    input  logic [47:0] offset_sec,
    input  logic [31:0] offset_ns,
    input  logic [31:0] delay_ns,

    input  logic [15:0] kp,
    input  logic [15:0] ki,
    input  logic [31:0] step_ns,

    input  logic [47:0] time_sec,
    input  logic [53:0] time_subsec,
    input  logic [31:0] incr,

    output logic        incr_hold,
    output logic [21:0] adjust,
    output logic        locked,

    output logic        step_load,
    output logic [47:0] step_sec,
    output logic [53:0] step_subsec
);

    // ----------------------------------------------------------------------
    // Constants
    // ----------------------------------------------------------------------

    localparam logic [56:0] SECOND          = 57'd1_000_000_000;
    localparam logic [56:0] SECOND_FINE     = SECOND << 24;
    localparam logic [56:0] SECOND_PLUS_ONE = SECOND + 57'd1;
    localparam logic [39:0] INTEGRAL_MAX    = 40'h7F_FFFF_FFFF;
    localparam logic [39:0] INTEGRAL_MIN    = 40'h80_0000_0000;
    localparam logic [21:0] ADJUST_MAX      = 22'h10_0000;
    localparam logic [21:0] ADJUST_MIN      = 22'h30_0000;

    // One-hot state, so that the operand selects come straight from flops
    localparam int IDLE        = 0;
    localparam int ADD         = 1;
    localparam int NORMALIZE   = 2;
    localparam int DECIDE      = 3;
    localparam int SIGN        = 4;
    localparam int INTEGRATE   = 5;
    localparam int SATURATE    = 6;
    localparam int MULTIPLY    = 7;
    localparam int APPLY       = 8;
    localparam int STEP_ADD    = 9;
    localparam int STEP_WRAP   = 10;
    localparam int STEP_OFFSET = 11;
    localparam int STEP_CARRY  = 12;
    localparam int STEP_LOAD   = 13;
    localparam int STATES      = 14;

    logic [STATES-1:0] state;
    logic [STATES-1:0] state_next;

    // Corrected offset e as seconds and ns, ns in 0 .. 10^9 - 1 once normal
    logic [47:0]       corrected_sec;
    logic [33:0]       corrected_ns;
    logic [56:0]       acc;
    logic [39:0]       integral;
    logic [15:0]       kp_bits;
    logic [15:0]       ki_bits;
    logic [3:0]        count;

    // ----------------------------------------------------------------------
    // Shared adders
    // ----------------------------------------------------------------------

    logic [56:0] sum_a;
    logic [56:0] sum_b;
    logic [56:0] sum_c;
    logic [56:0] sum;
    logic        sum_neg;
    logic [47:0] sec_a;
    logic [47:0] sec_b;
    logic [47:0] sec_sum;

    logic [56:0] corrected_wide;
    logic [56:0] integral_wide;
    logic        seconds_zero;
    logic        seconds_minus_one;
    logic        below_second;
    logic        over_threshold;
    logic        take_step;

    assign corrected_wide = {{23{corrected_ns[33]}}, corrected_ns};
    assign integral_wide  = {{17{integral[39]}}, integral};

    // The seconds are settled by DECIDE, because the last NORMALIZE cycle
    // leaves them unchanged, so these flags may lag by one cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seconds_zero      <= 1'b1;
            seconds_minus_one <= 1'b0;
        end else begin
            seconds_zero      <= corrected_sec == 48'd0;
            seconds_minus_one <= corrected_sec == 48'hFFFF_FFFF_FFFF;
        end
    end

    always_comb begin
        sum_a = corrected_wide;
        sum_b = 57'd0;
        sum_c = 57'd0;
        if (state[ADD]) begin
            sum_b = {25'd0, acc[31:0]};
        end
        if (state[NORMALIZE]) begin
            sum_b = corrected_ns[33] ? SECOND : -SECOND;
        end
        if (state[DECIDE]) begin
            // With -1 s, |e| is 10^9 - ns, so the step threshold is reached
            // when ns + threshold - 10^9 - 1 is negative.
            if (seconds_zero) begin
                sum_b = ~{25'd0, step_ns};
                sum_c = 57'd1;
            end else begin
                sum_b = {25'd0, step_ns};
                sum_c = -SECOND_PLUS_ONE;
            end
        end
        if (state[SIGN]) begin
            sum_b = -SECOND;
        end
        if (state[INTEGRATE]) begin
            sum_a = integral_wide;
            sum_b = corrected_wide;
        end
        if (state[MULTIPLY]) begin
            sum_a = {acc[55:0], 1'b0};
            sum_b = kp_bits[15] ? corrected_wide : 57'd0;
            sum_c = ki_bits[15] ? integral_wide : 57'd0;
        end
        if (state[STEP_ADD]) begin
            sum_a = {3'd0, time_subsec};
            sum_b = {23'd0, incr, 2'b00};
            sum_c = {25'd0, incr};
        end
        if (state[STEP_WRAP] || state[STEP_CARRY]) begin
            sum_a = acc;
            sum_b = -SECOND_FINE;
        end
        if (state[STEP_OFFSET]) begin
            sum_a = acc;
            sum_b = {3'd0, corrected_ns[29:0], 24'd0};
        end
    end

    // Seconds: e plus or less one while normalizing, local time plus e at
    // STEP_ADD, and one for each wrap of the stepped nanoseconds
    assign sec_a = state[STEP_ADD] ? time_sec : corrected_sec;
    assign sec_b = state[STEP_ADD] ? corrected_sec : (corrected_ns[33] && state[NORMALIZE]) ? 48'hFFFF_FFFF_FFFF : 48'd1;

    // Carry-save stage, so that one two-input adder does the rest
    logic [56:0] save_sum;
    logic [55:0] save_carry;

    assign save_sum   = sum_a ^ sum_b ^ sum_c;
    assign save_carry = (sum_a[55:0] & sum_b[55:0]) | (sum_a[55:0] & sum_c[55:0]) | (sum_b[55:0] & sum_c[55:0]);
    assign sum        = save_sum + {save_carry, 1'b0};
    assign sum_neg    = sum[56];
    assign sec_sum    = sec_a + sec_b;

    // |e| below one second, and |e| against the step threshold
    assign below_second   = seconds_zero | (seconds_minus_one & (corrected_ns[29:0] != 30'd0));
    assign over_threshold = seconds_zero ? !sum_neg : sum_neg;
    assign take_step      = !below_second | over_threshold;

    // ----------------------------------------------------------------------
    // Integrator saturation and increment clamp
    // ----------------------------------------------------------------------

    logic [39:0] integral_next;
    logic [48:0] scaled;
    logic [21:0] adjust_next;

    always_comb begin
        if (acc[56:39] == {18{acc[39]}}) begin
            integral_next = acc[39:0];
        end else if (acc[56]) begin
            integral_next = INTEGRAL_MIN;
        end else begin
            integral_next = INTEGRAL_MAX;
        end
    end

    // Conditions from the registers, ready long before the adder result
    logic above_second;
    logic above_second_fine;

    assign above_second      = !corrected_ns[33] && (corrected_ns >= SECOND[33:0]);
    assign above_second_fine = acc >= SECOND_FINE;

    assign scaled = acc[56:8];

    always_comb begin
        if (!scaled[48] && (scaled[47:0] > 48'h0000_0010_0000)) begin
            adjust_next = ADJUST_MAX;
        end else if (scaled[48] && (scaled[47:0] < 48'hFFFF_FFF0_0000)) begin
            adjust_next = ADJUST_MIN;
        end else begin
            adjust_next = scaled[21:0];
        end
    end

    // ----------------------------------------------------------------------
    // Sequence
    // ----------------------------------------------------------------------

    always_comb begin
        state_next = state;
        if (state[IDLE] && sync_valid) begin
            state_next = STATES'(1) << ADD;
        end
        if (state[ADD]) begin
            state_next = STATES'(1) << NORMALIZE;
        end
        if (state[NORMALIZE] && !corrected_ns[33] && !above_second) begin
            state_next = STATES'(1) << DECIDE;
        end
        if (state[DECIDE]) begin
            state_next = take_step ? (STATES'(1) << STEP_ADD) : (STATES'(1) << SIGN);
        end
        if (state[SIGN]) begin
            state_next = STATES'(1) << INTEGRATE;
        end
        if (state[INTEGRATE]) begin
            state_next = STATES'(1) << SATURATE;
        end
        if (state[SATURATE]) begin
            state_next = STATES'(1) << MULTIPLY;
        end
        if (state[MULTIPLY] && (count == 4'd0)) begin
            state_next = STATES'(1) << APPLY;
        end
        if (state[APPLY] || state[STEP_LOAD]) begin
            state_next = STATES'(1) << IDLE;
        end
        if (state[STEP_ADD]) begin
            state_next = STATES'(1) << STEP_WRAP;
        end
        if (state[STEP_WRAP]) begin
            state_next = STATES'(1) << STEP_OFFSET;
        end
        if (state[STEP_OFFSET]) begin
            state_next = STATES'(1) << STEP_CARRY;
        end
        if (state[STEP_CARRY]) begin
            state_next = STATES'(1) << STEP_LOAD;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= STATES'(1) << IDLE;
            corrected_sec <= 48'd0;
            corrected_ns  <= 34'd0;
            acc           <= 57'd0;
            integral      <= 40'd0;
            kp_bits       <= 16'd0;
            ki_bits       <= 16'd0;
            count         <= 4'd0;
            adjust        <= 22'd0;
            locked        <= 1'b0;
        end else begin
            state <= state_next;

            // Offset now, delay added next cycle
            if (state[IDLE] && sync_valid) begin
                corrected_sec <= offset_sec;
                corrected_ns  <= {{2{offset_ns[31]}}, offset_ns};
                acc           <= {25'd0, delay_ns};
                kp_bits       <= kp;
                ki_bits       <= ki;
            end

            if (state[ADD]) begin
                corrected_ns <= sum[33:0];
            end

            // Bring ns into 0 .. 10^9 - 1, one second per cycle
            if (state[NORMALIZE] && (corrected_ns[33] || above_second)) begin
                corrected_ns  <= sum[33:0];
                corrected_sec <= sec_sum;
            end

            if (state[SIGN] && seconds_minus_one) begin
                corrected_ns <= sum[33:0];
            end

            if (state[INTEGRATE]) begin
                acc <= sum;
            end

            if (state[SATURATE]) begin
                integral <= integral_next;
                acc      <= 57'd0;
                count    <= 4'd15;
            end

            // Kp * e + Ki * I, one gain bit per cycle from the top
            if (state[MULTIPLY]) begin
                acc     <= sum;
                kp_bits <= {kp_bits[14:0], 1'b0};
                ki_bits <= {ki_bits[14:0], 1'b0};
                count   <= count - 4'd1;
            end

            if (state[APPLY]) begin
                adjust <= adjust_next;
                locked <= 1'b1;
            end

            // Local time five cycles on, plus e
            if (state[STEP_ADD]) begin
                acc           <= sum;
                corrected_sec <= sec_sum;
                integral      <= 40'd0;
                adjust        <= 22'd0;
                locked        <= 1'b0;
            end

            if ((state[STEP_WRAP] || state[STEP_CARRY]) && above_second_fine) begin
                acc           <= sum;
                corrected_sec <= sec_sum;
            end

            if (state[STEP_OFFSET]) begin
                acc <= sum;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Outputs
    // ----------------------------------------------------------------------

    // The increment must not change from STEP_ADD to the load, because the
    // stepped value assumes five additions of the increment sampled there.
    // It returns to nominal with the load.
    assign incr_hold   = state[STEP_ADD] || state[STEP_WRAP] || state[STEP_OFFSET] || state[STEP_CARRY];
    assign step_load   = state[STEP_LOAD];
    assign step_subsec = acc[53:0];
    assign step_sec    = corrected_sec;

endmodule
