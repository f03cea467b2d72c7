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
    logic        test_mode  = 1'b0;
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
        .test_mode      (test_mode),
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

    // Local time reaches at_ns, across steps and boundaries
    task automatic wait_local(longint at_ns);
        realtime limit;
        limit = $realtime + 400000.0;
        while (env.local_ns < at_ns) begin
            @(posedge clk_core);
            if ($realtime > limit) begin
                env.fail($sformatf("local time %0d ns not reached", at_ns));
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
        refresh_cases();
        head_cases();
        finish_checks();
        require(env.words_checked >= 4 * 2048, $sformatf("only %0d front words checked", env.words_checked));
    endtask

    // ----------------------------------------------------------------------
    // Station areas read back whole
    // ----------------------------------------------------------------------

    // Both areas of an entry in the front copy, RY bits first, at most 512 bits
    task automatic read_areas(bit [63:0] entry, output bit [511:0] bits);
        host_txn txn;
        int      first;
        int      length;
        int      words;
        int      position;
        int      address;
        bits     = '0;
        position = 0;
        for (int area = 0; area < 2; area++) begin
            first  = (area == 0) ? entry_ry_offset(entry) : entry_rww_offset(entry);
            length = (area == 0) ? entry_ry_bits(entry) : 16 * entry_rww_words(entry);
            if (length == 0) begin
                continue;
            end
            words = (first % 64 + length + 63) / 64;
            txn   = env.read(16'(MAP_LINK + 8 * (first / 64)), 2 * words - 1, 3'd2, BURST_INCR, 4'hD);
            host_wait(txn);
            if (txn.rdata.size() != 2 * words) begin
                env.fail($sformatf("front copy from bit %0d not read", first));
                continue;
            end
            for (int index = 0; index < length; index++) begin
                address         = first % 64 + index;
                bits[position]  = txn.rdata[address / 32][address % 32];
                position++;
            end
        end
    endtask

    // The areas that a good segment writes, in the order of read_areas
    function automatic bit [511:0] segment_areas(frame_item item);
        bit [511:0] bits;
        bit [31:0]  word;
        int         position;
        bits     = '0;
        position = 0;
        for (int index = 0; index < item.ry_bits; index++) begin
            word            = item.payload[index / 32];
            bits[position]  = word[index % 32];
            position++;
        end
        for (int index = 0; index < 16 * item.rww_words; index++) begin
            word            = item.payload[ceil_div(item.ry_bits, 32) + index / 32];
            bits[position]  = word[index % 32];
            position++;
        end
        return bits;
    endfunction

    // ----------------------------------------------------------------------
    // One station at both port heads
    // ----------------------------------------------------------------------

    // Stations 7 and 8 take 12 beats a segment. One port carries two
    // segments of station 7, the other one of station 8 and one of station 7.
    // A frame of unused station 9 follows on each port, longer than the
    // port's FIFOs, so a port whose lookups have stopped stops taking beats.
    bit [63:0] head_entry [2];

    task automatic head_setup();
        config_record_t records [$];
        head_entry[0] = station_entry(40000, 189, 40300, 9);
        head_entry[1] = station_entry(41000, 189, 41300, 9);
        add_record(records, REC_OFFSET, 7, head_entry[0]);
        add_record(records, REC_OFFSET, 8, head_entry[1]);
        add_record(records, REC_TIMING, 0, timing_value(20000, 15700));
        send_config(0, records, "heads");
        wait_cycle(env.cycle + 1);
    endtask

    function automatic rx_frame head_frame(string label, int first);
        rx_frame   frame;
        bit [63:0] seed;
        seed  = case_seed(first);
        frame = new(label, seed);
        frame.header(FRAME_CYCLIC, 2);
        frame.segment(first, 189, 9);
        frame.segment(7, 189, 9);
        return frame;
    endfunction

    function automatic rx_frame tail_frame(string label);
        rx_frame   frame;
        bit [63:0] seed;
        seed  = case_seed(9);
        frame = new(label, seed);
        frame.header(FRAME_CYCLIC, 1);
        frame.segment(9, 0, 48);
        return frame;
    endfunction

    // The second segment headers of both frames are held and then offered
    // the given number of cycles after the last beat of the first station 7
    // segment, so that both reach their port heads as it drains. The given
    // port carries station 7 twice. Returns 1 when both ports stopped.
    task automatic head_trial(int port, int port_delay, int other_delay, output bit stopped);
        rx_frame    frames [2];
        rx_frame    tails [2];
        bit [511:0] image;
        bit [511:0] neighbour;
        bit [511:0] expected [2];
        bit [31:0]  flags;
        bit [1:0]   response;
        longint     taken;
        int         quiet;
        string      label;
        label            = $sformatf("heads.p%0d.d%0d.d%0d", port, port_delay, other_delay);
        frames[port]     = head_frame($sformatf("%s.p%0d", label, port), 7);
        frames[1 - port] = head_frame($sformatf("%s.p%0d", label, 1 - port), 8);
        tails[0]         = tail_frame({label, ".t0"});
        tails[1]         = tail_frame({label, ".t1"});
        frames[0].hold_beat = 16;
        frames[1].hold_beat = 16;
        if (env.closed || env.cycle_ns() > 2000) begin
            wait_cycle(env.cycle + 1);
        end
        wait_t(1500);
        @(posedge clk_core);
        env.rx_queue[1 - port].push_back(frames[1 - port]);
        env.rx_queue[1 - port].push_back(tails[1 - port]);
        core_cycles(20);
        env.rx_queue[port].push_back(frames[port]);
        env.rx_queue[port].push_back(tails[port]);
        quiet = 0;
        while ((env.rx_cur[port] != frames[port] || env.rx_beat[port] < 16) && quiet < 1000) begin
            @(posedge clk_core);
            quiet++;
        end
        require(quiet < 1000, $sformatf("%s: the first station 7 segment was not taken", label));
        fork
            begin
                core_cycles(port_delay);
                frames[port].released = 1'b1;
            end
            begin
                core_cycles(other_delay);
                frames[1 - port].released = 1'b1;
            end
        join_none

        // Both ports must keep taking beats
        stopped = 1'b0;
        taken   = env.rx_taken[0] + env.rx_taken[1];
        quiet   = 0;
        while (!tails[0].done || !tails[1].done) begin
            @(posedge clk_core);
            quiet = (env.rx_taken[0] + env.rx_taken[1] == taken) ? quiet + 1 : 0;
            taken = env.rx_taken[0] + env.rx_taken[1];
            if (quiet >= 1000) begin
                env.fail($sformatf("%s: both ports took no beat for 1000 cycles with a segment of station 7 at each port head", label));
                stopped = 1'b1;
                return;
            end
        end

        // The segment looked up last decides station 7, so the model leaves it
        // and its flag to the check below
        env.model.mark_station(env.model.back, 7);
        env.flag_free[env.cycle + 1] = 64'h80;
        wait_cycle(env.cycle + 1);
        wait_t(300);

        // Station 8 goes through the model's compare
        read_areas(head_entry[0], image);
        read_areas(head_entry[1], neighbour);
        read32(REG_REFRESHED_LO, flags, response);
        expected[0] = segment_areas(frames[0].items[1]);
        expected[1] = segment_areas(frames[1].items[1]);
        require(expected[0] != expected[1] && segment_areas(frames[port].items[0]) != expected[port], $sformatf("%s: station 7 segments carry the same payload", label));
        if (image != expected[0] && image != expected[1]) begin
            env.fail($sformatf("%s: station 7 holds neither second segment whole, so the three segments were not applied one after another", label));
        end
        if (response != RESP_OKAY || flags[8:7] != 2'b11) begin
            env.fail($sformatf("%s: refreshed flags of stations 8 and 7 read %0d%0d, expected 11", label, flags[8], flags[7]));
        end
    endtask

    // Either port carries station 7 twice, and the two held headers are
    // swept over the cycles around the drain of the first station 7 segment
    task automatic head_cases();
        int failures;
        int stops;
        int trials;
        bit stopped;
        failures = env.failures;
        stops    = 0;
        trials   = 0;
        head_setup();
        for (int port = 0; port < 2; port++) begin
            for (int other_delay = 1; other_delay <= 5; other_delay++) begin
                for (int port_delay = other_delay; port_delay <= other_delay + 1; port_delay++) begin
                    head_trial(port, port_delay, other_delay, stopped);
                    trials++;

                    // Only a core reset ends the stop
                    if (stopped) begin
                        stops++;
                        core_reset_pulse(3);
                        clear_port_queues();
                        wait_ready();
                        flush_ports();
                        head_setup();
                    end
                end
            end
        end
        env.note($sformatf("station 7 at both port heads: both ports stopped in %0d of %0d trials, %0d failures", stops, trials, env.failures - failures));
    endtask

    // ----------------------------------------------------------------------
    // Model-checking cases C1 to C6
    // ----------------------------------------------------------------------

    // Area A of station 0 and area B of station 1 share word 2, areas B and
    // C of station 1 share word 3, and bits 0 to 31 lie outside every area
    bit [63:0]  case_entry [2];
    bit [255:0] case_images [$];
    bit [31:0]  case_flags;

    // Frames seeded one after the other repeat each other's words one beat
    // apart, so a case frame takes a scrambled seed to keep the ports' data
    // apart. The seed goes through a variable because Verilator 5.046 passes
    // zero when the scrambling call is written inside the constructor call.
    function automatic bit [63:0] case_seed(int salt);
        bit [63:0] seed;
        seed = env.random64();
        return mix64(seed ^ {32'hC3A5_C85C, salt});
    endfunction

    function automatic rx_frame case_frame(string label, int station);
        rx_frame   frame;
        bit [63:0] seed;
        seed  = case_seed(station);
        frame = new(label, seed);
        frame.header(FRAME_CYCLIC, 1);
        frame.segment(station, entry_ry_bits(case_entry[station]), entry_rww_words(case_entry[station]));
        return frame;
    endfunction

    // Words 0 to 3 after a cycle in which the given one-segment frames, or
    // none, refreshed stations 0 and 1. Bits 0 to 31 come from the same copy
    // two cycles earlier, and every other bit from the cycle before.
    function automatic bit [255:0] case_expected(rx_frame station0, rx_frame station1);
        bit [255:0] image;
        bit [63:0]  entry;
        bit [31:0]  word;
        rx_frame    source;
        int         rww_beat;
        image       = case_images[case_images.size() - 2];
        image[31:0] = case_images[case_images.size() - 3][31:0];
        for (int station = 0; station < 2; station++) begin
            source = (station == 0) ? station0 : station1;
            if (source == null) begin
                continue;
            end
            entry = case_entry[station];
            for (int index = 0; index < entry_ry_bits(entry); index++) begin
                word = source.beats[5 + index / 32];
                image[entry_ry_offset(entry) + index] = word[index % 32];
            end
            rww_beat = 5 + ceil_div(entry_ry_bits(entry), 32);
            for (int index = 0; index < 16 * entry_rww_words(entry); index++) begin
                word = source.beats[rww_beat + index / 32];
                image[entry_rww_offset(entry) + index] = word[index % 32];
            end
        end
        return image;
    endfunction

    // Front words 0 to 7 go through the model check, and words 0 to 3 are kept
    task automatic read_case_image();
        host_txn    txn;
        bit [255:0] image;
        bit [1:0]   response;
        image = '0;
        txn   = env.read(MAP_LINK, 15, 3'd2, BURST_INCR, 4'hB);
        host_wait(txn);
        for (int beat = 0; beat < 8; beat++) begin
            if (beat < txn.rdata.size()) begin
                image[32 * beat +: 32] = txn.rdata[beat];
            end
            require(beat < txn.rresp.size() && txn.rresp[beat] == RESP_OKAY, $sformatf("front word %0d not read", beat / 2));
        end
        case_images.push_back(image);
        read32(REG_REFRESHED_LO, case_flags, response);
        require(response == RESP_OKAY, "refreshed flags not read");
    endtask

    task automatic case_next_cycle();
        wait_cycle(env.cycle + 1);
        wait_t(300);
        read_case_image();
    endtask

    // The port 1 frame starts offset cycles after the port 0 frame, or
    // before it for a negative offset. A stall holds the last beat of the
    // port 0 frame for that many cycles, and needs an offset of 0 or more.
    task automatic case_trial(rx_frame port0, rx_frame port1, int offset, int stall = 0);
        rx_frame later;
        later = (offset < 0) ? port0 : port1;
        if (later != null && offset != 0) begin
            later.hold_beat = 0;
        end
        if (stall > 0) begin
            port0.hold_beat = port0.beats.size() - 1;
        end
        if (port0 != null && port1 != null) begin
            require(port0.beats[5] != port1.beats[5] && port0.beats[6] != port1.beats[6], $sformatf("%s and %s carry the same payload", port0.label, port1.label));
        end
        @(posedge clk_core);
        if (port0 != null) begin
            env.rx_queue[0].push_back(port0);
        end
        if (port1 != null) begin
            env.rx_queue[1].push_back(port1);
        end
        fork
            begin
                core_cycles((offset < 0) ? -offset : offset);
                if (later != null) begin
                    later.released = 1'b1;
                end
            end
            begin
                if (stall > 0) begin
                    core_cycles(port0.beats.size() - 1 + stall);
                    port0.released = 1'b1;
                end
            end
        join
        wait_ports();
        if (port0 != null && port1 != null) begin
            require(port1.first_edge - port0.first_edge == offset, $sformatf("%s started %0d cycles after %s", port1.label, port1.first_edge - port0.first_edge, port0.label));
        end
        if (stall > 0) begin
            require(port0.last_edge - port0.first_edge == port0.beats.size() - 1 + stall, $sformatf("%s took %0d cycles", port0.label, port0.last_edge - port0.first_edge + 1));
        end
    endtask

    task automatic case_check(string label, bit [255:0] expected, bit [1:0] flags);
        bit [255:0] image;
        image = case_images[case_images.size() - 1];
        if (image != expected || case_flags != 32'(flags)) begin
            env.fail($sformatf("%s: words 0 to 3 read %064h with flags %08h, expected %064h with flags %08h", label, image, case_flags, expected, 32'(flags)));
        end
    endtask

    // One cycle for each trial, read back early in the next cycle
    task automatic refresh_cases();
        config_record_t records [$];
        rx_frame        port0;
        rx_frame        port1;
        int             applied;
        int             restored;
        int             failures;
        int             cut;
        int             offset;
        int             stall;
        bit [63:0]      seed;
        case_entry[0] = station_entry(32, 128, 160, 0);
        case_entry[1] = station_entry(160, 64, 224, 2);
        wait_ports();
        core_cycles(100);
        for (int station = 0; station < STATIONS; station++) begin
            add_record(records, REC_OFFSET, station, (station < 2) ? case_entry[station] : 64'h0);
        end
        add_record(records, REC_TIMING, 0, timing_value(20000, 15700));
        send_config(0, records, "cases");

        // Copy-forward makes the areas equal in both copies, and each copy
        // keeps its own bits 0 to 31 from the wrapped area of the run before
        case_images.delete();
        case_next_cycle();
        case_next_cycle();

        // C1: station 1 on both ports, the port 1 copy cut after its first
        // payload beat or word, and either frame first. Then the last beat of
        // port 0 is held 16 to 28 cycles, so that port 1 fails its copy
        // before port 0 ends its own. The order of the lookups picks the
        // result, so the model leaves station 1 and its flag to this check.
        failures = env.failures;
        applied  = 0;
        restored = 0;
        for (int trial = 0; trial < 70; trial++) begin
            cut    = (trial < 25) ? 1 : 2;
            offset = (trial < 50) ? (trial % 25) - 12 : (trial - 50) % 5;
            stall  = (trial < 50) ? 0 : 16 + 4 * ((trial - 50) / 5);
            port0  = case_frame($sformatf("C1.o%0d.s%0d.cut%0d.p0", offset, stall, cut), 1);
            port1  = case_frame($sformatf("C1.o%0d.s%0d.cut%0d.p1", offset, stall, cut), 1);
            port1.cut(5 + cut);
            case_trial(port0, port1, offset, stall);
            env.model.mark_station(env.model.back, 1);
            env.model.refreshed[1]       = 1'b1;
            env.flag_free[env.cycle + 1] = 64'h2;
            case_next_cycle();
            if (case_images[case_images.size() - 1] == case_expected(null, port0) && case_flags == 32'h2) begin
                applied++;
            end else if (case_images[case_images.size() - 1] == case_expected(null, null) && case_flags == 32'h0) begin
                restored++;
            end else begin
                env.fail($sformatf("C1 offset %0d stall %0d cut %0d: words 0 to 3 read %064h with flags %08h, neither the port 0 segment %064h with flag 1 nor the cycle before %064h with no flag", offset, stall, cut, case_images[case_images.size() - 1], case_flags, case_expected(null, port0), case_expected(null, null)));
            end
        end
        env.note($sformatf("C1 station on both ports, one copy cut: %0d of 70 cycles gave the port 0 segment with its flag, %0d the cycle before without it, %0d failures", applied, restored, env.failures - failures));

        // C2: station 0 twice on port 0, the second time with a wrong RWw count
        failures = env.failures;
        for (int offset = 0; offset <= 12; offset++) begin
            seed  = case_seed(2);
            port0 = new($sformatf("C2.o%0d.p0", offset), seed);
            port0.header(FRAME_CYCLIC, 2);
            port0.segment(0, 128, 0);
            port0.segment(0, 128, 1);
            port1 = case_frame($sformatf("C2.o%0d.p1", offset), 1);
            case_trial(port0, port1, offset);
            case_next_cycle();
            case_check($sformatf("C2 offset %0d", offset), case_expected(null, port1), 2'b10);
        end
        env.note($sformatf("C2 good then failing segment of station 0: 13 cycles, %0d failures", env.failures - failures));

        // C3: station 0 on port 0 and station 1 on port 1, so word 2 is
        // written by port 1 around port 0's edge read of it
        failures = env.failures;
        for (int offset = 0; offset <= 12; offset++) begin
            port0 = case_frame($sformatf("C3.o%0d.p0", offset), 0);
            port1 = case_frame($sformatf("C3.o%0d.p1", offset), 1);
            case_trial(port0, port1, offset);
            case_next_cycle();
            case_check($sformatf("C3 offset %0d", offset), case_expected(port0, port1), 2'b11);
        end
        env.note($sformatf("C3 shared edge word written by the other port: 13 cycles, %0d failures", env.failures - failures));

        // C4: station 1 alone, so areas B and C merge word 3 in consecutive cycles
        failures = env.failures;
        for (int trial = 0; trial < 2; trial++) begin
            port1 = case_frame($sformatf("C4.t%0d.p1", trial), 1);
            case_trial(null, port1, 0);
            case_next_cycle();
            case_check($sformatf("C4 trial %0d", trial), case_expected(null, port1), 2'b10);
        end
        env.note($sformatf("C4 writes of word 3 in consecutive cycles: 2 cycles, %0d failures", env.failures - failures));

        // C5: station 0 refreshed beside a missing station 1, then the reverse
        failures = env.failures;
        port0 = case_frame("C5.s0.p0", 0);
        case_trial(port0, null, 0);
        case_next_cycle();
        case_check("C5 station 1 missing", case_expected(port0, null), 2'b01);
        port1 = case_frame("C5.s1.p1", 1);
        case_trial(null, port1, 0);
        case_next_cycle();
        case_check("C5 station 0 missing", case_expected(null, port1), 2'b10);
        env.note($sformatf("C5 copy-forward beside a refreshed station: 2 cycles, %0d failures", env.failures - failures));

        // C6: both frames waiting whole at once, so the edge reads of both
        // contexts queue for the even bank, with the stations on either port
        failures = env.failures;
        port0 = case_frame("C6.s0.p0", 0);
        port1 = case_frame("C6.s1.p1", 1);
        case_trial(port0, port1, 0);
        case_next_cycle();
        case_check("C6 station 0 on port 0", case_expected(port0, port1), 2'b11);
        port0 = case_frame("C6.s1.p0", 1);
        port1 = case_frame("C6.s0.p1", 0);
        case_trial(port0, port1, 0);
        case_next_cycle();
        case_check("C6 station 1 on port 0", case_expected(port1, port0), 2'b11);
        env.note($sformatf("C6 first word before its edge read: 2 cycles, %0d failures", env.failures - failures));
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

    // ----------------------------------------------------------------------
    // Runs: transmit copies across swaps
    // ----------------------------------------------------------------------

    // Both 256-beat halves of the transmit copy
    task automatic read_tx_copy(bit wait_done);
        host_txn txn;
        txn = env.read(MAP_TX, 255, 3'd2, BURST_INCR, 4'h1);
        txn = env.read(MAP_TX + 16'h400, 255, 3'd2, BURST_INCR, 4'h2);
        if (wait_done) begin
            host_wait(txn);
        end
    endtask

    // A core reset, then the records ahead of the first cycle start
    task automatic restart_transmit(config_record_t records [$], string label);
        host_drain();
        env.tx_stall_percent = 0;
        core_reset_pulse(3);
        clear_port_queues();
        wait_ready();
        flush_ports();
        send_config(0, records, label);
        wait_cycle(1);
    endtask

    // The host rewrites the whole copy in cycle n, and the MAC holds the
    // frame of slot 1 from just before it falls due in cycle n across the
    // given number of swaps. It takes the rest early cycles before the next
    // swap. The copy is read in cycle n + 1 and again after that swap.
    task automatic held_frame_round(int swaps, int early);
        int    first;
        int    sent;
        int    failures;
        string label;
        label    = $sformatf("held across %0d swaps, released %0d cycles early", swaps, early);
        failures = env.failures;
        wait_cycle(env.cycle + 1);
        first = env.cycle;
        sent  = env.tx_frames_by_cycle.exists(first) ? env.tx_frames_by_cycle[first] : 0;
        wait_t(4000);
        write_tx_random(0, 128);
        write_tx_random(128, 128);
        wait_t(44000);
        env.tx_stall_percent = 100;
        wait_cycle(first + 1);
        require(env.tx_in_frame && env.tx_cycle == first, $sformatf("%s: slot 1 frame of cycle %0d not held across its swap", label, first));
        wait_t(4000);
        read_tx_copy(1'b0);
        wait_cycle(first + swaps);
        wait_t(45000 - longint'(real'(early) * core_period));
        env.tx_stall_percent = 0;
        wait_cycle(first + swaps + 1);
        require(env.tx_frames_by_cycle.exists(first) && env.tx_frames_by_cycle[first] == sent + 2, $sformatf("%s: held frame of cycle %0d not ended before swap %0d", label, first, first + swaps + 1));
        wait_t(4000);
        read_tx_copy(1'b1);
        wait_cycle(first + swaps + 2);
        env.note($sformatf("transmit copy %s: %0d failures", label, env.failures - failures));
    endtask

    // Case A holds a 7-beat frame across one swap and then across two. Case
    // B has a period of 56,686 ns, whose last cycle in each second lasts
    // 2,274 ns (261 clocks), and a MAC that takes a 37-beat frame at 3 beats
    // in 5, so the copy after that cycle's swap cannot end within the cycle.
    // The model checks every frame against the copy of its cycle, and every
    // read against the last value written.
    task automatic test_copy_swaps();
        config_record_t records [$];
        longint         last;
        int             failures;
        transmit_records(records, 9, 32, 2, 12800, 16000);
        add_record(records, REC_SLOT, 0, slot_entry(1000, 2000));
        add_record(records, REC_SLOT, 1, slot_entry(44300, 700));
        add_record(records, REC_TIMING, 0, timing_value(45000, 20000));
        restart_transmit(records, "held");
        held_frame_round(1, 200);
        held_frame_round(1, 60);
        held_frame_round(2, 100);

        // Case B from a step to 25 us before cycle m - 1, two cycles before the short one
        failures = env.failures;
        records.delete();
        transmit_records(records, 9, 472, 33, 6273, 15280);
        add_record(records, REC_SLOT, 0, slot_entry(0, 2274));
        add_record(records, REC_TIMING, 0, timing_value(56686, 20000));
        restart_transmit(records, "short");
        last = NS_PER_SEC - NS_PER_SEC % 56686;
        env.set_master(last - 2 * 56686 - 25000);
        sync_from_master(480);
        wait_steps(env.steps_seen + 1);
        env.tx_stall_percent = 40;
        for (int number = 0; number < 2; number++) begin
            wait_cycle(env.cycle + 1);
            wait_t(3000);
            write_tx_random(0, 128);
            write_tx_random(128, 128);
        end
        wait_cycle(env.cycle + 1);
        require(env.last_boundary == last, $sformatf("short cycle opened at %0d, expected %0d", env.last_boundary, last));
        wait_cycle(env.cycle + 1);
        wait_t(3000);
        read_tx_copy(1'b1);
        wait_cycle(env.cycle + 1);
        wait_t(3000);
        read_tx_copy(1'b1);
        env.tx_stall_percent = 0;
        finish_checks();
        env.note($sformatf("transmit copy after a cycle of 261 clocks: %0d failures", env.failures - failures));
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
        slots_behind_unused();
        slots_behind_closed();
        slot_through_other_records();
        slots_closing_in_turn();
    endtask

    // Slot 63 behind 63 unused entries with starts of 0 to 400 ns, then
    // slots 15 and 31 at 100 ns, each alone in the table for one cycle with a
    // frame of 5 beats. The timing record goes first, so that the walk stops
    // before the slot writes land.
    task automatic slots_behind_unused();
        config_record_t records [$];
        int             slot [7];
        int             start [7];
        int             number;

        // Every entry used, before the entries left unused
        all_slots_used();
        slot  = '{63, 63, 63, 63, 63, 15, 31};
        start = '{0, 30, 100, 200, 400, 100, 100};
        env.tx_stall_percent = 0;
        wait_cycle(env.cycle + 1);
        for (int trial = 0; trial < 7; trial++) begin
            wait_t(20000);
            records.delete();
            add_record(records, REC_TIMING, 0, timing_value(40000, 15700));
            add_record(records, REC_SEGMENT, 0, segment_value(9, 0, 0, 16300, 8000));
            for (int index = 0; index < SLOTS; index++) begin
                add_record(records, REC_SLOT, index, (index == slot[trial]) ? slot_entry(start[trial], 20000) : 64'h0);
            end
            send_config(0, records, $sformatf("unused%0d", trial));
            number = env.cycle + 1;
            wait_cycle(number);
            wait_t(2000);
            require(env.tx_frames_by_cycle.exists(number) && env.tx_frames_by_cycle[number] == 1, $sformatf("slot %0d at %0d ns behind unused entries: cycle %0d sent %0d frames, expected 1", slot[trial], start[trial], number, env.tx_frames_by_cycle.exists(number) ? env.tx_frames_by_cycle[number] : 0));
        end
        finish_checks();
    endtask

    // Every slot entry used, starts 300 ns apart in index order, windows of
    // 800 ns and a frame of 5 beats each. A walk that fetches an entry twice
    // or returns to an earlier one sends a second frame or stops short. The
    // windows also hold the frame's wire time of 576 ns, so that the guard
    // band of revision eco2 sends every slot.
    task automatic all_slots_used();
        config_record_t records [$];
        int             number;
        env.tx_stall_percent = 0;
        wait_cycle(env.cycle + 1);
        wait_t(20000);
        add_record(records, REC_TIMING, 0, timing_value(40000, 15700));
        add_record(records, REC_SEGMENT, 0, segment_value(9, 0, 0, 16300, 8000));
        for (int index = 0; index < SLOTS; index++) begin
            add_record(records, REC_SLOT, index, slot_entry(1000 + 300 * index, 800));
        end
        send_config(0, records, "all_slots");
        number = env.cycle + 1;
        wait_cycle(number + 1);
        wait_t(21000);
        for (int count = number; count <= number + 1; count++) begin
            require(env.tx_frames_by_cycle.exists(count) && env.tx_frames_by_cycle[count] == SLOTS, $sformatf("every slot used: cycle %0d sent %0d frames, expected %0d", count, env.tx_frames_by_cycle.exists(count) ? env.tx_frames_by_cycle[count] : 0, SLOTS));
        end
        finish_checks();
    endtask

    // Cycles from the one in which t first reaches start to the first
    // transmit beat, with the pins sampled as the bench samples them
    task automatic beat_after_start(longint start, string label, output int cycles);
        longint reached;
        longint t;
        reached = -1;
        cycles  = -1;
        wait_t(start - 300);
        for (int count = 0; count < 1000; count++) begin
            @(posedge clk_core);
            t = longint'(ptp_time_sec) * NS_PER_SEC + longint'(ptp_time_ns) - env.last_boundary;
            if (reached < 0 && t >= start) begin
                reached = count;
            end
            if (tx_tvalid) begin
                require(reached >= 0, $sformatf("%s: transmit beat at t=%0d ns, before the start of %0d ns", label, t, start));
                cycles = (reached >= 0) ? count - int'(reached) : -1;
                break;
            end
        end
    endtask

    // Cycles from the one in which the last beat of a frame is taken to the
    // first beat of the next frame
    task automatic beat_after_frame(longint start, output int cycles);
        int last;
        last   = -1;
        cycles = -1;
        wait_t(start - 300);
        for (int count = 0; count < 2000; count++) begin
            @(posedge clk_core);
            if (last >= 0 && tx_tvalid) begin
                cycles = count - last;
                break;
            end
            if (last < 0 && tx_tvalid && core_pins.tx_tready && tx_tlast) begin
                last = count;
            end
        end
    endtask

    // Slot K behind K slots of the same start whose 1 ns windows have closed
    // when t first reaches that start, then slot K + 1 behind K slots that
    // fall due and close while the 40-beat frame of slot 0 is sent. Skipped
    // slots cost no cycle, so the bounds of 6 and 5 cycles hold for every K.
    // Local time moves by exactly 9 ns a cycle and the period is a multiple
    // of 9, so t first reaches each start 4 ns past it.
    task automatic slots_behind_closed();
        config_record_t records [$];
        int             closed [7];
        int             behind [4];
        int             phase;
        int             start;
        int             number;
        int             cycles;
        closed = '{0, 1, 4, 8, 16, 32, 63};
        behind = '{0, 4, 16, 62};
        env.tx_stall_percent = 0;
        wait_cycle(env.cycle + 1);
        wait_t(20000);
        add_record(records, REC_INCREMENT, 0, 64'h0900_0000);
        send_config(0, records, "closed_increment");
        core_cycles(20);
        phase = int'(env.local_ns % 9);
        start = 9 * 1111 + (phase + 5) % 9;

        // Closed slots due with the walk idle
        for (int trial = 0; trial < 7; trial++) begin
            records.delete();
            add_record(records, REC_TIMING, 0, timing_value(45000, 15700));
            add_record(records, REC_SEGMENT, 0, segment_value(9, 0, 70, 16300, 8000));
            for (int index = 0; index < SLOTS; index++) begin
                if (index < closed[trial]) begin
                    add_record(records, REC_SLOT, index, slot_entry(start, 1));
                end else if (index == closed[trial]) begin
                    add_record(records, REC_SLOT, index, slot_entry(start, 3000));
                end else begin
                    add_record(records, REC_SLOT, index, 64'h0);
                end
            end
            send_config(0, records, $sformatf("closed%0d", closed[trial]));
            number = env.cycle + 1;
            wait_cycle(number);
            beat_after_start(start, $sformatf("slot %0d behind %0d closed slots", closed[trial], closed[trial]), cycles);
            $display("FIGURE slot_behind_closed_%0d %0d", closed[trial], cycles);
            require(cycles >= 0 && cycles <= SLOT_BOUND, $sformatf("slot %0d behind %0d closed slots: first beat %0d cycles after t reached its start, bound %0d", closed[trial], closed[trial], cycles, SLOT_BOUND));
            wait_t(20000);
            require(env.tx_frames_by_cycle.exists(number) && env.tx_frames_by_cycle[number] == 1, $sformatf("slot %0d behind %0d closed slots: cycle %0d sent %0d frames, expected 1", closed[trial], closed[trial], number, env.tx_frames_by_cycle.exists(number) ? env.tx_frames_by_cycle[number] : 0));
        end

        // Slots that fall due during the frame of slot 0 and close 45 ns
        // before its last beat can be taken at the earliest, so the walk
        // finds them closed only late in the frame
        for (int trial = 0; trial < 4; trial++) begin
            records.delete();
            add_record(records, REC_TIMING, 0, timing_value(45000, 15700));
            for (int index = 0; index < SLOTS; index++) begin
                if (index == 0) begin
                    add_record(records, REC_SLOT, index, slot_entry(start, 3000));
                end else if (index <= behind[trial]) begin
                    add_record(records, REC_SLOT, index, slot_entry(start + 90, 220));
                end else if (index == behind[trial] + 1) begin
                    add_record(records, REC_SLOT, index, slot_entry(start + 90, 3000));
                end else begin
                    add_record(records, REC_SLOT, index, 64'h0);
                end
            end
            send_config(0, records, $sformatf("after_frame%0d", behind[trial]));
            number = env.cycle + 1;
            wait_cycle(number);
            beat_after_frame(start, cycles);
            $display("FIGURE slot_after_frame_closed_%0d %0d", behind[trial], cycles);
            require(cycles >= 0 && cycles <= 5, $sformatf("slot %0d behind %0d slots closed during the frame of slot 0: first beat %0d cycles after its last beat, bound 5", behind[trial] + 1, behind[trial], cycles));
            wait_t(20000);
            require(env.tx_frames_by_cycle.exists(number) && env.tx_frames_by_cycle[number] == 2, $sformatf("slot %0d behind %0d slots closed during the frame of slot 0: cycle %0d sent %0d frames, expected 2", behind[trial] + 1, behind[trial], number, env.tx_frames_by_cycle.exists(number) ? env.tx_frames_by_cycle[number] : 0));
        end
        finish_checks();
    endtask

    // Slot 58 alone in the table, while records of every other type with
    // index 58 arrive after its frame, one type in each cycle. Each record
    // follows a rewrite of slot 58 with its own value. Only a slot record may
    // change the scheduler's copy of the entry, so the frame must keep its
    // time. The other records either carry the values in force or are
    // refused, and the offset entry of station 58 is cleared at the end.
    // Their bits 23:0 and 47:24 read as a start and window that send the
    // frame early, late or never.
    task automatic slot_through_other_records();
        config_record_t records [$];
        config_record_t others [$];
        string          name [10];
        string          label;
        int             start;
        int             number;
        int             cycles;
        int             sent;
        int             failures;
        failures = env.failures;
        start    = 9000;

        // Records pushed one by one, because Verilator 5.046 gives 0 for
        // every function call after the first in an array pattern
        add_record(others, REC_OFFSET, 58, station_entry(3000, 256, 1000, 4));
        add_record(others, REC_TIMING, 58, timing_value(45000, 15700));
        add_record(others, REC_TIMING, 58, timing_value(5000, 100));
        add_record(others, REC_SERVO, 58, servo_value(0, 0, 0));
        add_record(others, REC_INCREMENT, 58, 64'h0900_0000);
        add_record(others, REC_HEADER0, 58, 64'h0302_0100_1E1D_C0DE);
        add_record(others, REC_HEADER1, 58, 64'h0000_0F89_0B0A_0504 | (64'(FRAME_CYCLIC) << 48) | (64'd1 << 56));
        add_record(others, REC_SEGMENT, 58, segment_value(9, 0, 70, 16300, 8000));
        add_record(others, REC_TIMEOUT, 58, 64'h0);
        add_record(others, 8'h20, 58, slot_entry(1000, 500));
        name = '{"offset entry", "cycle timing", "refused cycle timing", "servo", "increment", "transmit header 0", "transmit header 1",
                 "transmit segment", "hold timeout", "unknown type"};
        env.tx_stall_percent = 0;
        wait_cycle(env.cycle + 1);
        wait_t(20000);
        add_record(records, REC_TIMING, 0, timing_value(45000, 15700));
        add_record(records, REC_SEGMENT, 0, segment_value(9, 0, 70, 16300, 8000));
        for (int index = 0; index < SLOTS; index++) begin
            add_record(records, REC_SLOT, index, (index == 58) ? slot_entry(start, 3000) : 64'h0);
        end
        send_config(0, records, "slot58");
        wait_cycle(env.cycle + 1);

        // Trial k checks the cycle after the record of trial k - 1
        for (int trial = 0; trial <= 10; trial++) begin
            number = env.cycle;
            label  = (trial == 0) ? "slot 58 before other records" : $sformatf("slot 58 after the %s record with index 58", name[trial - 1]);
            beat_after_start(start, label, cycles);
            if (cycles < 0) begin
                env.fail($sformatf("%s: no first beat in cycle %0d from t=%0d ns to 1000 cycles after its start of %0d ns", label, number, start - 300, start));
            end else begin
                require(cycles <= SLOT_BOUND, $sformatf("%s: first beat %0d cycles after t reached its start of %0d ns, bound %0d", label, cycles, start, SLOT_BOUND));
            end
            wait_t(start + 2000);
            if (trial < 10) begin
                records.delete();
                add_record(records, REC_SLOT, 58, slot_entry(start, 3000));
                records.push_back(others[trial]);
                send_config(0, records, $sformatf("other58_%0d", trial));
            end
            wait_cycle(number + 1);
            sent = env.tx_frames_by_cycle.exists(number) ? env.tx_frames_by_cycle[number] : 0;
            require(sent == 1, $sformatf("%s: cycle %0d sent %0d frames, expected 1", label, number, sent));
        end

        // Station 58 unused again
        records.delete();
        add_record(records, REC_OFFSET, 58, 64'h0);
        send_config(0, records, "offset58_clear");
        finish_checks();
        env.note($sformatf("slot 58 through records of other types with index 58: %0d failures", env.failures - failures));
    endtask

    // ----------------------------------------------------------------------
    // Slots whose windows close in turn (specification 5.3)
    // ----------------------------------------------------------------------

    // Groups of slot entries that slots_closing_in_turn places in a cycle
    localparam int CLOSE_IDLE    = 0;  // case 1: K slots at S, slot j open while t <= S + s*j, then one of 3,000 ns
    localparam int CLOSE_HELD    = 1;  // case 2: K slots due while the MAC holds slot 0's frame, closing around its last beat
    localparam int DISTINCT_IDLE = 2;  // probe 3a: K slots at S + j, each closing 1 or 2 clocks after its start
    localparam int BEFORE_END    = 3;  // probe 3b: as case 2, the K slots due in the 60 ns before the last beat

    typedef struct packed {
        int kind;
        int closing;  // K
        int spacing;  // ns between the windows' ends (s)
        int phase;    // idle: t first reaches S this many ns past it
        int hold;     // held: cycles the MAC is meant to hold slot 0's frame
        int offset;   // held: first close at E - 60 + offset, in 121 ns around E; idle 3a: window pattern
        int lead;     // before end: the last of the K starts lies lead + 1 ns before E
        int start;    // idle: S; held: start of slot 0
        int end_t;    // held: planned t (E) of the cycle in which the last beat of slot 0's frame is taken
        int first;    // first entry of the group
    } closing_group_t;

    // Added to every window written, so that a window admits a frame on the
    // same t as in the base revision. 0 in the base; revision eco2 would
    // need the frame's wire time and the lead less 1 ns (section 10.2).
    function automatic int closing_guard(int beats);
        return 0;
    endfunction

    function automatic int mod9(int value);
        return ((value % 9) + 9) % 9;
    endfunction

    // place is the phase of an idle group, and for a held group the first
    // slot's window end less E, -60 to 60 ns
    function automatic void closing_add(ref closing_group_t plan [$], input int kind, input int closing, input int spacing, input int place);
        closing_group_t group;
        group         = '0;
        group.kind    = kind;
        group.closing = closing;
        group.spacing = spacing;
        if (kind == CLOSE_HELD || kind == BEFORE_END) begin
            group.offset = place + 60;
        end else begin
            group.phase = place;
        end
        plan.push_back(group);
    endfunction

    // Starts and windows of a group's entries, in index order
    function automatic void closing_entries(closing_group_t group, ref int starts [$], ref int windows [$]);
        int start;
        int close;
        starts.delete();
        windows.delete();
        case (group.kind)
            CLOSE_IDLE: begin
                for (int j = 0; j < group.closing; j++) begin
                    starts.push_back(group.start);
                    windows.push_back(group.spacing * j + 1);
                end
                starts.push_back(group.start);
                windows.push_back(3000);
            end
            DISTINCT_IDLE: begin
                for (int j = 0; j < group.closing; j++) begin
                    starts.push_back(group.start + j);
                    windows.push_back(9 + (7 * j + group.offset) % 10);
                end
                starts.push_back(group.start + group.closing);
                windows.push_back(3000);
            end
            default: begin
                starts.push_back(group.start);
                windows.push_back(5000);
                for (int k = 1; k <= group.closing; k++) begin
                    if (group.kind == CLOSE_HELD) begin
                        start = group.start + 20 + k;
                    end else begin
                        start = group.end_t - 1 - group.lead - group.closing + k;
                    end
                    close = group.end_t - 60 + (group.offset + group.spacing * (k - 1)) % 121;
                    if (close <= start) begin
                        close = start + 1;
                    end
                    starts.push_back(start);
                    windows.push_back(close - start);
                end
                starts.push_back(starts[group.closing] + 1);
                windows.push_back(20000);
            end
        endcase
    endfunction

    // Frames the group may send, for a decision on the t of any of the
    // given number of cycles from from_t on: one (idle) or two (held),
    // and one more if one of the K closing slots is due and open then. The
    // frame that follows outlasts every closing window, and the slot with
    // the long window follows it.
    function automatic void closing_expect(closing_group_t group, int starts [$], int windows [$], longint from_t, int decisions, output int low, output int high);
        bit     held;
        bit     open;
        bit     any_open;
        bit     all_open;
        int     first;
        longint t;
        held     = (group.kind == CLOSE_HELD || group.kind == BEFORE_END);
        first    = held ? 1 : 0;
        any_open = 1'b0;
        all_open = 1'b1;
        for (int count = 0; count < decisions; count++) begin
            t    = from_t + 9 * count;
            open = 1'b0;
            for (int index = first; index < first + group.closing; index++) begin
                if (longint'(starts[index]) <= t && t < longint'(starts[index] + windows[index])) begin
                    open = 1'b1;
                end
            end
            any_open = any_open | open;
            all_open = all_open & open;
        end
        low  = (held ? 2 : 1) + int'(all_open);
        high = (held ? 2 : 1) + int'(any_open);
    endfunction

    // Cycles from the one in which t first reaches start to the first
    // transmit beat (as beat_after_start), and the t of that cycle
    task automatic closing_first_beat(longint start, string label, output int cycles, output longint reach_t);
        longint t;
        int     reached;
        reached = -1;
        cycles  = -1;
        reach_t = -1;
        wait_t(start - 300);
        for (int count = 0; count < 1000; count++) begin
            @(posedge clk_core);
            t = longint'(ptp_time_sec) * NS_PER_SEC + longint'(ptp_time_ns) - env.last_boundary;
            if (reached < 0 && t >= start) begin
                reached = count;
                reach_t = t;
            end
            if (tx_tvalid) begin
                require(reached >= 0, $sformatf("%s: transmit beat at t=%0d ns, before the start of %0d ns", label, t, start));
                cycles = (reached >= 0) ? count - reached : -1;
                break;
            end
        end
    endtask

    // The MAC holds the frame that starts after start - 300 ns (tready low)
    // until t reaches release_at, then takes one beat each cycle. Gives the
    // cycles for which it held the first beat, the t of the cycle in which
    // the last beat is taken, and the cycles from that one to the next
    // first beat (as beat_after_frame).
    task automatic closing_held_frame(longint start, longint release_at, output int hold, output longint end_t, output int cycles);
        longint t;
        int     first;
        int     last;
        first  = -1;
        last   = -1;
        hold   = -1;
        end_t  = -1;
        cycles = -1;
        wait_t(start - 300);
        env.tx_stall_percent = 100;
        for (int count = 0; count < 1000; count++) begin
            @(posedge clk_core);
            t = longint'(ptp_time_sec) * NS_PER_SEC + longint'(ptp_time_ns) - env.last_boundary;
            if (last >= 0 && tx_tvalid) begin
                cycles = count - last;
                break;
            end
            if (first < 0 && tx_tvalid) begin
                first = count;
            end
            if (last < 0 && tx_tvalid && core_pins.tx_tready && tx_tlast) begin
                last  = count;
                end_t = t;
            end
            if (hold < 0 && first >= 0 && t >= release_at) begin
                env.tx_stall_percent = 0;
                hold = count - first;
            end
        end
        env.tx_stall_percent = 0;
    endtask

    // One cycle of groups. The entries are written at t = 12,600 ns of the
    // cycle before, behind a timing record that stops the walk, and placed
    // against the phase of t, which local time at 9 ns a cycle and a period
    // of 31,500 ns keep fixed. Idle groups lie 3,500 ns apart with a frame
    // of 70 beats, which outlasts every closing window; held groups lie
    // 5,300 ns apart with a frame of 40 beats. All frames end by 12,400 ns.
    localparam int CLOSE_PERIOD = 31500;

    task automatic closing_cycle(closing_group_t plan [$], inout int serial);
        config_record_t records [$];
        int             starts [$];
        int             windows [$];
        int             entry_start [$];
        int             entry_window [$];
        int             frames_at [$];
        int             cycles [$];
        longint         measured [$];
        int             held_for [$];
        int             sent;
        bit             held;
        int             beats;
        int             phase;
        int             number;
        int             low;
        int             high;
        int             hold;
        int             count;
        longint         reach_t;
        longint         end_t;
        string          label;
        string          figure;
        held  = (plan[0].kind == CLOSE_HELD || plan[0].kind == BEFORE_END);
        beats = held ? 40 : 70;
        wait_t(12600);
        phase = int'(env.cycle_ns() % 9);
        foreach (plan[g]) begin
            plan[g].first = entry_start.size();
            if (held) begin
                plan[g].start  = 2000 + 5300 * g + env.random_range(0, 8);
                plan[g].hold   = env.random_range(200, 400);
                plan[g].lead   = (plan[g].kind == BEFORE_END) ? env.random_range(0, 60 - plan[g].closing) : 0;
                plan[g].end_t  = plan[g].start + 60 + 9 * (plan[g].hold + beats);
                plan[g].end_t  = plan[g].end_t + mod9(phase - plan[g].end_t);
            end else begin
                plan[g].offset = env.random_range(0, 9);
                plan[g].start  = 2000 + 3500 * g;
                plan[g].start  = plan[g].start + mod9(phase - plan[g].phase - plan[g].start);
            end
            serial++;
            closing_entries(plan[g], starts, windows);
            foreach (starts[index]) begin
                entry_start.push_back(starts[index]);
                entry_window.push_back(windows[index]);
            end
        end
        records.delete();
        add_record(records, REC_TIMING, 0, timing_value(CLOSE_PERIOD, 15700));
        add_record(records, REC_SEGMENT, 0, segment_value(9, 0, 2 * (beats - 5), 16300, 8000));
        for (int index = 0; index < SLOTS; index++) begin
            add_record(records, REC_SLOT, index, (index < entry_start.size()) ? slot_entry(entry_start[index], entry_window[index] + closing_guard(beats)) : 64'h0);
        end
        send_config(0, records, $sformatf("closing%0d", serial));
        number = env.cycle + 1;
        wait_cycle(number);

        // The groups in turn, each with the stream idle at its start
        foreach (plan[g]) begin
            wait_t(plan[g].start - 300);
            frames_at.push_back(env.tx_frames_by_cycle.exists(number) ? env.tx_frames_by_cycle[number] : 0);
            if (held) begin
                closing_held_frame(plan[g].start, plan[g].end_t - 9 * beats, hold, end_t, count);
                held_for.push_back(hold);
                measured.push_back(end_t);
            end else begin
                closing_first_beat(plan[g].start, $sformatf("closing group at %0d ns", plan[g].start), count, reach_t);
                held_for.push_back(0);
                measured.push_back(reach_t);
            end
            cycles.push_back(count);
        end
        wait_t(12400);
        frames_at.push_back(env.tx_frames_by_cycle.exists(number) ? env.tx_frames_by_cycle[number] : 0);

        foreach (plan[g]) begin
            closing_entries(plan[g], starts, windows);
            sent = frames_at[g + 1] - frames_at[g];
            case (plan[g].kind)
                CLOSE_IDLE: begin
                    label  = $sformatf("slot %0d behind %0d slots at %0d ns closing %0d ns apart (t first at start + %0d ns)", plan[g].first + plan[g].closing, plan[g].closing, plan[g].start, plan[g].spacing, plan[g].phase);
                    figure = $sformatf("closing_idle_%0d_s%0d_p%0d", plan[g].closing, plan[g].spacing, plan[g].phase);
                end
                DISTINCT_IDLE: begin
                    label  = $sformatf("slot %0d behind %0d slots at %0d ns + j, each closing 1 or 2 clocks after its start (t first at start + %0d ns)", plan[g].first + plan[g].closing, plan[g].closing, plan[g].start, plan[g].phase);
                    figure = $sformatf("closing_distinct_%0d_p%0d", plan[g].closing, plan[g].phase);
                end
                CLOSE_HELD: begin
                    label  = $sformatf("slots %0d to %0d due while slot %0d's frame is held %0d cycles, closing %0d ns apart from E %s %0d ns (E=%0d ns), slot %0d open", plan[g].first + 1, plan[g].first + plan[g].closing, plan[g].first, held_for[g], plan[g].spacing, (plan[g].offset < 60) ? "-" : "+", (plan[g].offset < 60) ? 60 - plan[g].offset : plan[g].offset - 60, measured[g], plan[g].first + plan[g].closing + 1);
                    figure = $sformatf("closing_after_frame_%0d_s%0d", plan[g].closing, plan[g].spacing);
                end
                default: begin
                    label  = $sformatf("slots %0d to %0d due %0d to %0d ns before the last beat of slot %0d's frame (E=%0d ns), closing %0d ns apart from E %s %0d ns, slot %0d open", plan[g].first + 1, plan[g].first + plan[g].closing, plan[g].lead + plan[g].closing, plan[g].lead + 1, plan[g].first, measured[g], plan[g].spacing, (plan[g].offset < 60) ? "-" : "+", (plan[g].offset < 60) ? 60 - plan[g].offset : plan[g].offset - 60, plan[g].first + plan[g].closing + 1);
                    figure = $sformatf("closing_before_end_%0d_s%0d", plan[g].closing, plan[g].spacing);
                end
            endcase
            $display("FIGURE %s %0d", figure, cycles[g]);
            if (held) begin
                require(measured[g] == plan[g].end_t, $sformatf("%s: last beat of slot %0d taken at t=%0d ns, the bench planned %0d ns", label, plan[g].first, measured[g], plan[g].end_t));
                require(cycles[g] >= 0 && cycles[g] <= 5, $sformatf("%s: first beat %0d cycles after the last beat of the frame before, bound 5", label, cycles[g]));
                closing_expect(plan[g], starts, windows, measured[g], 5, low, high);
            end else begin
                require(measured[g] == plan[g].start + plan[g].phase, $sformatf("%s: t first reached %0d ns at %0d ns, the bench planned %0d ns", label, plan[g].start, measured[g], plan[g].start + plan[g].phase));
                require(cycles[g] >= 0 && cycles[g] <= SLOT_BOUND, $sformatf("%s: first beat %0d cycles after t first reached the start, bound %0d", label, cycles[g], SLOT_BOUND));
                closing_expect(plan[g], starts, windows, measured[g], SLOT_BOUND, low, high);
            end
            require(sent >= low && sent <= high, $sformatf("%s: %0d frames in cycle %0d, expected %0d%s", label, sent, number, low, (high > low) ? $sformatf(" or %0d", high) : ""));
            env.note($sformatf("%s: first beat after %0d cycles, %0d frames (expected %0d to %0d)", label, cycles[g], sent, low, high));
        end
    endtask

    // Specification 5.3: slots whose windows have closed are skipped at
    // once, however many lie ahead and however their windows close, so the
    // first beat of the slot that is sent is valid within 6 cycles of the
    // cycle in which t first reaches the start with the walk idle, and
    // within 5 cycles of the cycle in which the last beat of an earlier
    // frame is taken. A frame starts if t, at the decision, is below start +
    // window. Local time moves by exactly 9 ns a cycle, so t first reaches a
    // start a set 0 to 8 ns past it. Each cycle holds up to three groups.
    //   Case 1: slots 0 to K - 1 of a group start at S and slot j has a
    //   window of s*j + 1 ns, so one closes every s ns as t passes S; slot K
    //   starts at S with 3,000 ns. K = 8, 16, 32, 62 and s = 1, 2, 4, 8,
    //   with every phase of t against S.
    //   Case 2: slot 0 at 2,000 ns (5,000 ns), whose 40-beat frame the MAC
    //   holds 200 to 400 cycles and then takes a beat each cycle; slots 1 to
    //   K start at 2,020 + k ns and close s ns apart (wrapping) within 60 ns
    //   either side of the frame's last beat, the first near it; slot K + 1
    //   falls due during the hold with 20,000 ns. K = 8, 32, 62, s = 2, 4, 8.
    //   Probe 3a: K slots at S + j, 1 ns apart, each closing one or two
    //   clocks after its start, then one with 3,000 ns.
    //   Probe 3b: as case 2 with slots 1 to K due 1 ns apart in the 60 ns
    //   before the last beat.
    // Frames carry no slot number, so the count in each group allows every
    // decision within the bound: one more frame when a closing slot is due
    // and open at some of those t, and exactly one more when at all of them.
    // The bench's slot tracker, which cannot tell either, runs with
    // slot_alternatives set.
    task automatic slots_closing_in_turn();
        closing_group_t plan [$];
        config_record_t records [$];
        int             serial;
        int             failures;
        failures              = env.failures;
        serial                = 0;
        env.tx_stall_percent  = 0;
        env.slot_alternatives = 1'b1;
        wait_cycle(env.cycle + 1);
        wait_t(10000);
        add_record(records, REC_INCREMENT, 0, 64'h0900_0000);
        send_config(0, records, "closing_increment");
        core_cycles(20);

        // Case 1, with t first reaching S 0 to 8 ns past it
        plan.delete();
        closing_add(plan, CLOSE_IDLE, 62, 1, 5);
        closing_cycle(plan, serial);
        plan.delete();
        closing_add(plan, CLOSE_IDLE, 62, 2, 4);
        closing_cycle(plan, serial);
        plan.delete();
        closing_add(plan, CLOSE_IDLE, 62, 8, 8);
        closing_cycle(plan, serial);
        plan.delete();
        closing_add(plan, CLOSE_IDLE, 62, 4, 3);
        closing_cycle(plan, serial);
        plan.delete();
        closing_add(plan, CLOSE_IDLE, 32, 2, 7);
        closing_add(plan, CLOSE_IDLE, 16, 8, 2);
        closing_add(plan, CLOSE_IDLE, 8, 2, 6);
        closing_cycle(plan, serial);
        plan.delete();
        closing_add(plan, CLOSE_IDLE, 32, 8, 1);
        closing_add(plan, CLOSE_IDLE, 16, 2, 5);
        closing_add(plan, CLOSE_IDLE, 8, 8, 0);
        closing_cycle(plan, serial);
        plan.delete();
        closing_add(plan, CLOSE_IDLE, 32, 1, 4);
        closing_add(plan, CLOSE_IDLE, 16, 4, 8);
        closing_add(plan, CLOSE_IDLE, 8, 1, 3);
        closing_cycle(plan, serial);
        plan.delete();
        closing_add(plan, CLOSE_IDLE, 32, 4, 7);
        closing_add(plan, CLOSE_IDLE, 16, 1, 2);
        closing_add(plan, CLOSE_IDLE, 8, 4, 6);
        closing_cycle(plan, serial);

        // Case 2, holds of 200 to 400 cycles, the first window ending
        // around the last beat, where the walk decides
        plan.delete();
        closing_add(plan, CLOSE_HELD, 62, 2, -20);
        closing_cycle(plan, serial);
        plan.delete();
        closing_add(plan, CLOSE_HELD, 62, 8, -12);
        closing_cycle(plan, serial);
        plan.delete();
        closing_add(plan, CLOSE_HELD, 62, 4, -28);
        closing_cycle(plan, serial);
        plan.delete();
        closing_add(plan, CLOSE_HELD, 32, 2, -8);
        closing_add(plan, CLOSE_HELD, 8, 8, -40);
        closing_cycle(plan, serial);
        plan.delete();
        closing_add(plan, CLOSE_HELD, 32, 8, -24);
        closing_add(plan, CLOSE_HELD, 8, 2, -4);
        closing_cycle(plan, serial);
        plan.delete();
        closing_add(plan, CLOSE_HELD, 32, 4, -16);
        closing_add(plan, CLOSE_HELD, 8, 4, -58);
        closing_cycle(plan, serial);

        // Probes 3a and 3b
        plan.delete();
        closing_add(plan, DISTINCT_IDLE, 62, 1, 1);
        closing_cycle(plan, serial);
        plan.delete();
        closing_add(plan, DISTINCT_IDLE, 32, 1, 5);
        closing_add(plan, DISTINCT_IDLE, 16, 1, 0);
        closing_add(plan, DISTINCT_IDLE, 8, 1, 4);
        closing_cycle(plan, serial);
        plan.delete();
        closing_add(plan, BEFORE_END, 60, 2, -24);
        closing_cycle(plan, serial);
        plan.delete();
        closing_add(plan, BEFORE_END, 32, 4, -20);
        closing_add(plan, BEFORE_END, 8, 8, -30);
        closing_cycle(plan, serial);

        env.slot_alternatives = 1'b0;
        finish_checks();
        env.note($sformatf("slots closing in turn: %0d failures", env.failures - failures));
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
        short_last_cycles();
        slot_after_double_crossing();
    endtask

    // Periods of 10^9 - r ns leave a last cycle of r ns in every second, and
    // 333,667 ns leaves 1 ns. A step to 30 to 60 us before the end of a
    // second reaches both of its last boundaries. A last cycle this short
    // keeps the ports closed, so only the cycle starts are judged.
    task automatic short_last_cycles();
        config_record_t records [$];
        longint         period [6];
        longint         second_end;
        period = '{NS_PER_SEC - 1, NS_PER_SEC - 9, NS_PER_SEC - 17, NS_PER_SEC - 26, NS_PER_SEC - 35, 333667};
        add_record(records, REC_SLOT, 0, 64'h0);
        add_record(records, REC_SLOT, 1, 64'h0);
        for (int trial = 0; trial < 6; trial++) begin
            add_record(records, REC_TIMING, 0, timing_value(int'(period[trial]), MIN_CLOSE_NS));
            send_config(1, records, $sformatf("short%0d", trial));
            records.delete();
            second_end = (env.local_ns / NS_PER_SEC + 1) * NS_PER_SEC;
            env.set_master(second_end - 30000 - 6000 * trial);
            sync_from_master(480);
            wait_steps(env.steps_seen + 1);
            wait_local(second_end + 1000);
            require(env.last_boundary == second_end, $sformatf("period %0d ns, last cycle %0d ns: the cycle after it opened at %0d, expected %0d", period[trial], NS_PER_SEC % period[trial], env.last_boundary, second_end));
        end
        finish_checks();
    endtask

    // A period of 10^9 - 1 ns at exactly 9 ns a cycle crosses the last two
    // boundaries of a second in one cycle, and t then counts from the later
    // one. Slots 0 and 1 start on values that t takes, and each is sent only
    // if t is exact: slot 0 with a 1 ns window, and slot 1 with a window of
    // the 11-beat frame's wire time of 576 ns plus 27 ns, which the guard
    // band of revision eco2 fills exactly. The step is taken again if a
    // sample would land on 10^9 - 1 ns, which would cross the two boundaries
    // in turn.
    task automatic slot_after_double_crossing();
        config_record_t records [$];
        longint         second_end;
        int             residue;
        int             start;
        int             number;
        add_record(records, REC_INCREMENT, 0, 64'h0900_0000);
        add_record(records, REC_TIMING, 0, timing_value(int'(NS_PER_SEC - 1), MIN_CLOSE_NS));
        add_record(records, REC_SLOT, 0, 64'h0);
        add_record(records, REC_SLOT, 1, 64'h0);
        send_config(1, records, "double");
        for (int attempt = 0; attempt < 3; attempt++) begin
            second_end = (env.local_ns / NS_PER_SEC + 2) * NS_PER_SEC;
            env.set_master(second_end - 60000 + 4 * attempt);
            sync_from_master(480);
            wait_steps(env.steps_seen + 1);
            core_cycles(20);
            if (env.local_ns % 9 != (second_end - 1) % 9) begin
                break;
            end
        end
        require(env.local_ns % 9 != (second_end - 1) % 9, "local time still meets 10^9 - 1 ns after three steps");

        // t in the next cycle takes the values residue + 9k
        residue = int'((env.local_ns - second_end) % 9 + 9) % 9;
        start   = residue + 9 * 333;
        records.delete();
        add_record(records, REC_SLOT, 0, slot_entry(start, 1));
        add_record(records, REC_SLOT, 1, slot_entry(start + 999, 603));
        send_config(1, records, "double_slot");
        number = env.cycle + 1;
        wait_cycle(number);
        require(env.last_boundary == second_end, $sformatf("the cycle after two boundaries in one cycle opened at %0d, expected %0d", env.last_boundary, second_end));
        wait_t(start + 3000);
        require(env.tx_frames_by_cycle.exists(number), $sformatf("no frame for the slots at t=%0d and %0d ns after two boundaries in one cycle", start, start + 999));
        finish_checks();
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
        test_mode_host_reset();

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
        reset_cases(sparse);
        finish_checks();
        require(env.words_checked >= 2 * 2048, $sformatf("only %0d front words checked", env.words_checked));
    endtask

    // In test_mode the host reset bypasses its synchronizer, and a B
    // response left waiting by the host must drop with the ready outputs
    // while rst_host_n is low. scan_en stays low and both clocks run.
    task automatic test_mode_host_reset();
        host_txn   txn;
        host_txn   first;
        bit [31:0] data_list [$];
        bit [3:0]  strobe_list [$];
        realtime   limit;
        @(negedge clk_host);
        test_mode = 1'b1;
        env.bready_percent = 100;
        data_list.push_back(env.random());
        strobe_list.push_back(4'hF);
        txn   = env.write(MAP_TX + 16'h7F8, 0, 3'd2, BURST_INCR, 4'hB, data_list, strobe_list);
        limit = $realtime + 20000.0;
        while (!s_axi_bvalid && $realtime < limit) begin
            @(posedge clk_host);
        end
        require(s_axi_bvalid, "no write response waiting in test_mode");

        // Asserted between edges, and checked before the next edge and at each edge
        #(0.3 * host_period);
        rst_host_n = 1'b0;
        env.host_reset_assert();
        #1.0;
        for (int edge_count = 0; edge_count <= 3; edge_count++) begin
            if (edge_count > 0) begin
                @(posedge clk_host);
                #0.1;
            end
            require(!s_axi_bvalid && !s_axi_rvalid && !s_axi_awready && !s_axi_wready && !s_axi_arready, $sformatf("test_mode host reset, host edge %0d: bvalid %0b rvalid %0b awready %0b wready %0b arready %0b", edge_count, s_axi_bvalid, s_axi_rvalid, s_axi_awready, s_axi_wready, s_axi_arready));
        end
        @(negedge clk_host);
        rst_host_n = 1'b1;
        env.host_reset_release();
        env.bready_percent = 0;

        // Out of test_mode once the synchronizer holds the release
        host_cycles(4);
        @(negedge clk_host);
        test_mode = 1'b0;
        host_cycles(2);
        first = env.read(MAP_TX + 16'h100, 3, 3'd2, BURST_INCR, 4'h7);
        host_wait(first);
        require(first.done && !first.lost && first.rdata.size() == 4, "first read after the host reset in test_mode");
    endtask

    // ----------------------------------------------------------------------
    // Model-checking cases C7 to C11 and reset sweeps
    // ----------------------------------------------------------------------

    // Held exactly three periods of its own clock from the call. Called
    // between the clock's edges, each reset therefore sees three rising edges.
    task automatic minimum_reset(bit core, bit host);
        if (core) begin
            rst_core_n = 1'b0;
            env.core_reset_assert();
        end
        if (host) begin
            rst_host_n = 1'b0;
            env.host_reset_assert();
        end
        fork
            begin
                if (core) begin
                    #(3.0 * core_period);
                    rst_core_n = 1'b1;
                    env.core_reset_release();
                end
            end
            begin
                if (host) begin
                    #(3.0 * host_period);
                    rst_host_n = 1'b1;
                    env.host_reset_release();
                end
            end
        join
    endtask

    function automatic host_txn two_words(bit write, bit [15:0] address, bit [3:0] id);
        bit [31:0] data_list [$];
        bit [3:0]  strobe_list [$];
        if (!write) begin
            return env.read(address, 3, 3'd2, BURST_INCR, id);
        end
        for (int beat = 0; beat < 4; beat++) begin
            data_list.push_back(env.random());
            strobe_list.push_back(4'hF);
        end
        return env.write(address, 3, 3'd2, BURST_INCR, id, data_list, strobe_list);
    endfunction

    // A response left over from a transfer lost in a core reset would carry
    // memory data, which is zero after the clear. The read after a core reset
    // therefore goes to the increment register, which resets to a non-zero value.
    task automatic expect_nominal(host_txn txn, string label);
        require(txn.done && !txn.lost && txn.rresp.size() == 1 && txn.rresp[0] == RESP_OKAY && txn.rdata[0] == NOMINAL_RESET, $sformatf("%s: increment register read %08h, expected %08h", label, (txn.rdata.size() > 0) ? txn.rdata[0] : 32'h0, NOMINAL_RESET));
    endtask

    task automatic expect_word(host_txn txn, bit [31:0] expected, string label);
        require(txn.done && !txn.lost && txn.rresp.size() == 1 && txn.rresp[0] == RESP_OKAY && txn.rdata[0] == expected, $sformatf("%s: read %08h, expected %08h", label, (txn.rdata.size() > 0) ? txn.rdata[0] : 32'h0, expected));
    endtask

    // Clock periods from the address handshake to the last response of an undisturbed transfer
    task automatic transfer_span(bit write, bit [15:0] address, real period, output int cycles);
        host_txn txn;
        host_drain();
        txn = two_words(write, address, 4'h0);
        host_wait(txn);
        cycles = int'((txn.done_at - txn.accepted_at) / period) + 1;
    endtask

    // rst_core_n at each clk_core falling edge of one two-word transfer, from
    // its address handshake to past its last response
    task automatic core_reset_sweep(bit write, bit [15:0] address, string label);
        host_txn txn;
        host_txn next;
        int      span;
        int      open;
        bit      first_open;
        bit      last_done;
        int      failures;
        failures = env.failures;
        transfer_span(write, address, core_period, span);
        open = 0;
        for (int offset = 0; offset <= span + 2; offset++) begin
            txn = two_words(write, address, 4'(offset));
            wait_accepted(txn);
            repeat (offset + 1) @(negedge clk_core);
            if (offset == 0) begin
                first_open = !txn.done;
            end
            last_done = txn.done;
            open      = open + (txn.done ? 0 : 1);
            minimum_reset(1'b1, 1'b0);
            @(posedge clk_host);
            next = env.read(REG_INCREMENT, 0, 3'd2, BURST_INCR, 4'hF);
            host_wait(txn);
            host_wait(next);
            require(txn.done && !txn.lost, $sformatf("%s: transfer hit at core cycle %0d did not complete", label, offset));
            expect_nominal(next, $sformatf("%s at core cycle %0d", label, offset));
            if (write) begin
                next = two_words(1'b0, address, 4'hE);
                host_wait(next);
            end
        end
        env.note($sformatf("%s: rst_core_n at %0d core cycles of a %0d-cycle transfer, %0d before its response, %0d failures", label, span + 3, span, open, env.failures - failures));
        require(first_open && last_done, $sformatf("%s: the sweep did not run from the handshake to past the response", label));
    endtask

    // rst_host_n at each clk_host falling edge of one two-word transfer, and
    // a read of other data in the first host cycle after the release
    task automatic host_reset_sweep(bit write, bit [15:0] address, bit [15:0] other, bit [31:0] other_data, string label);
        host_txn txn;
        host_txn next;
        int      span;
        int      open;
        bit      first_open;
        bit      last_done;
        int      failures;
        failures = env.failures;
        transfer_span(write, address, host_period, span);
        open = 0;
        for (int offset = 0; offset <= span + 2; offset++) begin
            txn = two_words(write, address, 4'(offset));
            wait_accepted(txn);
            repeat (offset + 1) @(negedge clk_host);
            if (offset == 0) begin
                first_open = !txn.done;
            end
            last_done = txn.done;
            open      = open + (txn.done ? 0 : 1);
            minimum_reset(1'b0, 1'b1);
            @(posedge clk_host);
            next = env.read(other, 0, 3'd2, BURST_INCR, 4'hF);
            host_wait(next);
            expect_word(next, other_data, $sformatf("%s at host cycle %0d", label, offset));
            host_drain();
        end
        env.note($sformatf("%s: rst_host_n at %0d host cycles of a %0d-cycle transfer, %0d before its response, %0d failures", label, span + 3, span, open, env.failures - failures));
        require(first_open && last_done, $sformatf("%s: the sweep did not run from the handshake to past the response", label));
    endtask

    // Cases C7 to C11, each reset at every cycle of a transfer, and exact
    // minimum pulses at random points of traffic
    task automatic reset_cases(station_layout layout);
        config_record_t records [$];
        host_txn        txn;
        host_txn        next;
        host_txn        first;
        bit [31:0]      other_data;
        bit [15:0]      other;
        int             hold [5];
        int             rready_off [3];
        int             failures;
        bit             core;
        bit             host;
        bit             configured;
        string          kind;
        realtime        delay;
        hold       = '{6, 10, 20, 60, 150};
        rready_off = '{20, 440, 700};
        other      = MAP_TX + 16'h7F0;
        other_data = 32'h6D2B_91C4;

        // Cycle starts stop, so no swap moves the latency of a swept transfer
        add_record(records, REC_TIMING, 0, timing_value(0, 15700));
        send_config(0, records, "stop");
        write_tx_random(100, 8);
        write32(other, other_data, 4'hF);
        host_reset_sweep(1'b0, MAP_TX + 16'h320, other, other_data, "host reset over a read");
        host_reset_sweep(1'b1, MAP_TX + 16'h340, other, other_data, "host reset over a write");

        // C8: a transmit copy read waits in host_port while the copy to the
        // back copy runs after a swap, and rst_host_n finds it there
        failures = env.failures;
        records.delete();
        add_record(records, REC_TIMING, 0, timing_value(40000, 15700));
        send_config(0, records, "held");
        for (int trial = 0; trial < 5; trial++) begin
            wait_cycle(env.cycle + 1);
            txn = env.read(MAP_TX + 16'h320, 0, 3'd2, BURST_INCR, 4'h8);
            wait_accepted(txn);
            host_cycles(hold[trial]);
            @(negedge clk_host);
            require(!txn.done, $sformatf("C8 trial %0d: read of the transmit copy answered within %0d host cycles of a swap", trial, hold[trial]));
            minimum_reset(1'b0, 1'b1);
            @(posedge clk_host);
            next = env.read(other, 0, 3'd2, BURST_INCR, 4'h9);
            host_wait(next);
            expect_word(next, other_data, $sformatf("C8 trial %0d", trial));
            host_drain();
        end
        env.note($sformatf("C8 host reset with a read in host_port: 5 trials held %0d to %0d host cycles, %0d failures", hold[0], hold[4], env.failures - failures));

        // C9: an address offered from the first to the fifth host cycle after
        // the release of a minimum core reset
        failures = env.failures;
        for (int offset = 0; offset < 5; offset++) begin
            @(negedge clk_core);
            minimum_reset(1'b1, 1'b0);
            @(posedge clk_host);
            host_cycles(offset);
            txn = env.read(REG_INCREMENT, 0, 3'd2, BURST_INCR, 4'(offset));
            host_wait(txn);
            delay = txn.accepted_at - env.core_release_at;
            require(delay >= CLEAR_CYCLES * core_period, $sformatf("C9 offset %0d: address accepted %0.1f ns after the core reset release", offset, delay));
            expect_nominal(txn, $sformatf("C9 offset %0d", offset));
            env.note($sformatf("C9 offset %0d: address accepted %0.1f ns after the core reset release", offset, delay));
        end
        env.note($sformatf("C9 access while the core clears: 5 trials, %0d failures", env.failures - failures));

        // C7 and the write alike, cycle by cycle
        core_reset_sweep(1'b0, MAP_LINK + 16'h40, "C7 core reset over a two-word read");
        core_reset_sweep(1'b1, MAP_TX + 16'h340, "core reset over a write");

        // C10: the SLVERR beats of a read failed by rst_core_n wait behind
        // rready while a new read is offered after the release
        failures = env.failures;
        for (int trial = 0; trial < 3; trial++) begin
            env.rready_percent = 100;
            txn = two_words(1'b0, MAP_LINK + 16'h40, 4'h1);
            wait_accepted(txn);
            @(negedge clk_core);
            minimum_reset(1'b1, 1'b0);
            @(posedge clk_host);
            next = env.read(REG_INCREMENT, 0, 3'd2, BURST_INCR, 4'h2);
            host_cycles(rready_off[trial]);
            env.rready_percent = 0;
            host_wait(txn);
            host_wait(next);
            require(txn.rresp.size() == 4, $sformatf("C10 trial %0d: failed read returned %0d beats", trial, txn.rresp.size()));
            for (int beat = 0; beat < txn.rresp.size(); beat++) begin
                require(txn.rresp[beat] == RESP_SLVERR && txn.rdata[beat] == 0, $sformatf("C10 trial %0d: failed read beat %0d has response %0d and data %08h", trial, beat, txn.rresp[beat], txn.rdata[beat]));
            end
            require(next.rtime.size() == 1 && txn.done_at < next.rtime[0], $sformatf("C10 trial %0d: new read answered before the failed one", trial));
            expect_nominal(next, $sformatf("C10 trial %0d", trial));
        end
        env.note($sformatf("C10 failed read before a new read: rready back after %0d, %0d and %0d host cycles, %0d failures", rready_off[0], rready_off[1], rready_off[2], env.failures - failures));

        // C11: a write taken before rst_core_n sends its data during the
        // reset, during the clear or after it, and a new write to the same
        // words is issued in the first host cycle after the release
        failures = env.failures;
        for (int trial = 0; trial < 3; trial++) begin
            env.w_gap_percent = 100;
            txn = two_words(1'b1, MAP_TX + 16'h360, 4'h3);
            wait_accepted(txn);
            @(negedge clk_core);
            fork
                minimum_reset(1'b1, 1'b0);
                begin
                    if (trial == 0) begin
                        host_cycles(1);
                        env.w_gap_percent = 0;
                    end
                end
            join
            @(posedge clk_host);
            next = two_words(1'b1, MAP_TX + 16'h360, 4'h4);
            if (trial == 1) begin
                host_cycles(100);
            end else if (trial == 2) begin
                core_cycles(CLEAR_CYCLES + 100);
            end
            env.w_gap_percent = 0;
            host_wait(txn);
            host_wait(next);
            require(txn.done && txn.bresp == RESP_SLVERR, $sformatf("C11 trial %0d: write hit by the core reset got response %0d", trial, txn.bresp));
            require(next.done && next.bresp == RESP_OKAY, $sformatf("C11 trial %0d: new write got response %0d", trial, next.bresp));
            first = two_words(1'b0, MAP_TX + 16'h360, 4'h5);
            host_wait(first);
            for (int beat = 0; beat < 4; beat++) begin
                require(beat < first.rdata.size() && first.rdata[beat] == next.wdata[beat], $sformatf("C11 trial %0d: beat %0d reads %08h, written %08h", trial, beat, (beat < first.rdata.size()) ? first.rdata[beat] : 32'h0, next.wdata[beat]));
            end
        end
        env.note($sformatf("C11 core reset before the data of a write: 3 trials, %0d failures", env.failures - failures));

        // Exact minimum pulses, each reset alone and both together, at a
        // seeded random point of frames and host transfers
        failures   = env.failures;
        configured = 1'b0;
        flush_ports();
        for (int trial = 0; trial < 6; trial++) begin
            if (!configured) begin
                records.delete();
                layout_records(records, layout);
                add_record(records, REC_TIMING, 0, timing_value(40000, 15700));
                send_config(0, records, $sformatf("random%0d", trial));
                wait_cycle(env.cycle + 1);
                configured = 1'b1;
            end
            send_cycle(layout, {env.random(), env.random()}, $sformatf("r%0d", trial));
            txn  = two_words(1'b0, 16'(MAP_LINK + 8 * env.random_range(0, 1000)), 4'h6);
            next = two_words(1'b1, 16'(MAP_TX + 8 * env.random_range(0, 250)), 4'h7);
            core_cycles(env.random_range(2, 300));
            #(real'(env.random_range(1, 8000)) / 1000.0);
            core = (trial % 3 != 1);
            host = (trial % 3 != 0);
            kind = "core and host resets";
            if (!host) begin
                kind = "core reset";
            end else if (!core) begin
                kind = "host reset";
            end
            env.note($sformatf("random point %0d: minimum %s at t=%0d ns of cycle %0d, %0d ports inside a frame, %0d host transfers open", trial, kind, env.cycle_ns(), env.cycle, int'(env.rx_cur[0] != null) + int'(env.rx_cur[1] != null), env.read_out.size() + env.write_out.size() + env.read_queue.size() + env.write_queue.size()));
            minimum_reset(core, host);
            if (core) begin
                clear_port_queues();
            end
            @(posedge clk_host);
            first = env.read(core ? REG_INCREMENT : other, 0, 3'd2, BURST_INCR, 4'h8);
            host_wait(first);
            if (core) begin
                expect_nominal(first, $sformatf("random reset %0d", trial));
            end else begin
                require(first.done && !first.lost && first.rresp.size() == 1 && first.rresp[0] == RESP_OKAY, $sformatf("random reset %0d: first read after the host reset failed", trial));
            end
            host_drain();
            if (core) begin
                wait_ready();
                flush_ports();
                configured = 1'b0;
            end
        end
        if (!configured) begin
            records.delete();
            layout_records(records, layout);
            add_record(records, REC_TIMING, 0, timing_value(40000, 15700));
            send_config(0, records, "after");
            send_cycle(layout, '1, "after");
        end
        traffic(layout, 1);
        read_front(1'b1);
        env.note($sformatf("random minimum resets: 6 trials, %0d failures", env.failures - failures));
    endtask

    // ----------------------------------------------------------------------
    // Entry records behind segments of their station
    // ----------------------------------------------------------------------

    // Old and new entries of stations 5 and 6. A segment under the old entry
    // fails under the new one, whose RY count is one higher.
    bit [63:0] record_entry [2][2];

    task automatic send_entry(int station, bit [63:0] entry, string label);
        config_record_t records [$];
        add_record(records, REC_OFFSET, station, entry);
        send_config(0, records, label);
    endtask

    // The segment read back in the cycle after its own: written whole at the
    // old entry's place, its flag set and no segment error counted
    task automatic record_check(string label, int station, frame_item item);
        bit [511:0] image;
        bit [511:0] moved;
        bit [31:0]  flags;
        bit [1:0]   response;

        // The new entry's place goes through the model's compare
        read_areas(record_entry[station - 5][0], image);
        read_areas(record_entry[station - 5][1], moved);
        read32(REG_REFRESHED_LO, flags, response);
        if (image != segment_areas(item)) begin
            env.fail($sformatf("%s: station %0d segment taken before the entry record on its port was not written at the old entry's place", label, station));
        end
        if (response != RESP_OKAY || !flags[station]) begin
            env.fail($sformatf("%s: refreshed flag of station %0d clear after a good segment under the entry in force at its arrival", label, station));
        end
        expect_reg(REG_ERRORS, {16'(env.model.rejects), 16'(env.model.segment_errors)}, '1, $sformatf("%s: segment errors after a good segment under the entry in force at its arrival", label));
    endtask

    // Twelve segments of one payload beat each on port 0 leave the station 5
    // segment behind them in the port's descriptor FIFO when the record that
    // moves station 5 arrives straight after its frame
    task automatic record_lag();
        config_record_t records [$];
        rx_frame        frames [$];
        rx_frame        cyclic;
        bit [63:0]      seed;
        seed   = case_seed(5);
        cyclic = new("lag.cyclic", seed);
        cyclic.header(FRAME_CYCLIC, 13);
        for (int station = 10; station <= 21; station++) begin
            cyclic.segment(station, 20, 0);
        end
        cyclic.segment(5, 100, 2);
        add_record(records, REC_OFFSET, 5, record_entry[0][1]);
        env.config_frames(records, "lag.record", frames);
        wait_cycle(env.cycle + 1);
        wait_t(1000);
        env.rx_queue[0].push_back(cyclic);
        env.rx_queue[0].push_back(frames[0]);
        wait_ports();
        wait_cycle(env.cycle + 1);
        wait_t(300);
        record_check("lag", 5, cyclic.items[12]);
    endtask

    // Port 1's segment of station 6 is looked up and then held by its MAC for
    // 300 cycles, so port 0's segment of station 6 waits at its lookup while
    // the record behind it arrives
    task automatic record_wait(int offset);
        config_record_t records [$];
        rx_frame        frames [$];
        rx_frame        held;
        rx_frame        waiting;
        frame_item      item;
        bit [63:0]      seed;
        int             errors;
        string          label;
        label = $sformatf("wait.o%0d", offset);
        send_entry(6, record_entry[1][0], {label, ".old"});
        seed  = case_seed(61);
        held  = new({label, ".p1"}, seed);
        held.header(FRAME_CYCLIC, 1);
        held.segment(6, 256, 8);
        held.hold_beat = 7;
        seed    = case_seed(60);
        waiting = new({label, ".p0"}, seed);
        waiting.header(FRAME_CYCLIC, 1);
        waiting.segment(6, 256, 8);
        waiting.hold_beat = 0;
        add_record(records, REC_OFFSET, 6, record_entry[1][1]);
        env.config_frames(records, {label, ".record"}, frames);
        wait_cycle(env.cycle + 1);
        wait_t(1000);
        errors = env.model.segment_errors;
        @(posedge clk_core);
        env.rx_queue[1].push_back(held);
        env.rx_queue[0].push_back(waiting);
        env.rx_queue[0].push_back(frames[0]);
        fork
            begin
                core_cycles(offset);
                waiting.released = 1'b1;
            end
            begin
                core_cycles(307);
                held.released = 1'b1;
            end
        join
        wait_ports();
        require(waiting.last_edge < held.last_edge, $sformatf("%s: port 0's segment was not taken while port 1's segment was held", label));

        // Port 1's segment was looked up before the record and keeps the old
        // entry, and port 0's waits for it. The model applies each at its last
        // beat, the held one after the record, so the outcome is set here.
        item                        = waiting.items[0];
        env.model.entries[6]        = record_entry[1][0];
        env.model.segment_good(item);
        env.model.entries[6]        = record_entry[1][1];
        env.model.segment_errors    = errors;
        env.errors_put();
        wait_cycle(env.cycle + 1);
        wait_t(300);
        record_check(label, 6, item);
    endtask

    task automatic record_cases();
        config_record_t records [$];
        int             failures;
        failures = env.failures;
        record_entry[0][0] = station_entry(1000, 100, 1200, 2);
        record_entry[0][1] = station_entry(30000, 101, 30200, 2);
        record_entry[1][0] = station_entry(3000, 256, 3300, 8);
        record_entry[1][1] = station_entry(34000, 257, 34300, 8);
        for (int station = 0; station < STATIONS; station++) begin
            add_record(records, REC_OFFSET, station, (station >= 10 && station <= 21) ? station_entry(20000 + 64 * station, 20, 0, 0) : 64'h0);
        end
        add_record(records, REC_OFFSET, 5, record_entry[0][0]);
        send_config(0, records, "records");
        record_lag();
        for (int offset = 12; offset <= 20; offset += 4) begin
            record_wait(offset);
        end
        env.note($sformatf("entry records behind segments of their station: 4 cycles, %0d failures", env.failures - failures));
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
        record_cases();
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

        // The transmit copy cases start from a core reset, after all the
        // other cases of the transmit run
        if (test_name == "transmit") begin
            test_copy_swaps();
        end
        verdict();
        $finish;
    end

    // Every run ends within 6 ms of simulated time
    initial begin : watchdog
        #6000000.0;
        env.fail("watchdog: run did not finish within 6 ms");
        verdict();
        $finish;
    end

endmodule
