// ==========================================================================
// refresh_edge.sv : held edge word of one area
// ==========================================================================

module refresh_edge (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        load,
    input  logic [9:0]  load_word,
    input  logic        load_skip,
    input  logic        live,

    input  logic        issue,
    input  logic        ret,

    input  logic        merge_valid,
    input  logic [9:0]  merge_word,
    input  logic        update_snoop,
    input  logic [63:0] update_data,

    output logic        hit,
    output logic        pending,
    output logic        outstanding,
    output logic        ready,
    output logic [9:0]  word,
    output logic [63:0] data
);

    logic fresh;
    logic take_ret;
    logic lost;
    logic hit_next;
    logic hit_held;

    // The address compare is made on the merge input, a cycle before the
    // merged word is offered, so that only the registered hit steers the bus.
    // A word loaded in the same cycle misses that write, and its read will see it.
    // A hit on a write killed by the swap reaches only stale or flushed areas.
    assign hit_next = live & merge_valid & (merge_word == word) & ~load;
    assign hit      = hit_held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit_held <= 1'b0;
        end else begin
            hit_held <= hit_next;
        end
    end

    // The update bus carries a snooped write in preference to read data, so a
    // return that meets another entry's hit is dropped and read again
    assign take_ret = ret & ~fresh & ~update_snoop;
    assign lost     = ret & ~fresh & update_snoop & ~hit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word        <= '0;
            pending     <= 1'b0;
            outstanding <= 1'b0;
            fresh       <= 1'b0;
            ready       <= 1'b0;
        end else if (load) begin
            word    <= load_word;
            pending <= ~load_skip;
            fresh   <= 1'b0;
            ready   <= load_skip;
        end else begin
            if (issue) begin
                pending     <= 1'b0;
                outstanding <= 1'b1;
            end
            if (ret) begin
                outstanding <= 1'b0;
            end
            if (lost) begin
                pending <= 1'b1;
            end
            if (hit) begin
                pending <= 1'b0;
                fresh   <= 1'b1;
                ready   <= 1'b1;
            end
            if (take_ret) begin
                ready <= 1'b1;
            end
        end
    end

    // Edge data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data <= '0;
        end else if (hit | take_ret) begin
            data <= update_data;
        end
    end

endmodule
