// ==========================================================================
// config_loader.sv : configuration records into tables and registers
// ==========================================================================

module config_loader (
    input  logic         clk,
    input  logic         rst_n,
    // The registers are not clock gated, so scan_en has no load in the RTL
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         scan_en,
    /* verilator lint_on UNUSEDSIGNAL */

    input  logic         rec0_valid,
    output logic         rec0_ready,
    input  logic [7:0]   rec0_type,
    input  logic [5:0]   rec0_index,
    input  logic [63:0]  rec0_value,

    input  logic         rec1_valid,
    output logic         rec1_ready,
    input  logic [7:0]   rec1_type,
    input  logic [5:0]   rec1_index,
    input  logic [63:0]  rec1_value,

    output logic         ot_wr_valid,
    input  logic         ot_wr_ready,
    output logic [5:0]   ot_wr_index,
    output logic [63:0]  ot_wr_data,

    output logic         st_wr_valid,
    input  logic         st_wr_ready,
    output logic [5:0]   st_wr_index,
    output logic [63:0]  st_wr_data,

    output logic [31:0]  period_ns,
    output logic [31:0]  close_ns,
    output logic         timing_load,
    output logic [15:0]  kp,
    output logic [15:0]  ki,
    output logic [31:0]  step_ns,
    output logic [31:0]  incr_nominal,

    output logic [127:0] tx_header,
    output logic [5:0]   tx_station,
    output logic [11:0]  tx_rx_bits,
    output logic [10:0]  tx_rwr_words,
    output logic [13:0]  tx_rx_offset,
    output logic [13:0]  tx_rwr_offset,
    output logic [3:0]   timeout_limit,

    output logic         reject
);

    // Record types
    localparam logic [7:0]  OFFSET_ENTRY    = 8'h01;
    localparam logic [7:0]  SLOT_ENTRY      = 8'h02;
    localparam logic [7:0]  CYCLE_TIMING    = 8'h10;
    localparam logic [7:0]  SERVO           = 8'h11;
    localparam logic [7:0]  INCREMENT       = 8'h12;
    localparam logic [7:0]  HEADER_LOW      = 8'h13;
    localparam logic [7:0]  HEADER_HIGH     = 8'h14;
    localparam logic [7:0]  TX_SEGMENT      = 8'h15;
    localparam logic [7:0]  HOLD_TIMEOUT    = 8'h16;

    // 1,800 cycles of 8.695 ns
    localparam logic [31:0] CLOSE_MIN_NS    = 32'd15652;

    // 8.695652 ns in 8.24 fixed point
    localparam logic [31:0] INCREMENT_RESET = 32'h08B2_1640;

    // ======================================================================
    // Port arbitration
    // ======================================================================

    // The selected record is staged in a register and applied in the next
    // cycle, so the port mux and the timing compare are in separate cycles.

    logic        served_one;
    logic        pick_one;
    logic        accept;
    logic        staged;
    logic        stage_busy;
    logic [7:0]  record_type;
    logic [5:0]  record_index;
    logic [63:0] record_value;

    // Round robin, with port 1 next after port 0 was served
    assign pick_one   = rec1_valid & (!rec0_valid | !served_one);
    assign accept     = (rec0_valid | rec1_valid) & !stage_busy;
    assign rec0_ready = !stage_busy & !pick_one;
    assign rec1_ready = !stage_busy & pick_one;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            served_one <= 1'b0;
        end else if (accept) begin
            served_one <= pick_one;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_type  <= 8'd0;
            record_index <= 6'd0;
            record_value <= 64'd0;
        end else if (accept) begin
            record_type  <= pick_one ? rec1_type : rec0_type;
            record_index <= pick_one ? rec1_index : rec0_index;
            record_value <= pick_one ? rec1_value : rec0_value;
        end
    end

    // ======================================================================
    // Record decode
    // ======================================================================

    logic is_offset;
    logic is_slot;
    logic is_timing;
    logic timing_valid;
    logic known_type;
    logic table_wait;

    assign is_offset  = record_type == OFFSET_ENTRY;
    assign is_slot    = record_type == SLOT_ENTRY;
    assign is_timing  = record_type == CYCLE_TIMING;

    // A period of 0 stops cycle starts and skips the period check
    assign timing_valid = (record_value[63:32] >= CLOSE_MIN_NS)
                        & ((record_value[31:0] == 32'd0) | (record_value[31:0] > record_value[63:32]));

    always_comb begin
        case (record_type)
            OFFSET_ENTRY,
            SLOT_ENTRY,
            CYCLE_TIMING,
            SERVO,
            INCREMENT,
            HEADER_LOW,
            HEADER_HIGH,
            TX_SEGMENT,
            HOLD_TIMEOUT: known_type = 1'b1;
            default:      known_type = 1'b0;
        endcase
    end

    // A table record stays staged until its table takes it, and holds back
    // the records behind it, so the records of a frame apply in order.
    assign stage_busy = staged & (is_offset | is_slot);
    assign table_wait = staged & ((is_offset & !ot_wr_ready) | (is_slot & !st_wr_ready));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staged      <= 1'b0;
            timing_load <= 1'b0;
            reject      <= 1'b0;
        end else begin
            staged      <= accept | table_wait;
            timing_load <= staged & is_timing & timing_valid;
            reject      <= staged & (!known_type | (is_timing & !timing_valid));
        end
    end

    // ======================================================================
    // Table writes
    // ======================================================================

    assign ot_wr_valid = staged & is_offset;
    assign ot_wr_index = record_index;
    assign ot_wr_data  = record_value;
    assign st_wr_valid = staged & is_slot;
    assign st_wr_index = record_index;
    assign st_wr_data  = record_value;

    // ======================================================================
    // Configuration registers
    // ======================================================================

    // These registers are not clock gated, because their reset values are
    // used from the first cycle. A gated flop sees no clock edge in reset, so
    // a simulation that starts with the reset already low never loads it.

    logic [63:0] header_low;
    logic [63:0] header_high;

    // Cycle timing
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            period_ns <= 32'd0;
            close_ns  <= 32'd0;
        end else if (staged & is_timing & timing_valid) begin
            period_ns <= record_value[31:0];
            close_ns  <= record_value[63:32];
        end
    end

    // Servo
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kp      <= 16'd0;
            ki      <= 16'd0;
            step_ns <= 32'd0;
        end else if (staged & (record_type == SERVO)) begin
            kp      <= record_value[15:0];
            ki      <= record_value[31:16];
            step_ns <= record_value[63:32];
        end
    end

    // Nominal increment
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            incr_nominal <= INCREMENT_RESET;
        end else if (staged & (record_type == INCREMENT)) begin
            incr_nominal <= record_value[31:0];
        end
    end

    // Transmit header
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            header_low  <= 64'd0;
            header_high <= 64'd0;
        end else begin
            if (staged & (record_type == HEADER_LOW)) begin
                header_low <= record_value;
            end
            if (staged & (record_type == HEADER_HIGH)) begin
                header_high <= record_value;
            end
        end
    end

    assign tx_header = {header_high, header_low};

    // Transmit segment
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_station    <= 6'd0;
            tx_rx_bits    <= 12'd0;
            tx_rwr_words  <= 11'd0;
            tx_rx_offset  <= 14'd0;
            tx_rwr_offset <= 14'd0;
        end else if (staged & (record_type == TX_SEGMENT)) begin
            tx_station    <= record_value[5:0];
            tx_rx_bits    <= record_value[19:8];
            tx_rwr_words  <= record_value[30:20];
            tx_rx_offset  <= record_value[45:32];
            tx_rwr_offset <= record_value[59:46];
        end
    end

    // Hold timeout limit, kept for the hold-timeout ECO
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timeout_limit <= 4'd0;
        end else if (staged & (record_type == HOLD_TIMEOUT)) begin
            timeout_limit <= record_value[3:0];
        end
    end

endmodule
