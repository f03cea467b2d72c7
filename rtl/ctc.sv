// ==========================================================================
// ctc.sv : Pingyao-CTC top level
// ==========================================================================

module ctc #(
    parameter int REFRESH_WIDTH = 64
) (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        clk_host,
    input  logic        rst_host_n,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out,

    input  logic [31:0] rx0_tdata,
    input  logic [1:0]  rx0_tuser,
    input  logic        rx0_tlast,
    input  logic        rx0_tvalid,
    output logic        rx0_tready,

    input  logic [31:0] rx1_tdata,
    input  logic [1:0]  rx1_tuser,
    input  logic        rx1_tlast,
    input  logic        rx1_tvalid,
    output logic        rx1_tready,

    output logic [31:0] tx_tdata,
    output logic        tx_tlast,
    output logic        tx_tvalid,
    input  logic        tx_tready,

    input  logic        ptp_sync_valid,
    input  logic [47:0] ptp_offset_sec,
    input  logic [31:0] ptp_offset_ns,
    input  logic [31:0] ptp_delay_ns,
    output logic [47:0] ptp_time_sec,
    output logic [31:0] ptp_time_ns,

    output logic        cycle_start,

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
    input  logic        s_axi_rready
);

    // ----------------------------------------------------------------------
    // Resets
    // ----------------------------------------------------------------------

    logic core_rst_n;
    logic host_rst_n;

    reset_sync u_core_reset (
        .clk        (clk_core),
        .rst_n      (rst_core_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_rst_n)
    );

    reset_sync u_host_reset (
        .clk        (clk_host),
        .rst_n      (rst_host_n),
        .test_mode  (test_mode),
        .rst_sync_n (host_rst_n)
    );

    // A host reset reaches the core side only through this synchronizer
    logic host_running;
    logic host_up;

    always_ff @(posedge clk_host or negedge host_rst_n) begin
        if (!host_rst_n) begin
            host_running <= 1'b0;
        end else begin
            host_running <= 1'b1;
        end
    end

    sync_bit u_host_up_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (host_running),
        .q     (host_up)
    );

    // Scan chains are stitched by the flow
    assign scan_out = '0;

    // ----------------------------------------------------------------------
    // Core ready after the memory clear
    // ----------------------------------------------------------------------

    logic lm_init_done;
    logic tm_init_done;
    logic ot_init_done;
    logic st_init_done;
    logic core_ready;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_ready <= 1'b0;
        end else begin
            core_ready <= lm_init_done & tm_init_done & ot_init_done & st_init_done;
        end
    end

    // The core sides of the FIFOs and host_port stay clear through the
    // memory clear, so that the host side's pointers have settled.
    logic core_clear;

    assign core_clear = !host_up || !core_ready;

    // ----------------------------------------------------------------------
    // Time unit
    // ----------------------------------------------------------------------

    logic [31:0]  period_ns;
    logic [31:0]  close_ns;
    logic         timing_load;
    logic [15:0]  kp;
    logic [15:0]  ki;
    logic [31:0]  step_ns;
    logic [31:0]  incr_nominal;
    logic [31:0]  incr;
    logic         swap;
    logic         rx_close;
    logic         cycle_valid;
    logic [31:0]  cycle_time_ns;
    logic         locked;
    logic         period_set;

    time_unit u_time (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .ready         (core_ready),
        .sync_valid    (ptp_sync_valid),
        .offset_sec    (ptp_offset_sec),
        .offset_ns     (ptp_offset_ns),
        .delay_ns      (ptp_delay_ns),
        .period_ns     (period_ns),
        .close_ns      (close_ns),
        .timing_load   (timing_load),
        .kp            (kp),
        .ki            (ki),
        .step_ns       (step_ns),
        .incr_nominal  (incr_nominal),
        .time_sec      (ptp_time_sec),
        .time_ns       (ptp_time_ns),
        .incr          (incr),
        .swap          (swap),
        .cycle_start   (cycle_start),
        .rx_close      (rx_close),
        .cycle_valid   (cycle_valid),
        .cycle_time_ns (cycle_time_ns),
        .locked        (locked),
        .period_set    (period_set)
    );

    // ----------------------------------------------------------------------
    // Receive ports
    // ----------------------------------------------------------------------

    logic        desc0_valid;
    logic        desc0_ready;
    logic [5:0]  desc0_station;
    logic [11:0] desc0_ry_bits;
    logic [10:0] desc0_rww_words;
    logic        word0_valid;
    logic        word0_ready;
    logic [63:0] word0_data;
    logic        word0_last;
    logic        word0_bad;
    logic        rec0_valid;
    logic        rec0_ready;
    logic [7:0]  rec0_type;
    logic [5:0]  rec0_index;
    logic [63:0] rec0_value;
    logic        port0_idle;
    logic        bad_frame0;

    logic        desc1_valid;
    logic        desc1_ready;
    logic [5:0]  desc1_station;
    logic [11:0] desc1_ry_bits;
    logic [10:0] desc1_rww_words;
    logic        word1_valid;
    logic        word1_ready;
    logic [63:0] word1_data;
    logic        word1_last;
    logic        word1_bad;
    logic        rec1_valid;
    logic        rec1_ready;
    logic [7:0]  rec1_type;
    logic [5:0]  rec1_index;
    logic [63:0] rec1_value;
    logic        port1_idle;
    logic        bad_frame1;

    rx_port u_rx0 (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .ready          (core_ready),
        .close          (rx_close),
        .swap           (swap),
        .s_tdata        (rx0_tdata),
        .s_tuser        (rx0_tuser),
        .s_tlast        (rx0_tlast),
        .s_tvalid       (rx0_tvalid),
        .s_tready       (rx0_tready),
        .desc_valid     (desc0_valid),
        .desc_ready     (desc0_ready),
        .desc_station   (desc0_station),
        .desc_ry_bits   (desc0_ry_bits),
        .desc_rww_words (desc0_rww_words),
        .word_valid     (word0_valid),
        .word_ready     (word0_ready),
        .word_data      (word0_data),
        .word_last      (word0_last),
        .word_bad       (word0_bad),
        .rec_valid      (rec0_valid),
        .rec_ready      (rec0_ready),
        .rec_type       (rec0_type),
        .rec_index      (rec0_index),
        .rec_value      (rec0_value),
        .idle           (port0_idle),
        .bad_frame      (bad_frame0)
    );

    rx_port u_rx1 (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .ready          (core_ready),
        .close          (rx_close),
        .swap           (swap),
        .s_tdata        (rx1_tdata),
        .s_tuser        (rx1_tuser),
        .s_tlast        (rx1_tlast),
        .s_tvalid       (rx1_tvalid),
        .s_tready       (rx1_tready),
        .desc_valid     (desc1_valid),
        .desc_ready     (desc1_ready),
        .desc_station   (desc1_station),
        .desc_ry_bits   (desc1_ry_bits),
        .desc_rww_words (desc1_rww_words),
        .word_valid     (word1_valid),
        .word_ready     (word1_ready),
        .word_data      (word1_data),
        .word_last      (word1_last),
        .word_bad       (word1_bad),
        .rec_valid      (rec1_valid),
        .rec_ready      (rec1_ready),
        .rec_type       (rec1_type),
        .rec_index      (rec1_index),
        .rec_value      (rec1_value),
        .idle           (port1_idle),
        .bad_frame      (bad_frame1)
    );

    // ----------------------------------------------------------------------
    // Configuration loader
    // ----------------------------------------------------------------------

    logic         ot_cfg_valid;
    logic         ot_cfg_ready;
    logic [5:0]   ot_cfg_index;
    logic [63:0]  ot_cfg_data;
    logic         st_cfg_valid;
    logic         st_cfg_ready;
    logic [5:0]   st_cfg_index;
    logic [63:0]  st_cfg_data;
    logic [127:0] tx_header;
    logic [5:0]   tx_station;
    logic [11:0]  tx_rx_bits;
    logic [10:0]  tx_rwr_words;
    logic [13:0]  tx_rx_offset;
    logic [13:0]  tx_rwr_offset;
    logic [3:0]   timeout_limit;
    logic         reject;

    config_loader u_config (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .rec0_valid    (rec0_valid),
        .rec0_ready    (rec0_ready),
        .rec0_type     (rec0_type),
        .rec0_index    (rec0_index),
        .rec0_value    (rec0_value),
        .rec1_valid    (rec1_valid),
        .rec1_ready    (rec1_ready),
        .rec1_type     (rec1_type),
        .rec1_index    (rec1_index),
        .rec1_value    (rec1_value),
        .ot_wr_valid   (ot_cfg_valid),
        .ot_wr_ready   (ot_cfg_ready),
        .ot_wr_index   (ot_cfg_index),
        .ot_wr_data    (ot_cfg_data),
        .st_wr_valid   (st_cfg_valid),
        .st_wr_ready   (st_cfg_ready),
        .st_wr_index   (st_cfg_index),
        .st_wr_data    (st_cfg_data),
        .period_ns     (period_ns),
        .close_ns      (close_ns),
        .timing_load   (timing_load),
        .kp            (kp),
        .ki            (ki),
        .step_ns       (step_ns),
        .incr_nominal  (incr_nominal),
        .tx_header     (tx_header),
        .tx_station    (tx_station),
        .tx_rx_bits    (tx_rx_bits),
        .tx_rwr_words  (tx_rwr_words),
        .tx_rx_offset  (tx_rx_offset),
        .tx_rwr_offset (tx_rwr_offset),
        .timeout_limit (timeout_limit),
        .reject        (reject)
    );

    // ----------------------------------------------------------------------
    // Offset table and slot table
    // ----------------------------------------------------------------------

    logic        ot_eng_req;
    logic        ot_eng_gnt;
    logic        ot_eng_we;
    logic [5:0]  ot_eng_index;
    logic [63:0] ot_eng_wdata;
    logic [63:0] ot_eng_rdata;
    logic        ot_host_req;
    logic        ot_host_gnt;
    logic [5:0]  ot_host_index;
    logic [63:0] ot_host_rdata;

    offset_table u_offset_table (
        .clk        (clk_core),
        .rst_n      (core_rst_n),
        .init_done  (ot_init_done),
        .cfg_valid  (ot_cfg_valid),
        .cfg_ready  (ot_cfg_ready),
        .cfg_index  (ot_cfg_index),
        .cfg_data   (ot_cfg_data),
        .eng_req    (ot_eng_req),
        .eng_gnt    (ot_eng_gnt),
        .eng_we     (ot_eng_we),
        .eng_index  (ot_eng_index),
        .eng_wdata  (ot_eng_wdata),
        .eng_rdata  (ot_eng_rdata),
        .host_req   (ot_host_req),
        .host_gnt   (ot_host_gnt),
        .host_index (ot_host_index),
        .host_rdata (ot_host_rdata)
    );

    logic        st_sch_req;
    logic        st_sch_gnt;
    logic [5:0]  st_sch_index;
    // Bits 63:24 of a slot entry are not read by the scheduler
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] st_sch_rdata;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        st_host_req;
    logic        st_host_gnt;
    logic [5:0]  st_host_index;
    logic [63:0] st_host_rdata;

    slot_table u_slot_table (
        .clk        (clk_core),
        .rst_n      (core_rst_n),
        .init_done  (st_init_done),
        .cfg_valid  (st_cfg_valid),
        .cfg_ready  (st_cfg_ready),
        .cfg_index  (st_cfg_index),
        .cfg_data   (st_cfg_data),
        .sch_req    (st_sch_req),
        .sch_gnt    (st_sch_gnt),
        .sch_index  (st_sch_index),
        .sch_rdata  (st_sch_rdata),
        .host_req   (st_host_req),
        .host_gnt   (st_host_gnt),
        .host_index (st_host_index),
        .host_rdata (st_host_rdata)
    );

    // ----------------------------------------------------------------------
    // Refresh engine and link memory
    // ----------------------------------------------------------------------

    logic        even_req;
    logic        even_we;
    logic [8:0]  even_row;
    logic [63:0] even_wdata;
    logic [63:0] even_rdata;
    logic        odd_req;
    logic        odd_we;
    logic [8:0]  odd_row;
    logic [63:0] odd_wdata;
    logic [63:0] odd_rdata;
    logic        cf_req;
    logic [9:0]  cf_word;
    logic [63:0] cf_rdata;
    logic [63:0] refreshed;
    logic [31:0] refresh_cycles;
    logic        overrun;
    logic        segment_error;

    refresh_engine #(
        .REFRESH_WIDTH (REFRESH_WIDTH)
    ) u_engine (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .swap            (swap),
        .close           (rx_close),
        .desc0_valid     (desc0_valid),
        .desc0_ready     (desc0_ready),
        .desc0_station   (desc0_station),
        .desc0_ry_bits   (desc0_ry_bits),
        .desc0_rww_words (desc0_rww_words),
        .word0_valid     (word0_valid),
        .word0_ready     (word0_ready),
        .word0_data      (word0_data),
        .word0_last      (word0_last),
        .word0_bad       (word0_bad),
        .port0_idle      (port0_idle),
        .desc1_valid     (desc1_valid),
        .desc1_ready     (desc1_ready),
        .desc1_station   (desc1_station),
        .desc1_ry_bits   (desc1_ry_bits),
        .desc1_rww_words (desc1_rww_words),
        .word1_valid     (word1_valid),
        .word1_ready     (word1_ready),
        .word1_data      (word1_data),
        .word1_last      (word1_last),
        .word1_bad       (word1_bad),
        .port1_idle      (port1_idle),
        .ot_req          (ot_eng_req),
        .ot_gnt          (ot_eng_gnt),
        .ot_we           (ot_eng_we),
        .ot_index        (ot_eng_index),
        .ot_wdata        (ot_eng_wdata),
        .ot_rdata        (ot_eng_rdata),
        .even_req        (even_req),
        .even_we         (even_we),
        .even_row        (even_row),
        .even_wdata      (even_wdata),
        .even_rdata      (even_rdata),
        .odd_req         (odd_req),
        .odd_we          (odd_we),
        .odd_row         (odd_row),
        .odd_wdata       (odd_wdata),
        .odd_rdata       (odd_rdata),
        .cf_req          (cf_req),
        .cf_word         (cf_word),
        .cf_rdata        (cf_rdata),
        .refreshed       (refreshed),
        .refresh_cycles  (refresh_cycles),
        .overrun         (overrun),
        .segment_error   (segment_error)
    );

    logic        lm_host_req;
    logic        lm_host_gnt;
    logic [9:0]  lm_host_word;
    logic [63:0] lm_host_rdata;
    logic        back_sel;

    link_memory u_link_memory (
        .clk        (clk_core),
        .rst_n      (core_rst_n),
        .init_done  (lm_init_done),
        .swap       (swap),
        .back_sel   (back_sel),
        .even_req   (even_req),
        .even_we    (even_we),
        .even_row   (even_row),
        .even_wdata (even_wdata),
        .even_rdata (even_rdata),
        .odd_req    (odd_req),
        .odd_we     (odd_we),
        .odd_row    (odd_row),
        .odd_wdata  (odd_wdata),
        .odd_rdata  (odd_rdata),
        .cf_req     (cf_req),
        .cf_word    (cf_word),
        .cf_rdata   (cf_rdata),
        .host_req   (lm_host_req),
        .host_gnt   (lm_host_gnt),
        .host_word  (lm_host_word),
        .host_rdata (lm_host_rdata)
    );

    // ----------------------------------------------------------------------
    // Transmit copies and scheduler
    // ----------------------------------------------------------------------

    logic        frame_active;
    logic        gather_req;
    logic [7:0]  gather_word;
    logic [63:0] gather_rdata;
    logic        tm_host_req;
    logic        tm_host_gnt;
    logic        tm_host_we;
    logic [7:0]  tm_host_word;
    logic [63:0] tm_host_wdata;
    logic [7:0]  tm_host_wstrb;
    logic [63:0] tm_host_rdata;
    logic        tx_copy_busy;

    tx_memory u_tx_memory (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .init_done    (tm_init_done),
        .swap         (swap),
        .frame_active (frame_active),
        .gather_req   (gather_req),
        .gather_word  (gather_word),
        .gather_rdata (gather_rdata),
        .host_req     (tm_host_req),
        .host_gnt     (tm_host_gnt),
        .host_we      (tm_host_we),
        .host_word    (tm_host_word),
        .host_wdata   (tm_host_wdata),
        .host_wstrb   (tm_host_wstrb),
        .host_rdata   (tm_host_rdata),
        .copy_busy    (tx_copy_busy)
    );

    tx_scheduler u_scheduler (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .ready         (core_ready),
        .cycle_begin   (swap),
        .cycle_valid   (cycle_valid),
        .cycle_time_ns (cycle_time_ns),
        .cfg_valid     (st_cfg_valid),
        .cfg_ready     (st_cfg_ready),
        .cfg_index     (st_cfg_index),
        .cfg_start     (st_cfg_data[23:0]),
        .cfg_window    (st_cfg_data[47:24]),
        .st_req        (st_sch_req),
        .st_gnt        (st_sch_gnt),
        .st_index      (st_sch_index),
        .st_start      (st_sch_rdata[23:0]),
        .tx_header     (tx_header),
        .tx_station    (tx_station),
        .tx_rx_bits    (tx_rx_bits),
        .tx_rwr_words  (tx_rwr_words),
        .tx_rx_offset  (tx_rx_offset),
        .tx_rwr_offset (tx_rwr_offset),
        .frame_active  (frame_active),
        .gather_req    (gather_req),
        .gather_word   (gather_word),
        .gather_rdata  (gather_rdata),
        .m_tdata       (tx_tdata),
        .m_tlast       (tx_tlast),
        .m_tvalid      (tx_tvalid),
        .m_tready      (tx_tready)
    );

    // ----------------------------------------------------------------------
    // Host access
    // ----------------------------------------------------------------------

    logic        hreq_wr_valid;
    logic        hreq_wr_ready;
    logic [85:0] hreq_wr_data;
    logic        hreq_rd_valid;
    logic        hreq_rd_ready;
    logic [85:0] hreq_rd_data;
    logic        hrsp_wr_valid;
    logic        hrsp_wr_ready;
    logic [65:0] hrsp_wr_data;
    logic        hrsp_rd_valid;
    logic        hrsp_rd_ready;
    logic [65:0] hrsp_rd_data;
    logic        host_ready_sync;

    host_bridge u_host_bridge (
        .clk           (clk_host),
        .rst_n         (host_rst_n),
        .core_ready    (core_ready),
        .ready_sync    (host_ready_sync),
        .s_axi_awid    (s_axi_awid),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awlen   (s_axi_awlen),
        .s_axi_awsize  (s_axi_awsize),
        .s_axi_awburst (s_axi_awburst),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wlast   (s_axi_wlast),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bid     (s_axi_bid),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_arid    (s_axi_arid),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arlen   (s_axi_arlen),
        .s_axi_arsize  (s_axi_arsize),
        .s_axi_arburst (s_axi_arburst),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rid     (s_axi_rid),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rlast   (s_axi_rlast),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .req_valid     (hreq_wr_valid),
        .req_ready     (hreq_wr_ready),
        .req_data      (hreq_wr_data),
        .rsp_valid     (hrsp_rd_valid),
        .rsp_ready     (hrsp_rd_ready),
        .rsp_data      (hrsp_rd_data)
    );

    async_fifo #(
        .WIDTH (86),
        .DEPTH (4)
    ) u_request_fifo (
        .wr_clk      (clk_host),
        .wr_rst_n    (host_rst_n),
        .wr_clear    (!host_ready_sync),
        .wr_valid    (hreq_wr_valid),
        .wr_ready    (hreq_wr_ready),
        .wr_data     (hreq_wr_data),
        .rd_clk      (clk_core),
        .rd_rst_n    (core_rst_n),
        .rd_clear    (core_clear),
        .rd_valid    (hreq_rd_valid),
        .rd_ready    (hreq_rd_ready),
        .rd_data     (hreq_rd_data)
    );

    async_fifo #(
        .WIDTH (66),
        .DEPTH (4)
    ) u_response_fifo (
        .wr_clk      (clk_core),
        .wr_rst_n    (core_rst_n),
        .wr_clear    (core_clear),
        .wr_valid    (hrsp_wr_valid),
        .wr_ready    (hrsp_wr_ready),
        .wr_data     (hrsp_wr_data),
        .rd_clk      (clk_host),
        .rd_rst_n    (host_rst_n),
        .rd_clear    (!host_ready_sync),
        .rd_valid    (hrsp_rd_valid),
        .rd_ready    (hrsp_rd_ready),
        .rd_data     (hrsp_rd_data)
    );

    logic        sp_req;
    logic [2:0]  sp_word;
    logic        sp_sample;
    logic [63:0] sp_rdata;

    host_port u_host_port (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .clear     (core_clear),
        .req_valid (hreq_rd_valid),
        .req_ready (hreq_rd_ready),
        .req_data  (hreq_rd_data),
        .rsp_valid (hrsp_wr_valid),
        .rsp_ready (hrsp_wr_ready),
        .rsp_data  (hrsp_wr_data),
        .lm_req    (lm_host_req),
        .lm_gnt    (lm_host_gnt),
        .lm_word   (lm_host_word),
        .lm_rdata  (lm_host_rdata),
        .tm_req    (tm_host_req),
        .tm_gnt    (tm_host_gnt),
        .tm_we     (tm_host_we),
        .tm_word   (tm_host_word),
        .tm_wdata  (tm_host_wdata),
        .tm_wstrb  (tm_host_wstrb),
        .tm_rdata  (tm_host_rdata),
        .ot_req    (ot_host_req),
        .ot_gnt    (ot_host_gnt),
        .ot_index  (ot_host_index),
        .ot_rdata  (ot_host_rdata),
        .st_req    (st_host_req),
        .st_gnt    (st_host_gnt),
        .st_index  (st_host_index),
        .st_rdata  (st_host_rdata),
        .sp_req    (sp_req),
        .sp_word   (sp_word),
        .sp_sample (sp_sample),
        .sp_rdata  (sp_rdata)
    );

    status_page u_status (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .swap           (swap),
        .overrun        (overrun),
        .refresh_cycles (refresh_cycles),
        .refreshed      (refreshed),
        .ready          (core_ready),
        .locked         (locked),
        .rx_close       (rx_close),
        .period_set     (period_set),
        .back_sel       (back_sel),
        .bad_frame0     (bad_frame0),
        .bad_frame1     (bad_frame1),
        .segment_error  (segment_error),
        .reject         (reject),
        .time_sec       (ptp_time_sec),
        .time_ns        (ptp_time_ns),
        .incr           (incr),
        .sp_req         (sp_req),
        .sp_word        (sp_word),
        .sp_sample      (sp_sample),
        .sp_rdata       (sp_rdata)
    );

endmodule
