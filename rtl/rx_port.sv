// ==========================================================================
// rx_port.sv : receive port, frame parse and payload packing
// ==========================================================================

module rx_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        ready,
    input  logic        close,
    input  logic        swap,

    input  logic [31:0] s_tdata,
    input  logic [1:0]  s_tuser,
    input  logic        s_tlast,
    input  logic        s_tvalid,
    output logic        s_tready,

    output logic        desc_valid,
    input  logic        desc_ready,
    output logic [5:0]  desc_station,
    output logic [11:0] desc_ry_bits,
    output logic [10:0] desc_rww_words,

    output logic        word_valid,
    input  logic        word_ready,
    output logic [63:0] word_data,
    output logic        word_last,
    output logic        word_bad,

    output logic        rec_valid,
    input  logic        rec_ready,
    output logic [7:0]  rec_type,
    output logic [5:0]  rec_index,
    output logic [63:0] rec_value,

    output logic        idle,
    output logic        bad_frame
);

    // EtherType 0x890F as it lies in beat 3, byte 12 in bits 7:0
    localparam logic [15:0] ETHERTYPE    = 16'h0F89;
    localparam logic [7:0]  CYCLIC_FRAME = 8'h01;
    localparam logic [7:0]  CONFIG_FRAME = 8'h02;
    localparam int          WORD_DEPTH   = 8;
    localparam int          DESC_DEPTH   = 4;

    typedef enum logic [2:0] {
        DROP,
        HEADER,
        SEGMENT,
        PAYLOAD,
        RECORD,
        FLUSH
    } parse_state_t;

    parse_state_t state;

    logic        take;
    logic        word_full;
    logic        word_empty;
    logic        desc_full;
    logic        desc_empty;
    logic        desc_drained;

    // ======================================================================
    // Input register slice
    // ======================================================================

    // The main register feeds the parser. The skid register catches the beat
    // that arrives in the cycle after the parser stalls, because s_tready
    // comes from a flop.

    logic        main_valid;
    logic [31:0] main_data;
    logic        main_bad;
    logic        main_last;
    logic        skid_valid;
    logic [31:0] skid_data;
    logic        skid_bad;
    logic        skid_last;

    logic        accept;
    logic        main_free;
    logic        skid_valid_next;
    logic        in_frame;
    logic        in_frame_next;
    logic        closed;
    logic        closed_next;

    assign accept          = s_tvalid & s_tready;
    assign main_free       = !main_valid | take;
    assign skid_valid_next = !main_free & (skid_valid | accept);

    // Receive close takes effect between frames only. The port also opens
    // when close falls without a swap, as it does when a cycle timing record
    // with a period of 0 stops the cycles.
    assign in_frame_next   = accept ? !s_tlast : in_frame;
    assign closed_next     = close & !swap & (closed | !in_frame_next);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_tready   <= 1'b0;
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
            in_frame   <= 1'b0;
            closed     <= 1'b0;
        end else begin
            s_tready   <= ready & !closed_next & !skid_valid_next;
            main_valid <= !main_free | skid_valid | accept;
            skid_valid <= skid_valid_next;
            in_frame   <= in_frame_next;
            closed     <= closed_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            main_data <= '0;
            main_bad  <= 1'b0;
            main_last <= 1'b0;
        end else if (main_free) begin
            if (skid_valid) begin
                main_data <= skid_data;
                main_bad  <= skid_bad;
                main_last <= skid_last;
            end else begin
                main_data <= s_tdata;
                main_bad  <= |s_tuser;
                main_last <= s_tlast;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_data <= '0;
            skid_bad  <= 1'b0;
            skid_last <= 1'b0;
        end else if (!skid_valid) begin
            skid_data <= s_tdata;
            skid_bad  <= |s_tuser;
            skid_last <= s_tlast;
        end
    end

    // ======================================================================
    // Frame parser
    // ======================================================================

    logic [1:0]  position;
    logic [7:0]  remaining;
    logic [10:0] beats_left;
    logic [10:0] rww_beats;
    logic        in_rww;
    logic        half;

    logic        parser_ready;
    logic        flushing;
    logic        advance;
    logic        step_two;
    logic [10:0] beats_after;
    logic        area_end;
    logic        segment_end;
    logic        last_unit;

    logic [11:0] seg_ry_bits;
    logic [10:0] seg_rww_words;
    logic [10:0] seg_ry_beats;
    logic [10:0] seg_rww_beats;

    logic [7:0]  count;
    logic        header_match;
    logic        cyclic_frame;
    logic        config_frame;

    // Header fields
    assign count         = main_data[31:24];
    assign header_match  = main_data[15:0] == ETHERTYPE;
    assign cyclic_frame  = header_match & (main_data[23:16] == CYCLIC_FRAME) & (count != 8'd0);
    assign config_frame  = header_match & (main_data[23:16] == CONFIG_FRAME) & (count != 8'd0);

    // Segment header fields and payload lengths in beats
    assign seg_ry_bits   = main_data[19:8];
    assign seg_rww_words = main_data[30:20];
    assign seg_ry_beats  = {4'd0, seg_ry_bits[11:5]} + {10'd0, |seg_ry_bits[4:0]};
    assign seg_rww_beats = {1'b0, seg_rww_words[10:1]} + {10'd0, seg_rww_words[0]};

    // Stall rules
    always_comb begin
        case (state)
            SEGMENT: parser_ready = !desc_full;
            PAYLOAD: parser_ready = half | !word_full;
            RECORD:  parser_ready = (position != 2'd2) | (rec_ready & desc_drained);
            FLUSH:   parser_ready = 1'b0;
            default: parser_ready = 1'b1;
        endcase
    end

    assign take       = main_valid & parser_ready;
    assign last_unit  = remaining == 8'd1;

    // Payload step. A flush after a truncated frame fills one whole word a
    // cycle, so it steps two beats unless a word is half written or the area
    // has one beat left.
    assign flushing    = state == FLUSH;
    assign advance     = (state == PAYLOAD & take) | (flushing & (half | !word_full));
    assign step_two    = flushing & !half & (beats_left != 11'd1);
    assign beats_after = beats_left - (step_two ? 11'd2 : 11'd1);
    assign area_end    = beats_after == 11'd0;
    assign segment_end = area_end & (in_rww | (rww_beats == 11'd0));

    // The parser leaves reset in DROP, because the MAC may hold a frame in
    // its middle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= DROP;
            position   <= 2'd0;
            remaining  <= 8'd0;
            beats_left <= 11'd0;
            rww_beats  <= 11'd0;
            in_rww     <= 1'b0;
            half       <= 1'b0;
        end else begin
            case (state)

                // Frame header
                HEADER: begin
                    if (take) begin
                        position <= position + 2'd1;
                        if (main_last) begin
                            position <= 2'd0;
                        end else if ((position == 2'd0) & main_bad) begin
                            state <= DROP;
                        end else if (position == 2'd3) begin
                            remaining <= count;
                            if (cyclic_frame) begin
                                state <= SEGMENT;
                            end else if (config_frame) begin
                                state <= RECORD;
                            end else begin
                                state <= DROP;
                            end
                        end
                    end
                end

                // Segment header
                SEGMENT: begin
                    if (take) begin
                        remaining  <= remaining - 8'd1;
                        rww_beats  <= seg_rww_beats;
                        half       <= 1'b0;
                        in_rww     <= seg_ry_beats == 11'd0;
                        beats_left <= (seg_ry_beats == 11'd0) ? seg_rww_beats : seg_ry_beats;
                        if ((seg_ry_beats == 11'd0) & (seg_rww_beats == 11'd0)) begin
                            if (main_last) begin
                                state <= HEADER;
                            end else if (last_unit) begin
                                state <= DROP;
                            end
                        end else begin
                            if (main_last) begin
                                state <= FLUSH;
                            end else begin
                                state <= PAYLOAD;
                            end
                        end
                    end
                end

                // Payload beats, and the words left after a truncation
                PAYLOAD,
                FLUSH: begin
                    if (advance) begin
                        beats_left <= beats_after;
                        half       <= !half & !flushing & !area_end;
                        if (area_end & !segment_end) begin
                            in_rww     <= 1'b1;
                            beats_left <= rww_beats;
                        end
                        if (flushing) begin
                            if (segment_end) begin
                                state <= HEADER;
                            end
                        end else if (main_last) begin
                            if (segment_end) begin
                                state <= HEADER;
                            end else begin
                                state <= FLUSH;
                            end
                        end else if (segment_end) begin
                            if (remaining != 8'd0) begin
                                state <= SEGMENT;
                            end else begin
                                state <= DROP;
                            end
                        end
                    end
                end

                // Configuration record of three beats
                RECORD: begin
                    if (take) begin
                        position <= (position == 2'd2) ? 2'd0 : position + 2'd1;
                        if (position == 2'd2) begin
                            remaining <= remaining - 8'd1;
                        end
                        if (main_last) begin
                            position <= 2'd0;
                            state    <= HEADER;
                        end else if ((position == 2'd2) & last_unit) begin
                            state <= DROP;
                        end
                    end
                end

                // Beats up to the end of the frame
                default: begin
                    if (take & main_last) begin
                        position <= 2'd0;
                        state    <= HEADER;
                    end
                end

            endcase
        end
    end

    // Bad frame count
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bad_frame <= 1'b0;
        end else begin
            bad_frame <= take & (state == HEADER) & (position == 2'd0) & main_bad;
        end
    end

    // ======================================================================
    // Word FIFO
    // ======================================================================

    // Each entry is written in halves straight from the main register, so no
    // packing register is needed. The entry under the write pointer is held
    // until its word is complete. The storage is clock gated and is never
    // read before it is written, so its reset value is not relied on.

    logic [3:0]  word_write_ptr;
    logic [3:0]  word_read_ptr;
    logic        write_low;
    logic        write_high;
    logic        commit;
    logic [31:0] write_data;

    logic [WORD_DEPTH-1:0][31:0] entry_low;
    logic [WORD_DEPTH-1:0][31:0] entry_high;
    logic [WORD_DEPTH-1:0]       entry_last;
    logic [WORD_DEPTH-1:0]       entry_bad;

    assign write_low  = advance & (flushing | !half);
    assign write_high = advance & (flushing | half);
    assign commit     = advance & (flushing | half | area_end);
    assign write_data = flushing ? 32'd0 : main_data;

    assign word_empty = word_write_ptr == word_read_ptr;
    assign word_full  = word_write_ptr == (word_read_ptr ^ 4'b1000);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_write_ptr <= 4'd0;
            word_read_ptr  <= 4'd0;
        end else begin
            if (commit) begin
                word_write_ptr <= word_write_ptr + 4'd1;
            end
            if (word_valid & word_ready) begin
                word_read_ptr <= word_read_ptr + 4'd1;
            end
        end
    end

    for (genvar entry = 0; entry < WORD_DEPTH; entry++) begin : g_word
        logic selected;
        logic low_clk;
        logic high_clk;
        logic [31:0] low_bits;
        logic [31:0] high_bits;

        assign selected = word_write_ptr[2:0] == 3'(entry);

        clock_gate u_low_gate (
            .clk     (clk),
            .enable  (write_low & selected),
            .scan_en (scan_en),
            .gclk    (low_clk)
        );

        clock_gate u_high_gate (
            .clk     (clk),
            .enable  (write_high & selected),
            .scan_en (scan_en),
            .gclk    (high_clk)
        );

        always_ff @(posedge low_clk or negedge rst_n) begin
            if (!rst_n) begin
                low_bits <= '0;
            end else begin
                low_bits <= write_data;
            end
        end

        always_ff @(posedge high_clk or negedge rst_n) begin
            if (!rst_n) begin
                high_bits <= '0;
            end else begin
                high_bits <= write_data;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                entry_last[entry] <= 1'b0;
                entry_bad[entry]  <= 1'b0;
            end else if (commit & selected) begin
                entry_last[entry] <= area_end;
                entry_bad[entry]  <= flushing;
            end
        end

        assign entry_low[entry]  = low_bits;
        assign entry_high[entry] = high_bits;
    end

    assign word_valid = !word_empty;
    assign word_data  = {entry_high[word_read_ptr[2:0]], entry_low[word_read_ptr[2:0]]};
    assign word_last  = entry_last[word_read_ptr[2:0]];
    assign word_bad   = entry_bad[word_read_ptr[2:0]];

    // ======================================================================
    // Descriptor FIFO
    // ======================================================================

    logic [2:0] desc_write_ptr;
    logic [2:0] desc_read_ptr;
    logic       desc_write;

    logic [DESC_DEPTH-1:0][28:0] desc_entry;

    assign desc_write = take & (state == SEGMENT);
    assign desc_empty = desc_write_ptr == desc_read_ptr;
    assign desc_full  = desc_write_ptr == (desc_read_ptr ^ 3'b100);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_write_ptr <= 3'd0;
            desc_read_ptr  <= 3'd0;
        end else begin
            if (desc_write) begin
                desc_write_ptr <= desc_write_ptr + 3'd1;
            end
            if (desc_valid & desc_ready) begin
                desc_read_ptr <= desc_read_ptr + 3'd1;
            end
        end
    end

    for (genvar entry = 0; entry < DESC_DEPTH; entry++) begin : g_desc
        logic        desc_clk;
        logic [28:0] fields;

        clock_gate u_gate (
            .clk     (clk),
            .enable  (desc_write & (desc_write_ptr[1:0] == 2'(entry))),
            .scan_en (scan_en),
            .gclk    (desc_clk)
        );

        always_ff @(posedge desc_clk or negedge rst_n) begin
            if (!rst_n) begin
                fields <= '0;
            end else begin
                fields <= {main_data[5:0], seg_ry_bits, seg_rww_words};
            end
        end

        assign desc_entry[entry] = fields;
    end

    assign desc_valid = !desc_empty;
    assign {desc_station, desc_ry_bits, desc_rww_words} = desc_entry[desc_read_ptr[1:0]];

    // ======================================================================
    // Configuration records
    // ======================================================================

    // The third beat stays in the main register until the loader takes the
    // record, so it forms the high word of the value directly.

    logic        value_clk;
    logic [31:0] value_low;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_type  <= 8'd0;
            rec_index <= 6'd0;
        end else if (take & (state == RECORD) & (position == 2'd0)) begin
            rec_type  <= main_data[7:0];
            rec_index <= main_data[13:8];
        end
    end

    clock_gate u_value_gate (
        .clk     (clk),
        .enable  (take & (state == RECORD) & (position == 2'd1)),
        .scan_en (scan_en),
        .gclk    (value_clk)
    );

    always_ff @(posedge value_clk or negedge rst_n) begin
        if (!rst_n) begin
            value_low <= '0;
        end else begin
            value_low <= main_data;
        end
    end

    // A record waits until every descriptor ahead of it has left for its
    // lookup, so it cannot change the entry of a segment that arrived before
    // it. The empty flag is taken a cycle late to keep the pointer compare
    // off the handshake with the loader. That is safe, because no
    // descriptor is written in RECORD.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_drained <= 1'b1;
        end else begin
            desc_drained <= desc_empty;
        end
    end

    assign rec_valid = main_valid & (state == RECORD) & (position == 2'd2) & desc_drained;
    assign rec_value = {main_data, value_low};

    // ======================================================================
    // Idle for copy-forward
    // ======================================================================

    // While close is high, idle waits for the closed flag, because a frame
    // start can still be taken in the cycle in which close rises.
    assign idle = word_empty & desc_empty & !main_valid & !skid_valid & !in_frame
                & !flushing & (closed | !close);

endmodule
