// ==========================================================================
// scan_tb.sv : scan shift through every chain of the netlist
// ==========================================================================

`timescale 1ns/10ps

module scan_tb;

    // Chain lengths, clocks and break points traced from the netlist
    `include "scan_chains.vh"

    localparam real SHIFT_PERIOD = 40.0;
    localparam real HOST_PHASE   = 13.0;
    localparam int  SHIFT_BITS   = 3 * LONGEST_CHAIN;

    // ----------------------------------------------------------------------
    // Clocks and pins
    // ----------------------------------------------------------------------

    logic        clk_core   = 1'b0;
    logic        clk_host   = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        rst_host_n = 1'b0;
    logic        scan_en    = 1'b1;
    logic        test_mode  = 1'b1;
    logic [15:0] scan_in    = '0;

    wire  [15:0] scan_out;

    initial begin
        forever begin
            #(SHIFT_PERIOD / 2.0);
            clk_core = ~clk_core;
        end
    end

    initial begin
        #(HOST_PHASE);
        forever begin
            #(SHIFT_PERIOD / 2.0);
            clk_host = ~clk_host;
        end
    end

    // ----------------------------------------------------------------------
    // Netlist
    // ----------------------------------------------------------------------

    // The functional outputs stay open while shifting
    /* verilator lint_off PINCONNECTEMPTY */
    ctc dut (
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .clk_host       (clk_host),
        .rst_host_n     (rst_host_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .rx0_tdata      (32'h0),
        .rx0_tuser      (2'h0),
        .rx0_tlast      (1'b0),
        .rx0_tvalid     (1'b0),
        .rx0_tready     (),
        .rx1_tdata      (32'h0),
        .rx1_tuser      (2'h0),
        .rx1_tlast      (1'b0),
        .rx1_tvalid     (1'b0),
        .rx1_tready     (),
        .tx_tdata       (),
        .tx_tlast       (),
        .tx_tvalid      (),
        .tx_tready      (1'b0),
        .ptp_sync_valid (1'b0),
        .ptp_offset_sec (48'h0),
        .ptp_offset_ns  (32'h0),
        .ptp_delay_ns   (32'h0),
        .ptp_time_sec   (),
        .ptp_time_ns    (),
        .cycle_start    (),
        .s_axi_awid     (4'h0),
        .s_axi_awaddr   (16'h0),
        .s_axi_awlen    (8'h0),
        .s_axi_awsize   (3'h0),
        .s_axi_awburst  (2'h0),
        .s_axi_awvalid  (1'b0),
        .s_axi_awready  (),
        .s_axi_wdata    (32'h0),
        .s_axi_wstrb    (4'h0),
        .s_axi_wlast    (1'b0),
        .s_axi_wvalid   (1'b0),
        .s_axi_wready   (),
        .s_axi_bid      (),
        .s_axi_bresp    (),
        .s_axi_bvalid   (),
        .s_axi_bready   (1'b0),
        .s_axi_arid     (4'h0),
        .s_axi_araddr   (16'h0),
        .s_axi_arlen    (8'h0),
        .s_axi_arsize   (3'h0),
        .s_axi_arburst  (2'h0),
        .s_axi_arvalid  (1'b0),
        .s_axi_arready  (),
        .s_axi_rid      (),
        .s_axi_rdata    (),
        .s_axi_rresp    (),
        .s_axi_rlast    (),
        .s_axi_rvalid   (),
        .s_axi_rready   (1'b0)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ----------------------------------------------------------------------
    // Pattern and compare
    // ----------------------------------------------------------------------

    logic        shifting = 1'b0;
    logic [31:0] lfsr        [CHAIN_COUNT];
    bit          sent        [CHAIN_COUNT][SHIFT_BITS];
    int          shifted     [CHAIN_COUNT];
    int          errors      [CHAIN_COUNT];
    int          first_error [CHAIN_COUNT];
    int          finished = 0;

    // Rising edges between the reset release and the first compare of each
    // clock, which have already shifted scan_in's zeros into the chains
    int          pre_shifts  [2] = '{0, 0};
    bit          comparing   [2] = '{1'b0, 1'b0};

    always @(posedge clk_core) begin
        if (rst_core_n && !comparing[0]) begin
            pre_shifts[0] = pre_shifts[0] + 1;
        end
    end

    always @(posedge clk_host) begin
        if (rst_host_n && !comparing[1]) begin
            pre_shifts[1] = pre_shifts[1] + 1;
        end
    end

    // Before shift k the chain output holds bit k - length, or while k is
    // below the length the reset value of the flop that stood k plus the
    // early shifts from the end. A flop without a reset (FIFO words) holds
    // no known value until the pattern reaches it.
    function automatic bit known_before_fill(input int chain, input int bit_index);
        int from_end;

        from_end = bit_index + pre_shifts[chain_on_host(chain)];
        return (from_end >= chain_length(chain)) || chain_reset_known(chain, from_end);
    endfunction

    task automatic shift_chain(input int chain);
        int  bit_index;
        int  length;
        bit  expected;
        bit  next;

        bit_index = shifted[chain];
        length    = chain_length(chain);
        expected  = (bit_index < length) ? 1'b0 : sent[chain][bit_index - length];
        if ((bit_index >= length || known_before_fill(chain, bit_index)) && scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
                first_error[chain] = bit_index;
            end
            errors[chain] = errors[chain] + 1;
        end

        next = lfsr[chain][31];
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][bit_index] = next;
        scan_in[chain] = next;
        shifted[chain] = bit_index + 1;
        if (shifted[chain] == SHIFT_BITS) begin
            finished = finished + 1;
        end
    endtask

    task automatic shift_domain(input bit host);
        comparing[host] = 1'b1;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            if (chain_on_host(chain) == host && shifted[chain] < SHIFT_BITS) begin
                shift_chain(chain);
            end
        end
    endtask

    // Inputs change and outputs are sampled away from the rising edge
    always @(negedge clk_core) begin
        if (shifting) begin
            shift_domain(1'b0);
        end
    end

    always @(negedge clk_host) begin
        if (shifting) begin
            shift_domain(1'b1);
        end
    end

    // ----------------------------------------------------------------------
    // Sequence and verdict
    // ----------------------------------------------------------------------

    initial begin
        int broken;
        int failed;

        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            lfsr[chain]        = 32'h1234_5678 ^ (chain * 32'h9E37_79B9);
            shifted[chain]     = 0;
            errors[chain]      = 0;
            first_error[chain] = -1;
        end

        if ($value$plusargs("break_chain=%d", broken)) begin
            if (broken < 0 || broken >= CHAIN_COUNT) begin
                $fatal(1, "no chain %0d to break", broken);
            end
            $display("scan-check: SCD of a flop in chain %0d forced to 0", broken);
            break_chain(broken);
        end

        // Test mode passes the reset pins straight to the flops
        repeat (4) @(negedge clk_core);
        rst_core_n = 1'b1;
        rst_host_n = 1'b1;
        repeat (2) @(negedge clk_core);

        shifting = 1'b1;
        wait (finished == CHAIN_COUNT);
        shifting = 1'b0;

        failed = 0;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            if (errors[chain] == 0) begin
                $display("chain %2d  %s  %4d flops  %4d bits  PASS", chain,
                         chain_on_host(chain) ? "clk_host" : "clk_core", chain_length(chain), shifted[chain]);
            end else begin
                failed = failed + 1;
                $display("chain %2d  %s  %4d flops  %4d bits  FAIL  %0d bits wrong, first at shift %0d", chain,
                         chain_on_host(chain) ? "clk_host" : "clk_core", chain_length(chain), shifted[chain],
                         errors[chain], first_error[chain]);
            end
        end

        if (failed != 0) begin
            $display("scan-check: FAIL, %0d of %0d chains", failed, CHAIN_COUNT);
            $fatal(1, "scan shift mismatch");
        end
        $display("scan-check: PASS, %0d chains shift %0d bits at %0.1f ns", CHAIN_COUNT, SHIFT_BITS, SHIFT_PERIOD);
        $finish;
    end

endmodule
