// ==========================================================================
// host_burst.sv : AXI4 address channel and burst beat sequencer
// ==========================================================================

module host_burst #(
    parameter bit PAIR = 1'b0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        enable,

    input  logic [3:0]  axi_id,
    input  logic [15:0] axi_addr,
    input  logic [7:0]  axi_len,
    input  logic [2:0]  axi_size,
    input  logic [1:0]  axi_burst,
    input  logic        axi_valid,
    output logic        axi_ready,

    output logic        beat_valid,
    input  logic        beat_take,
    output logic [15:2] beat_addr,
    output logic [3:0]  beat_id,
    output logic        beat_last,
    output logic        beat_error,
    output logic        beat_pair,

    output logic        busy
);

    localparam logic [1:0] FIXED = 2'b00;
    localparam logic [1:0] WRAP  = 2'b10;

    // ----------------------------------------------------------------------
    // Skid register
    // ----------------------------------------------------------------------

    logic        skid_valid;
    logic [3:0]  skid_id;
    logic [15:0] skid_addr;
    logic [7:0]  skid_len;
    logic [2:0]  skid_size;
    logic [1:0]  skid_burst;

    logic        accept;
    logic        active_done;
    logic        load;
    logic        skid_next;

    assign accept    = axi_valid && axi_ready;
    assign load      = active_done && (skid_valid || accept);
    assign skid_next = !active_done && (skid_valid || accept);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
            skid_id    <= '0;
            skid_addr  <= '0;
            skid_len   <= '0;
            skid_size  <= '0;
            skid_burst <= '0;
            axi_ready  <= 1'b0;
        end else begin
            skid_valid <= skid_next;
            axi_ready  <= enable && !skid_next;
            if (accept && !active_done) begin
                skid_id    <= axi_id;
                skid_addr  <= axi_addr;
                skid_len   <= axi_len;
                skid_size  <= axi_size;
                skid_burst <= axi_burst;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Burst decode
    // ----------------------------------------------------------------------

    logic [3:0]  next_id;
    logic [15:0] next_addr;
    logic [7:0]  next_len;
    logic [2:0]  next_size;
    logic [1:0]  next_burst;
    logic        wrap_length;
    logic        next_error;
    logic [5:0]  next_mask;

    assign next_id    = skid_valid ? skid_id    : axi_id;
    assign next_addr  = skid_valid ? skid_addr  : axi_addr;
    assign next_len   = skid_valid ? skid_len   : axi_len;
    assign next_size  = skid_valid ? skid_size  : axi_size;
    assign next_burst = skid_valid ? skid_burst : axi_burst;

    assign wrap_length = (next_len == 8'd1) || (next_len == 8'd3) || (next_len == 8'd7) || (next_len == 8'd15);

    // Burst type 3, a size above the bus width and a WRAP of an illegal length
    assign next_error = (next_burst == 2'b11) || (next_size > 3'd2) || ((next_burst == WRAP) && !wrap_length);

    // Wrap boundary as a byte mask, (len + 1) * size - 1
    always_comb begin
        case (next_size[1:0])
            2'd0:    next_mask = {2'b00, next_len[3:0]};
            2'd1:    next_mask = {1'b0, next_len[3:0], 1'b1};
            default: next_mask = {next_len[3:0], 2'b11};
        endcase
    end

    // ----------------------------------------------------------------------
    // Active burst
    // ----------------------------------------------------------------------

    logic        active_valid;
    logic [3:0]  active_id;
    logic [15:0] active_addr;
    logic [7:0]  active_left;
    logic [1:0]  active_size;
    logic        active_fixed;
    logic        active_wrap;
    logic [5:0]  active_mask;
    logic        active_error;

    logic        fire;
    logic [11:0] aligned;
    logic [11:0] step;
    logic [11:0] sum;
    logic [11:0] advance;

    assign fire        = active_valid && beat_take;
    assign active_done = !active_valid || (beat_take && beat_last);

    // Two beats of one 64-bit word go out as one request
    assign beat_pair = PAIR && !active_fixed && !active_error && (active_size == 2'd2) && !active_addr[2] && (active_left != 8'd0);

    assign beat_valid = active_valid;
    assign beat_addr  = active_addr[15:2];
    assign beat_id    = active_id;
    assign beat_error = active_error;
    assign beat_last  = beat_pair ? (active_left == 8'd1) : (active_left == 8'd0);

    // Next beat address, which never crosses a 4 KB boundary
    always_comb begin
        case (active_size)
            2'd0:    aligned = active_addr[11:0];
            2'd1:    aligned = {active_addr[11:1], 1'b0};
            default: aligned = {active_addr[11:2], 2'b00};
        endcase
        case (active_size)
            2'd0:    step = 12'd1;
            2'd1:    step = 12'd2;
            default: step = beat_pair ? 12'd8 : 12'd4;
        endcase
    end

    assign sum = aligned + step;

    always_comb begin
        if (active_fixed) begin
            advance = active_addr[11:0];
        end else if (active_wrap) begin
            advance = {active_addr[11:6], (active_addr[5:0] & ~active_mask) | (sum[5:0] & active_mask)};
        end else begin
            advance = sum;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_valid <= 1'b0;
            active_id    <= '0;
            active_addr  <= '0;
            active_left  <= '0;
            active_size  <= '0;
            active_fixed <= 1'b0;
            active_wrap  <= 1'b0;
            active_mask  <= '0;
            active_error <= 1'b0;
        end else if (active_done) begin
            active_valid <= load;
            if (load) begin
                active_id    <= next_id;
                active_addr  <= next_addr;
                active_left  <= next_len;
                active_size  <= next_size[1:0];
                active_fixed <= next_burst == FIXED;
                active_wrap  <= next_burst == WRAP;
                active_mask  <= next_mask;
                active_error <= next_error;
            end
        end else if (fire) begin
            active_addr[11:0] <= advance;
            active_left       <= active_left - (beat_pair ? 8'd2 : 8'd1);
        end
    end

    assign busy = active_valid || skid_valid;

endmodule
