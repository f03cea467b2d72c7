// ==========================================================================
// host_bridge.sv : AXI4 slave on clk_host, requests to the core
// ==========================================================================

module host_bridge (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        core_ready,
    output logic        ready_sync,

    input  logic [3:0]  s_axi_awid,
    input  logic [15:0] s_axi_awaddr,
    input  logic [7:0]  s_axi_awlen,
    input  logic [2:0]  s_axi_awsize,
    input  logic [1:0]  s_axi_awburst,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wlast,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [3:0]  s_axi_bid,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [3:0]  s_axi_arid,
    input  logic [15:0] s_axi_araddr,
    input  logic [7:0]  s_axi_arlen,
    input  logic [2:0]  s_axi_arsize,
    input  logic [1:0]  s_axi_arburst,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [3:0]  s_axi_rid,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rlast,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,

    output logic        req_valid,
    input  logic        req_ready,
    output logic [85:0] req_data,

    input  logic        rsp_valid,
    output logic        rsp_ready,
    input  logic [65:0] rsp_data
);

    localparam logic [1:0] OKAY   = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;
    localparam logic [1:0] DECERR = 2'b11;

    // ----------------------------------------------------------------------
    // Core state
    // ----------------------------------------------------------------------

    logic core_up;
    logic abort;
    logic busy;
    logic enable;

    // A core reset reaches the host side only through this synchronizer, which
    // also clears the host sides of both FIFOs.
    sync_bit u_ready_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_ready),
        .q     (ready_sync)
    );

    // Abort holds until every transaction accepted before it has completed
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_up <= 1'b0;
            abort   <= 1'b1;
        end else begin
            core_up <= ready_sync;
            abort   <= !core_up || (abort && busy);
        end
    end

    assign enable = core_up && !abort;

    // Addresses are refused as soon as the synchronizer shows a core reset,
    // two cycles before the registered ready would fall.
    logic read_addr_ready;
    logic write_addr_ready;

    assign s_axi_arready = read_addr_ready && ready_sync;
    assign s_axi_awready = write_addr_ready && ready_sync;

    // ----------------------------------------------------------------------
    // Read and write bursts
    // ----------------------------------------------------------------------

    logic        read_valid;
    logic        read_take;
    logic [15:2] read_addr;
    logic [3:0]  read_id;
    logic        read_last;
    logic        read_error;
    logic        read_pair;
    logic        read_busy;

    logic        write_valid;
    logic        write_take;
    logic [15:2] write_addr;
    logic [3:0]  write_id;
    logic        write_last;
    logic        write_error;
    logic        write_pair;
    logic        write_busy;

    host_burst #(
        .PAIR (1'b1)
    ) u_read_burst (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (enable),
        .axi_id     (s_axi_arid),
        .axi_addr   (s_axi_araddr),
        .axi_len    (s_axi_arlen),
        .axi_size   (s_axi_arsize),
        .axi_burst  (s_axi_arburst),
        .axi_valid  (s_axi_arvalid && ready_sync),
        .axi_ready  (read_addr_ready),
        .beat_valid (read_valid),
        .beat_take  (read_take),
        .beat_addr  (read_addr),
        .beat_id    (read_id),
        .beat_last  (read_last),
        .beat_error (read_error),
        .beat_pair  (read_pair),
        .busy       (read_busy)
    );

    host_burst #(
        .PAIR (1'b0)
    ) u_write_burst (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (enable),
        .axi_id     (s_axi_awid),
        .axi_addr   (s_axi_awaddr),
        .axi_len    (s_axi_awlen),
        .axi_size   (s_axi_awsize),
        .axi_burst  (s_axi_awburst),
        .axi_valid  (s_axi_awvalid && ready_sync),
        .axi_ready  (write_addr_ready),
        .beat_valid (write_valid),
        .beat_take  (write_take),
        .beat_addr  (write_addr),
        .beat_id    (write_id),
        .beat_last  (write_last),
        .beat_error (write_error),
        .beat_pair  (write_pair),
        .busy       (write_busy)
    );

    // ----------------------------------------------------------------------
    // Write data
    // ----------------------------------------------------------------------

    logic        aw_accept;
    logic        w_accept;
    logic        w_end;
    logic [1:0]  w_bursts;
    logic [1:0]  w_bursts_next;
    logic [35:0] w_head;
    logic [1:0]  w_count;
    logic [1:0]  w_count_next;
    logic        w_valid;

    assign aw_accept = s_axi_awvalid && s_axi_awready;
    assign w_accept  = s_axi_wvalid && s_axi_wready;
    assign w_end     = w_accept && s_axi_wlast;
    assign w_valid   = w_count != 2'd0;

    host_queue #(
        .WIDTH      (36),
        .DEPTH      (2),
        .PTR_BITS   (1),
        .COUNT_BITS (2)
    ) u_write_data (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (1'b0),
        .push      (w_accept),
        .push_data ({s_axi_wstrb, s_axi_wdata}),
        .pop       (write_take),
        .head      (w_head),
        .count     (w_count)
    );

    // Data beats are taken only for write bursts already accepted
    assign w_bursts_next = w_bursts + {1'b0, aw_accept} - {1'b0, w_end};
    assign w_count_next  = w_count + {1'b0, w_accept} - {1'b0, write_take};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w_bursts     <= '0;
            s_axi_wready <= 1'b0;
        end else begin
            w_bursts     <= w_bursts_next;
            s_axi_wready <= (w_bursts_next != 2'd0) && (w_count_next != 2'd2);
        end
    end

    // ----------------------------------------------------------------------
    // Request issue
    // ----------------------------------------------------------------------

    logic       track_push;
    logic       track_pop;
    logic [8:0] track_entry;
    logic [8:0] track_head;
    logic [3:0] track_count;
    logic       track_space;

    logic       write_ready;
    logic       pick_write;
    logic       pick_valid;
    logic       pick_local;
    logic       issue;
    logic       prefer_write;

    // Beats of a bad burst or of an aborted transaction never reach the core
    assign write_ready = write_valid && w_valid;
    assign pick_write  = write_ready && (!read_valid || prefer_write);
    assign pick_valid  = read_valid || write_ready;
    assign pick_local  = abort || (pick_write ? write_error : read_error);
    assign track_space = track_count != 4'd8;

    assign req_valid  = pick_valid && !pick_local && track_space;
    assign issue      = pick_valid && track_space && (pick_local || req_ready);
    assign read_take  = issue && !pick_write;
    assign write_take = issue && pick_write;
    assign track_push = issue;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prefer_write <= 1'b0;
        end else if (issue) begin
            prefer_write <= !pick_write;
        end
    end

    // Request word, with the write beat copied into both halves. A read puts
    // the halves it returns in the strobe field, because host_port samples
    // the time only for a read of time_ns.
    logic [7:0] read_lanes;
    logic [7:0] write_lanes;

    always_comb begin
        if (read_pair) begin
            read_lanes = 8'hFF;
        end else if (read_addr[2]) begin
            read_lanes = 8'hF0;
        end else begin
            read_lanes = 8'h0F;
        end
    end

    assign write_lanes = write_addr[2] ? {w_head[35:32], 4'b0000} : {4'b0000, w_head[35:32]};

    assign req_data[85]    = pick_write;
    assign req_data[84:72] = pick_write ? write_addr[15:3] : read_addr[15:3];
    assign req_data[71:8]  = {w_head[31:0], w_head[31:0]};
    assign req_data[7:0]   = pick_write ? write_lanes : read_lanes;

    // ----------------------------------------------------------------------
    // Outstanding beats
    // ----------------------------------------------------------------------

    logic       head_write;
    logic       head_last;
    logic [3:0] head_id;
    logic       head_local;
    logic       head_pair;
    logic       head_upper;

    assign track_entry = {
        pick_write,
        pick_write ? write_last : read_last,
        pick_write ? write_id : read_id,
        pick_local,
        pick_write ? write_pair : read_pair,
        pick_write ? write_addr[2] : read_addr[2]
    };

    host_queue #(
        .WIDTH      (9),
        .DEPTH      (8),
        .PTR_BITS   (3),
        .COUNT_BITS (4)
    ) u_track (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (1'b0),
        .push      (track_push),
        .push_data (track_entry),
        .pop       (track_pop),
        .head      (track_head),
        .count     (track_count)
    );

    assign head_write = track_head[8];
    assign head_last  = track_head[7];
    assign head_id    = track_head[6:3];
    assign head_local = track_head[2];
    assign head_pair  = track_head[1];
    assign head_upper = track_head[0];

    // ----------------------------------------------------------------------
    // Responses
    // ----------------------------------------------------------------------

    logic        head_valid;
    logic        no_core;
    logic        out_free;
    logic        step;
    logic        final_beat;
    logic        second_half;
    logic        upper;
    logic [1:0]  beat_resp;
    logic [1:0]  write_resp;
    logic [1:0]  merged;

    assign head_valid = track_count != 4'd0;
    assign no_core    = head_local || abort;
    assign out_free   = head_write ? (!head_last || !s_axi_bvalid || s_axi_bready) : (!s_axi_rvalid || s_axi_rready);
    assign step       = head_valid && (no_core || rsp_valid) && out_free;
    assign final_beat = !head_pair || second_half;
    assign track_pop  = step && final_beat;

    assign rsp_ready = track_pop && !no_core;

    assign beat_resp = no_core ? SLVERR : rsp_data[65:64];
    assign upper     = head_pair ? second_half : head_upper;

    // Write burst response, SLVERR over DECERR over OKAY
    always_comb begin
        if ((write_resp == SLVERR) || (beat_resp == SLVERR)) begin
            merged = SLVERR;
        end else if ((write_resp == DECERR) || (beat_resp == DECERR)) begin
            merged = DECERR;
        end else begin
            merged = OKAY;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_half <= 1'b0;
            write_resp  <= OKAY;
        end else if (step) begin
            if (head_pair) begin
                second_half <= !second_half;
            end
            if (head_write) begin
                write_resp <= head_last ? OKAY : merged;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axi_rvalid <= 1'b0;
            s_axi_rid    <= '0;
            s_axi_rdata  <= '0;
            s_axi_rresp  <= OKAY;
            s_axi_rlast  <= 1'b0;
        end else if (step && !head_write) begin
            s_axi_rvalid <= 1'b1;
            s_axi_rid    <= head_id;
            s_axi_rdata  <= no_core ? 32'd0 : (upper ? rsp_data[63:32] : rsp_data[31:0]);
            s_axi_rresp  <= beat_resp;
            s_axi_rlast  <= head_last && final_beat;
        end else if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axi_bvalid <= 1'b0;
            s_axi_bid    <= '0;
            s_axi_bresp  <= OKAY;
        end else if (step && head_write && head_last) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bid    <= head_id;
            s_axi_bresp  <= merged;
        end else if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
        end
    end

    assign busy = read_busy || write_busy || head_valid || (w_bursts != 2'd0);

endmodule
