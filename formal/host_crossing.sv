// ==========================================================================
// host_crossing.sv : host path of ctc between the AXI4 and memory ports
// ==========================================================================

// The instances and their nets are those of ctc. A changed copy of
// reset_sync can be placed on either FIFO reset synchronizer.
module host_crossing #(
    parameter bit CORE_CHANGED = 1'b0,
    parameter bit HOST_CHANGED = 1'b0
) (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        clk_host,
    input  logic        rst_host_n,
    input  logic        test_mode,
    input  logic        core_ready,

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

    output logic        lm_req,
    input  logic        lm_gnt,
    output logic [9:0]  lm_word,
    input  logic [63:0] lm_rdata,
    output logic        tm_req,
    input  logic        tm_gnt,
    output logic        tm_we,
    output logic [7:0]  tm_word,
    output logic [63:0] tm_wdata,
    output logic [7:0]  tm_wstrb,
    input  logic [63:0] tm_rdata,
    output logic        ot_req,
    input  logic        ot_gnt,
    output logic [5:0]  ot_index,
    input  logic [63:0] ot_rdata,
    output logic        st_req,
    input  logic        st_gnt,
    output logic [5:0]  st_index,
    input  logic [63:0] st_rdata,
    output logic        sp_req,
    output logic [2:0]  sp_word,
    output logic        sp_sample,
    input  logic [63:0] sp_rdata
);

    // ----------------------------------------------------------------------
    // Resets
    // ----------------------------------------------------------------------

    logic host_rst_n;
    logic fifo_rst_n;
    logic fifo_core_rst_n;
    logic fifo_host_rst_n;

    assign fifo_rst_n = rst_core_n & rst_host_n;

    reset_sync u_host_reset (
        .clk        (clk_host),
        .rst_n      (rst_host_n),
        .test_mode  (test_mode),
        .rst_sync_n (host_rst_n)
    );

    if (CORE_CHANGED) begin : g_fifo_core_reset
        `MUTANT u_sync (
            .clk        (clk_core),
            .rst_n      (fifo_rst_n),
            .test_mode  (test_mode),
            .rst_sync_n (fifo_core_rst_n)
        );
    end else begin : g_fifo_core_reset
        reset_sync u_sync (
            .clk        (clk_core),
            .rst_n      (fifo_rst_n),
            .test_mode  (test_mode),
            .rst_sync_n (fifo_core_rst_n)
        );
    end

    if (HOST_CHANGED) begin : g_fifo_host_reset
        `MUTANT u_sync (
            .clk        (clk_host),
            .rst_n      (fifo_rst_n),
            .test_mode  (test_mode),
            .rst_sync_n (fifo_host_rst_n)
        );
    end else begin : g_fifo_host_reset
        reset_sync u_sync (
            .clk        (clk_host),
            .rst_n      (fifo_rst_n),
            .test_mode  (test_mode),
            .rst_sync_n (fifo_host_rst_n)
        );
    end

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

    host_bridge u_host_bridge (
        .clk           (clk_host),
        .rst_n         (host_rst_n),
        .fifo_rst_n    (fifo_host_rst_n),
        .core_ready    (core_ready),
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
        .wr_clk   (clk_host),
        .wr_rst_n (fifo_host_rst_n),
        .wr_valid (hreq_wr_valid),
        .wr_ready (hreq_wr_ready),
        .wr_data  (hreq_wr_data),
        .rd_clk   (clk_core),
        .rd_rst_n (fifo_core_rst_n),
        .rd_valid (hreq_rd_valid),
        .rd_ready (hreq_rd_ready),
        .rd_data  (hreq_rd_data)
    );

    async_fifo #(
        .WIDTH (66),
        .DEPTH (4)
    ) u_response_fifo (
        .wr_clk   (clk_core),
        .wr_rst_n (fifo_core_rst_n),
        .wr_valid (hrsp_wr_valid),
        .wr_ready (hrsp_wr_ready),
        .wr_data  (hrsp_wr_data),
        .rd_clk   (clk_host),
        .rd_rst_n (fifo_host_rst_n),
        .rd_valid (hrsp_rd_valid),
        .rd_ready (hrsp_rd_ready),
        .rd_data  (hrsp_rd_data)
    );

    host_port u_host_port (
        .clk       (clk_core),
        .rst_n     (fifo_core_rst_n),
        .req_valid (hreq_rd_valid),
        .req_ready (hreq_rd_ready),
        .req_data  (hreq_rd_data),
        .rsp_valid (hrsp_wr_valid),
        .rsp_ready (hrsp_wr_ready),
        .rsp_data  (hrsp_wr_data),
        .lm_req    (lm_req),
        .lm_gnt    (lm_gnt),
        .lm_word   (lm_word),
        .lm_rdata  (lm_rdata),
        .tm_req    (tm_req),
        .tm_gnt    (tm_gnt),
        .tm_we     (tm_we),
        .tm_word   (tm_word),
        .tm_wdata  (tm_wdata),
        .tm_wstrb  (tm_wstrb),
        .tm_rdata  (tm_rdata),
        .ot_req    (ot_req),
        .ot_gnt    (ot_gnt),
        .ot_index  (ot_index),
        .ot_rdata  (ot_rdata),
        .st_req    (st_req),
        .st_gnt    (st_gnt),
        .st_index  (st_index),
        .st_rdata  (st_rdata),
        .sp_req    (sp_req),
        .sp_word   (sp_word),
        .sp_sample (sp_sample),
        .sp_rdata  (sp_rdata)
    );

endmodule
