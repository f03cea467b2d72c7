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

endmodule
