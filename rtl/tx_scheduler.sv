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

    // ----------------------------------------------------------------------
    // Slot entries
    // ----------------------------------------------------------------------

    // Every granted write of the slot table is kept here as the entry's
    // start and window end, so that all entries are judged against t in
    // each cycle. Reset matches the memory clear.
    logic [63:0] used;
    logic [24:0] write_end;
    logic [23:0] entry_start [64];
    logic [24:0] entry_end   [64];

    assign write_end = {1'b0, cfg_start} + {1'b0, cfg_window};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            used <= '0;
        end else if (cfg_valid && cfg_ready) begin
            used[cfg_index] <= cfg_window != 24'd0;
        end
    end

    for (genvar index = 0; index < 64; index++) begin : g_entry
        logic entry_clk;

        clock_gate u_gate (
            .clk     (clk),
            .enable  (cfg_valid && cfg_ready && (cfg_index == 6'(index))),
            .scan_en (scan_en),
            .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                entry_start[index] <= 24'd0;
                entry_end[index]   <= 25'd0;
            end else begin
                entry_start[index] <= cfg_start;
                entry_end[index]   <= write_end;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Slot walk
    // ----------------------------------------------------------------------

    // An entry whose window has closed stays closed until the cycle start,
    // because t only grows within a cycle, so the walk passes every closed
    // entry at once. The map is judged on the t of the clock before, which
    // is registered to keep the fanout off the time unit, and which is the
    // t that the slot compare below was formed on. In the cycle of the swap
    // that t is the old cycle's, so the map is not used there.
    logic [25:0] judge;
    logic [63:0] open_map;
    logic [63:0] ahead;
    logic [63:0] above_stage;
    logic [63:0] candidates;
    logic [6:0]  candidate_lowest;
    logic [5:0]  current;
    logic        current_valid;
    logic        late;
    logic        flush;
    logic [5:0]  stage_index;

    assign flush = cycle_begin || !cycle_valid;
    assign late  = cycle_time_ns[31:25] != 7'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            judge <= 26'd0;
        end else begin
            judge <= {late, cycle_time_ns[24:0]};
        end
    end

    always_comb begin
        for (int i = 0; i < 64; i++) begin
            open_map[i]    = used[i] && ({1'b0, entry_end[i]} > judge);
            above_stage[i] = 6'(i) > stage_index;
        end
    end

    assign candidates       = cycle_begin ? used : (open_map & ahead);
    assign candidate_lowest = lowest(candidates);

    // The walk moves past a slot that starts its frame one clock late, which
    // the frame covers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ahead         <= '1;
            current       <= 6'd0;
            current_valid <= 1'b0;
        end else begin
            if (flush) begin
                ahead <= '1;
            end else if (start_frame) begin
                ahead <= above_stage;
            end
            current       <= candidate_lowest[5:0];
            current_valid <= candidate_lowest[6] && ready && cycle_valid;
        end
    end

    // ----------------------------------------------------------------------
    // Slot compare
    // ----------------------------------------------------------------------

    // Every entry is tested for due beside its start, so that only one bit
    // of each leaves it. Due is registered for the current entry and
    // decided on in the next cycle, against the map on the same t.
    logic [63:0] due_map;
    logic        time_high;
    logic        stage_valid;
    logic        due;
    logic        window_open;
    logic        slot_due;

    assign time_high = cycle_time_ns[31:24] != 8'd0;

    always_comb begin
        for (int i = 0; i < 64; i++) begin
            due_map[i] = time_high || (cycle_time_ns[23:0] >= entry_start[i]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            stage_index <= 6'd0;
            due         <= 1'b0;
        end else begin
            stage_valid <= current_valid && !flush && !start_frame;
            stage_index <= current;
            due         <= due_map[current];
        end
    end

    assign window_open = open_map[stage_index];
    assign slot_due    = stage_valid && due && !frame_busy && !flush && ready;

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

    assign start_frame = slot_due && window_open && (gather_state == GATHER_READ) && primed && beat_ready;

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
