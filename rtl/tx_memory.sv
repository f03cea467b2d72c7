// ==========================================================================
// tx_memory.sv : transmit copies, swap and copy to the back copy
// ==========================================================================

module tx_memory (
    input  logic        clk,
    input  logic        rst_n,
    output logic        init_done,
    input  logic        swap,

    input  logic        frame_active,
    input  logic        gather_req,
    input  logic [7:0]  gather_word,
    output logic [63:0] gather_rdata,

    input  logic        host_req,
    output logic        host_gnt,
    input  logic        host_we,
    input  logic [7:0]  host_word,
    input  logic [63:0] host_wdata,
    input  logic [7:0]  host_wstrb,
    output logic [63:0] host_rdata,

    output logic        copy_busy
);

    logic        mem_init_done [2];
    logic        mem_req       [2];
    logic        mem_we        [2];
    logic [7:0]  mem_addr      [2];
    logic [63:0] mem_wdata     [2];
    logic [63:0] mem_wmask     [2];
    logic [63:0] mem_rdata     [2];
    logic        mem_gather    [2];
    logic        mem_back      [2];

    logic        back_copy;
    logic        front_copy;
    logic        swap_copies;
    logic        frame_tracking;
    logic        frame_copy;
    logic        gather_copy;
    logic        gather_on_front;
    logic        frame_on_back;

    logic        copying;
    logic [8:0]  read_count;
    logic [7:0]  write_row;
    logic [2:0]  read_pipe;
    logic [7:0]  read_row;
    logic        read_done;
    logic        copy_read;
    logic        copy_write;

    logic [63:0] host_mask;
    logic [2:0]  gather_sel_pipe;
    logic [2:0]  host_sel_pipe;

    // ----------------------------------------------------------------------
    // Copy swap and gather copy
    // ----------------------------------------------------------------------

    // A swap that finds the copy unfinished leaves both copies in place and
    // lets the copy run on, because the half-copied back copy must not
    // become the front copy.
    assign swap_copies = swap & ~copying;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            back_copy <= 1'b0;
        end else if (swap_copies) begin
            back_copy <= ~back_copy;
        end
    end

    assign front_copy = ~back_copy;

    // A frame reads the copy that was the front copy in its first cycle
    // until frame_active falls, even when a swap comes in between.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_tracking <= 1'b0;
            frame_copy     <= 1'b0;
        end else begin
            frame_tracking <= frame_active;
            frame_copy     <= gather_copy;
        end
    end

    assign gather_copy     = (frame_active & frame_tracking) ? frame_copy : front_copy;
    assign gather_on_front = gather_req & (gather_copy == front_copy);
    assign frame_on_back   = frame_active & (gather_copy == back_copy);

    // ----------------------------------------------------------------------
    // Copy from the new front copy to the new back copy
    // ----------------------------------------------------------------------

    // Reads wait while a frame still gathers from the new back copy and
    // yield to every gather read of the front copy
    assign read_row   = read_count[7:0];
    assign read_done  = read_count[8];
    assign copy_read  = copying & ~read_done & ~gather_on_front & ~frame_on_back;
    assign copy_write = read_pipe[2];
    assign copy_busy  = swap | copying;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copying    <= 1'b0;
            read_count <= '0;
            write_row  <= '0;
            read_pipe  <= '0;
        end else if (swap_copies) begin
            copying    <= 1'b1;
            read_count <= '0;
            write_row  <= '0;
            read_pipe  <= '0;
        end else begin
            read_pipe <= {read_pipe[1:0], copy_read};
            if (copy_read) begin
                read_count <= read_count + 1'b1;
            end
            if (copy_write) begin
                write_row <= write_row + 1'b1;
            end
            if (copy_write && (&write_row)) begin
                copying <= 1'b0;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Host port
    // ----------------------------------------------------------------------

    assign host_gnt = host_req & init_done & ~copy_busy;

    for (genvar b = 0; b < 8; b++) begin : g_strobe
        assign host_mask[8*b +: 8] = {8{host_wstrb[b]}};
    end

    // ----------------------------------------------------------------------
    // Copies
    // ----------------------------------------------------------------------

    for (genvar k = 0; k < 2; k++) begin : g_port
        assign mem_gather[k] = gather_req & (gather_copy == 1'(k));
        assign mem_back[k]   = back_copy == 1'(k);

        assign mem_req[k] = mem_gather[k] | (copy_read & ~mem_back[k]) | (mem_back[k] & (copy_write | host_gnt));
        assign mem_we[k]  = mem_back[k] & (copy_write | (host_gnt & host_we));

        always_comb begin
            if (mem_gather[k]) begin
                mem_addr[k] = gather_word;
            end else if (!mem_back[k]) begin
                mem_addr[k] = read_row;
            end else if (copy_write) begin
                mem_addr[k] = write_row;
            end else begin
                mem_addr[k] = host_word;
            end
        end

        assign mem_wdata[k] = copy_write ? mem_rdata[1-k] : host_wdata;
        assign mem_wmask[k] = copy_write ? '1 : host_mask;
    end

    sram_1p #(
        .WORDS (256)
    ) u_copy0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .init_done (mem_init_done[0]),
        .req       (mem_req[0]),
        .we        (mem_we[0]),
        .addr      (mem_addr[0]),
        .wdata     (mem_wdata[0]),
        .wmask     (mem_wmask[0]),
        .rdata     (mem_rdata[0])
    );

    sram_1p #(
        .WORDS (256)
    ) u_copy1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .init_done (mem_init_done[1]),
        .req       (mem_req[1]),
        .we        (mem_we[1]),
        .addr      (mem_addr[1]),
        .wdata     (mem_wdata[1]),
        .wmask     (mem_wmask[1]),
        .rdata     (mem_rdata[1])
    );

    assign init_done = mem_init_done[0] & mem_init_done[1];

    // ----------------------------------------------------------------------
    // Read data return
    // ----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gather_sel_pipe <= '0;
            host_sel_pipe   <= '0;
        end else begin
            gather_sel_pipe <= {gather_sel_pipe[1:0], gather_copy};
            host_sel_pipe   <= {host_sel_pipe[1:0], back_copy};
        end
    end

    assign gather_rdata = mem_rdata[gather_sel_pipe[2]];
    assign host_rdata   = mem_rdata[host_sel_pipe[2]];

endmodule
