// ==========================================================================
// status_page.sv : counters and status registers for the host
// ==========================================================================

module status_page (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        swap,
    input  logic        overrun,
    input  logic [31:0] refresh_cycles,
    input  logic [63:0] refreshed,
    input  logic        ready,
    input  logic        locked,
    input  logic        rx_close,
    input  logic        period_set,
    input  logic        back_sel,
    input  logic        bad_frame0,
    input  logic        bad_frame1,
    input  logic        segment_error,
    input  logic        reject,
    input  logic [47:0] time_sec,
    input  logic [31:0] time_ns,
    input  logic [31:0] incr,

    input  logic        sp_req,
    input  logic [2:0]  sp_word,
    input  logic        sp_sample,
    output logic [63:0] sp_rdata
);

    // ----------------------------------------------------------------------
    // Counters
    // ----------------------------------------------------------------------

    logic [31:0] cycle_count;
    logic [31:0] overrun_count;
    logic [15:0] bad_count0;
    logic [15:0] bad_count1;
    logic [15:0] segment_count;
    logic [15:0] reject_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_count   <= '0;
            overrun_count <= '0;
        end else begin
            if (swap) begin
                cycle_count <= cycle_count + 1'b1;
            end
            if (overrun) begin
                overrun_count <= overrun_count + 1'b1;
            end
        end
    end

    // Error counts stop at all ones
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bad_count0    <= '0;
            bad_count1    <= '0;
            segment_count <= '0;
            reject_count  <= '0;
        end else begin
            if (bad_frame0 && (bad_count0 != 16'hFFFF)) begin
                bad_count0 <= bad_count0 + 1'b1;
            end
            if (bad_frame1 && (bad_count1 != 16'hFFFF)) begin
                bad_count1 <= bad_count1 + 1'b1;
            end
            if (segment_error && (segment_count != 16'hFFFF)) begin
                segment_count <= segment_count + 1'b1;
            end
            if (reject && (reject_count != 16'hFFFF)) begin
                reject_count <= reject_count + 1'b1;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Read port
    // ----------------------------------------------------------------------

    logic [2:0]  word;
    logic        sample;
    logic [47:0] sample_sec;
    logic [31:0] seconds_low;
    logic [31:0] status;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word   <= '0;
            sample <= 1'b0;
        end else begin
            word   <= sp_word;
            sample <= sp_req && sp_sample;
        end
    end

    // Time is sampled in the cycle that returns time_ns. The seconds kept for
    // the two later reads then belong to exactly the nanoseconds returned.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_sec <= '0;
        end else if (sample) begin
            sample_sec <= time_sec;
        end
    end

    assign seconds_low = sample ? time_sec[31:0] : sample_sec[31:0];
    assign status      = {27'd0, back_sel, period_set, rx_close, locked, ready};

    always_comb begin
        case (word)
            3'd0:    sp_rdata = {overrun_count, cycle_count};
            3'd1:    sp_rdata = {status, refresh_cycles};
            3'd2:    sp_rdata = refreshed;
            3'd3:    sp_rdata = {reject_count, segment_count, bad_count1, bad_count0};
            3'd4:    sp_rdata = {seconds_low, time_ns};
            3'd5:    sp_rdata = {incr, 16'd0, sample_sec[47:32]};
            default: sp_rdata = '0;
        endcase
    end

endmodule
