// ==========================================================================
// time_unit.sv : local time, servo, cycle start and receive close
// ==========================================================================

module time_unit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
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

endmodule
