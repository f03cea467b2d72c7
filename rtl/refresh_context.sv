// ==========================================================================
// refresh_context.sv : area queue and word control of one context
// ==========================================================================

module refresh_context #(
    parameter int   REFRESH_WIDTH = 64,
    parameter logic PAIR_HIGH     = 1'b0,
    localparam int  LW            = $clog2(REFRESH_WIDTH),
    localparam int  UA            = 16 - LW
) (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          swap,
    input  logic          cf_mode,

    input  logic          push,
    input  logic          push_write,
    input  logic          push_good,
    input  logic          push_stale,
    input  logic [5:0]    push_station,
    input  logic          push_ry_used,
    input  logic [15:0]   push_ry_start,
    input  logic [15:0]   push_ry_end,
    input  logic          push_rww_used,
    input  logic [15:0]   push_rww_start,
    input  logic [15:0]   push_rww_end,
    output logic          room,
    output logic          empty,
    input  logic [5:0]    check_station,
    output logic          holds_station,

    input  logic          word_valid,
    input  logic          word_last,
    input  logic          word_bad,
    output logic          word_ready,

    input  logic [3:0]    pair_ready,
    input  logic [3:0]    pair_avail,
    output logic          alloc,
    output logic [1:0]    alloc_pair,
    output logic [9:0]    alloc_first,
    output logic [9:0]    alloc_last,
    output logic          alloc_first_skip,
    output logic          alloc_last_skip,

    output logic          want,
    input  logic          grant,
    output logic          out_take,
    output logic          out_write,
    output logic          out_release,
    output logic [1:0]    out_pair,
    output logic [UA-1:0] out_unit,
    output logic          out_first,
    output logic          out_last,
    output logic          out_half,
    output logic [5:0]    out_start,
    output logic [5:0]    out_end,

    output logic          flag_valid,
    output logic [5:0]    flag_station,
    output logic          flag_set,
    output logic          error
);

    // ----------------------------------------------------------------------
    // Segment queue, two slots of an RY and an RWw area each
    // ----------------------------------------------------------------------

    // Area index {slot, area}, area 0 is RY and area 1 is RWw
    logic        seg_valid     [2];
    logic        seg_write     [2];
    logic        seg_good      [2];
    logic        seg_stale     [2];
    logic        seg_phase     [2];
    logic [5:0]  seg_station   [2];
    logic        area_used     [4];
    logic [15:0] area_start    [4];
    logic [15:0] area_end      [4];
    logic [1:0]  area_pair     [4];
    logic        area_has_pair [4];
    logic        rd_slot;
    logic        wr_slot;

    logic flush;
    logic retire;
    logic seg_done;

    assign flush = swap & cf_mode;
    assign empty = ~seg_valid[rd_slot];
    assign room  = ~seg_valid[wr_slot];

    // Queued stations for the lookup interlock
    assign holds_station = (seg_valid[0] & (seg_station[0] == check_station))
                         | (seg_valid[1] & (seg_station[1] == check_station));

    // ----------------------------------------------------------------------
    // Edge pair allocation, head segment first
    // ----------------------------------------------------------------------

    logic [1:0]  area_order   [4];
    logic [3:0]  need;
    logic [1:0]  need_area;
    logic [1:0]  next_pair;
    logic [15:0] alloc_start;
    logic [15:0] alloc_end;
    logic        alloc_single;

    assign area_order[0] = {rd_slot, 1'b0};
    assign area_order[1] = {rd_slot, 1'b1};
    assign area_order[2] = {~rd_slot, 1'b0};
    assign area_order[3] = {~rd_slot, 1'b1};

    for (genvar i = 0; i < 4; i++) begin : g_need
        logic slot;

        assign slot = area_order[i][1];
        assign need[i] = seg_valid[slot] & seg_write[slot] & area_used[area_order[i]]
                       & ~area_has_pair[area_order[i]] & ~((i == 0) & seg_phase[slot]);
    end

    always_comb begin
        need_area = area_order[3];
        for (int i = 2; i >= 0; i--) begin
            if (need[i]) begin
                need_area = area_order[i];
            end
        end
    end

    assign alloc        = (|need) & pair_avail[next_pair];
    assign alloc_pair   = next_pair;
    assign alloc_start  = area_start[need_area];
    assign alloc_end    = area_end[need_area];
    assign alloc_single = (alloc_start[15:6] == alloc_end[15:6]);

    // An edge word needs no read when the area covers it whole
    assign alloc_first      = alloc_start[15:6];
    assign alloc_last       = alloc_end[15:6];
    assign alloc_first_skip = (alloc_start[5:0] == 6'd0) & (~alloc_single | (alloc_end[5:0] == 6'd63));
    assign alloc_last_skip  = alloc_single | (alloc_end[5:0] == 6'd63);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_pair <= {PAIR_HIGH, 1'b0};
        end else if (flush) begin
            next_pair <= {PAIR_HIGH, 1'b0};
        end else if (alloc) begin
            if (cf_mode) begin
                next_pair <= next_pair + 2'd1;
            end else begin
                next_pair <= {PAIR_HIGH, ~next_pair[0]};
            end
        end
    end

    // ----------------------------------------------------------------------
    // Queue update
    // ----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 2; i++) begin
                seg_valid[i]   <= 1'b0;
                seg_write[i]   <= 1'b0;
                seg_good[i]    <= 1'b0;
                seg_stale[i]   <= 1'b0;
                seg_phase[i]   <= 1'b0;
                seg_station[i] <= '0;
            end
            for (int i = 0; i < 4; i++) begin
                area_used[i]     <= 1'b0;
                area_start[i]    <= '0;
                area_end[i]      <= '0;
                area_pair[i]     <= '0;
                area_has_pair[i] <= 1'b0;
            end
            rd_slot <= 1'b0;
            wr_slot <= 1'b0;
        end else if (flush) begin
            seg_valid[0] <= 1'b0;
            seg_valid[1] <= 1'b0;
            rd_slot      <= 1'b0;
            wr_slot      <= 1'b0;
        end else begin
            for (int i = 0; i < 2; i++) begin
                if (swap) begin
                    seg_stale[i] <= 1'b1;
                end
            end
            if (alloc) begin
                area_pair[need_area]     <= next_pair;
                area_has_pair[need_area] <= 1'b1;
            end
            if (retire) begin
                seg_phase[rd_slot] <= 1'b1;
            end
            if (seg_done) begin
                seg_valid[rd_slot] <= 1'b0;
                rd_slot            <= ~rd_slot;
            end
            if (push) begin
                seg_valid[wr_slot]             <= 1'b1;
                seg_write[wr_slot]             <= push_write;
                seg_good[wr_slot]              <= push_good;
                seg_stale[wr_slot]             <= push_stale | swap;
                seg_phase[wr_slot]             <= ~push_ry_used & push_rww_used;
                seg_station[wr_slot]           <= push_station;
                area_used[{wr_slot, 1'b0}]     <= push_ry_used;
                area_start[{wr_slot, 1'b0}]    <= push_ry_start;
                area_end[{wr_slot, 1'b0}]      <= push_ry_end;
                area_has_pair[{wr_slot, 1'b0}] <= 1'b0;
                area_used[{wr_slot, 1'b1}]     <= push_rww_used;
                area_start[{wr_slot, 1'b1}]    <= push_rww_start;
                area_end[{wr_slot, 1'b1}]      <= push_rww_end;
                area_has_pair[{wr_slot, 1'b1}] <= 1'b0;
                wr_slot                        <= ~wr_slot;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Head area
    // ----------------------------------------------------------------------

    logic [1:0]  head_index;
    logic        head_used;
    logic        head_write;
    logic        head_skip;
    logic        head_none;
    logic [15:0] head_start;
    logic [15:0] head_end;
    logic        head_stale;
    logic [1:0]  head_pair;
    logic        head_ready;

    assign head_index = {rd_slot, seg_phase[rd_slot]};
    assign head_used  = area_used[head_index];
    assign head_write = seg_valid[rd_slot] & seg_write[rd_slot] & head_used;
    assign head_skip  = seg_valid[rd_slot] & ~seg_write[rd_slot] & head_used;
    assign head_none  = seg_valid[rd_slot] & ~head_used;
    assign head_start = area_start[head_index];
    assign head_end   = area_end[head_index];
    assign head_stale = seg_stale[rd_slot];
    assign head_pair  = area_pair[head_index];
    assign head_ready = area_has_pair[head_index] & pair_ready[head_pair];

    logic          started;
    logic          extra;
    logic          seg_bad;
    logic          half;
    logic [UA-1:0] unit;
    logic [UA-1:0] unit_first;
    logic [UA-1:0] unit_out;
    logic [UA-1:0] unit_step;
    logic          unit_last;
    logic          word_final;
    logic          take_word;
    logic          in_last;
    logic          bad_now;

    // Copy-forward steps whole words, the port path steps aligner units
    assign unit_out = started ? unit : unit_first;

    always_comb begin
        if (cf_mode) begin
            unit_last = (unit_out[UA-1:UA-10] == head_end[15:6]);
        end else begin
            unit_last = (unit_out == head_end[15:LW]);
        end
    end

    generate
        if (REFRESH_WIDTH == 64) begin : g_word
            assign unit_first = head_start[15:6];
            assign word_final = 1'b1;
            assign unit_step  = UA'(1);
        end else begin : g_half
            logic tail_high;

            // The last payload word holds a single unit when bit 5 of the length less one is clear
            assign tail_high  = head_end[5] ^ head_start[5] ^ (head_end[4:0] < head_start[4:0]);
            assign unit_first = cf_mode ? {head_start[15:6], 1'b0} : head_start[15:5];
            assign word_final = head_skip | half | (word_last & ~tail_high);
            assign unit_step  = cf_mode ? UA'(2) : UA'(1);
        end
    endgenerate

    // ----------------------------------------------------------------------
    // Word control
    // ----------------------------------------------------------------------

    assign want = cf_mode ? (head_write & head_ready)
                          : ((head_write & head_ready & (extra | word_valid)) | (head_skip & word_valid));

    assign take_word  = grant & ~cf_mode & ~extra;
    assign word_ready = take_word & word_final;
    assign in_last    = word_last & word_final;
    assign bad_now    = take_word & word_bad;

    always_comb begin
        retire = 1'b0;
        if (head_none) begin
            retire = 1'b1;
        end
        if (grant & head_skip & word_last) begin
            retire = 1'b1;
        end
        if (grant & head_write & (cf_mode ? unit_last : (extra | (in_last & unit_last)))) begin
            retire = 1'b1;
        end
    end

    assign out_take    = take_word;
    assign out_write   = grant & head_write & ~head_stale & ~seg_bad & ~bad_now;
    assign out_release = grant & head_write & retire;
    assign out_pair    = head_pair;
    assign out_unit    = unit_out;
    assign out_first   = ~started;
    assign out_last    = unit_last;
    assign out_half    = half;
    assign out_start   = head_start[5:0];
    assign out_end     = head_end[5:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started <= 1'b0;
            extra   <= 1'b0;
            half    <= 1'b0;
            unit    <= '0;
        end else if (flush | retire) begin
            started <= 1'b0;
            extra   <= 1'b0;
            half    <= 1'b0;
        end else if (grant & head_write) begin
            started <= 1'b1;
            extra   <= take_word & in_last;
            half    <= take_word & ~word_final;
            unit    <= unit_out + unit_step;
        end
    end

    // ----------------------------------------------------------------------
    // Segment end
    // ----------------------------------------------------------------------

    assign seg_done     = retire & (seg_phase[rd_slot] | ~area_used[{rd_slot, 1'b1}]);
    assign flag_valid   = seg_done & ~head_stale & ~cf_mode;
    assign flag_station = seg_station[rd_slot];
    assign flag_set     = seg_good[rd_slot] & ~seg_bad & ~bad_now;
    assign error        = bad_now & head_write & ~seg_bad & ~head_stale;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seg_bad <= 1'b0;
        end else if (seg_done) begin
            seg_bad <= 1'b0;
        end else if (bad_now) begin
            seg_bad <= 1'b1;
        end
    end

endmodule
