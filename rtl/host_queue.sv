// ==========================================================================
// host_queue.sv : small first-word-fall-through queue
// ==========================================================================

module host_queue #(
    parameter int WIDTH      = 8,
    parameter int DEPTH      = 4,
    parameter int PTR_BITS   = 2,
    parameter int COUNT_BITS = 3
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  clear,

    input  logic                  push,
    input  logic [WIDTH-1:0]      push_data,
    input  logic                  pop,

    output logic [WIDTH-1:0]      head,
    output logic [COUNT_BITS-1:0] count
);

    localparam logic [PTR_BITS-1:0] LAST = PTR_BITS'(DEPTH - 1);

    logic [WIDTH-1:0]    entry [DEPTH];
    logic [PTR_BITS-1:0] write_ptr;
    logic [PTR_BITS-1:0] read_ptr;

    assign head = entry[read_ptr];

    // Storage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < DEPTH; i++) begin
                entry[i] <= '0;
            end
        end else if (push) begin
            entry[write_ptr] <= push_data;
        end
    end

    // Pointers and fill level
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= '0;
            read_ptr  <= '0;
            count     <= '0;
        end else if (clear) begin
            write_ptr <= '0;
            read_ptr  <= '0;
            count     <= '0;
        end else begin
            if (push) begin
                write_ptr <= (write_ptr == LAST) ? '0 : write_ptr + 1'b1;
            end
            if (pop) begin
                read_ptr <= (read_ptr == LAST) ? '0 : read_ptr + 1'b1;
            end
            if (push && !pop) begin
                count <= count + 1'b1;
            end else if (pop && !push) begin
                count <= count - 1'b1;
            end
        end
    end

endmodule
