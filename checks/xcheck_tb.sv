// ==========================================================================
// xcheck_tb.sv : four-state reset check of the netlist outputs
// ==========================================================================

`timescale 1ns/10ps

module xcheck_tb;

    localparam real CORE_PERIOD   = 8.695;
    localparam real HOST_PERIOD   = 10.0;
    localparam real HOST_PHASE    = 3.1;
    localparam int  RESET_CYCLES  = 3;
    localparam int  SETTLE_CYCLES = 8;
    localparam int  CORE_WATCH    = 800;
    localparam int  HOST_WATCH    = 700;
    localparam int  OUTPUT_COUNT  = 21;

    // ----------------------------------------------------------------------
    // Clocks and pins
    // ----------------------------------------------------------------------

    logic        clk_core   = 1'b0;
    logic        clk_host   = 1'b0;
    logic        rst_core_n = 1'b1;
    logic        rst_host_n = 1'b1;

    wire  [15:0] scan_out;
    wire         rx0_tready;
    wire         rx1_tready;
    wire  [31:0] tx_tdata;
    wire         tx_tlast;
    wire         tx_tvalid;
    wire  [47:0] ptp_time_sec;
    wire  [31:0] ptp_time_ns;
    wire         cycle_start;
    wire         s_axi_awready;
    wire         s_axi_wready;
    wire  [3:0]  s_axi_bid;
    wire  [1:0]  s_axi_bresp;
    wire         s_axi_bvalid;
    wire         s_axi_arready;
    wire  [3:0]  s_axi_rid;
    wire  [31:0] s_axi_rdata;
    wire  [1:0]  s_axi_rresp;
    wire         s_axi_rlast;
    wire         s_axi_rvalid;

    initial begin
        forever begin
            #(CORE_PERIOD / 2.0);
            clk_core = ~clk_core;
        end
    end

    initial begin
        #(HOST_PHASE);
        forever begin
            #(HOST_PERIOD / 2.0);
            clk_host = ~clk_host;
        end
    end

    // ----------------------------------------------------------------------
    // Netlist in the functional mode, inputs idle
    // ----------------------------------------------------------------------

    ctc dut (
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .clk_host       (clk_host),
        .rst_host_n     (rst_host_n),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (16'h0000),
        .scan_out       (scan_out),
        .rx0_tdata      (32'h0),
        .rx0_tuser      (2'h0),
        .rx0_tlast      (1'b0),
        .rx0_tvalid     (1'b0),
        .rx0_tready     (rx0_tready),
        .rx1_tdata      (32'h0),
        .rx1_tuser      (2'h0),
        .rx1_tlast      (1'b0),
        .rx1_tvalid     (1'b0),
        .rx1_tready     (rx1_tready),
        .tx_tdata       (tx_tdata),
        .tx_tlast       (tx_tlast),
        .tx_tvalid      (tx_tvalid),
        .tx_tready      (1'b1),
        .ptp_sync_valid (1'b0),
        .ptp_offset_sec (48'h0),
        .ptp_offset_ns  (32'h0),
        .ptp_delay_ns   (32'h0),
        .ptp_time_sec   (ptp_time_sec),
        .ptp_time_ns    (ptp_time_ns),
        .cycle_start    (cycle_start),
        .s_axi_awid     (4'h0),
        .s_axi_awaddr   (16'h0),
        .s_axi_awlen    (8'h0),
        .s_axi_awsize   (3'h0),
        .s_axi_awburst  (2'h0),
        .s_axi_awvalid  (1'b0),
        .s_axi_awready  (s_axi_awready),
        .s_axi_wdata    (32'h0),
        .s_axi_wstrb    (4'h0),
        .s_axi_wlast    (1'b0),
        .s_axi_wvalid   (1'b0),
        .s_axi_wready   (s_axi_wready),
        .s_axi_bid      (s_axi_bid),
        .s_axi_bresp    (s_axi_bresp),
        .s_axi_bvalid   (s_axi_bvalid),
        .s_axi_bready   (1'b1),
        .s_axi_arid     (4'h0),
        .s_axi_araddr   (16'h0),
        .s_axi_arlen    (8'h0),
        .s_axi_arsize   (3'h0),
        .s_axi_arburst  (2'h0),
        .s_axi_arvalid  (1'b0),
        .s_axi_arready  (s_axi_arready),
        .s_axi_rid      (s_axi_rid),
        .s_axi_rdata    (s_axi_rdata),
        .s_axi_rresp    (s_axi_rresp),
        .s_axi_rlast    (s_axi_rlast),
        .s_axi_rvalid   (s_axi_rvalid),
        .s_axi_rready   (1'b1)
    );

    // ----------------------------------------------------------------------
    // Output table
    // ----------------------------------------------------------------------

    string name        [OUTPUT_COUNT];
    bit    on_host     [OUTPUT_COUNT];
    bit    is_control  [OUTPUT_COUNT];
    int    unknown     [OUTPUT_COUNT];
    int    first_cycle [OUTPUT_COUNT];

    task automatic describe(input logic [4:0] index, input string text, input bit host, input bit control);
        name[index]        = text;
        on_host[index]     = host;
        is_control[index]  = control;
        unknown[index]     = 0;
        first_cycle[index] = -1;
    endtask

    initial begin
        describe( 0, "rx0_tready",      1'b0, 1'b1);
        describe( 1, "rx1_tready",      1'b0, 1'b1);
        describe( 2, "tx_tvalid",       1'b0, 1'b1);
        describe( 3, "tx_tlast",        1'b0, 1'b1);
        describe( 4, "cycle_start",     1'b0, 1'b1);
        describe( 5, "scan_out[13:0]",  1'b0, 1'b1);
        describe( 6, "tx_tdata",        1'b0, 1'b0);
        describe( 7, "ptp_time_sec",    1'b0, 1'b0);
        describe( 8, "ptp_time_ns",     1'b0, 1'b0);
        describe( 9, "s_axi_awready",   1'b1, 1'b1);
        describe(10, "s_axi_wready",    1'b1, 1'b1);
        describe(11, "s_axi_bvalid",    1'b1, 1'b1);
        describe(12, "s_axi_arready",   1'b1, 1'b1);
        describe(13, "s_axi_rvalid",    1'b1, 1'b1);
        describe(14, "s_axi_rlast",     1'b1, 1'b1);
        describe(15, "scan_out[15:14]", 1'b1, 1'b1);
        describe(16, "s_axi_bid",       1'b1, 1'b0);
        describe(17, "s_axi_bresp",     1'b1, 1'b0);
        describe(18, "s_axi_rid",       1'b1, 1'b0);
        describe(19, "s_axi_rresp",     1'b1, 1'b0);
        describe(20, "s_axi_rdata",     1'b1, 1'b0);
    end

    task automatic sample(input logic [4:0] index, input bit is_unknown, input int cycle);
        if (is_unknown) begin
            if (unknown[index] == 0) begin
                first_cycle[index] = cycle;
            end
            unknown[index] = unknown[index] + 1;
        end
    endtask

    // ----------------------------------------------------------------------
    // Sampling in each domain, from SETTLE_CYCLES after its reset release
    // ----------------------------------------------------------------------

    logic core_watch;
    logic host_watch;
    int   core_cycles;
    int   host_cycles;
    int   ready_cycle;

    initial begin
        core_watch  = 1'b0;
        host_watch  = 1'b0;
        core_cycles = 0;
        host_cycles = 0;
        ready_cycle = -1;
    end

    always @(negedge clk_core) begin
        if (core_watch) begin
            sample(0, $isunknown(rx0_tready), core_cycles);
            sample(1, $isunknown(rx1_tready), core_cycles);
            sample(2, $isunknown(tx_tvalid), core_cycles);
            sample(3, $isunknown(tx_tlast), core_cycles);
            sample(4, $isunknown(cycle_start), core_cycles);
            sample(5, $isunknown(scan_out[13:0]), core_cycles);
            sample(6, $isunknown(tx_tdata), core_cycles);
            sample(7, $isunknown(ptp_time_sec), core_cycles);
            sample(8, $isunknown(ptp_time_ns), core_cycles);
            if (rx0_tready === 1'b1 && ready_cycle < 0) begin
                ready_cycle <= core_cycles;
            end
            core_cycles <= core_cycles + 1;
        end
    end

    always @(negedge clk_host) begin
        if (host_watch) begin
            sample( 9, $isunknown(s_axi_awready), host_cycles);
            sample(10, $isunknown(s_axi_wready), host_cycles);
            sample(11, $isunknown(s_axi_bvalid), host_cycles);
            sample(12, $isunknown(s_axi_arready), host_cycles);
            sample(13, $isunknown(s_axi_rvalid), host_cycles);
            sample(14, $isunknown(s_axi_rlast), host_cycles);
            sample(15, $isunknown(scan_out[15:14]), host_cycles);
            sample(16, $isunknown(s_axi_bid), host_cycles);
            sample(17, $isunknown(s_axi_bresp), host_cycles);
            sample(18, $isunknown(s_axi_rid), host_cycles);
            sample(19, $isunknown(s_axi_rresp), host_cycles);
            sample(20, $isunknown(s_axi_rdata), host_cycles);
            host_cycles <= host_cycles + 1;
        end
    end

    // ----------------------------------------------------------------------
    // Resets
    // ----------------------------------------------------------------------

    // Both resets are asserted together for the minimum of three cycles of
    // their own clocks. Flops and SRAMs hold X until then.
    bit skip_reset = 1'b0;

    initial begin
        skip_reset = $test$plusargs("no_reset");
        if (skip_reset) begin
            $display("xcheck: resets never asserted");
        end
    end

    initial begin
        repeat (4) @(negedge clk_core);
        if (!skip_reset) begin
            rst_core_n = 1'b0;
        end
        repeat (RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        repeat (SETTLE_CYCLES) @(negedge clk_core);
        core_watch = 1'b1;
        wait (core_cycles == CORE_WATCH);
        core_watch = 1'b0;
    end

    initial begin
        repeat (4) @(negedge clk_core);
        @(negedge clk_host);
        if (!skip_reset) begin
            rst_host_n = 1'b0;
        end
        repeat (RESET_CYCLES) @(posedge clk_host);
        @(negedge clk_host);
        rst_host_n = 1'b1;
        repeat (SETTLE_CYCLES) @(negedge clk_host);
        host_watch = 1'b1;
        wait (host_cycles == HOST_WATCH);
        host_watch = 1'b0;
    end

    // ----------------------------------------------------------------------
    // Verdict
    // ----------------------------------------------------------------------

    initial begin
        int failed;

        wait (core_cycles == CORE_WATCH && host_cycles == HOST_WATCH);
        failed = 0;
        for (int index = 0; index < OUTPUT_COUNT; index++) begin
            if (unknown[index] == 0) begin
                $display("%-16s %s  %-7s  %4d cycles  known     PASS", name[index],
                         on_host[index] ? "clk_host" : "clk_core", is_control[index] ? "control" : "data",
                         on_host[index] ? host_cycles : core_cycles);
            end else begin
                failed = failed + 1;
                $display("%-16s %s  %-7s  %4d cycles  X or Z in %0d, first at cycle %0d  FAIL", name[index],
                         on_host[index] ? "clk_host" : "clk_core", is_control[index] ? "control" : "data",
                         on_host[index] ? host_cycles : core_cycles, unknown[index], first_cycle[index]);
            end
        end

        // The window must reach past the memory clear, which ends with rx0_tready
        if (ready_cycle < 0) begin
            $display("rx0_tready never high, memory clear not seen to end  FAIL");
        end else begin
            $display("rx0_tready high from clk_core cycle %0d after release", ready_cycle + SETTLE_CYCLES);
        end

        if (failed != 0 || ready_cycle < 0) begin
            $display("xcheck: FAIL, %0d of %0d outputs unknown after reset", failed, OUTPUT_COUNT);
            $fatal(1, "unknown outputs or no end of the memory clear");
        end
        $display("xcheck: PASS, %0d outputs known for %0d clk_core and %0d clk_host cycles after reset",
                 OUTPUT_COUNT, CORE_WATCH, HOST_WATCH);
        $finish;
    end

endmodule
