// ==========================================================================
// refresh_engine.sv : station refresh into the back receive copy
// ==========================================================================

module refresh_engine #(
    parameter int REFRESH_WIDTH = 64
) (
    input  logic        clk,
    input  logic        rst_n,
    // verilator lint_off UNUSEDSIGNAL
    // The engine holds no clock gate, scan_en stays for the flow
    input  logic        scan_en,
    // verilator lint_on UNUSEDSIGNAL
    input  logic        swap,
    input  logic        close,

    input  logic        desc0_valid,
    output logic        desc0_ready,
    input  logic [5:0]  desc0_station,
    input  logic [11:0] desc0_ry_bits,
    input  logic [10:0] desc0_rww_words,
    input  logic        word0_valid,
    output logic        word0_ready,
    input  logic [63:0] word0_data,
    input  logic        word0_last,
    input  logic        word0_bad,
    input  logic        port0_idle,

    input  logic        desc1_valid,
    output logic        desc1_ready,
    input  logic [5:0]  desc1_station,
    input  logic [11:0] desc1_ry_bits,
    input  logic [10:0] desc1_rww_words,
    input  logic        word1_valid,
    output logic        word1_ready,
    input  logic [63:0] word1_data,
    input  logic        word1_last,
    input  logic        word1_bad,
    input  logic        port1_idle,

    output logic        ot_req,
    input  logic        ot_gnt,
    output logic        ot_we,
    output logic [5:0]  ot_index,
    output logic [63:0] ot_wdata,
    input  logic [63:0] ot_rdata,

    output logic        even_req,
    output logic        even_we,
    output logic [8:0]  even_row,
    output logic [63:0] even_wdata,
    input  logic [63:0] even_rdata,

    output logic        odd_req,
    output logic        odd_we,
    output logic [8:0]  odd_row,
    output logic [63:0] odd_wdata,
    input  logic [63:0] odd_rdata,

    output logic        cf_req,
    output logic [9:0]  cf_word,
    input  logic [63:0] cf_rdata,

    output logic [63:0] refreshed,
    output logic [31:0] refresh_cycles,
    output logic        overrun,
    output logic        segment_error
);

    localparam int W  = REFRESH_WIDTH;
    localparam int LW = $clog2(REFRESH_WIDTH);
    localparam int UA = 16 - LW;

    generate
        if ((W != 64) && (W != 32)) begin : g_width_check
            $error("refresh_engine: REFRESH_WIDTH must be 32 or 64");
        end
    endgenerate

    // The table port is reserved for the hold-timeout update
    assign ot_we    = 1'b0;
    assign ot_wdata = '0;

    // ----------------------------------------------------------------------
    // Cycle state
    // ----------------------------------------------------------------------

    logic        cf_mode;
    logic        cf_done;
    logic        flush;
    logic        drained;
    logic [63:0] flags;
    logic [63:0] flags_next;

    // A period of 0 ends receive close without a swap, and copy-forward then
    // stops as it would at a swap, so the ports' frames can be taken again
    logic        kill;

    assign kill  = swap | (cf_mode & ~close);
    assign flush = kill & cf_mode;

    // ----------------------------------------------------------------------
    // Lookup
    // ----------------------------------------------------------------------

    logic        room0;
    logic        room1;
    logic        queued0;
    logic        queued1;
    logic        push0;
    logic        push1;
    logic        push_write;
    logic        push_good;
    logic        push_stale;
    logic [5:0]  push_station;
    logic        push_ry_used;
    logic [15:0] push_ry_start;
    logic [15:0] push_ry_end;
    logic        push_rww_used;
    logic [15:0] push_rww_start;
    logic [15:0] push_rww_end;
    logic        lookup_busy;
    logic        walk_done;
    logic        lookup_error;

    refresh_lookup u_lookup (
        .clk             (clk),
        .rst_n           (rst_n),
        .swap            (kill),
        .cf_mode         (cf_mode),
        .flags           (flags),
        .desc0_valid     (desc0_valid),
        .desc0_ready     (desc0_ready),
        .desc0_station   (desc0_station),
        .desc0_ry_bits   (desc0_ry_bits),
        .desc0_rww_words (desc0_rww_words),
        .desc1_valid     (desc1_valid),
        .desc1_ready     (desc1_ready),
        .desc1_station   (desc1_station),
        .desc1_ry_bits   (desc1_ry_bits),
        .desc1_rww_words (desc1_rww_words),
        .room0           (room0),
        .room1           (room1),
        .queued0         (queued0),
        .queued1         (queued1),
        .ot_req          (ot_req),
        .ot_gnt          (ot_gnt),
        .ot_index        (ot_index),
        .ot_rdata        (ot_rdata),
        .push0           (push0),
        .push1           (push1),
        .push_write      (push_write),
        .push_good       (push_good),
        .push_stale      (push_stale),
        .push_station    (push_station),
        .push_ry_used    (push_ry_used),
        .push_ry_start   (push_ry_start),
        .push_ry_end     (push_ry_end),
        .push_rww_used   (push_rww_used),
        .push_rww_start  (push_rww_start),
        .push_rww_end    (push_rww_end),
        .busy            (lookup_busy),
        .walk_done       (walk_done),
        .error           (lookup_error)
    );

    // ----------------------------------------------------------------------
    // Contexts, port 0 and copy-forward share the first
    // ----------------------------------------------------------------------

    logic [3:0] pair_ready;
    logic [3:0] pair_avail;

    logic          empty            [2];
    logic          alloc            [2];
    logic [1:0]    alloc_pair       [2];
    logic [9:0]    alloc_first      [2];
    logic [9:0]    alloc_last       [2];
    logic          alloc_first_skip [2];
    logic          alloc_last_skip  [2];
    logic          want             [2];
    logic          grant            [2];
    logic          issue_take       [2];
    logic          issue_write      [2];
    logic          issue_release    [2];
    logic [1:0]    issue_pair       [2];
    logic [UA-1:0] issue_unit       [2];
    logic          issue_first      [2];
    logic          issue_last       [2];
    logic          issue_half       [2];
    logic [5:0]    issue_start      [2];
    logic [5:0]    issue_end        [2];
    logic          flag_valid       [2];
    logic [5:0]    flag_station     [2];
    logic          flag_set         [2];
    logic          context_error    [2];

    refresh_context #(
        .REFRESH_WIDTH (W),
        .PAIR_HIGH     (1'b0)
    ) u_context0 (
        .clk              (clk),
        .rst_n            (rst_n),
        .swap             (kill),
        .cf_mode          (cf_mode),
        .push             (push0),
        .push_write       (push_write),
        .push_good        (push_good),
        .push_stale       (push_stale),
        .push_station     (push_station),
        .push_ry_used     (push_ry_used),
        .push_ry_start    (push_ry_start),
        .push_ry_end      (push_ry_end),
        .push_rww_used    (push_rww_used),
        .push_rww_start   (push_rww_start),
        .push_rww_end     (push_rww_end),
        .room             (room0),
        .empty            (empty[0]),
        .check_station    (desc1_station),
        .holds_station    (queued1),
        .word_valid       (word0_valid),
        .word_last        (word0_last),
        .word_bad         (word0_bad),
        .word_ready       (word0_ready),
        .pair_ready       (pair_ready),
        .pair_avail       (pair_avail),
        .alloc            (alloc[0]),
        .alloc_pair       (alloc_pair[0]),
        .alloc_first      (alloc_first[0]),
        .alloc_last       (alloc_last[0]),
        .alloc_first_skip (alloc_first_skip[0]),
        .alloc_last_skip  (alloc_last_skip[0]),
        .want             (want[0]),
        .grant            (grant[0]),
        .out_take         (issue_take[0]),
        .out_write        (issue_write[0]),
        .out_release      (issue_release[0]),
        .out_pair         (issue_pair[0]),
        .out_unit         (issue_unit[0]),
        .out_first        (issue_first[0]),
        .out_last         (issue_last[0]),
        .out_half         (issue_half[0]),
        .out_start        (issue_start[0]),
        .out_end          (issue_end[0]),
        .flag_valid       (flag_valid[0]),
        .flag_station     (flag_station[0]),
        .flag_set         (flag_set[0]),
        .error            (context_error[0])
    );

    refresh_context #(
        .REFRESH_WIDTH (W),
        .PAIR_HIGH     (1'b1)
    ) u_context1 (
        .clk              (clk),
        .rst_n            (rst_n),
        .swap             (swap),
        .cf_mode          (1'b0),
        .push             (push1),
        .push_write       (push_write),
        .push_good        (push_good),
        .push_stale       (push_stale),
        .push_station     (push_station),
        .push_ry_used     (push_ry_used),
        .push_ry_start    (push_ry_start),
        .push_ry_end      (push_ry_end),
        .push_rww_used    (push_rww_used),
        .push_rww_start   (push_rww_start),
        .push_rww_end     (push_rww_end),
        .room             (room1),
        .empty            (empty[1]),
        .check_station    (desc0_station),
        .holds_station    (queued0),
        .word_valid       (word1_valid),
        .word_last        (word1_last),
        .word_bad         (word1_bad),
        .word_ready       (word1_ready),
        .pair_ready       (pair_ready),
        .pair_avail       (pair_avail),
        .alloc            (alloc[1]),
        .alloc_pair       (alloc_pair[1]),
        .alloc_first      (alloc_first[1]),
        .alloc_last       (alloc_last[1]),
        .alloc_first_skip (alloc_first_skip[1]),
        .alloc_last_skip  (alloc_last_skip[1]),
        .want             (want[1]),
        .grant            (grant[1]),
        .out_take         (issue_take[1]),
        .out_write        (issue_write[1]),
        .out_release      (issue_release[1]),
        .out_pair         (issue_pair[1]),
        .out_unit         (issue_unit[1]),
        .out_first        (issue_first[1]),
        .out_last         (issue_last[1]),
        .out_half         (issue_half[1]),
        .out_start        (issue_start[1]),
        .out_end          (issue_end[1]),
        .flag_valid       (flag_valid[1]),
        .flag_station     (flag_station[1]),
        .flag_set         (flag_set[1]),
        .error            (context_error[1])
    );

    // ----------------------------------------------------------------------
    // Word select, round robin between the port contexts
    // ----------------------------------------------------------------------

    logic last_grant1;
    logic sel;

    assign grant[0] = want[0] & (~want[1] | last_grant1);
    assign grant[1] = want[1] & ~grant[0];
    assign sel      = grant[1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_grant1 <= 1'b0;
        end else if (grant[0] | grant[1]) begin
            last_grant1 <= grant[1];
        end
    end

    // Copy-forward reads the front copy in the slot of context 0
    assign cf_req  = grant[0] & cf_mode;
    assign cf_word = issue_unit[0][UA-1:UA-10];

    // ----------------------------------------------------------------------
    // Aligner
    // ----------------------------------------------------------------------

    // verilator lint_off UNUSEDSIGNAL
    // Unit slot and context are read by the packer at width 32 only
    logic a2_slot;
    logic a2_context;
    // verilator lint_on UNUSEDSIGNAL
    logic          a2_write;
    logic          a2_release;
    logic [1:0]    a2_pair;
    logic [UA-1:0] a2_unit;
    logic          a2_first;
    logic          a2_last;
    logic [5:0]    a2_start;
    logic [5:0]    a2_end;
    logic [W-1:0]  a2_data;
    logic          aligner_busy;

    refresh_aligner #(
        .REFRESH_WIDTH (W)
    ) u_aligner (
        .clk          (clk),
        .rst_n        (rst_n),
        .kill         (kill),
        .kill_release (flush),
        .in_slot      (grant[0] | grant[1]),
        .in_context   (sel),
        .in_take      (issue_take[0] | issue_take[1]),
        .in_half      (issue_half[sel]),
        .word0_data   (word0_data),
        .word1_data   (word1_data),
        .in_write     (issue_write[sel]),
        .in_release   (issue_release[sel]),
        .in_pair      (issue_pair[sel]),
        .in_unit      (issue_unit[sel]),
        .in_first     (issue_first[sel]),
        .in_last      (issue_last[sel]),
        .in_start     (issue_start[sel]),
        .in_end       (issue_end[sel]),
        .busy         (aligner_busy),
        .out_slot     (a2_slot),
        .out_context  (a2_context),
        .out_write    (a2_write),
        .out_release  (a2_release),
        .out_pair     (a2_pair),
        .out_unit     (a2_unit),
        .out_first    (a2_first),
        .out_last     (a2_last),
        .out_start    (a2_start),
        .out_end      (a2_end),
        .out_data     (a2_data)
    );

    // Port words into link-memory words
    logic        aligned_write;
    logic        aligned_release;
    logic [1:0]  aligned_pair;
    logic [9:0]  aligned_word;
    logic        aligned_first;
    logic        aligned_last;
    logic [5:0]  aligned_start;
    logic [5:0]  aligned_end;
    logic [63:0] aligned_data;

    generate
        if (W == 64) begin : g_direct
            assign aligned_write   = a2_write;
            assign aligned_release = a2_release;
            assign aligned_pair    = a2_pair;
            assign aligned_word    = a2_unit;
            assign aligned_first   = a2_first;
            assign aligned_last    = a2_last;
            assign aligned_start   = a2_start;
            assign aligned_end     = a2_end;
            assign aligned_data    = a2_data;
        end else begin : g_packed
            refresh_packer u_packer (
                .clk         (clk),
                .rst_n       (rst_n),
                .in_slot     (a2_slot),
                .in_context  (a2_context),
                .in_write    (a2_write),
                .in_release  (a2_release),
                .in_pair     (a2_pair),
                .in_unit     (a2_unit),
                .in_first    (a2_first),
                .in_last     (a2_last),
                .in_start    (a2_start),
                .in_end      (a2_end),
                .in_data     (a2_data),
                .out_write   (aligned_write),
                .out_release (aligned_release),
                .out_pair    (aligned_pair),
                .out_word    (aligned_word),
                .out_first   (aligned_first),
                .out_last    (aligned_last),
                .out_start   (aligned_start),
                .out_end     (aligned_end),
                .out_data    (aligned_data)
            );
        end
    endgenerate

    // ----------------------------------------------------------------------
    // Copy-forward control meets the front-copy data
    // ----------------------------------------------------------------------

    logic       front_write;
    logic       front_release;
    logic [1:0] front_pair;
    logic [9:0] front_word;
    logic       front_first;
    logic       front_last;
    logic [5:0] front_start;
    logic [5:0] front_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front_write   <= 1'b0;
            front_release <= 1'b0;
            front_pair    <= '0;
            front_word    <= '0;
            front_first   <= 1'b0;
            front_last    <= 1'b0;
            front_start   <= '0;
            front_end     <= '0;
        end else begin
            front_write   <= a2_write & cf_mode & ~kill;
            front_release <= a2_release & cf_mode & ~flush;
            front_pair    <= a2_pair;
            front_word    <= a2_unit[UA-1:UA-10];
            front_first   <= a2_first;
            front_last    <= a2_last;
            front_start   <= a2_start;
            front_end     <= a2_end;
        end
    end

    // ----------------------------------------------------------------------
    // Merge input
    // ----------------------------------------------------------------------

    logic        merge_write;
    logic        merge_release;
    logic [1:0]  merge_pair;
    logic [9:0]  merge_word;
    logic        merge_first;
    logic        merge_last;
    logic [5:0]  merge_start;
    logic [5:0]  merge_end;
    logic [63:0] merge_new;
    logic [63:0] merge_mask;
    logic [63:0] merge_base;
    logic [63:0] merge_result;
    logic [63:0] edge_data     [8];
    logic [2:0]  base_index;

    assign merge_write   = cf_mode ? front_write : aligned_write;
    assign merge_release = cf_mode ? front_release : aligned_release;
    assign merge_pair    = cf_mode ? front_pair : aligned_pair;
    assign merge_word    = cf_mode ? front_word : aligned_word;
    assign merge_first   = cf_mode ? front_first : aligned_first;
    assign merge_last    = cf_mode ? front_last : aligned_last;
    assign merge_start   = cf_mode ? front_start : aligned_start;
    assign merge_end     = cf_mode ? front_end : aligned_end;
    assign merge_new     = cf_mode ? cf_rdata : aligned_data;

    logic [63:0] mask_low;
    logic [63:0] mask_high;

    assign mask_low   = merge_first ? ({64{1'b1}} << merge_start) : {64{1'b1}};
    assign mask_high  = merge_last ? ({64{1'b1}} >> (6'd63 - merge_end)) : {64{1'b1}};
    assign merge_mask = mask_low & mask_high;

    // One-hot AND-OR of the held edge words, first word of a pair at even index
    assign base_index = {merge_pair, ~merge_first};

    always_comb begin
        merge_base = '0;
        for (int i = 0; i < 8; i++) begin
            merge_base = merge_base | ({64{base_index == 3'(i)}} & edge_data[i]);
        end
    end

    // Selects stay one-hot, so a cleared select gives zeros without a new data input
    logic [63:0] select_new;
    logic [63:0] select_base;

    assign select_new   = merge_mask;
    assign select_base  = ~merge_mask;
    assign merge_result = (select_new & merge_new) | (select_base & merge_base);

    // ----------------------------------------------------------------------
    // Merge slices
    // ----------------------------------------------------------------------

    logic        even_busy;
    logic [63:0] even_merge_data;
    logic        even_wr_valid;
    logic        even_wr_port;
    logic [8:0]  even_wr_row;
    logic        odd_busy;
    logic [63:0] odd_merge_data;
    logic        odd_wr_valid;
    logic        odd_wr_port;
    logic [8:0]  odd_wr_row;

    refresh_slice u_even (
        .clk        (clk),
        .rst_n      (rst_n),
        .kill       (kill),
        .in_valid   (merge_write & ~merge_word[0]),
        .in_port    (~cf_mode),
        .in_row     (merge_word[9:1]),
        .in_data    (merge_result),
        .in_mask    (merge_mask),
        .busy       (even_busy),
        .merge_data (even_merge_data),
        .wr_valid   (even_wr_valid),
        .wr_port    (even_wr_port),
        .wr_row     (even_wr_row),
        .wr_data    (even_wdata)
    );

    refresh_slice u_odd (
        .clk        (clk),
        .rst_n      (rst_n),
        .kill       (kill),
        .in_valid   (merge_write & merge_word[0]),
        .in_port    (~cf_mode),
        .in_row     (merge_word[9:1]),
        .in_data    (merge_result),
        .in_mask    (merge_mask),
        .busy       (odd_busy),
        .merge_data (odd_merge_data),
        .wr_valid   (odd_wr_valid),
        .wr_port    (odd_wr_port),
        .wr_row     (odd_wr_row),
        .wr_data    (odd_wdata)
    );

    // Every merged word is offered to the held edge words the cycle before it is written
    logic [63:0] snoop_data;

    assign snoop_data = even_busy ? even_merge_data : odd_merge_data;

    // ----------------------------------------------------------------------
    // Held edge words, four pairs
    // ----------------------------------------------------------------------

    logic [3:0]  pair_free;
    logic [7:0]  edge_pending;
    logic [7:0]  edge_outstanding;
    logic [7:0]  edge_ready;
    logic [9:0]  edge_word        [8];
    logic [7:0]  edge_issue;
    logic [7:0]  edge_ret;
    logic [7:0]  edge_hit;
    logic        snoop_hit;
    logic [63:0] ret_data;
    logic [63:0] update_data;

    // One update bus for all edge words, a snooped write wins over read data
    assign snoop_hit   = |edge_hit;
    assign update_data = snoop_hit ? snoop_data : ret_data;

    for (genvar p = 0; p < 4; p++) begin : g_pair
        logic load;
        logic from1;

        assign from1 = alloc[1] & (alloc_pair[1] == 2'(p));
        assign load  = from1 | (alloc[0] & (alloc_pair[0] == 2'(p)));

        refresh_edge u_first (
            .clk          (clk),
            .rst_n        (rst_n),
            .load         (load),
            .load_word    (from1 ? alloc_first[1] : alloc_first[0]),
            .load_skip    (from1 ? alloc_first_skip[1] : alloc_first_skip[0]),
            .live         (~pair_free[p]),
            .issue        (edge_issue[2*p]),
            .ret          (edge_ret[2*p]),
            .merge_valid  (merge_write & ~kill),
            .merge_word   (merge_word),
            .update_snoop (snoop_hit),
            .update_data  (update_data),
            .hit          (edge_hit[2*p]),
            .pending      (edge_pending[2*p]),
            .outstanding  (edge_outstanding[2*p]),
            .ready        (edge_ready[2*p]),
            .word         (edge_word[2*p]),
            .data         (edge_data[2*p])
        );

        refresh_edge u_last (
            .clk          (clk),
            .rst_n        (rst_n),
            .load         (load),
            .load_word    (from1 ? alloc_last[1] : alloc_last[0]),
            .load_skip    (from1 ? alloc_last_skip[1] : alloc_last_skip[0]),
            .live         (~pair_free[p]),
            .issue        (edge_issue[2*p+1]),
            .ret          (edge_ret[2*p+1]),
            .merge_valid  (merge_write & ~kill),
            .merge_word   (merge_word),
            .update_snoop (snoop_hit),
            .update_data  (update_data),
            .hit          (edge_hit[2*p+1]),
            .pending      (edge_pending[2*p+1]),
            .outstanding  (edge_outstanding[2*p+1]),
            .ready        (edge_ready[2*p+1]),
            .word         (edge_word[2*p+1]),
            .data         (edge_data[2*p+1])
        );

        assign pair_ready[p] = edge_ready[2*p] & edge_ready[2*p+1];
        assign pair_avail[p] = pair_free[p] & ~edge_outstanding[2*p] & ~edge_outstanding[2*p+1];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                pair_free[p] <= 1'b1;
            end else if (flush) begin
                pair_free[p] <= 1'b1;
            end else if (load) begin
                pair_free[p] <= 1'b0;
            end else if (merge_release & (merge_pair == 2'(p))) begin
                pair_free[p] <= 1'b1;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Edge reads in the bank cycles that writes leave free
    // ----------------------------------------------------------------------

    logic [7:0] read_ok;
    logic       read_valid;
    logic       read_bank;
    logic [8:0] read_row;
    logic [2:0] read_index;
    logic       ret_valid  [3];
    logic       ret_bank   [3];
    logic [2:0] ret_index  [3];

    for (genvar i = 0; i < 8; i++) begin : g_read_ok
        assign read_ok[i] = edge_pending[i] & (edge_word[i][0] ? ~odd_busy : ~even_busy);
    end

    always_comb begin
        edge_issue = '0;
        for (int i = 7; i >= 0; i--) begin
            if (read_ok[i]) begin
                edge_issue    = '0;
                edge_issue[i] = 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_bank  <= 1'b0;
            read_row   <= '0;
            read_index <= '0;
        end else begin
            read_valid <= 1'b0;
            for (int i = 0; i < 8; i++) begin
                if (edge_issue[i]) begin
                    read_valid <= 1'b1;
                    read_bank  <= edge_word[i][0];
                    read_row   <= edge_word[i][9:1];
                    read_index <= 3'(i);
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 3; i++) begin
                ret_valid[i] <= 1'b0;
                ret_bank[i]  <= 1'b0;
                ret_index[i] <= '0;
            end
        end else begin
            ret_valid[0] <= read_valid;
            ret_bank[0]  <= read_bank;
            ret_index[0] <= read_index;
            for (int i = 1; i < 3; i++) begin
                ret_valid[i] <= ret_valid[i-1];
                ret_bank[i]  <= ret_bank[i-1];
                ret_index[i] <= ret_index[i-1];
            end
        end
    end

    for (genvar i = 0; i < 8; i++) begin : g_ret
        assign edge_ret[i] = ret_valid[2] & (ret_index[2] == 3'(i));
    end

    assign ret_data = ret_bank[2] ? odd_rdata : even_rdata;

    // ----------------------------------------------------------------------
    // Bank ports
    // ----------------------------------------------------------------------

    assign even_req = even_wr_valid | (read_valid & ~read_bank);
    assign even_we  = even_wr_valid;
    assign even_row = even_wr_valid ? even_wr_row : read_row;
    assign odd_req  = odd_wr_valid | (read_valid & read_bank);
    assign odd_we   = odd_wr_valid;
    assign odd_row  = odd_wr_valid ? odd_wr_row : read_row;

    // ----------------------------------------------------------------------
    // Copy-forward start and finish
    // ----------------------------------------------------------------------

    assign drained = empty[0] & empty[1] & ~lookup_busy & ~aligner_busy;
    assign cf_done = cf_mode & walk_done & empty[0] & ~aligner_busy & ~front_write & ~even_busy & ~odd_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cf_mode <= 1'b0;
        end else if (kill) begin
            cf_mode <= 1'b0;
        end else if (close & port0_idle & port1_idle & drained) begin
            cf_mode <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun <= 1'b0;
        end else begin
            overrun <= swap & ~cf_done;
        end
    end

    // ----------------------------------------------------------------------
    // Refreshed flags
    // ----------------------------------------------------------------------

    // The lookup interlock keeps two segments of one station from ending together
    always_comb begin
        flags_next = flags;
        for (int c = 0; c < 2; c++) begin
            if (flag_valid[c]) begin
                flags_next[flag_station[c]] = flag_set[c];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flags     <= '0;
            refreshed <= '0;
        end else if (swap) begin
            flags     <= '0;
            refreshed <= flags_next;
        end else begin
            flags <= flags_next;
        end
    end

    // ----------------------------------------------------------------------
    // Refresh time
    // ----------------------------------------------------------------------

    // The count needs no saturation, a cycle period of at most 2^32 ns stays below its wrap
    logic [31:0] since_swap;
    logic [31:0] last_write;
    logic        port_write;

    assign port_write = (even_wr_valid & even_wr_port) | (odd_wr_valid & odd_wr_port);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            since_swap     <= '0;
            last_write     <= '0;
            refresh_cycles <= '0;
        end else if (swap) begin
            since_swap     <= 32'd1;
            last_write     <= '0;
            refresh_cycles <= port_write ? since_swap : last_write;
        end else begin
            since_swap <= since_swap + 32'd1;
            if (port_write) begin
                last_write <= since_swap;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Segment errors, one pulse each
    // ----------------------------------------------------------------------

    logic [2:0] error_pending;
    logic [3:0] error_total;

    assign error_total = {1'b0, error_pending} + 4'(lookup_error) + 4'(context_error[0]) + 4'(context_error[1]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_pending <= '0;
            segment_error <= 1'b0;
        end else begin
            segment_error <= (error_total != 4'd0);
            if (error_total > 4'd7) begin
                error_pending <= 3'd7;
            end else if (error_total != 4'd0) begin
                error_pending <= 3'(error_total - 4'd1);
            end
        end
    end

endmodule
