// ==========================================================================
// refresh_lookup.sv : station entry lookup and copy-forward walk
// ==========================================================================

module refresh_lookup (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        swap,
    input  logic        cf_mode,
    input  logic [63:0] flags,

    input  logic        desc0_valid,
    output logic        desc0_ready,
    input  logic [5:0]  desc0_station,
    input  logic [11:0] desc0_ry_bits,
    input  logic [10:0] desc0_rww_words,
    input  logic        desc1_valid,
    output logic        desc1_ready,
    input  logic [5:0]  desc1_station,
    input  logic [11:0] desc1_ry_bits,
    input  logic [10:0] desc1_rww_words,
    input  logic        room0,
    input  logic        room1,
    input  logic        queued0,
    input  logic        queued1,

    output logic        ot_req,
    input  logic        ot_gnt,
    output logic [5:0]  ot_index,
    // verilator lint_off UNUSEDSIGNAL
    // Bits 63:55 hold the reserved hold-timeout fields
    input  logic [63:0] ot_rdata,
    // verilator lint_on UNUSEDSIGNAL

    output logic        push0,
    output logic        push1,
    output logic        push_write,
    output logic        push_good,
    output logic        push_stale,
    output logic [5:0]  push_station,
    output logic        push_ry_used,
    output logic [15:0] push_ry_start,
    output logic [15:0] push_ry_end,
    output logic        push_rww_used,
    output logic [15:0] push_rww_start,
    output logic [15:0] push_rww_end,

    output logic        busy,
    output logic        walk_done,
    output logic        error
);

    localparam logic [1:0] SRC_PORT0 = 2'd0;
    localparam logic [1:0] SRC_PORT1 = 2'd1;
    localparam logic [1:0] SRC_CF    = 2'd2;

    // ----------------------------------------------------------------------
    // Requests
    // ----------------------------------------------------------------------

    logic       wait0;
    logic       wait1;
    logic       hold0;
    logic       hold1;
    logic       cancel;
    logic       cf_wait;
    logic [6:0] cf_station;
    logic       cf_end;
    logic       cf_refreshed;
    logic       req0;
    logic       req1;
    logic       req_cf;
    logic       pick1;
    logic       last1;
    logic       issue;
    logic [1:0] issue_src;

    // A port has one read in flight and pops its descriptor when the entry
    // returns, so the check reads the descriptor at the FIFO head
    assign cf_end       = cf_station[6];
    assign cf_refreshed = flags[cf_station[5:0]];
    assign req0         = desc0_valid & ~wait0 & room0 & ~cf_mode & ~hold0;
    assign req1         = desc1_valid & ~wait1 & room1 & ~cf_mode & ~hold1;
    assign req_cf       = cf_mode & ~cf_end & ~cf_wait & ~cf_refreshed & room0;
    assign pick1        = req1 & (~req0 | ~last1);

    assign ot_req    = req0 | req1 | req_cf;
    assign ot_index  = req_cf ? cf_station[5:0] : (pick1 ? desc1_station : desc0_station);
    assign issue     = ot_req & ot_gnt;
    assign issue_src = req_cf ? SRC_CF : (pick1 ? SRC_PORT1 : SRC_PORT0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last1 <= 1'b0;
        end else if (issue & ~req_cf) begin
            last1 <= pick1;
        end
    end

    // ----------------------------------------------------------------------
    // Table read in flight
    // ----------------------------------------------------------------------

    logic       tag_valid [3];
    logic [1:0] tag_src   [3];
    logic       tag_stale [3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 3; i++) begin
                tag_valid[i] <= 1'b0;
                tag_src[i]   <= '0;
                tag_stale[i] <= 1'b0;
            end
        end else begin
            tag_valid[0] <= issue & ~(swap & req_cf);
            tag_src[0]   <= issue_src;
            tag_stale[0] <= swap;
            for (int i = 1; i < 3; i++) begin
                tag_valid[i] <= tag_valid[i-1] & ~(swap & (tag_src[i-1] == SRC_CF)) & ~((i == 1) & cancel);
                tag_src[i]   <= tag_src[i-1];
                tag_stale[i] <= tag_stale[i-1] | swap;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Entry check, data arrives registered from the table
    // ----------------------------------------------------------------------

    logic        table_valid;
    logic        table_port1;
    logic        table_cf;
    logic [15:0] entry_ry_offset;
    logic [11:0] entry_ry_bits;
    logic [15:0] entry_rww_offset;
    logic [10:0] entry_rww_words;
    logic        entry_used;
    logic [5:0]  desc_station;
    logic [11:0] desc_ry_bits;
    logic [10:0] desc_rww_words;
    logic        counts_match;
    logic        good;

    assign table_valid = tag_valid[2] & ~(swap & (tag_src[2] == SRC_CF));
    assign table_port1 = (tag_src[2] == SRC_PORT1);
    assign table_cf    = (tag_src[2] == SRC_CF);

    assign entry_ry_offset  = ot_rdata[15:0];
    assign entry_ry_bits    = ot_rdata[27:16];
    assign entry_rww_offset = ot_rdata[43:28];
    assign entry_rww_words  = ot_rdata[54:44];
    assign entry_used       = (entry_ry_bits != 12'd0) | (entry_rww_words != 11'd0);

    assign desc_station   = table_cf ? cf_station[5:0] : (table_port1 ? desc1_station : desc0_station);
    assign desc_ry_bits   = table_port1 ? desc1_ry_bits : desc0_ry_bits;
    assign desc_rww_words = table_port1 ? desc1_rww_words : desc0_rww_words;
    assign counts_match   = (entry_ry_bits == desc_ry_bits) & (entry_rww_words == desc_rww_words);
    assign good           = entry_used & counts_match;

    assign desc0_ready = table_valid & (tag_src[2] == SRC_PORT0);
    assign desc1_ready = table_valid & table_port1;
    assign error       = table_valid & ~table_cf & ~good;

    // ----------------------------------------------------------------------
    // Area bounds
    // ----------------------------------------------------------------------

    logic        found_valid;
    logic        found_push;
    logic [1:0]  found_src;
    logic        found_write;
    logic        found_good;
    logic        found_stale;
    logic [5:0]  found_station;
    logic        found_ry_used;
    logic [15:0] found_ry_start;
    logic [11:0] found_ry_span;
    logic        found_rww_used;
    logic [15:0] found_rww_start;
    logic [14:0] found_rww_span;

    // Area presence follows the descriptor, which equals the entry in a good segment
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            found_valid     <= 1'b0;
            found_push      <= 1'b0;
            found_src       <= '0;
            found_write     <= 1'b0;
            found_good      <= 1'b0;
            found_stale     <= 1'b0;
            found_station   <= '0;
            found_ry_used   <= 1'b0;
            found_ry_start  <= '0;
            found_ry_span   <= '0;
            found_rww_used  <= 1'b0;
            found_rww_start <= '0;
            found_rww_span  <= '0;
        end else begin
            found_valid     <= table_valid;
            found_push      <= table_valid & (~table_cf | entry_used);
            found_src       <= tag_src[2];
            found_write     <= good | table_cf;
            found_good      <= good;
            found_stale     <= tag_stale[2] | swap;
            found_station   <= desc_station;
            found_ry_used   <= table_cf ? (entry_ry_bits != 12'd0) : (desc_ry_bits != 12'd0);
            found_ry_start  <= entry_ry_offset;
            found_ry_span   <= entry_ry_bits - 12'd1;
            found_rww_used  <= table_cf ? (entry_rww_words != 11'd0) : (desc_rww_words != 11'd0);
            found_rww_start <= entry_rww_offset;
            found_rww_span  <= {entry_rww_words - 11'd1, 4'hf};
        end
    end

    logic found_cf;

    assign found_cf       = (found_src == SRC_CF);
    assign push0          = found_push & ((found_src == SRC_PORT0) | (found_cf & ~swap));
    assign push1          = found_push & (found_src == SRC_PORT1);
    assign push_write     = found_write;
    assign push_good      = found_good;
    assign push_stale     = found_stale;
    assign push_station   = found_station;
    assign push_ry_used   = found_ry_used;
    assign push_ry_start  = found_ry_start;
    assign push_ry_end    = found_ry_start + {4'h0, found_ry_span};
    assign push_rww_used  = found_rww_used;
    assign push_rww_start = found_rww_start;
    assign push_rww_end   = found_rww_start + {1'b0, found_rww_span};

    // ----------------------------------------------------------------------
    // Port and walk state
    // ----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait0 <= 1'b0;
            wait1 <= 1'b0;
        end else begin
            if ((found_valid & (found_src == SRC_PORT0)) | (cancel & (tag_src[0] == SRC_PORT0))) begin
                wait0 <= 1'b0;
            end else if (issue & ~req_cf & ~pick1) begin
                wait0 <= 1'b1;
            end
            if ((found_valid & (found_src == SRC_PORT1)) | (cancel & (tag_src[0] == SRC_PORT1))) begin
                wait1 <= 1'b0;
            end else if (issue & ~req_cf & pick1) begin
                wait1 <= 1'b1;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Station interlock
    // ----------------------------------------------------------------------

    logic issue0;
    logic issue1;
    logic found0;
    logic found1;
    logic head0;
    logic head1;
    logic same_head;
    logic clash0;
    logic clash1;

    // A port's own lookup holds the station at its FIFO head until the entry
    // returns, then in the found stage, then in its context's queue. A read
    // in its cancel cycle holds nothing, or the two ports can cancel each
    // other's reads in turn without end.
    assign issue0    = issue & ~req_cf & ~pick1;
    assign issue1    = issue & ~req_cf & pick1;
    assign found0    = found_valid & (found_src == SRC_PORT0);
    assign found1    = found_valid & (found_src == SRC_PORT1);
    assign head0     = wait0 & ~found0 & ~(cancel & (tag_src[0] == SRC_PORT0));
    assign head1     = wait1 & ~found1 & ~(cancel & (tag_src[0] == SRC_PORT1));
    assign same_head = (desc0_station == desc1_station);

    assign clash0 = queued0 | (found1 & (found_station == desc0_station)) | (head1 & same_head);
    assign clash1 = queued1 | (found0 & (found_station == desc1_station)) | (head0 & same_head);

    // The compare is registered to keep it off the table request path. The
    // hold stops a request while the clash lasts, and the cancel drops a read
    // issued in the cycle in which the clash began or the descriptor arrived.
    // A cancelled read frees its port and is issued again once the hold clears.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold0  <= 1'b0;
            hold1  <= 1'b0;
            cancel <= 1'b0;
        end else begin
            hold0  <= desc0_valid & clash0;
            hold1  <= desc1_valid & clash1;
            cancel <= (issue0 & clash0) | (issue1 & clash1);
        end
    end

    // Stations refreshed in this cycle are passed over without a table read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cf_station <= '0;
            cf_wait    <= 1'b0;
        end else if (swap) begin
            cf_station <= '0;
            cf_wait    <= 1'b0;
        end else if (cf_mode) begin
            if (found_valid & found_cf) begin
                cf_station <= cf_station + 7'd1;
                cf_wait    <= 1'b0;
            end else if (issue & req_cf) begin
                cf_wait <= 1'b1;
            end else if (~cf_wait & ~cf_end & cf_refreshed) begin
                cf_station <= cf_station + 7'd1;
            end
        end
    end

    assign busy      = wait0 | wait1;
    assign walk_done = cf_end & ~cf_wait;

endmodule
