// ==========================================================================
// tx_scheduler.sv : slot compare, header and gather of our segment
// ==========================================================================

module tx_scheduler (
    input  logic         clk,
    input  logic         rst_n,
    // Scan is stitched by the flow, so scan_en has no load in the RTL
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         scan_en,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         ready,

    input  logic         cycle_begin,
    input  logic         cycle_valid,
    input  logic [31:0]  cycle_time_ns,

    input  logic         cfg_valid,
    input  logic         cfg_ready,
    input  logic [5:0]   cfg_index,
    input  logic [23:0]  cfg_window,

    output logic         st_req,
    input  logic         st_gnt,
    output logic [5:0]   st_index,
    // Bits 63:48 of a slot entry are reserved
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]  st_rdata,
    /* verilator lint_on UNUSEDSIGNAL */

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

    localparam int QUEUE = 5;

    logic frame_busy;
    logic frame_end;
    logic start_frame;
    logic skip_slot;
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
    // Used entries
    // ----------------------------------------------------------------------

    // The map follows every granted write of the slot table, and reset
    // matches the memory clear.
    logic [63:0] used;
    logic [63:0] used_next;

    always_comb begin
        used_next = used;
        if (cfg_valid && cfg_ready) begin
            used_next[cfg_index] = cfg_window != 24'd0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            used <= '0;
        end else begin
            used <= used_next;
        end
    end

    // ----------------------------------------------------------------------
    // Slot walk
    // ----------------------------------------------------------------------

    // The entry to ask for next is found a cycle ahead and registered, so
    // that the slot table request leaves from registers. The first used
    // entry is kept ready for the swap in the same way.
    logic [5:0]  first_entry;
    logic        first_valid;
    logic [5:0]  walk_entry;
    logic        walk_valid;
    logic [5:0]  candidate;
    logic        candidate_valid;
    logic [63:0] beyond;
    logic [6:0]  used_lowest;
    logic [6:0]  beyond_lowest;
    logic [2:0]  fetch_pipe;
    logic [3:0]  occupancy;
    logic        fetch;
    logic        arrival_used;
    logic        flush;

    // Each entry is kept as its start and the end of its window
    logic [QUEUE-1:0]       slot_valid;
    logic [QUEUE-1:0][23:0] slot_start;
    logic [QUEUE-1:0][24:0] slot_end;
    logic [24:0]            fetched_end;

    assign flush = cycle_begin || !cycle_valid;

    always_comb begin
        occupancy = 4'(fetch_pipe[0]) + 4'(fetch_pipe[1]) + 4'(fetch_pipe[2]);
        for (int i = 0; i < QUEUE; i++) begin
            occupancy = occupancy + 4'(slot_valid[i]);
        end
    end

    // The first used entry is asked for in the cycle of the swap itself
    assign candidate       = cycle_begin ? first_entry : walk_entry;
    assign candidate_valid = cycle_begin ? first_valid : walk_valid;

    assign st_req   = ready && cycle_valid && candidate_valid && (cycle_begin || (occupancy < 4'(QUEUE)));
    assign st_index = candidate;
    assign fetch    = st_req && st_gnt;

    always_comb begin
        for (int i = 0; i < 64; i++) begin
            beyond[i] = used[i] && (6'(i) > candidate);
        end
    end

    assign used_lowest   = lowest(used_next);
    assign beyond_lowest = lowest(beyond);

    // An entry cleared while its read is under way still arrives, so the
    // window is tested again.
    assign arrival_used = fetch_pipe[2] && (st_rdata[47:24] != 24'd0);
    assign fetched_end  = {1'b0, st_rdata[23:0]} + {1'b0, st_rdata[47:24]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_entry <= 6'd0;
            first_valid <= 1'b0;
            walk_entry  <= 6'd0;
            walk_valid  <= 1'b0;
            fetch_pipe  <= 3'd0;
        end else begin
            {first_valid, first_entry} <= used_lowest;

            if (fetch) begin
                {walk_valid, walk_entry} <= beyond_lowest;
            end else if (cycle_begin) begin
                walk_entry <= first_entry;
                walk_valid <= first_valid;
            end

            if (cycle_begin) begin
                fetch_pipe <= {2'd0, fetch};
            end else begin
                fetch_pipe <= {fetch_pipe[1:0], fetch};
            end
        end
    end

    // Queue of used entries, the current slot first
    logic [QUEUE-1:0]       next_valid;
    logic [QUEUE-1:0][23:0] next_start;
    logic [QUEUE-1:0][24:0] next_end;
    logic                   next_due;
    logic                   due_held;
    logic                   due_shifted;
    logic                   due_fetched;
    logic                   consume;
    logic                   place;

    assign consume = start_frame || skip_slot;

    // Each entry that can be current next is tested against t beside the
    // queue muxes, so that the test is not in series with consume.
    assign due_held    = cycle_time_ns >= {8'd0, slot_start[0]};
    assign due_shifted = cycle_time_ns >= {8'd0, slot_start[1]};
    assign due_fetched = cycle_time_ns >= {8'd0, st_rdata[23:0]};

    always_comb begin
        next_valid = slot_valid;
        next_start = slot_start;
        next_end   = slot_end;
        next_due   = due_held;

        if (consume) begin
            next_valid = {1'b0, slot_valid[QUEUE-1:1]};
            next_start = {24'd0, slot_start[QUEUE-1:1]};
            next_end   = {25'd0, slot_end[QUEUE-1:1]};
            next_due   = due_shifted;
        end

        if (arrival_used && !next_valid[0]) begin
            next_due = due_fetched;
        end

        place = arrival_used;
        for (int i = 0; i < QUEUE; i++) begin
            if (place && !next_valid[i]) begin
                next_valid[i] = 1'b1;
                next_start[i] = st_rdata[23:0];
                next_end[i]   = fetched_end;
                place         = 1'b0;
            end
        end

        if (flush) begin
            next_valid = '0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid <= '0;
            slot_start <= '0;
            slot_end   <= '0;
        end else begin
            slot_valid <= next_valid;
            slot_start <= next_start;
            slot_end   <= next_end;
        end
    end

    // ----------------------------------------------------------------------
    // Slot compare
    // ----------------------------------------------------------------------

    // Registered against the entry that is current in the next cycle. The
    // remaining window is kept whole so that a guard band needs only one
    // more compare. Until the slot is due it is counted from the start, so
    // that it holds the whole window and a slot can be refused before it
    // falls due.
    logic [24:0] window_from;
    logic        due;
    logic [25:0] remaining_next;
    logic        late;
    logic [25:0] remaining;
    logic        window_open;
    logic        slot_due;

    assign window_from    = next_due ? cycle_time_ns[24:0] : {1'b0, next_start[0]};
    assign remaining_next = {1'b0, next_end[0]} - {1'b0, window_from};
    assign late           = cycle_time_ns[31:25] != 7'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            due       <= 1'b0;
            remaining <= 26'd0;
        end else begin
            due       <= next_due;
            remaining <= {remaining_next[25] || late, remaining_next[24:0]};
        end
    end

    assign window_open = !remaining[25] && (remaining[24:0] != 25'd0);
    assign slot_due    = slot_valid[0] && due && !frame_busy && !flush && ready;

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

    // A refused slot is skipped as soon as it is current, also before it is
    // due and while a frame is sent, so that skips do not hold up the walk.
    assign start_frame = slot_due && window_open && (gather_state == GATHER_READ) && primed && beat_ready;
    assign skip_slot   = slot_valid[0] && !window_open && !flush && ready;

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
