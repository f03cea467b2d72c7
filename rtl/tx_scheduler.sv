// ==========================================================================
// tx_scheduler.sv : slot compare, header and gather of our segment
// ==========================================================================

module tx_scheduler (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         ready,

    input  logic         cycle_begin,
    input  logic         cycle_valid,
    input  logic [31:0]  cycle_time_ns,

    input  logic         cfg_valid,
    input  logic         cfg_ready,
    input  logic [5:0]   cfg_index,
    input  logic [23:0]  cfg_start,
    input  logic [23:0]  cfg_window,

    output logic         st_req,
    input  logic         st_gnt,
    output logic [5:0]   st_index,
    input  logic [23:0]  st_start,

    input  logic [127:0] tx_header,
    input  logic [5:0]   tx_station,
    input  logic [11:0]  tx_rx_bits,
    input  logic [10:0]  tx_rwr_words,
    input  logic [13:0]  tx_rx_offset,
    input  logic [13:0]  tx_rwr_offset,

    output logic         frame_active,
    output logic         gather_req,
    output logic [7:0]   gather_word,
    input  logic [63:0]  gather_rdata,

    output logic [31:0]  m_tdata,
    output logic         m_tlast,
    output logic         m_tvalid,
    input  logic         m_tready
);

    // Starts closer than this to t are judged by their low 11 bits
    localparam logic [23:0] NEAR_NS = 24'd1024;

    logic frame_busy;
    logic frame_end;
    logic start_frame;
    logic beat_ready;

    // Lowest set bit of a 64-bit map and whether there is one, as a tree of
    // pairs
    function automatic logic [6:0] lowest(input logic [63:0] bits);
        logic [63:0]      found;
        logic [63:0][5:0] position;
        found    = bits;
        position = '0;
        for (int level = 0; level < 6; level++) begin
            for (int i = 0; i < (32 >> level); i++) begin
                position[i] = found[2 * i] ? position[2 * i] : (position[2 * i + 1] | 6'(1 << level));
                found[i]    = found[2 * i] || found[2 * i + 1];
            end
        end
        return {found[0], position[0]};
    endfunction

    // Bits above the lowest set bit, as a prefix tree
    function automatic logic [63:0] above_lowest(input logic [63:0] bits);
        logic [63:0] below;
        below = bits << 1;
        for (int span = 1; span < 64; span = span * 2) begin
            below = below | (below << span);
        end
        return below;
    endfunction

    // ----------------------------------------------------------------------
    // Slot entries
    // ----------------------------------------------------------------------

    // Each granted write of the slot table is kept here as the entry's
    // window end and the low bits of its start. Reset matches the memory
    // clear.
    logic        cfg_write;
    logic [63:0] used;
    logic [63:0] early;
    logic [24:0] write_end;
    logic [24:0] entry_end [64];
    logic [10:0] entry_low [64];

    assign cfg_write = cfg_valid && cfg_ready;
    assign write_end = {1'b0, cfg_start} + {1'b0, cfg_window};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            used  <= '0;
            early <= '0;
        end else if (cfg_write) begin
            used[cfg_index]  <= cfg_window != 24'd0;
            early[cfg_index] <= cfg_start < NEAR_NS;
        end
    end

    for (genvar index = 0; index < 64; index++) begin : g_entry
        logic entry_clk;

        clock_gate u_gate (
            .clk     (clk),
            .enable  (cfg_write && (cfg_index == 6'(index))),
            .scan_en (scan_en),
            .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                entry_end[index] <= 25'd0;
                entry_low[index] <= 11'd0;
            end else begin
                entry_end[index] <= write_end;
                entry_low[index] <= cfg_start[10:0];
            end
        end
    end

    // ----------------------------------------------------------------------
    // Due entries
    // ----------------------------------------------------------------------

    // An entry is armed once its start lies less than NEAR_NS ahead of t.
    // From then until t reaches it, t - start lies within 1,024 ns either
    // way, so the sign of the 11-bit difference tells when it falls due.
    // Due is then held to the cycle start, because t only grows within a
    // cycle. The register holds due on the t of the clock before, which
    // is the t of the slot compare.
    logic        flush;
    logic        time_high;
    logic [23:0] time_low;
    logic [63:0] armed;
    logic [63:0] due;
    logic [63:0] reaching;
    logic [63:0] arm_set;
    logic [63:0] arm_due;
    logic        write_due;
    logic        write_near;

    assign flush     = cycle_begin || !cycle_valid;
    assign time_high = cycle_time_ns[31:24] != 8'd0;
    assign time_low  = cycle_time_ns[23:0];

    always_comb begin
        for (int i = 0; i < 64; i++) begin
            reaching[i] = 11'(cycle_time_ns[10:0] - entry_low[i]) < 11'd1024;
        end
    end

    // A written entry is judged on its new start at once
    logic [63:0] due_next;

    assign write_due  = time_high || (cfg_start <= time_low);
    assign write_near = write_due || ((cfg_start - time_low) < NEAR_NS);

    always_comb begin
        if (flush) begin
            due_next = (early & reaching) | {64{time_high}};
        end else begin
            due_next = due | (armed & reaching) | arm_due | {64{time_high}};
        end
        if (cfg_write) begin
            due_next[cfg_index] = write_due;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= '0;
            due   <= '0;
        end else begin
            due <= due_next;
            if (flush) begin
                armed <= early;
            end else begin
                armed <= armed | arm_set;
            end
            if (cfg_write) begin
                armed[cfg_index] <= write_near;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Start reader
    // ----------------------------------------------------------------------

    // The starts of unarmed entries are read in index order, up to four
    // ahead, and held until they come near. Entries are in order of start,
    // so the reader keeps ahead of t by far more than the 64 reads it can
    // need. A write drops what is read or held of its entry, and a cycle
    // start drops everything.
    logic [63:0] waiting;
    logic [6:0]  waiting_lowest;
    logic [6:0]  read_next;
    logic [2:0]  read_valid;
    logic [5:0]  read_index [3];
    logic [3:0]  held_valid;
    logic [5:0]  held_index [4];
    logic [23:0] held_start [4];
    logic [3:0]  held_near;
    logic [3:0]  held_free;
    logic [2:0]  outstanding;
    logic        arrival;
    logic        arrival_near;

    always_comb begin
        for (int i = 0; i < 64; i++) begin
            waiting[i] = used[i] && !armed[i] && !due[i] && (7'(i) >= read_next);
        end
        outstanding = 3'(read_valid[0]) + 3'(read_valid[1]) + 3'(read_valid[2]);
        for (int slot = 0; slot < 4; slot++) begin
            outstanding     = outstanding + 3'(held_valid[slot]);
            held_near[slot] = time_high || (held_start[slot] <= time_low) || ((held_start[slot] - time_low) < NEAR_NS);
        end
    end

    assign waiting_lowest = lowest(waiting);
    assign st_req         = ready && !flush && (outstanding < 3'd4) && waiting_lowest[6];
    assign st_index       = waiting_lowest[5:0];
    assign arrival        = read_valid[2] && !(cfg_write && (cfg_index == read_index[2]));
    assign arrival_near   = time_high || (st_start <= time_low) || ((st_start - time_low) < NEAR_NS);

    // A start that t has passed by the time it is read is due at once, as
    // its low bits may no longer tell
    always_comb begin
        arm_set   = '0;
        arm_due   = '0;
        held_free = ~held_valid;
        for (int slot = 0; slot < 4; slot++) begin
            if (held_valid[slot] && held_near[slot]) begin
                arm_set[held_index[slot]] = 1'b1;
            end
        end
        if (arrival && arrival_near) begin
            arm_set[read_index[2]] = 1'b1;
            arm_due[read_index[2]] = time_high || (st_start <= time_low);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_next  <= 7'd0;
            read_valid <= 3'd0;
            held_valid <= 4'd0;
            for (int slot = 0; slot < 4; slot++) begin
                held_index[slot] <= 6'd0;
                held_start[slot] <= 24'd0;
            end
            for (int stage = 0; stage < 3; stage++) begin
                read_index[stage] <= 6'd0;
            end
        end else if (flush) begin
            read_next  <= 7'd0;
            read_valid <= 3'd0;
            held_valid <= 4'd0;
        end else begin
            read_valid    <= {read_valid[1:0], st_req && st_gnt};
            read_index[0] <= waiting_lowest[5:0];
            read_index[1] <= read_index[0];
            read_index[2] <= read_index[1];
            if (cfg_write && (7'(cfg_index) < read_next)) begin
                read_next <= 7'(cfg_index);
            end else if (st_req && st_gnt) begin
                read_next <= 7'(waiting_lowest[5:0]) + 7'd1;
            end

            // Starts still far are held in the first free place
            for (int slot = 0; slot < 4; slot++) begin
                if (held_valid[slot] && held_near[slot]) begin
                    held_valid[slot] <= 1'b0;
                end
            end
            if (arrival && !arrival_near) begin
                for (int slot = 0; slot < 4; slot++) begin
                    if (held_free[slot] && (held_free & ((4'd1 << slot) - 4'd1)) == 4'd0) begin
                        held_valid[slot] <= 1'b1;
                        held_index[slot] <= read_index[2];
                        held_start[slot] <= st_start;
                    end
                end
            end

            // Reads and starts of a written entry are stale
            if (cfg_write) begin
                for (int stage = 0; stage < 2; stage++) begin
                    if (read_index[stage] == cfg_index) begin
                        read_valid[stage + 1] <= 1'b0;
                    end
                end
                for (int slot = 0; slot < 4; slot++) begin
                    if (held_valid[slot] && (held_index[slot] == cfg_index)) begin
                        held_valid[slot] <= 1'b0;
                    end
                end
            end
        end
    end

    // ----------------------------------------------------------------------
    // Slot compare
    // ----------------------------------------------------------------------

    // Every entry is judged against its window end on the t of the clock
    // before, which is registered to keep the fanout off the time unit. The
    // first open entry ahead is the current slot, and it starts a frame when
    // it is due on that same t, so the walk passes every closed entry at
    // once and never decides on an older map. In the cycle of the swap that
    // t is the old cycle's, so nothing starts there.
    logic [25:0] judge;
    logic [63:0] open_map;
    logic [63:0] ahead;
    logic [63:0] candidates;
    logic [63:0] blocked;
    logic        late;
    logic        slot_live;

    assign late = cycle_time_ns[31:25] != 7'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            judge <= 26'd0;
        end else begin
            judge <= {late, cycle_time_ns[24:0]};
        end
    end

    always_comb begin
        for (int i = 0; i < 64; i++) begin
            open_map[i] = used[i] && ({1'b0, entry_end[i]} > judge);
        end
    end

    // Entries above an open entry that is not due wait for it. That mask
    // is formed a clock ahead from the map before, whose open entries are a
    // superset of the current ones, and from due on the current t. With
    // entries in order of start no due entry lies above one that is not,
    // so the mask is exact there. It takes the prefix off the start path.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            blocked <= '1;
        end else if (flush) begin
            blocked <= '1;
        end else begin
            blocked <= above_lowest(open_map & ahead & ~due_next);
        end
    end

    assign candidates = open_map & ahead;
    assign slot_live  = |(candidates & due & ~blocked) && !frame_busy && !flush && ready;

    // The walk moves past the entry that starts a frame
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ahead <= '1;
        end else if (flush) begin
            ahead <= '1;
        end else if (start_frame) begin
            ahead <= above_lowest(candidates);
        end
    end

    // ----------------------------------------------------------------------
    // Frame start and the transmit copy
    // ----------------------------------------------------------------------

    typedef enum logic [1:0] {
        GATHER_IDLE,
        GATHER_OPEN,
        GATHER_READ
    } gather_t;

    gather_t     gather_state;
    logic        primed;
    logic [5:0]  frame_station;
    logic [11:0] frame_rx_bits;
    logic [10:0] frame_rwr_words;
    logic [13:0] frame_rx_offset;
    logic [13:0] frame_rwr_offset;

    assign start_frame = slot_live && (gather_state == GATHER_READ) && primed && beat_ready;

    // The gather reads the first words while it waits for the slot, so that
    // the five header beats cover the read latency and frame_active is high
    // for most of the cycle. It drops for one cycle after every frame and at
    // a swap with no frame in progress, so that tx_memory latches the new
    // front copy at the next rise.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gather_state     <= GATHER_IDLE;
            frame_station    <= 6'd0;
            frame_rx_bits    <= 12'd0;
            frame_rwr_words  <= 11'd0;
            frame_rx_offset  <= 14'd0;
            frame_rwr_offset <= 14'd0;
        end else begin
            case (gather_state)
                GATHER_IDLE: begin
                    if (ready && cycle_valid && !cycle_begin && !frame_busy) begin
                        frame_station    <= tx_station;
                        frame_rx_bits    <= tx_rx_bits;
                        frame_rwr_words  <= tx_rwr_words;
                        frame_rx_offset  <= tx_rx_offset;
                        frame_rwr_offset <= tx_rwr_offset;
                        gather_state     <= GATHER_OPEN;
                    end
                end
                GATHER_OPEN: begin
                    if (flush && !frame_busy) begin
                        gather_state <= GATHER_IDLE;
                    end else begin
                        gather_state <= GATHER_READ;
                    end
                end
                default: begin
                    if (frame_end || (flush && !frame_busy)) begin
                        gather_state <= GATHER_IDLE;
                    end
                end
            endcase
        end
    end

    assign frame_active = gather_state != GATHER_IDLE;

    logic        word_valid;
    logic [63:0] word_data;
    logic        word_pop;

    tx_gather u_gather (
        .clk          (clk),
        .rst_n        (rst_n),
        .enable       (frame_active),
        .load         (gather_state == GATHER_OPEN),
        .rx_bits      (frame_rx_bits),
        .rwr_words    (frame_rwr_words),
        .rx_offset    (frame_rx_offset),
        .rwr_offset   (frame_rwr_offset),
        .primed       (primed),
        .gather_req   (gather_req),
        .gather_word  (gather_word),
        .gather_rdata (gather_rdata),
        .word_valid   (word_valid),
        .word_data    (word_data),
        .word_pop     (word_pop)
    );

    // ----------------------------------------------------------------------
    // Beats
    // ----------------------------------------------------------------------

    typedef enum logic [1:0] {
        BEAT_IDLE,
        BEAT_HEADER,
        BEAT_RX,
        BEAT_RWR
    } beat_t;

    beat_t       beat_state;
    logic [2:0]  header_index;
    logic [10:0] beats_left;
    logic        upper;

    logic        has_rx;
    logic        has_rwr;
    logic [10:0] rx_beats;
    logic [10:0] rwr_beats;
    logic [31:0] segment_header;
    logic [31:0] rx_mask;
    logic [31:0] rwr_mask;

    assign has_rx         = frame_rx_bits != 12'd0;
    assign has_rwr        = frame_rwr_words != 11'd0;
    assign rx_beats       = {4'd0, frame_rx_bits[11:5]} + {10'd0, frame_rx_bits[4:0] != 5'd0};
    assign rwr_beats      = {1'b0, frame_rwr_words[10:1]} + {10'd0, frame_rwr_words[0]};
    assign segment_header = {1'b0, frame_rwr_words, frame_rx_bits, 2'b00, frame_station};
    assign rx_mask        = (frame_rx_bits[4:0] == 5'd0) ? 32'hFFFF_FFFF : ~(32'hFFFF_FFFF << frame_rx_bits[4:0]);
    assign rwr_mask       = frame_rwr_words[0] ? 32'h0000_FFFF : 32'hFFFF_FFFF;

    logic        beat_valid;
    logic [31:0] beat_data;
    logic        beat_last;
    logic        area_last;
    logic [31:0] area_half;
    logic        beat_take;

    assign area_last = beats_left == 11'd1;
    assign area_half = upper ? word_data[63:32] : word_data[31:0];

    always_comb begin
        beat_valid = 1'b0;
        beat_data  = tx_header[31:0];
        beat_last  = 1'b0;
        case (beat_state)
            BEAT_IDLE: begin
                beat_valid = start_frame;
            end
            BEAT_HEADER: begin
                beat_valid = 1'b1;
                case (header_index)
                    3'd1:    beat_data = tx_header[63:32];
                    3'd2:    beat_data = tx_header[95:64];
                    3'd3:    beat_data = tx_header[127:96];
                    default: beat_data = segment_header;
                endcase
                beat_last = (header_index == 3'd4) && !has_rx && !has_rwr;
            end
            BEAT_RX: begin
                beat_valid = word_valid;
                beat_data  = area_last ? (area_half & rx_mask) : area_half;
                beat_last  = area_last && !has_rwr;
            end
            default: begin
                beat_valid = word_valid;
                beat_data  = area_last ? (area_half & rwr_mask) : area_half;
                beat_last  = area_last;
            end
        endcase
    end

    assign beat_take = beat_valid && beat_ready;
    assign word_pop  = beat_take && ((beat_state == BEAT_RX) || (beat_state == BEAT_RWR)) && (upper || area_last);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_state   <= BEAT_IDLE;
            header_index <= 3'd0;
            beats_left   <= 11'd0;
            upper        <= 1'b0;
        end else if (beat_take) begin
            case (beat_state)
                BEAT_IDLE: begin
                    beat_state   <= BEAT_HEADER;
                    header_index <= 3'd1;
                end
                BEAT_HEADER: begin
                    header_index <= header_index + 3'd1;
                    upper        <= 1'b0;
                    if (header_index == 3'd4) begin
                        if (has_rx) begin
                            beat_state <= BEAT_RX;
                            beats_left <= rx_beats;
                        end else if (has_rwr) begin
                            beat_state <= BEAT_RWR;
                            beats_left <= rwr_beats;
                        end else begin
                            beat_state <= BEAT_IDLE;
                        end
                    end
                end
                BEAT_RX: begin
                    upper      <= !upper;
                    beats_left <= beats_left - 11'd1;
                    if (area_last) begin
                        upper <= 1'b0;
                        if (has_rwr) begin
                            beat_state <= BEAT_RWR;
                            beats_left <= rwr_beats;
                        end else begin
                            beat_state <= BEAT_IDLE;
                        end
                    end
                end
                default: begin
                    upper      <= !upper;
                    beats_left <= beats_left - 11'd1;
                    if (area_last) begin
                        beat_state <= BEAT_IDLE;
                    end
                end
            endcase
        end
    end

    // ----------------------------------------------------------------------
    // Frame in progress
    // ----------------------------------------------------------------------

    assign frame_end = m_tvalid && m_tready && m_tlast;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_busy <= 1'b0;
        end else if (start_frame) begin
            frame_busy <= 1'b1;
        end else if (frame_end) begin
            frame_busy <= 1'b0;
        end
    end

    // ----------------------------------------------------------------------
    // Output register and skid buffer
    // ----------------------------------------------------------------------

    // m_tready arrives late, so it only enables the output and skid
    // registers. The beats upstream see the registered skid state.
    logic        skid_valid;
    logic [31:0] skid_data;
    logic        skid_last;

    assign beat_ready = !skid_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_tvalid   <= 1'b0;
            m_tdata    <= 32'd0;
            m_tlast    <= 1'b0;
            skid_valid <= 1'b0;
            skid_data  <= 32'd0;
            skid_last  <= 1'b0;
        end else if (!m_tvalid || m_tready) begin
            if (skid_valid) begin
                m_tvalid   <= 1'b1;
                m_tdata    <= skid_data;
                m_tlast    <= skid_last;
                skid_valid <= 1'b0;
            end else begin
                m_tvalid <= beat_valid;
                m_tdata  <= beat_data;
                m_tlast  <= beat_last;
            end
        end else if (beat_valid && !skid_valid) begin
            skid_valid <= 1'b1;
            skid_data  <= beat_data;
            skid_last  <= beat_last;
        end
    end

endmodule
