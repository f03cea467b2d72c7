// ==========================================================================
// ctc_tb.sv : Pingyao-CTC self-checking top-level testbench
// ==========================================================================

`timescale 1ns/1ps

module ctc_tb;

    import ctc_model_pkg::*;
    import ctc_bench_pkg::*;

    // ----------------------------------------------------------------------
    // Clocks, resets and pins
    // ----------------------------------------------------------------------

    logic        clk_core   = 1'b0;
    logic        clk_host   = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        rst_host_n = 1'b0;
    real         core_period = 8.695;
    real         host_period = 10.0;

    core_out_t   core_pins;
    host_out_t   host_pins;

    logic [15:0] scan_out;
    logic        rx0_tready;
    logic        rx1_tready;
    logic [31:0] tx_tdata;
    logic        tx_tlast;
    logic        tx_tvalid;
    logic [47:0] ptp_time_sec;
    logic [31:0] ptp_time_ns;
    logic        cycle_start;
    logic        s_axi_awready;
    logic        s_axi_wready;
    logic [3:0]  s_axi_bid;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_bvalid;
    logic        s_axi_arready;
    logic [3:0]  s_axi_rid;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        s_axi_rlast;
    logic        s_axi_rvalid;

    bench_env    env;
    string       test_name;
    int          test_seed;
    bit          env_ready = 1'b0;

    initial begin
        core_pins.rx_tdata[0]  = '0;
        core_pins.rx_tdata[1]  = '0;
        core_pins.rx_tuser[0]  = '0;
        core_pins.rx_tuser[1]  = '0;
        core_pins.rx_tlast     = '0;
        core_pins.rx_tvalid    = '0;
        core_pins.tx_tready    = 1'b0;
        core_pins.sync_valid   = 1'b0;
        core_pins.offset_sec   = '0;
        core_pins.offset_ns    = '0;
        core_pins.delay_ns     = '0;
        host_pins.awid         = '0;
        host_pins.awaddr       = '0;
        host_pins.awlen        = '0;
        host_pins.awsize       = '0;
        host_pins.awburst      = '0;
        host_pins.awvalid      = 1'b0;
        host_pins.wdata        = '0;
        host_pins.wstrb        = '0;
        host_pins.wlast        = 1'b0;
        host_pins.wvalid       = 1'b0;
        host_pins.bready       = 1'b0;
        host_pins.arid         = '0;
        host_pins.araddr       = '0;
        host_pins.arlen        = '0;
        host_pins.arsize       = '0;
        host_pins.arburst      = '0;
        host_pins.arvalid      = 1'b0;
        host_pins.rready       = 1'b0;
    end

    // The first clock's period comes last on the command line
    initial begin
        string text;
        if ($value$plusargs("period_ns=%s", text)) begin
            core_period = text.atoreal();
        end
        #1;
        forever begin
            #(core_period / 2.0);
            clk_core = ~clk_core;
        end
    end

    // Host clock phase varies with the seed
    initial begin
        if (!$value$plusargs("seed=%d", test_seed)) begin
            test_seed = 1;
        end
        #(1.0 + real'(test_seed % 97) / 10.0);
        forever begin
            #(host_period / 2.0);
            clk_host = ~clk_host;
        end
    end

    // ----------------------------------------------------------------------
    // Design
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
        .rx0_tdata      (core_pins.rx_tdata[0]),
        .rx0_tuser      (core_pins.rx_tuser[0]),
        .rx0_tlast      (core_pins.rx_tlast[0]),
        .rx0_tvalid     (core_pins.rx_tvalid[0]),
        .rx0_tready     (rx0_tready),
        .rx1_tdata      (core_pins.rx_tdata[1]),
        .rx1_tuser      (core_pins.rx_tuser[1]),
        .rx1_tlast      (core_pins.rx_tlast[1]),
        .rx1_tvalid     (core_pins.rx_tvalid[1]),
        .rx1_tready     (rx1_tready),
        .tx_tdata       (tx_tdata),
        .tx_tlast       (tx_tlast),
        .tx_tvalid      (tx_tvalid),
        .tx_tready      (core_pins.tx_tready),
        .ptp_sync_valid (core_pins.sync_valid),
        .ptp_offset_sec (core_pins.offset_sec),
        .ptp_offset_ns  (core_pins.offset_ns),
        .ptp_delay_ns   (core_pins.delay_ns),
        .ptp_time_sec   (ptp_time_sec),
        .ptp_time_ns    (ptp_time_ns),
        .cycle_start    (cycle_start),
        .s_axi_awid     (host_pins.awid),
        .s_axi_awaddr   (host_pins.awaddr),
        .s_axi_awlen    (host_pins.awlen),
        .s_axi_awsize   (host_pins.awsize),
        .s_axi_awburst  (host_pins.awburst),
        .s_axi_awvalid  (host_pins.awvalid),
        .s_axi_awready  (s_axi_awready),
        .s_axi_wdata    (host_pins.wdata),
        .s_axi_wstrb    (host_pins.wstrb),
        .s_axi_wlast    (host_pins.wlast),
        .s_axi_wvalid   (host_pins.wvalid),
        .s_axi_wready   (s_axi_wready),
        .s_axi_bid      (s_axi_bid),
        .s_axi_bresp    (s_axi_bresp),
        .s_axi_bvalid   (s_axi_bvalid),
        .s_axi_bready   (host_pins.bready),
        .s_axi_arid     (host_pins.arid),
        .s_axi_araddr   (host_pins.araddr),
        .s_axi_arlen    (host_pins.arlen),
        .s_axi_arsize   (host_pins.arsize),
        .s_axi_arburst  (host_pins.arburst),
        .s_axi_arvalid  (host_pins.arvalid),
        .s_axi_arready  (s_axi_arready),
        .s_axi_rid      (s_axi_rid),
        .s_axi_rdata    (s_axi_rdata),
        .s_axi_rresp    (s_axi_rresp),
        .s_axi_rlast    (s_axi_rlast),
        .s_axi_rvalid   (s_axi_rvalid),
        .s_axi_rready   (host_pins.rready)
    );

    // ----------------------------------------------------------------------
    // Sampling at rising edges, driving at falling edges
    // ----------------------------------------------------------------------

    function automatic core_in_t core_inputs();
        core_in_t pins;
        pins.rx_tready   = {rx1_tready, rx0_tready};
        pins.tx_tdata    = tx_tdata;
        pins.tx_tlast    = tx_tlast;
        pins.tx_tvalid   = tx_tvalid;
        pins.cycle_start = cycle_start;
        pins.time_sec    = ptp_time_sec;
        pins.time_ns     = ptp_time_ns;
        return pins;
    endfunction

    function automatic host_in_t host_inputs();
        host_in_t pins;
        pins.awready = s_axi_awready;
        pins.wready  = s_axi_wready;
        pins.bid     = s_axi_bid;
        pins.bresp   = s_axi_bresp;
        pins.bvalid  = s_axi_bvalid;
        pins.arready = s_axi_arready;
        pins.rid     = s_axi_rid;
        pins.rdata   = s_axi_rdata;
        pins.rresp   = s_axi_rresp;
        pins.rlast   = s_axi_rlast;
        pins.rvalid  = s_axi_rvalid;
        return pins;
    endfunction

    always @(posedge clk_core) begin
        if (env_ready) begin
            env.core_edge(core_inputs());
        end
    end

    always @(negedge clk_core) begin
        if (env_ready) begin
            env.core_drive(core_pins);
        end
    end

    always @(posedge clk_host) begin
        if (env_ready) begin
            env.host_sample(host_inputs());
        end
    end

    always @(negedge clk_host) begin
        if (env_ready) begin
            env.host_drive(host_pins);
        end
    end

    // ----------------------------------------------------------------------
    // Waiting with a limit
    // ----------------------------------------------------------------------

    task automatic core_cycles(int count);
        repeat (count) @(posedge clk_core);
    endtask

    task automatic host_cycles(int count);
        repeat (count) @(posedge clk_host);
    endtask

    task automatic wait_cycle(int number);
        realtime limit;
        limit = $realtime + 400000.0;
        while (env.cycle < number) begin
            @(posedge clk_core);
            if ($realtime > limit) begin
                env.fail($sformatf("cycle %0d did not start, still in cycle %0d", number, env.cycle));
                break;
            end
        end
    endtask

    // Frames queued from here on wait for the next cycle, because the
    // block closes its ports a cycle or two after local time passes receive close
    task automatic wait_closed();
        realtime limit;
        limit = $realtime + 400000.0;
        while (!env.closed || env.core_edges < env.closed_edge + 8) begin
            @(posedge clk_core);
            if ($realtime > limit) begin
                env.fail($sformatf("no receive close in cycle %0d", env.cycle));
                break;
            end
        end
    endtask

    // Local time since the last cycle start reaches t
    task automatic wait_t(longint t, realtime span = 400000.0);
        realtime limit;
        limit = $realtime + span;
        while (env.cycle_ns() < t) begin
            @(posedge clk_core);
            if ($realtime > limit) begin
                env.fail($sformatf("t=%0d ns not reached in cycle %0d", t, env.cycle));
                break;
            end
        end
    endtask

    task automatic wait_ports();
        realtime limit;
        limit = $realtime + 400000.0;
        while (!env.rx_idle(0) || !env.rx_idle(1)) begin
            @(posedge clk_core);
            if ($realtime > limit) begin
                env.fail("receive frames not taken");
                break;
            end
        end
    endtask

    // ----------------------------------------------------------------------
    // Resets
    // ----------------------------------------------------------------------

    // Both resets are low from time zero, and order 0 releases the core first
    task automatic power_up(int core_length, int host_length, int order);
        if (order == 0) begin
            #(core_length * core_period + 2.0);
            @(negedge clk_core);
            rst_core_n = 1'b1;
            env.core_reset_release();
            #(host_length * host_period);
            @(negedge clk_host);
            rst_host_n = 1'b1;
            env.host_reset_release();
        end else begin
            #(host_length * host_period + 2.0);
            @(negedge clk_host);
            rst_host_n = 1'b1;
            env.host_reset_release();
            #(core_length * core_period);
            @(negedge clk_core);
            rst_core_n = 1'b1;
            env.core_reset_release();
        end
    endtask

    task automatic core_reset_pulse(int length);
        rst_core_n = 1'b0;
        env.core_reset_assert();
        #(length * core_period);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        env.core_reset_release();
    endtask

    task automatic host_reset_pulse(int length);
        rst_host_n = 1'b0;
        env.host_reset_assert();
        #(length * host_period);
        @(negedge clk_host);
        rst_host_n = 1'b1;
        env.host_reset_release();
    endtask

    // Both asserted at once, each held its own minimum
    task automatic both_reset_pulse(int length);
        rst_core_n = 1'b0;
        rst_host_n = 1'b0;
        env.core_reset_assert();
        env.host_reset_assert();
        fork
            begin
                #(length * core_period);
                @(negedge clk_core);
                rst_core_n = 1'b1;
                env.core_reset_release();
            end
            begin
                #(length * host_period);
                @(negedge clk_host);
                rst_host_n = 1'b1;
                env.host_reset_release();
            end
        join
    endtask

    // ----------------------------------------------------------------------
    // Host access
    // ----------------------------------------------------------------------

    task automatic host_wait(host_txn txn);
        realtime limit;
        limit = $realtime + 300000.0;
        while (!txn.done) begin
            @(posedge clk_host);
            if ($realtime > limit) begin
                env.fail($sformatf("host %s at %04h not completed", txn.write ? "write" : "read", txn.address));
                break;
            end
        end
    endtask

    task automatic host_drain();
        realtime limit;
        limit = $realtime + 400000.0;
        while (!env.host_idle()) begin
            @(posedge clk_host);
            if ($realtime > limit) begin
                env.fail("host transactions not completed");
                break;
            end
        end
    endtask

    task automatic read32(bit [15:0] address, output bit [31:0] data, output bit [1:0] response);
        host_txn txn;
        txn = env.read(address, 0, 3'd2, BURST_INCR, 4'(address[5:2]));
        host_wait(txn);
        data     = (txn.rdata.size() > 0) ? txn.rdata[0] : 32'hDEAD_DEAD;
        response = (txn.rresp.size() > 0) ? txn.rresp[0] : RESP_DECERR;
    endtask

    task automatic write32(bit [15:0] address, bit [31:0] data, bit [3:0] strobes);
        host_txn   txn;
        bit [31:0] data_list [$];
        bit [3:0]  strobe_list [$];
        data_list.push_back(data);
        strobe_list.push_back(strobes);
        txn = env.write(address, 0, 3'd2, BURST_INCR, 4'hA, data_list, strobe_list);
        host_wait(txn);
    endtask

    // Exact register value once the block is quiet
    task automatic expect_reg(bit [15:0] address, bit [31:0] expected, bit [31:0] mask, string label);
        bit [31:0] data;
        bit [1:0]  response;
        read32(address, data, response);
        if (response != RESP_OKAY || ((data ^ expected) & mask) != 0) begin
            env.fail($sformatf("%s: register %04h reads %08h (response %0d), expected %08h under mask %08h", label, address, data, response, expected, mask));
        end
    endtask

    task automatic wait_ready();
        bit [31:0] data;
        bit [1:0]  response;
        realtime   limit;
        limit    = $realtime + 100000.0;
        response = RESP_SLVERR;
        while (response != RESP_OKAY) begin
            read32(REG_STATUS, data, response);
            if ($realtime > limit) begin
                env.fail("block not ready");
                break;
            end
        end
        if (!data[0]) begin
            env.fail($sformatf("status %08h after the memory clear has ready low", data));
        end
    endtask

    // The whole front copy in 256-beat bursts, checked word by word later
    task automatic read_front(bit wait_done);
        host_txn txn;
        for (int burst = 0; burst < 8; burst++) begin
            txn = env.read(16'(MAP_LINK + burst * 1024), 255, 3'd2, BURST_INCR, 4'(burst));
        end
        if (wait_done) begin
            host_wait(txn);
        end
    endtask

    task automatic read_status_page();
        host_txn txn;
        txn = env.read(MAP_STATUS, 15, 3'd2, BURST_INCR, 4'hC);
        host_wait(txn);
    endtask

    task automatic read_tables();
        host_txn txn;
        txn = env.read(MAP_OFFSET, 127, 3'd2, BURST_INCR, 4'h3);
        txn = env.read(MAP_SLOT, 127, 3'd2, BURST_INCR, 4'h4);
        host_wait(txn);
    endtask

    task automatic write_tx_random(int first_word, int words);
        host_txn   txn;
        bit [31:0] data_list [$];
        bit [3:0]  strobe_list [$];
        for (int beat = 0; beat < 2 * words; beat++) begin
            data_list.push_back(env.random());
            strobe_list.push_back(4'hF);
        end
        txn = env.write(16'(MAP_TX + 8 * first_word), 2 * words - 1, 3'd2, BURST_INCR, 4'h9, data_list, strobe_list);
        host_wait(txn);
    endtask

    // ----------------------------------------------------------------------
    // Configuration and traffic
    // ----------------------------------------------------------------------

    function automatic void add_record(ref config_record_t records [$], input bit [7:0] kind, input int index, input bit [63:0] value);
        config_record_t record;
        record.kind  = kind;
        record.index = index;
        record.value = value;
        records.push_back(record);
    endfunction

    function automatic void layout_records(ref config_record_t records [$], input station_layout layout);
        for (int station = 0; station < STATIONS; station++) begin
            if (layout.used(station)) begin
                add_record(records, REC_OFFSET, station, layout.entry[station]);
            end
        end
    endfunction

    function automatic void transmit_records(ref config_record_t records [$], input int station, input int rx_bits, input int rwr_words, input int rx_offset, input int rwr_offset);
        add_record(records, REC_HEADER0, 0, 64'h0302_0100_1E1D_C0DE);
        add_record(records, REC_HEADER1, 0, 64'h0000_0F89_0B0A_0504 | (64'(FRAME_CYCLIC) << 48) | (64'd1 << 56));
        add_record(records, REC_SEGMENT, 0, segment_value(station, rx_bits, rwr_words, rx_offset, rwr_offset));
    endfunction

    task automatic send_config(int port, config_record_t records [$], string label);
        rx_frame frames [$];
        env.config_frames(records, label, frames);
        env.queue_frames(port, frames);
        wait_ports();
        core_cycles(8);
    endtask

    // Queue the segments of every station in send, on the ports of the layout
    task automatic send_cycle(station_layout layout, bit [63:0] send, string label);
        rx_frame frames [$];
        for (int port = 0; port < 2; port++) begin
            frames.delete();
            env.cycle_frames(layout, port, send, label, frames);
            env.queue_frames(port, frames);
        end
    endtask

    // The first frame after a core reset is dropped up to its tlast
    task automatic flush_ports();
        rx_frame frame;
        for (int port = 0; port < 2; port++) begin
            frame = new($sformatf("flush.p%0d", port), env.random64());
            frame.foreign_header(16'h0800, 8'h00, 0);
            frame.pad(8);
            env.rx_queue[port].push_back(frame);
        end
        wait_ports();
    endtask

    task automatic bring_up();
        power_up(8, 8, 0);
        wait_ready();
        flush_ports();
    endtask

    // Each cycle's frames wait in the MAC from receive close
    task automatic traffic(station_layout layout, int cycles);
        for (int count = 0; count < cycles; count++) begin
            wait_closed();
            send_cycle(layout, '1, $sformatf("c%0d", env.cycle + 1));
            wait_cycle(env.cycle + 1);
        end
    endtask

    task automatic finish_checks();
        wait_ports();
        host_drain();
        #6000.0;
        @(posedge clk_host);
    endtask

    task automatic require(bit condition, string message);
        if (!condition) begin
            env.fail(message);
        end
    endtask

    // ----------------------------------------------------------------------
    // Runs: refresh
    // ----------------------------------------------------------------------

    // Both port buffers full with 64 stations and 8 KB split evenly, host and transmit traffic
    task automatic test_workload();
        station_layout  layout;
        config_record_t records [$];
        bit [31:0]      figure;
        bit [1:0]       response;
        longint         last_beat [2];
        layout = new();
        layout.full(1'b0);
        bring_up();
        layout_records(records, layout);
        transmit_records(records, 7, 200, 60, 100, 5000);
        add_record(records, REC_SLOT, 3, slot_entry(3000, 2000));
        add_record(records, REC_SLOT, 10, slot_entry(9000, 2000));
        add_record(records, REC_SLOT, 11, slot_entry(9100, 3000));
        add_record(records, REC_SLOT, 40, slot_entry(20000, 4000));
        add_record(records, REC_SERVO, 0, servo_value(40, 2, 100000));
        add_record(records, REC_TIMING, 0, timing_value(40000, 15700));
        send_config(0, records, "config");
        send_cycle(layout, '1, "c0");
        for (int number = 1; number <= 6; number++) begin
            wait_closed();
            last_beat[0] = env.rx_last_beat[0];
            last_beat[1] = env.rx_last_beat[1];
            if (number <= 5) begin
                send_cycle(layout, '1, $sformatf("c%0d", number));
            end
            wait_cycle(number);
            wait_t(1000);
            write_tx_random(1, 4);
            write_tx_random(78, 16);
            if (number >= 2) begin
                read_front(1'b0);
                read_status_page();
            end
            if (number == 4) begin
                read32(REG_REFRESH_CYCLES, figure, response);
                env.note($sformatf("last beats of cycle 3 taken %0d and %0d cycles after its start", last_beat[0], last_beat[1]));
                $display("FIGURE refresh_cycles %0d", figure);
                require(response == RESP_OKAY && figure > 500 && figure <= REFRESH_BOUND, $sformatf("refresh_cycles %0d is not within 500 to %0d", figure, REFRESH_BOUND));
            end
        end
        finish_checks();
        require(env.words_checked >= 5 * 2048, $sformatf("only %0d front words checked", env.words_checked));
        require(env.tx_frames_checked >= 16, $sformatf("only %0d transmit frames checked", env.tx_frames_checked));
        require(env.starts_checked >= 6, $sformatf("only %0d cycle starts checked", env.starts_checked));
    endtask

    // All stations on one port, with the figure held to a sane bound only
    task automatic test_one_port();
        station_layout  layout;
        config_record_t records [$];
        bit [31:0]      figure;
        bit [1:0]       response;
        layout = new();
        layout.full(1'b1);
        bring_up();
        layout_records(records, layout);
        add_record(records, REC_TIMING, 0, timing_value(40000, 15700));
        send_config(0, records, "config");
        send_cycle(layout, '1, "c0");
        traffic(layout, 3);
        read_front(1'b0);
        read32(REG_REFRESH_CYCLES, figure, response);
        $display("FIGURE one_port_refresh_cycles %0d", figure);
        require(response == RESP_OKAY && figure >= 2000 && figure <= 3000, $sformatf("one-port refresh_cycles %0d is not within 2000 to 3000", figure));
        finish_checks();
        require(env.words_checked >= 2048, $sformatf("only %0d front words checked", env.words_checked));
    endtask

    // Misaligned areas sharing edge words, arriving on both ports at once behind a long first area
    task automatic test_edges();
        station_layout  layout;
        config_record_t records [$];
        layout = new();
        layout.edges();
        bring_up();
        layout_records(records, layout);
        add_record(records, REC_TIMING, 0, timing_value(40000, 15700));
        send_config(0, records, "config");
        send_cycle(layout, '1, "c0");
        for (int number = 1; number <= 5; number++) begin
            wait_closed();
            if (number <= 4) begin
                send_cycle(layout, '1, $sformatf("c%0d", number));
                if (number == 3) begin
                    foreach (env.rx_queue[0][index]) begin
                        env.rx_queue[0][index].stall_rate = 25;
                    end
                end
                if (number == 4) begin
                    foreach (env.rx_queue[1][index]) begin
                        env.rx_queue[1][index].stall_rate = 40;
                    end
                end
            end
            wait_cycle(number);
            if (number >= 2) begin
                read_front(1'b0);
            end
        end
        finish_checks();
        require(env.words_checked >= 4 * 2048, $sformatf("only %0d front words checked", env.words_checked));
    endtask

    // Every other station missing, then every station missing under full-rate host reads
    task automatic test_copy_forward();
        station_layout  layout;
        config_record_t records [$];
        bit [63:0]      odd;
        host_txn        txn;
        layout = new();
        layout.full(1'b0);
        odd = 64'hAAAA_AAAA_AAAA_AAAA;
        bring_up();
        layout_records(records, layout);
        add_record(records, REC_TIMING, 0, timing_value(40000, 15700));
        send_config(0, records, "config");
        send_cycle(layout, '1, "c0");
        traffic(layout, 1);

        // Cycle 2 misses odd stations, cycle 3 even ones
        wait_closed();
        send_cycle(layout, ~odd, "c2");
        wait_cycle(2);
        wait_closed();
        send_cycle(layout, odd, "c3");
        wait_cycle(3);
        read_front(1'b0);
        read_status_page();

        // Cycle 4 has no frames, and the host reads the front copy at full rate
        wait_closed();
        wait_cycle(4);
        env.rready_percent = 0;
        while (env.cycle == 4) begin
            read_front(1'b1);
        end
        read_front(1'b0);
        read_status_page();
        expect_reg(REG_OVERRUN_COUNT, 0, '1, "copy-forward under full-rate host reads");
        expect_reg(REG_REFRESHED_LO, 0, '1, "no station refreshed in cycle 4");
        finish_checks();
        require(env.words_checked >= 4 * 2048, $sformatf("only %0d front words checked", env.words_checked));
    endtask

    // ----------------------------------------------------------------------
    // Runs: receive close, transmit, time
    // ----------------------------------------------------------------------

    bit        traffic_on;
    bit [63:0] traffic_mask;

    // Frames of every cycle wait in the MAC from receive close until traffic_on falls
    task automatic traffic_background(station_layout layout);
        while (traffic_on) begin
            wait_closed();
            if (!traffic_on) begin
                break;
            end
            send_cycle(layout, traffic_mask, $sformatf("c%0d", env.cycle + 1));
            wait_cycle(env.cycle + 1);
        end
    endtask

    function automatic bit [63:0] station_set(int first, int last, int step);
        bit [63:0] set;
        set = '0;
        for (int station = first; station <= last; station += step) begin
            set[station] = 1'b1;
        end
        return set;
    endfunction

    // Frames across receive close and across the boundary, and refused timing records
    task automatic test_close();
        station_layout  layout;
        config_record_t records [$];
        rx_frame        frames [$];
        rx_frame        straddle;
        rx_frame        held;
        bit [63:0]      late;
        bit [63:0]      missing;
        bit [63:0]      hold_set;
        int             starts;
        layout = new();
        layout.full(1'b0);
        bring_up();
        layout_records(records, layout);
        add_record(records, REC_TIMING, 0, timing_value(40000, 15700));
        send_config(0, records, "config");
        send_cycle(layout, '1, "c0");
        traffic(layout, 1);

        // In cycle 2 the last frame on port 0 starts 600 ns before receive close
        late = station_set(56, 62, 2);
        wait_closed();
        send_cycle(layout, ~late, "c2");
        wait_cycle(2);
        wait_t(40000 - 15700 - 600);
        env.cycle_frames(layout, 0, late, "straddle", frames);
        straddle = frames[0];
        env.queue_frames(0, frames);
        wait_closed();

        // Cycle 3 misses stations 40 to 47, and a frame on port 1 is held across the boundary
        missing  = station_set(40, 47, 1);
        hold_set = station_set(49, 53, 2);
        send_cycle(layout, ~(missing | hold_set), "c3");
        wait_cycle(3);
        require(straddle.done && straddle.cycle == 2 && straddle.first_edge < env.closed_edge && straddle.last_edge > env.closed_edge, "frame did not straddle receive close of cycle 2");
        read_front(1'b0);
        wait_t(40000 - 15700 - 2000);
        frames.delete();
        env.cycle_frames(layout, 1, hold_set, "held", frames);
        held           = frames[0];
        held.hold_beat = 4 + layout.segment_beats(49) + layout.segment_beats(51) / 2;
        env.queue_frames(1, frames);
        wait_closed();
        send_cycle(layout, '1, "c4");
        wait_cycle(4);
        core_cycles(200);
        held.released = 1'b1;
        read_front(1'b0);
        expect_reg(REG_OVERRUN_COUNT, 32'(env.model.overruns), '1, "frame held across the boundary");
        require(env.model.overruns == 1, $sformatf("model counts %0d overruns, expected 1", env.model.overruns));

        // Cycle 5 is whole again
        traffic(layout, 1);
        read_front(1'b0);

        // Receive close below 15,652 ns, a period not above the offset, an unknown record
        records.delete();
        add_record(records, REC_TIMING, 0, timing_value(40000, 15000));
        add_record(records, REC_TIMING, 0, timing_value(20000, 20000));
        add_record(records, 8'h33, 0, 64'h1234);
        send_config(1, records, "refused");
        core_cycles(20);
        expect_reg(REG_ERRORS, {16'd3, 16'd0}, '1, "refused timing records");
        require(env.model.rejects == 3, $sformatf("model counts %0d rejects, expected 3", env.model.rejects));
        traffic(layout, 1);
        read_front(1'b0);

        // A timing record that takes effect after receive close moves the boundary a period on
        records.delete();
        layout_records(records, layout);
        add_record(records, REC_TIMING, 0, timing_value(40000, 15700));
        frames.delete();
        env.config_frames(records, "late", frames);
        wait_t(40000 - 15700 - 1000);
        env.queue_frames(0, frames);
        wait_closed();
        send_cycle(layout, '1, "after");
        wait_cycle(env.cycle + 1);
        require(frames[0].last_edge > env.closed_edge, "timing record did not land after receive close");
        require(env.core_edges - env.closed_edge > 5000, "ports not closed until the moved boundary");
        read_front(1'b0);

        // A period of 0 that lands after receive close reopens the ports and stops cycle starts
        records.delete();
        layout_records(records, layout);
        add_record(records, REC_TIMING, 0, timing_value(0, 0));
        add_record(records, REC_TIMING, 0, timing_value(0, 15700));
        frames.delete();
        env.config_frames(records, "stop", frames);
        wait_t(40000 - 15700 - 1000);
        env.queue_frames(0, frames);
        wait_closed();
        send_cycle(layout, '1, "open");
        wait_ports();
        require(!env.closed && env.model.period_ns == 0, "receive close did not end with a period of 0");
        starts = env.starts_checked;
        core_cycles(6000);
        read_status_page();
        require(env.starts_checked == starts, "cycle start after the period was set to 0");
        finish_checks();
        require(env.words_checked >= 4 * 2048, $sformatf("only %0d front words checked", env.words_checked));
    endtask

    // Slot timing and format, data written once, frames across the boundary, reads after a swap
    task automatic test_transmit();
        config_record_t records [$];
        bit [31:0]      data;
        bit [1:0]       response;
        bring_up();
        transmit_records(records, 9, 250, 199, 16300, 8000);
        add_record(records, REC_SLOT, 0, slot_entry(200, 2000));
        add_record(records, REC_SLOT, 1, slot_entry(300, 400));
        add_record(records, REC_SLOT, 2, slot_entry(2000, 3000));
        add_record(records, REC_SLOT, 5, slot_entry(2100, 4000));
        add_record(records, REC_SLOT, 6, slot_entry(2200, 100));
        add_record(records, REC_SLOT, 20, slot_entry(12000, 2000));
        add_record(records, REC_SLOT, 30, slot_entry(16000, 2000));
        add_record(records, REC_SLOT, 31, slot_entry(9000, 3000));
        add_record(records, REC_SLOT, 32, slot_entry(10000, 10000));
        add_record(records, REC_SLOT, 63, slot_entry(38500, 1000));
        add_record(records, REC_TIMING, 0, timing_value(40000, 15700));
        send_config(0, records, "config");
        env.tx_stall_percent = 20;
        wait_cycle(1);

        // The whole copy is written once, and RWr words are rewritten in every cycle
        wait_t(5000);
        write_tx_random(0, 128);
        write_tx_random(128, 128);
        for (int number = 2; number <= 6; number++) begin
            wait_t(20000);
            write_tx_random(125, 50);
            if (number == 2) begin
                write32(MAP_TX + 8, 32'h0000_0010, 4'hF);
            end
            wait_t(38000);
            env.tx_stall_percent = 60;
            wait_cycle(number);

            // Read-modify-write just after the swap keeps both bits
            if (number == 3 || number == 4) begin
                read32(MAP_TX + 8, data, response);
                require(response == RESP_OKAY && data[4] && (number == 3 || data[9]), $sformatf("transmit word read after swap %0d is %08h", number, data));
                write32(MAP_TX + 8, data | 32'h0000_0200, 4'hF);
            end
            wait_t(1500);
            env.tx_stall_percent = 20;
        end
        wait_t(39000);
        read_tables();
        finish_checks();
        for (int number = 2; number <= 5; number++) begin
            require(env.tx_frames_by_cycle.exists(number) && env.tx_frames_by_cycle[number] == 7, $sformatf("cycle %0d sent %0d frames, expected 7", number, env.tx_frames_by_cycle.exists(number) ? env.tx_frames_by_cycle[number] : 0));
        end
        require(env.tx_crossing_frames >= 4, $sformatf("only %0d frames crossed a boundary", env.tx_crossing_frames));
        require(env.tx_frames_checked >= 30, $sformatf("only %0d transmit frames checked", env.tx_frames_checked));
    endtask

    task automatic sync_from_master(longint delay);
        env.request_sync(env.master_ns() - env.local_ns, delay);
        core_cycles(2);
    endtask

    task automatic wait_steps(int count);
        realtime limit;
        limit = $realtime + 2000.0;
        while (env.steps_seen < count) begin
            @(posedge clk_core);
            if ($realtime > limit) begin
                env.fail($sformatf("step %0d not seen", count));
                break;
            end
        end
    endtask

    // Step to a grandmaster near 1.8 x 10^9 s, lock, rollover at the largest
    // increment after a 16 us last cycle, then a 60 us forward step close to a
    // 125 us boundary
    task automatic test_time();
        station_layout  layout;
        config_record_t records [$];
        realtime        limit;
        int             step_cycle;
        int             frames_before;
        layout = new();
        layout.full(1'b0);
        bring_up();
        layout_records(records, layout);
        add_record(records, REC_SERVO, 0, servo_value(65535, 16, 50000));
        add_record(records, REC_INCREMENT, 0, 64'(NOMINAL_RESET));
        transmit_records(records, 12, 96, 6, 64, 640);
        add_record(records, REC_SLOT, 0, slot_entry(5000, 10000));
        add_record(records, REC_SLOT, 1, slot_entry(130000, 5000));
        add_record(records, REC_TIMING, 0, timing_value(48000, 15700));
        send_config(0, records, "config");
        send_cycle(layout, '1, "c0");
        traffic_on   = 1'b1;
        traffic_mask = '1;
        fork
            traffic_background(layout);
        join_none

        // Step by 1.8 x 10^9 s to 50 us before a second whose count carries through 16 bits
        env.set_master(64'h6B49_FFFF * NS_PER_SEC + 64'd999_950_000);
        sync_from_master(480);
        wait_steps(1);
        core_cycles(100);
        expect_reg(REG_STATUS, 32'h0, 32'h2, "locked after the step");

        // With the master 10 us ahead the correction clamps at +2^20
        env.set_master(env.master_ns() + 10000);
        sync_from_master(480);
        core_cycles(SERVO_CYCLES + 20);
        expect_reg(REG_INCREMENT, NOMINAL_RESET + 32'(SERVO_LIMIT), '1, "largest increment");
        expect_reg(REG_STATUS, 32'h2, 32'h2, "locked after a servo Sync");
        limit = $realtime + 80000.0;
        while (env.rollovers_at_max == 0 && $realtime < limit) begin
            @(posedge clk_core);
        end
        require(env.rollovers_at_max > 0, "no second rollover at the largest increment");
        wait_cycle(env.cycle + 1);
        require(env.last_boundary % NS_PER_SEC == 0, $sformatf("cycle after the rollover opened at %0d", env.last_boundary));

        // 125 us cycles, and the cycle after next carries no frames
        records.delete();
        add_record(records, REC_TIMING, 0, timing_value(125000, 15700));
        send_config(1, records, "period");
        traffic_on = 1'b0;
        step_cycle = env.cycle + 1;
        wait_cycle(step_cycle);
        require(env.last_boundary % NS_PER_SEC == 125000, $sformatf("first 125 us cycle opened at %0d", env.last_boundary % NS_PER_SEC));
        read_front(1'b0);
        wait_t(60000);
        env.set_master(env.local_ns + 60000);
        sync_from_master(480);
        wait_steps(2);
        wait_t(130000);
        send_cycle(layout, station_set(0, 3, 1), "after");
        frames_before = env.tx_frames_checked;
        wait_cycle(step_cycle + 1);
        require(env.last_boundary % NS_PER_SEC == 375000, $sformatf("cycle after the step opened at %0d, expected 375000", env.last_boundary % NS_PER_SEC));
        require(env.tx_frames_by_cycle.exists(step_cycle) && env.tx_frames_by_cycle[step_cycle] == 1, "the cycle with the forward step did not send exactly its first slot");
        expect_reg(REG_OVERRUN_COUNT, 0, '1, "forward step near the boundary");
        read_front(1'b0);
        read_status_page();

        // With the master 20 us behind the correction clamps at -2^20
        wait_t(10000);
        env.set_master(env.local_ns - 20000);
        sync_from_master(480);
        core_cycles(SERVO_CYCLES + 20);
        expect_reg(REG_INCREMENT, NOMINAL_RESET - 32'(SERVO_LIMIT), '1, "smallest increment");

        // Step back by 70 us, so the boundary just passed lies ahead again
        wait_t(20000);
        env.set_master(env.local_ns - 70000);
        sync_from_master(480);
        wait_steps(3);
        expect_reg(REG_STATUS, 32'h0, 32'h2, "locked after the backward step");
        wait_cycle(env.cycle + 1);
        require(env.last_boundary % NS_PER_SEC == 375000, $sformatf("cycle after the backward step opened at %0d, expected 375000 again", env.last_boundary % NS_PER_SEC));
        read_front(1'b0);

        // Servo Syncs well inside the clamps, with gains of mixed bits and a
        // negative sum that floor must round down
        records.delete();
        add_record(records, REC_SERVO, 0, servo_value('h2C35, 'h0107, 50000));
        send_config(1, records, "gains");
        env.set_master(env.local_ns + 333);
        sync_from_master(480);
        core_cycles(SERVO_CYCLES + 20);
        expect_reg(REG_INCREMENT, env.increment, '1, "increment after a servo Sync of 333 ns");
        env.set_master(env.local_ns - 1234);
        sync_from_master(480);
        core_cycles(SERVO_CYCLES + 20);
        expect_reg(REG_INCREMENT, env.increment, '1, "increment after a servo Sync of -1234 ns");
        require(env.increment == NOMINAL_RESET - 32'd55478, $sformatf("model increment %08h after the servo Syncs", env.increment));
        finish_checks();
        require(env.steps_seen == 3, $sformatf("%0d steps seen, expected 3", env.steps_seen));
        require(env.tx_frames_checked > frames_before, "no transmit frame after the steps");
        require(env.words_checked >= 2 * 2048, $sformatf("only %0d front words checked", env.words_checked));
    endtask

    // ----------------------------------------------------------------------
    // Runs: resets
    // ----------------------------------------------------------------------

    task automatic wait_accepted(host_txn txn);
        realtime limit;
        limit = $realtime + 20000.0;
        while (!txn.accepted && !txn.done) begin
            @(posedge clk_host);
            if ($realtime > limit) begin
                env.fail($sformatf("host request at %04h not accepted", txn.address));
                break;
            end
        end
    endtask

    task automatic clear_port_queues();
        env.rx_queue[0].delete();
        env.rx_queue[1].delete();
    endtask

    // Core reset alone in mid-traffic, memories zero after the clear, and unused entries left to the clear
    task automatic test_unused();
        station_layout  layout;
        station_layout  sparse;
        config_record_t records [$];
        host_txn        reads;
        host_txn        writes;
        host_txn        first;
        host_txn        txn;
        bit [31:0]      data_list [$];
        bit [3:0]       strobe_list [$];
        layout = new();
        sparse = new();
        layout.full(1'b0);
        sparse.sparse();

        // Both resets at their minimum length from the start state
        power_up(3, 3, 0);
        wait_ready();
        flush_ports();
        layout_records(records, layout);
        transmit_records(records, 5, 128, 32, 0, 1024);
        add_record(records, REC_SLOT, 1, slot_entry(2900, 2000));
        add_record(records, REC_TIMING, 0, timing_value(40000, 15700));
        send_config(0, records, "config");
        send_cycle(layout, '1, "c0");
        traffic(layout, 1);
        write_tx_random(0, 64);
        wait_closed();
        send_cycle(layout, '1, "c2");
        wait_cycle(2);

        // Frames on both ports, a transmit frame and host bursts in flight
        wait_t(2950);
        reads = env.read(MAP_LINK, 255, 3'd2, BURST_INCR, 4'h1);
        for (int beat = 0; beat < 16; beat++) begin
            data_list.push_back(env.random());
            strobe_list.push_back(4'hF);
        end
        writes = env.write(MAP_TX + 16'h100, 15, 3'd2, BURST_INCR, 4'h2, data_list, strobe_list);
        wait_t(3050);
        require(env.tx_in_frame && !env.rx_idle(0) && !env.rx_idle(1), "core reset not in mid-traffic");
        core_reset_pulse(3);
        clear_port_queues();

        // An access in the first host cycle after the reset ends
        @(posedge clk_host);
        first = env.read(REG_STATUS, 0, 3'd2, BURST_INCR, 4'h5);
        host_wait(first);
        require(first.rresp.size() == 1 && first.rresp[0] == RESP_OKAY && first.rdata[0][0], "first access after the core reset");
        host_wait(reads);
        host_wait(writes);
        require(reads.done && writes.done && !reads.lost && !writes.lost, "host bursts across the core reset did not complete");
        wait_ports();

        // Memories read zero after the clear
        read_front(1'b1);
        read_tables();
        txn = env.read(MAP_TX, 255, 3'd2, BURST_INCR, 4'h6);
        host_wait(txn);

        // Ten stations, with entries 10 to 63 left to the memory clear
        records.delete();
        layout_records(records, sparse);
        add_record(records, REC_TIMING, 0, timing_value(40000, 15700));
        send_config(0, records, "sparse");
        send_cycle(sparse, '1, "s0");
        traffic(sparse, 2);
        read_front(1'b0);
        read_tables();
        traffic(sparse, 1);
        read_front(1'b1);

        finish_checks();
        require(env.words_checked >= 3 * 2048, $sformatf("only %0d front words checked", env.words_checked));
    endtask

    // Host reset alone in mid-traffic, a sweep of each reset over a transfer, and both resets together
    task automatic test_resets();
        station_layout  sparse;
        config_record_t records [$];
        host_txn        txn;
        host_txn        first;
        host_txn        burst [4];
        bit [31:0]      data_list [$];
        bit [3:0]       strobe_list [$];
        int             starts;
        int             lost;
        int             hits;
        realtime        limit;
        sparse = new();
        sparse.sparse();

        // Both resets at their minimum length, host released first
        power_up(3, 3, 1);
        wait_ready();
        flush_ports();
        layout_records(records, sparse);
        add_record(records, REC_TIMING, 0, timing_value(40000, 15700));
        send_config(0, records, "config");
        write_tx_random(0, 128);
        write_tx_random(128, 128);
        send_cycle(sparse, '1, "c0");
        traffic_on   = 1'b1;
        traffic_mask = '1;
        fork
            traffic_background(sparse);
        join_none
        wait_cycle(2);

        // Host reset with reads and a write in flight
        for (int beat = 0; beat < 16; beat++) begin
            data_list.push_back(env.random());
            strobe_list.push_back(4'hF);
        end
        burst[0] = env.read(MAP_LINK, 255, 3'd2, BURST_INCR, 4'h1);
        burst[1] = env.read(MAP_TX, 63, 3'd2, BURST_INCR, 4'h2);
        burst[2] = env.write(MAP_TX + 16'h400, 15, 3'd2, BURST_INCR, 4'h3, data_list, strobe_list);
        burst[3] = env.read(MAP_STATUS, 15, 3'd2, BURST_INCR, 4'h4);
        host_cycles(40);
        starts = env.starts_checked;
        host_reset_pulse(3);
        @(posedge clk_host);
        first = env.read(MAP_TX + 16'h100, 3, 3'd2, BURST_INCR, 4'h7);
        host_wait(first);
        require(first.done && !first.lost && first.rdata.size() == 4, "first read after the host reset");
        host_cycles(100);
        read_front(1'b1);

        // Sweep a minimum host reset over one transfer, and the next read must get its own data
        lost = 0;
        for (int offset = 0; offset < 32; offset++) begin
            if (offset >= 16) begin
                data_list.delete();
                strobe_list.delete();
                data_list.push_back(env.random());
                strobe_list.push_back(4'hF);
                txn = env.write(16'(MAP_TX + 8 * (200 + offset)), 0, 3'd2, BURST_INCR, 4'(offset), data_list, strobe_list);
            end else begin
                txn = env.read(16'(int'(MAP_TX) + 8 * (40 + offset) + 4 * (offset % 2)), 0, 3'd2, BURST_INCR, 4'(offset));
            end
            wait_accepted(txn);
            host_cycles(offset % 16);
            #(real'(offset % 7) * 1.3);
            lost = lost + (txn.done ? 0 : 1);
            host_reset_pulse(3);
            @(posedge clk_host);
            first = env.read(16'(MAP_TX + 8 * offset), 0, 3'd2, BURST_INCR, 4'(offset + 1));
            host_wait(first);
            require(first.done && !first.lost, $sformatf("read after host reset %0d did not complete", offset));
            host_cycles(30);
        end
        wait_cycle(env.cycle + 2);
        env.note($sformatf("%0d of 32 swept transfers were lost in the host reset", lost));
        require(lost >= 6, $sformatf("only %0d swept transfers were in flight at the host reset", lost));
        require(env.starts_checked >= starts + 2, "cycle starts stopped during host resets");

        // The core sweep runs without traffic
        traffic_on = 1'b0;
        wait_closed();
        wait_cycle(env.cycle + 1);
        wait_ports();
        clear_port_queues();

        // Sweep a minimum core reset over a read and a write crossing the clocks
        hits = env.responses_hit;
        for (int offset = 0; offset < 32; offset++) begin
            if (offset < 16) begin
                txn = env.read(16'(MAP_LINK + 8 * offset), 1, 3'd2, BURST_INCR, 4'(offset));
            end else begin
                data_list.delete();
                strobe_list.delete();
                data_list.push_back(env.random());
                strobe_list.push_back(4'hF);
                txn = env.write(16'(MAP_TX + 8 * offset), 0, 3'd2, BURST_INCR, 4'(offset), data_list, strobe_list);
            end
            wait_accepted(txn);
            host_cycles(offset % 16);
            #(real'(offset % 5) * 1.7);
            core_reset_pulse(3);
            @(posedge clk_host);
            first = env.read(REG_CYCLE_COUNT, 0, 3'd2, BURST_INCR, 4'hE);
            host_wait(txn);
            host_wait(first);
            require(txn.done && !txn.lost, $sformatf("transfer hit by a core reset %0d host cycles in did not complete", offset));
            require(first.rresp.size() == 1 && first.rresp[0] == RESP_OKAY, $sformatf("first read after core reset %0d failed", offset));
        end
        env.note($sformatf("%0d of 32 swept transfers crossed the core reset", env.responses_hit - hits));
        require(env.responses_hit - hits >= 6, $sformatf("only %0d swept transfers crossed a core reset", env.responses_hit - hits));

        // Two write bursts taken before a core reset, the first with part of
        // its data, get the rest of their data only after the memory clear
        data_list.delete();
        strobe_list.delete();
        for (int beat = 0; beat < 4; beat++) begin
            data_list.push_back(env.random());
            strobe_list.push_back(4'hF);
        end
        burst[0] = env.write(MAP_TX + 16'h600, 3, 3'd2, BURST_INCR, 4'h5, data_list, strobe_list);
        burst[1] = env.write(MAP_TX + 16'h640, 3, 3'd2, BURST_INCR, 4'h6, data_list, strobe_list);
        limit = $realtime + 20000.0;
        while (env.w_beat < 2 && $realtime < limit) begin
            @(posedge clk_host);
        end
        env.w_gap_percent = 100;
        require(env.w_beat >= 2 && env.w_beat < 4, $sformatf("write data stopped at beat %0d of 4", env.w_beat));
        wait_accepted(burst[1]);
        core_reset_pulse(3);
        core_cycles(CLEAR_CYCLES + 200);
        env.w_gap_percent = 0;
        host_wait(burst[1]);
        require(burst[0].done && burst[1].done && burst[0].bresp == RESP_SLVERR && burst[1].bresp == RESP_SLVERR, "write bursts whose data outlived a core reset did not end with SLVERR");

        flush_ports();

        // Both resets together at their minimum length, with a read in flight
        txn = env.read(MAP_LINK, 63, 3'd2, BURST_INCR, 4'h8);
        wait_accepted(txn);
        host_cycles(5);
        both_reset_pulse(3);
        clear_port_queues();
        wait_ready();
        flush_ports();

        // Core first and host one cycle later, host released first
        txn = env.read(MAP_TX, 15, 3'd2, BURST_INCR, 4'h9);
        wait_accepted(txn);
        rst_core_n = 1'b0;
        env.core_reset_assert();
        host_cycles(1);
        host_reset_pulse(3);
        #(2.0 * core_period);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        env.core_reset_release();
        wait_ready();
        flush_ports();

        // Traffic after both
        records.delete();
        layout_records(records, sparse);
        add_record(records, REC_TIMING, 0, timing_value(40000, 15700));
        send_config(0, records, "again");
        send_cycle(sparse, '1, "a0");
        traffic(sparse, 2);
        read_front(1'b0);
        finish_checks();
        require(env.words_checked >= 2 * 2048, $sformatf("only %0d front words checked", env.words_checked));
    endtask

    // ----------------------------------------------------------------------
    // Runs: frames and host bursts
    // ----------------------------------------------------------------------

    function automatic rx_frame one_frame(station_layout layout, int port, bit [63:0] send, string label);
        rx_frame frames [$];
        env.cycle_frames(layout, port, send, label, frames);
        return frames[0];
    endfunction

    // Bad, truncated, foreign and miscounted frames, and configuration frames in mid-traffic
    task automatic test_frames();
        station_layout  layout;
        config_record_t records [$];
        rx_frame        frame;
        rx_frame        config_frame;
        rx_frame        frames [$];
        layout = new();
        layout.edges();
        bring_up();
        layout_records(records, layout);
        add_record(records, REC_TIMING, 0, timing_value(40000, 15700));
        send_config(0, records, "config");
        send_cycle(layout, '1, "c0");
        traffic(layout, 1);
        wait_closed();

        // Port 0: two bad frames, a good one, foreign frames, a short header, a miscounted segment
        frame       = one_frame(layout, 0, station_set(0, 0, 1), "bad01");
        frame.tuser = 2'b01;
        env.rx_queue[0].push_back(frame);
        frame       = one_frame(layout, 0, station_set(2, 4, 2), "bad10");
        frame.tuser = 2'b10;
        env.rx_queue[0].push_back(frame);
        env.rx_queue[0].push_back(one_frame(layout, 0, station_set(6, 8, 2), "good"));
        frame = new("foreign", env.random64());
        frame.foreign_header(16'h0800, FRAME_CYCLIC, 1);
        frame.segment(8, entry_ry_bits(layout.entry[8]), entry_rww_words(layout.entry[8]));
        env.rx_queue[0].push_back(frame);
        frame = new("type3", env.random64());
        frame.header(8'h03, 1);
        frame.segment(8, entry_ry_bits(layout.entry[8]), entry_rww_words(layout.entry[8]));
        env.rx_queue[0].push_back(frame);
        frame = new("short", env.random64());
        frame.header(FRAME_CYCLIC, 1);
        frame.cut(3);
        env.rx_queue[0].push_back(frame);
        frame = new("miscount", env.random64());
        frame.header(FRAME_CYCLIC, 1);
        frame.segment(6, entry_ry_bits(layout.entry[6]) + 1, entry_rww_words(layout.entry[6]));
        frame.stall_rate = 15;
        env.rx_queue[0].push_back(frame);

        // Port 1: a frame cut inside a segment, a bad frame, segments beyond the count, an unused station
        frame = one_frame(layout, 1, station_set(1, 5, 2), "cut");
        frame.cut(4 + layout.segment_beats(1) + 1 + layout.segment_beats(3) / 2);
        env.rx_queue[1].push_back(frame);
        frame       = one_frame(layout, 1, station_set(7, 7, 1), "bad11");
        frame.tuser = 2'b11;
        env.rx_queue[1].push_back(frame);
        frame = new("beyond", env.random64());
        frame.header(FRAME_CYCLIC, 2);
        frame.segment(7, entry_ry_bits(layout.entry[7]), entry_rww_words(layout.entry[7]));
        frame.segment(9, entry_ry_bits(layout.entry[9]), entry_rww_words(layout.entry[9]));
        frame.segment(10, entry_ry_bits(layout.entry[10]), entry_rww_words(layout.entry[10]));
        env.rx_queue[1].push_back(frame);
        frame = new("unused", env.random64());
        frame.header(FRAME_CYCLIC, 12);
        frame.segment(4, 0, 0);
        for (int index = 0; index < 11; index++) begin
            frame.segment(30, 32, 2);
        end
        env.rx_queue[1].push_back(frame);
        frame = new("missing", env.random64());
        frame.header(FRAME_CYCLIC, 3);
        frame.segment(1, entry_ry_bits(layout.entry[1]), entry_rww_words(layout.entry[1]));
        frame.segment(5, entry_ry_bits(layout.entry[5]), entry_rww_words(layout.entry[5]));
        frame.stall_rate = 30;
        env.rx_queue[1].push_back(frame);
        wait_cycle(2);
        wait_closed();

        // In cycle 3 a configuration frame comes between cyclic frames on port 0 while port 1 streams
        layout.entry[20] = station_entry(31000, 77, 31077, 9);
        layout.port[20]  = 0;
        layout.entry[21] = station_entry(31221, 300, 31521, 40);
        layout.port[21]  = 1;
        env.rx_queue[0].push_back(one_frame(layout, 0, station_set(0, 0, 1), "first"));
        records.delete();
        add_record(records, REC_OFFSET, 20, layout.entry[20]);
        add_record(records, REC_OFFSET, 21, layout.entry[21]);
        add_record(records, REC_TIMING, 0, timing_value(40000, 15700));
        add_record(records, 8'h7E, 0, 64'h0);
        add_record(records, REC_TIMEOUT, 0, 64'h5);
        frames.delete();
        env.config_frames(records, "midtraffic", frames);
        config_frame = frames[0];
        env.rx_queue[0].push_back(config_frame);
        frame = new("cutrecord", env.random64());
        frame.header(FRAME_CONFIG, 2);
        frame.record(REC_SLOT, 9, slot_entry(1000, 500));
        frame.record(REC_OFFSET, 22, station_entry(40000, 64, 40064, 4));
        frame.cut(4 + 3 + 2);
        env.rx_queue[0].push_back(frame);
        frames.delete();
        env.cycle_frames(layout, 0, station_set(2, 20, 2), "rest", frames);
        env.queue_frames(0, frames);
        frames.delete();
        env.cycle_frames(layout, 1, station_set(1, 10, 1), "stream", frames);
        env.queue_frames(1, frames);
        wait_cycle(3);
        while (!config_frame.done) begin
            @(posedge clk_core);
        end
        core_cycles(100);
        env.rx_queue[1].push_back(one_frame(layout, 1, station_set(21, 21, 1), "late21"));
        read_front(1'b0);

        // Configuration frames on both ports at once
        wait_t(12000);
        layout.entry[24] = station_entry(33000, 50, 33050, 7);
        layout.port[24]  = 0;
        layout.entry[25] = station_entry(33162, 30, 33192, 3);
        layout.port[25]  = 1;
        for (int port = 0; port < 2; port++) begin
            records.delete();
            for (int index = 0; index < 12; index++) begin
                add_record(records, REC_OFFSET, 40 + 12 * port + index, station_entry(env.random_range(0, 65535), 0, env.random_range(0, 65535), 0));
            end
            add_record(records, REC_OFFSET, 24 + port, layout.entry[24 + port]);
            add_record(records, REC_SLOT, 10 + port, slot_entry(2000 + 1000 * port, 500));
            frames.delete();
            env.config_frames(records, $sformatf("both%0d", port), frames);
            env.queue_frames(port, frames);
        end
        wait_ports();

        // Port-0 stations again on port 1, well after their first segments: the later one wins
        frame = new("cross", env.random64());
        frame.header(FRAME_CYCLIC, 2);
        frame.segment(2, entry_ry_bits(layout.entry[2]), entry_rww_words(layout.entry[2]));
        frame.segment(8, entry_ry_bits(layout.entry[8]), entry_rww_words(layout.entry[8]) + 1);
        env.rx_queue[1].push_back(frame);
        wait_ports();

        // Cycles 4 and 5 with the new stations
        traffic(layout, 1);
        read_front(1'b0);
        traffic(layout, 1);
        read_front(1'b0);
        read_tables();
        core_cycles(200);
        expect_reg(REG_BAD_FRAMES, {16'(env.model.bad_frames[1]), 16'(env.model.bad_frames[0])}, '1, "bad frame counts");
        expect_reg(REG_ERRORS, {16'(env.model.rejects), 16'(env.model.segment_errors)}, '1, "segment errors and rejects");
        require(env.model.bad_frames[0] == 2 && env.model.bad_frames[1] == 1, "model bad frame counts");
        require(env.model.segment_errors == 15 && env.model.rejects == 1, $sformatf("model counts %0d segment errors and %0d rejects", env.model.segment_errors, env.model.rejects));
        finish_checks();
        require(env.words_checked >= 3 * 2048, $sformatf("only %0d front words checked", env.words_checked));
    endtask

    function automatic host_txn burst_write(bit [15:0] address, int len, bit [2:0] size, bit [1:0] burst, bit [3:0] id, bit [3:0] strobes);
        bit [31:0] data_list [$];
        bit [3:0]  strobe_list [$];
        host_txn   txn;
        for (int beat = 0; beat <= len; beat++) begin
            data_list.push_back(env.random());
            strobe_list.push_back(strobes == 4'h0 ? 4'(env.random()) : strobes);
        end
        txn = env.write(address, len, size, burst, id, data_list, strobe_list);
        txn.legal_strobes();
        return txn;
    endfunction

    // Burst types, sizes, strobes, error responses, ordering and table read-back
    task automatic test_host();
        station_layout  layout;
        config_record_t records [$];
        rx_frame        frames [$];
        host_txn        txn;
        layout = new();
        layout.edges();
        bring_up();
        layout_records(records, layout);
        add_record(records, REC_SLOT, 4, slot_entry(5000, 1000));
        add_record(records, REC_SLOT, 33, slot_entry(15000, 1000));
        transmit_records(records, 3, 70, 0, 0, 64);
        add_record(records, REC_TIMING, 0, timing_value(40000, 15700));
        send_config(0, records, "config");
        send_cycle(layout, '1, "c0");
        traffic_on   = 1'b1;
        traffic_mask = '1;
        fork
            traffic_background(layout);
        join_none
        wait_cycle(2);

        // Reads: INCR, WRAP, FIXED, narrow, unaligned and across a 4 KB page
        txn = env.read(16'h0000, 255, 3'd2, BURST_INCR, 4'h0);
        txn = env.read(16'h0104, 15, 3'd2, BURST_INCR, 4'h1);
        txn = env.read(16'h0FF8, 3, 3'd2, BURST_INCR, 4'h2);
        txn = env.read(16'h1FFC, 0, 3'd2, BURST_INCR, 4'h3);
        txn = env.read(16'h0013, 3, 3'd2, BURST_INCR, 4'h4);
        txn = env.read(16'h0021, 7, 3'd0, BURST_INCR, 4'h5);
        txn = env.read(16'h0042, 5, 3'd1, BURST_INCR, 4'h6);
        txn = env.read(16'h0038, 3, 3'd2, BURST_WRAP, 4'h7);
        txn = env.read(16'h0104, 7, 3'd2, BURST_WRAP, 4'h8);
        txn = env.read(16'h0206, 15, 3'd1, BURST_WRAP, 4'h9);
        txn = env.read(MAP_STATUS, 3, 3'd2, BURST_FIXED, 4'hA);
        txn = env.read(16'h0010, 7, 3'd2, BURST_FIXED, 4'hB);
        txn = env.read(REG_TIME_NS, 2, 3'd2, BURST_INCR, 4'hC);
        host_wait(txn);

        // Refused bursts and unmapped addresses
        txn = env.read(16'h0100, 2, 3'd2, BURST_WRAP, 4'h1);
        txn = env.read(16'h0100, 3, 3'd2, BURST_BAD, 4'h2);
        txn = env.read(16'h0100, 1, 3'd3, BURST_INCR, 4'h3);
        txn = env.read(16'h2800, 0, 3'd2, BURST_INCR, 4'h4);
        txn = env.read(16'h2FFC, 1, 3'd2, BURST_INCR, 4'h5);
        txn = env.read(16'h3200, 0, 3'd2, BURST_INCR, 4'h6);
        txn = env.read(16'h3600, 0, 3'd2, BURST_INCR, 4'h7);
        txn = env.read(16'h3840, 0, 3'd2, BURST_INCR, 4'h8);
        txn = env.read(16'hFFFC, 0, 3'd2, BURST_INCR, 4'h9);
        txn = env.read(16'h27F8, 3, 3'd2, BURST_INCR, 4'hA);
        host_wait(txn);

        // Writes to the transmit copy with strobes, then read back
        txn = burst_write(16'h2000, 255, 3'd2, BURST_INCR, 4'h0, 4'hF);
        txn = burst_write(16'h2400, 255, 3'd2, BURST_INCR, 4'h1, 4'h0);
        txn = burst_write(16'h2003, 0, 3'd0, BURST_INCR, 4'h2, 4'h8);
        txn = burst_write(16'h2012, 0, 3'd1, BURST_INCR, 4'h3, 4'hC);
        txn = burst_write(16'h2021, 2, 3'd2, BURST_INCR, 4'h4, 4'hF);
        txn = burst_write(16'h2034, 3, 3'd2, BURST_WRAP, 4'h5, 4'hF);
        txn = burst_write(16'h2040, 3, 3'd2, BURST_FIXED, 4'h6, 4'hF);
        txn = burst_write(16'h2051, 6, 3'd0, BURST_INCR, 4'h7, 4'hF);
        txn = burst_write(16'h2062, 4, 3'd1, BURST_WRAP, 4'h8, 4'hF);
        txn = burst_write(16'h2100, 15, 3'd2, BURST_INCR, 4'h9, 4'h0);
        host_wait(txn);
        txn = env.read(16'h2000, 255, 3'd2, BURST_INCR, 4'h1);
        txn = env.read(16'h2400, 255, 3'd2, BURST_INCR, 4'h2);
        host_wait(txn);

        // Writes that are refused or decode to nothing, and bursts that leave the copy
        txn = burst_write(16'h0000, 0, 3'd2, BURST_INCR, 4'h1, 4'hF);
        txn = burst_write(16'h3000, 1, 3'd2, BURST_INCR, 4'h2, 4'hF);
        txn = burst_write(16'h3400, 0, 3'd2, BURST_INCR, 4'h3, 4'hF);
        txn = burst_write(16'h3800, 0, 3'd2, BURST_INCR, 4'h4, 4'hF);
        txn = burst_write(16'h2800, 0, 3'd2, BURST_INCR, 4'h5, 4'hF);
        txn = burst_write(16'hF000, 3, 3'd2, BURST_INCR, 4'h6, 4'hF);
        txn = burst_write(16'h2200, 3, 3'd2, BURST_BAD, 4'h7, 4'hF);
        txn = burst_write(16'h2200, 4, 3'd2, BURST_WRAP, 4'h8, 4'hF);
        txn = burst_write(16'h2200, 1, 3'd3, BURST_INCR, 4'h9, 4'hF);
        txn = burst_write(16'h27F8, 3, 3'd2, BURST_INCR, 4'hA, 4'hF);
        txn = burst_write(16'h1FF8, 3, 3'd2, BURST_INCR, 4'hB, 4'hF);
        host_wait(txn);
        txn = env.read(16'h2200, 7, 3'd2, BURST_INCR, 4'h3);
        txn = env.read(16'h27F0, 3, 3'd2, BURST_INCR, 4'h4);
        txn = env.read(16'h2000, 3, 3'd2, BURST_INCR, 4'h5);
        host_wait(txn);

        // Table reads at full rate while a configuration frame rewrites unused entries
        records.delete();
        for (int index = 11; index < 64; index++) begin
            add_record(records, REC_OFFSET, index, station_entry(env.random_range(0, 65535), 0, env.random_range(0, 65535), 0));
        end
        for (int index = 40; index < 64; index++) begin
            add_record(records, REC_SLOT, index, slot_entry(env.random_range(0, 100000), 0));
        end
        frames.delete();
        env.config_frames(records, "tables", frames);
        env.queue_frames(0, frames);
        while (!env.rx_idle(0)) begin
            read_tables();
        end
        read_tables();

        // Write bursts whose data trickles in with nothing else in flight
        env.w_gap_percent = 90;
        for (int index = 0; index < 3; index++) begin
            txn = burst_write(16'(16'h2600 + 64 * index), 15, 3'd2, BURST_INCR, 4'(index), 4'hF);
        end
        host_wait(txn);
        env.w_gap_percent = 0;
        txn = env.read(16'h2600, 47, 3'd2, BURST_INCR, 4'h5);
        host_wait(txn);

        // Many in flight with ready and data stalls, responses in order with their IDs
        env.bready_percent = 30;
        env.rready_percent = 30;
        env.w_gap_percent  = 30;
        for (int index = 0; index < 12; index++) begin
            txn = env.read(16'(32 * index), index, 3'd2, BURST_INCR, 4'(index));
            txn = burst_write(16'(16'h2300 + 16 * index), index % 4, 3'd2, BURST_INCR, 4'(15 - index), 4'h0);
            txn = env.read(16'(16'h2300 + 16 * index), index % 4, 3'd2, BURST_INCR, 4'(index));
        end
        host_wait(txn);
        env.bready_percent = 0;
        env.rready_percent = 0;
        env.w_gap_percent  = 0;
        read_tables();
        read_status_page();
        read_front(1'b1);
        traffic_on = 1'b0;
        wait_closed();
        wait_cycle(env.cycle + 1);
        read_front(1'b1);
        finish_checks();
        require(env.registers_checked >= 800, $sformatf("only %0d register and table words checked", env.registers_checked));
        require(env.words_checked >= 2 * 2048, $sformatf("only %0d front words checked", env.words_checked));
    endtask

    // ----------------------------------------------------------------------
    // Runs: limits
    // ----------------------------------------------------------------------

    task automatic queue_when_room(int port, rx_frame frame);
        realtime limit;
        limit = $realtime + 400000.0;
        while (env.rx_queue[port].size() >= 4) begin
            @(posedge clk_core);
            if ($realtime > limit) begin
                env.fail($sformatf("port %0d took no frame for 400 us", port));
                break;
            end
        end
        env.rx_queue[port].push_back(frame);
    endtask

    // Enough bad frames, failed segments and refused records to saturate
    // every 16-bit counter, each port carrying half of the shared ones
    task automatic saturate_counters(int port);
        rx_frame frame;
        for (int count = 0; count < 65540; count++) begin
            frame = new("bad", env.random64());
            frame.beats.push_back(env.random());
            frame.tuser = 2'(1 + count % 3);
            queue_when_room(port, frame);
        end
        for (int count = 0; count < 129; count++) begin
            frame = new("failed", env.random64());
            frame.header(FRAME_CYCLIC, 255);
            for (int index = 0; index < 255; index++) begin
                frame.segment(62 + port, 0, 0);
            end
            queue_when_room(port, frame);
        end
        for (int count = 0; count < 274; count++) begin
            frame = new("refused", env.random64());
            frame.header(FRAME_CONFIG, 120);
            for (int index = 0; index < 120; index++) begin
                frame.record(8'h7F, index % 64, env.random64());
            end
            queue_when_room(port, frame);
        end
    endtask

    // Window edges on exact local time at a 9 ns increment, then a cycle
    // longer than 2^25 ns at a 255 ns increment while every counter saturates
    task automatic test_limits();
        config_record_t records [$];
        int             phase;
        int             start;
        int             offset [5];
        int             window [5];
        int             sent;
        int             long_cycle;
        offset = '{0, 1, 1, 8, 8};
        window = '{1, 8, 9, 1, 2};
        bring_up();
        write_tx_random(0, 8);
        add_record(records, REC_INCREMENT, 0, 64'h0900_0000);
        transmit_records(records, 4, 0, 3, 0, 100);
        send_config(0, records, "increment");
        core_cycles(20);

        // Local time now moves by exactly 9 ns a cycle and the period is a
        // multiple of 9, so t takes the same residue modulo 9 in every cycle.
        // A start placed at residue offset is first reached at t = start + (9 - offset) % 9.
        phase = int'(env.local_ns % 9);
        records.delete();
        sent = 0;
        for (int slot = 0; slot < 30; slot++) begin
            start = 9 * (222 + 78 * slot) + (phase + offset[slot % 5]) % 9;
            add_record(records, REC_SLOT, slot, slot_entry(start, window[slot % 5]));
            sent = sent + (((9 - offset[slot % 5]) % 9 < window[slot % 5]) ? 1 : 0);
        end
        add_record(records, REC_TIMING, 0, timing_value(40005, 15700));
        send_config(0, records, "edges");
        wait_cycle(4);
        for (int number = 1; number <= 3; number++) begin
            require(env.tx_frames_by_cycle.exists(number) && env.tx_frames_by_cycle[number] == sent, $sformatf("cycle %0d sent %0d frames on 1 ns to 9 ns windows, expected %0d", number, env.tx_frames_by_cycle.exists(number) ? env.tx_frames_by_cycle[number] : 0, sent));
        end

        // A step to 8 us before a second puts local time plus the offset into
        // the next second, whose first boundary is then 40,005 ns in
        env.set_master(NS_PER_SEC - 8000);
        sync_from_master(480);
        wait_steps(1);
        wait_cycle(env.cycle + 1);
        require(env.last_boundary == NS_PER_SEC + 40005, $sformatf("cycle after the step to the end of a second opened at %0d", env.last_boundary));

        // A step to 300 ns before receive close lets receive close start while
        // the boundary is being chosen, so either this boundary or the next is taken
        env.set_master(NS_PER_SEC + 2 * 40005 - 15700 - 300);
        sync_from_master(480);
        wait_steps(2);
        wait_cycle(env.cycle + 1);

        // Slot 0 falls due halfway through a 34 ms cycle and its frame is held
        // by the MAC past t = 2^25 ns, so slot 1 is reached with t beyond the
        // 25 bits of any start plus window. The records land after the last
        // slot of this cycle and before its receive close.
        wait_t(23000);
        records.delete();
        add_record(records, REC_TIMING, 0, timing_value(0, 15700));
        add_record(records, REC_SLOT, 0, slot_entry(16777215, 16777215));
        add_record(records, REC_SLOT, 1, slot_entry(100, 16000000));
        for (int slot = 2; slot < 30; slot++) begin
            add_record(records, REC_SLOT, slot, 64'h0);
        end
        add_record(records, REC_INCREMENT, 0, 64'hFF00_0000);
        add_record(records, REC_TIMING, 0, timing_value(34000000, 1000000));
        send_config(0, records, "long");

        // Step to 32.9 ms, so the boundary at 34 ms is still an offset ahead
        env.set_master(32900000);
        sync_from_master(480);
        wait_steps(3);

        // Counters saturate on both ports during the long cycle
        fork
            saturate_counters(0);
            saturate_counters(1);
            begin
                wait_cycle(env.cycle + 1);
                long_cycle = env.cycle;
                wait_t(16000000, 1000000.0);
                env.tx_stall_percent = 100;
                wait_t(64'd1 << 25, 1000000.0);
                wait_t((64'd1 << 25) + 20000);
                require(env.tx_in_frame, "slot 0 frame not held past t = 2^25 ns");
                env.tx_stall_percent = 0;
                wait_t((64'd1 << 25) + 400000);
                require(env.tx_frames_by_cycle.exists(long_cycle) && env.tx_frames_by_cycle[long_cycle] == 1, "the 34 ms cycle did not send exactly one frame");
            end
        join
        wait_ports();
        read_status_page();
        expect_reg(REG_BAD_FRAMES, 32'hFFFF_FFFF, '1, "bad frame counts at saturation");
        expect_reg(REG_ERRORS, 32'hFFFF_FFFF, '1, "segment errors and rejects at saturation");
        finish_checks();
        require(env.model.bad_frames[0] == 65535 && env.model.bad_frames[1] == 65535, "model bad frame counts not saturated");
        require(env.model.segment_errors == 65535 && env.model.rejects == 65535, "model error counts not saturated");
    endtask

    // ----------------------------------------------------------------------
    // Run selection, watchdog and verdict
    // ----------------------------------------------------------------------

    task automatic verdict();
        if (env.failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s with %0d failures", test_name, env.failures);
        end
    endtask

    initial begin : run
        string text;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", test_seed)) begin
            test_seed = 1;
        end
        if ($value$plusargs("period_ns=%s", text)) begin
            core_period = text.atoreal();
        end
        traffic_on   = 1'b0;
        traffic_mask = '1;
        env          = new(test_name, test_seed, core_period, host_period);
        env_ready    = 1'b1;
        case (test_name)
            "workload": test_workload();
            "one_port": test_one_port();
            "edges": test_edges();
            "copy_forward": test_copy_forward();
            "close": test_close();
            "transmit": test_transmit();
            "time": test_time();
            "unused": test_unused();
            "resets": test_resets();
            "frames": test_frames();
            "host": test_host();
            "limits": test_limits();
            default: env.fail($sformatf("unknown test %s", test_name));
        endcase
        verdict();
        $finish;
    end

    // Every run ends within 4 ms of simulated time
    initial begin : watchdog
        #4000000.0;
        env.fail("watchdog: run did not finish within 4 ms");
        verdict();
        $finish;
    end

endmodule
