// ==========================================================================
// tx_gather.sv : transmit copy reads and funnel shifter
// ==========================================================================

module tx_gather (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        enable,
    input  logic        load,
    input  logic [11:0] rx_bits,
    input  logic [10:0] rwr_words,
    input  logic [13:0] rx_offset,
    input  logic [13:0] rwr_offset,
    output logic        primed,

    output logic        gather_req,
    output logic [7:0]  gather_word,
    input  logic [63:0] gather_rdata,

    output logic        word_valid,
    output logic [63:0] word_data,
    input  logic        word_pop
);

    localparam int DEPTH = 4;

    // ----------------------------------------------------------------------
    // Read sequence
    // ----------------------------------------------------------------------

    // Each area reads one word more than its aligned words, because every
    // aligned word is cut from two neighbouring words of the copy.
    logic       has_rx;
    logic       has_rwr;
    logic [9:0] rx_reads;
    logic [9:0] rwr_reads;

    assign has_rx    = rx_bits != 12'd0;
    assign has_rwr   = rwr_words != 11'd0;
    assign rx_reads  = {4'd0, rx_bits[11:6]} + {9'd0, rx_bits[5:0] != 6'd0} + 10'd1;
    assign rwr_reads = {1'b0, rwr_words[10:2]} + {9'd0, rwr_words[1:0] != 2'd0} + 10'd1;

    logic       reading;
    logic       reading_rwr;
    logic       first;
    logic [7:0] address;
    logic [9:0] reads_left;
    logic [2:0] reserved;
    logic       issue;

    assign issue       = enable && reading && (first || (reserved < 3'(DEPTH)));
    assign gather_req  = issue;
    assign gather_word = address;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading     <= 1'b0;
            reading_rwr <= 1'b0;
            first       <= 1'b0;
            address     <= 8'd0;
            reads_left  <= 10'd0;
            primed      <= 1'b0;
        end else if (!enable) begin
            reading <= 1'b0;
            first   <= 1'b0;
            primed  <= 1'b0;
        end else if (load) begin
            reading     <= has_rx || has_rwr;
            reading_rwr <= !has_rx;
            first       <= 1'b1;
            primed      <= !has_rx && !has_rwr;
            if (has_rx) begin
                address    <= rx_offset[13:6];
                reads_left <= rx_reads;
            end else begin
                address    <= rwr_offset[13:6];
                reads_left <= rwr_reads;
            end
        end else if (issue) begin
            primed     <= 1'b1;
            first      <= 1'b0;
            address    <= address + 8'd1;
            reads_left <= reads_left - 10'd1;
            if (reads_left == 10'd1) begin
                if (!reading_rwr && has_rwr) begin
                    reading_rwr <= 1'b1;
                    first       <= 1'b1;
                    address     <= rwr_offset[13:6];
                    reads_left  <= rwr_reads;
                end else begin
                    reading <= 1'b0;
                end
            end
        end
    end

    // ----------------------------------------------------------------------
    // Read data tags, matching the three-cycle read
    // ----------------------------------------------------------------------

    logic [2:0] tag_valid;
    logic [2:0] tag_rwr;
    logic [2:0] tag_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= 3'd0;
            tag_rwr   <= 3'd0;
            tag_first <= 3'd0;
        end else begin
            tag_valid <= {tag_valid[1:0], issue} & {3{enable}};
            tag_rwr   <= {tag_rwr[1:0], reading_rwr};
            tag_first <= {tag_first[1:0], first};
        end
    end

    // ----------------------------------------------------------------------
    // Funnel shifter, bytes then bits
    // ----------------------------------------------------------------------

    logic [63:0]  carry;
    logic [2:0]   arrive_byte;
    logic [127:0] window;
    logic [70:0]  coarse_next;
    logic [70:0]  coarse;
    logic         coarse_valid;
    logic         coarse_rwr;
    logic [2:0]   fine_shift;
    logic [63:0]  aligned;

    assign arrive_byte  = tag_rwr[2] ? rwr_offset[5:3] : rx_offset[5:3];
    assign window       = {gather_rdata, carry};
    assign coarse_next  = 71'(window >> {arrive_byte, 3'b000});
    assign fine_shift   = coarse_rwr ? rwr_offset[2:0] : rx_offset[2:0];
    assign aligned      = 64'(coarse >> fine_shift);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carry        <= 64'd0;
            coarse       <= 71'd0;
            coarse_valid <= 1'b0;
            coarse_rwr   <= 1'b0;
        end else begin
            coarse_valid <= enable && tag_valid[2] && !tag_first[2];
            if (tag_valid[2]) begin
                carry      <= gather_rdata;
                coarse     <= coarse_next;
                coarse_rwr <= tag_rwr[2];
            end
        end
    end

    // ----------------------------------------------------------------------
    // Aligned words
    // ----------------------------------------------------------------------

    logic [DEPTH-1:0][63:0] fifo;
    logic [1:0]             write_ptr;
    logic [1:0]             read_ptr;
    logic [2:0]             count;
    logic                   push;

    assign push       = coarse_valid && enable;
    assign word_valid = count != 3'd0;
    assign word_data  = fifo[read_ptr];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo <= '0;
        end else if (push) begin
            fifo[write_ptr] <= aligned;
        end
    end

    // reserved counts aligned words in flight and held, against DEPTH
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= 2'd0;
            read_ptr  <= 2'd0;
            count     <= 3'd0;
            reserved  <= 3'd0;
        end else if (!enable) begin
            write_ptr <= 2'd0;
            read_ptr  <= 2'd0;
            count     <= 3'd0;
            reserved  <= 3'd0;
        end else begin
            if (push) begin
                write_ptr <= write_ptr + 2'd1;
            end
            if (word_pop) begin
                read_ptr <= read_ptr + 2'd1;
            end
            count    <= count + {2'd0, push} - {2'd0, word_pop};
            reserved <= reserved + {2'd0, issue && !first} - {2'd0, word_pop};
        end
    end

endmodule
