// ==========================================================================
// ctc_bench_pkg.sv : Pingyao-CTC testbench drivers, monitors and checks
// ==========================================================================

`timescale 1ns/1ps

package ctc_bench_pkg;

    import ctc_model_pkg::*;

    // ----------------------------------------------------------------------
    // Pins sampled and driven by the bench
    // ----------------------------------------------------------------------

    typedef struct {
        bit [1:0]  rx_tready;
        bit [31:0] tx_tdata;
        bit        tx_tlast;
        bit        tx_tvalid;
        bit        cycle_start;
        bit [47:0] time_sec;
        bit [31:0] time_ns;
    } core_in_t;

    typedef struct {
        bit [31:0] rx_tdata [2];
        bit [1:0]  rx_tuser [2];
        bit [1:0]  rx_tlast;
        bit [1:0]  rx_tvalid;
        bit        tx_tready;
        bit        sync_valid;
        bit [47:0] offset_sec;
        bit [31:0] offset_ns;
        bit [31:0] delay_ns;
    } core_out_t;

    typedef struct {
        bit        awready;
        bit        wready;
        bit [3:0]  bid;
        bit [1:0]  bresp;
        bit        bvalid;
        bit        arready;
        bit [3:0]  rid;
        bit [31:0] rdata;
        bit [1:0]  rresp;
        bit        rlast;
        bit        rvalid;
    } host_in_t;

    typedef struct {
        bit [3:0]  awid;
        bit [15:0] awaddr;
        bit [7:0]  awlen;
        bit [2:0]  awsize;
        bit [1:0]  awburst;
        bit        awvalid;
        bit [31:0] wdata;
        bit [3:0]  wstrb;
        bit        wlast;
        bit        wvalid;
        bit        bready;
        bit [3:0]  arid;
        bit [15:0] araddr;
        bit [7:0]  arlen;
        bit [2:0]  arsize;
        bit [1:0]  arburst;
        bit        arvalid;
        bit        rready;
    } host_out_t;

    typedef struct {
        bit [7:0]  kind;
        int        index;
        bit [63:0] value;
    } config_record_t;

    // ----------------------------------------------------------------------
    // Values over time
    // ----------------------------------------------------------------------

    class history;
        realtime at [$];
        longint  value [$];

        function void restart(realtime now, longint start);
            at.delete();
            value.delete();
            at.push_back(now);
            value.push_back(start);
        endfunction

        function void put(realtime now, longint next);
            if (value.size() == 0 || value[value.size() - 1] != next) begin
                at.push_back(now);
                value.push_back(next);
            end
            while (at.size() > 256) begin
                void'(at.pop_front());
                void'(value.pop_front());
            end
        endfunction

        function longint last();
            return value[value.size() - 1];
        endfunction

        // Value v was in force at some time in [from, upto]
        function bit seen(realtime from, realtime upto, longint v);
            for (int index = 0; index < at.size(); index++) begin
                if (value[index] != v) begin
                    continue;
                end
                if (at[index] > upto) begin
                    continue;
                end
                if (index + 1 < at.size() && at[index + 1] < from) begin
                    continue;
                end
                return 1'b1;
            end
            return 1'b0;
        endfunction
    endclass

    // ----------------------------------------------------------------------
    // Host transactions
    // ----------------------------------------------------------------------

    class host_txn;
        bit         write;
        bit [3:0]   id;
        bit [15:0]  address;
        int         len;
        bit [2:0]   size;
        bit [1:0]   burst;
        bit [31:0]  wdata [$];
        bit [3:0]   wstrb [$];
        bit [31:0]  rdata [$];
        bit [1:0]   rresp [$];
        realtime    rtime [$];
        longint     rlocal [$];
        bit [31:0]  expect_accept [$];
        bit [1:0]   bresp;
        bit         accepted;
        bit         done;
        bit         lost;
        bit         hit;
        bit         checked;
        bit         quiet;
        int         epoch;
        realtime    issued_at;
        realtime    hit_at;
        realtime    accepted_at;
        realtime    done_at;
        longint     local_accepted;

        function new(bit is_write, bit [3:0] txn_id, bit [15:0] start, int beats_less_one, bit [2:0] beat_size, bit [1:0] burst_type);
            write          = is_write;
            id             = txn_id;
            address        = start;
            len            = beats_less_one;
            size           = beat_size;
            burst          = burst_type;
            bresp          = RESP_OKAY;
            accepted       = 1'b0;
            done           = 1'b0;
            lost           = 1'b0;
            hit            = 1'b0;
            checked        = 1'b0;
            quiet          = 1'b0;
            epoch          = 0;
            issued_at      = 0.0;
            hit_at         = 0.0;
            accepted_at    = 0.0;
            done_at        = 0.0;
            local_accepted = 0;
        endfunction

        function bit refused();
            return burst_refused(burst, len, size);
        endfunction

        function bit [15:0] beat_at(int index);
            return beat_address(address, index, size, burst, len);
        endfunction

        function bit [1:0] beat_resp(int index);
            return beat_response(beat_at(index), refused(), write);
        endfunction

        // Strobes limited to the lanes that each beat may carry
        function void legal_strobes();
            for (int index = 0; index <= len; index++) begin
                wstrb[index] = wstrb[index] & beat_lanes(beat_at(index), size);
            end
        endfunction

        function bit [1:0] expected_bresp();
            bit slave_error;
            bit decode_error;
            slave_error  = 1'b0;
            decode_error = 1'b0;
            for (int index = 0; index <= len; index++) begin
                case (beat_resp(index))
                    RESP_SLVERR: slave_error = 1'b1;
                    RESP_DECERR: decode_error = 1'b1;
                    default: begin
                    end
                endcase
            end
            if (slave_error) begin
                return RESP_SLVERR;
            end
            if (decode_error) begin
                return RESP_DECERR;
            end
            return RESP_OKAY;
        endfunction
    endclass

    // ----------------------------------------------------------------------
    // Station layouts
    // ----------------------------------------------------------------------

    class station_layout;
        bit [63:0] entry [STATIONS];
        int        port [STATIONS];

        function new();
            for (int station = 0; station < STATIONS; station++) begin
                entry[station] = '0;
                port[station]  = 0;
            end
        endfunction

        function bit used(int station);
            return entry_used(entry[station]);
        endfunction

        // 64 stations of 1,024 bits each, 8 KB in all, shifted by 24 bits so
        // that neighbours on the two ports share edge words and the last
        // station wraps to bit 0
        function void full(bit one_port);
            int cursor;
            int ry_bits;
            int rww_words;
            cursor = 24;
            for (int station = 0; station < STATIONS; station++) begin
                ry_bits        = 240 + 16 * (station % 7);
                rww_words      = (1024 - ry_bits) / 16;
                entry[station] = station_entry(cursor % LINK_BITS, ry_bits, (cursor + ry_bits) % LINK_BITS, rww_words);
                port[station]  = one_port ? 0 : station % 2;
                cursor         = cursor + 1024;
            end
        endfunction

        // Adjacent and misaligned areas sharing edge words between the ports,
        // with a long first area, areas inside one word and a wrapped area
        function void edges();
            int cursor;
            int ry_list [9];
            int rww_list [9];
            ry_list  = '{4000, 40, 700, 13, 1, 64, 0, 3000, 7};
            rww_list = '{500, 3, 10, 300, 1, 0, 200, 400, 1};
            cursor   = 200;
            for (int station = 0; station < 9; station++) begin
                entry[station] = station_entry(cursor, ry_list[station], cursor + ry_list[station], rww_list[station]);
                port[station]  = station % 2;
                cursor         = cursor + ry_list[station] + 16 * rww_list[station];
            end
            entry[9]  = station_entry(65500, 100, 64, 2);
            port[9]   = 1;
            entry[10] = station_entry(96, 104, 0, 0);
            port[10]  = 1;
        endfunction

        // Ten stations spread over areas that the full layout also uses
        function void sparse();
            for (int station = 0; station < 10; station++) begin
                entry[station] = station_entry(5000 * station + 333, 500 + 10 * station, 5000 * station + 2900, 20 + station);
                port[station]  = station % 2;
            end
        endfunction

        function void keep_first(int count);
            for (int station = count; station < STATIONS; station++) begin
                entry[station] = '0;
            end
        endfunction

        function int segment_beats(int station);
            return 1 + ceil_div(entry_ry_bits(entry[station]), 32) + ceil_div(entry_rww_words(entry[station]), 2);
        endfunction
    endclass

    // ----------------------------------------------------------------------
    // Bench state, drivers and checks
    // ----------------------------------------------------------------------

    class bench_env;

        ctc_model    model;
        string       test;
        bit [63:0]   random_state;
        real         core_period;
        real         host_period;

        // Results
        int          failures;
        int          words_checked;
        int          registers_checked;
        int          tx_frames_checked;
        int          tx_crossing_frames;
        int          tx_frames_by_cycle [int];
        int          starts_checked;
        int          steps_seen;
        int          rollovers;
        int          rollovers_at_max;
        int          responses_hit;

        // Refreshed flags, by front copy, that a directed case judges itself
        bit [63:0]   flag_free [int];

        // Resets
        bit          core_reset;
        bit          core_seen_reset;
        realtime     core_assert_at;
        realtime     core_release_at;
        longint      core_edges;
        longint      release_edge;
        int          epoch;
        bit          host_reset;
        longint      host_edges;

        // Local time and servo
        longint      local_ns;
        longint      local_prev;
        bit          local_valid;
        bit [31:0]   increment;
        bit [31:0]   increment_prev;
        longint      increment_edge;
        longint      integral;
        bit          locked;
        longint      master_base_ns;
        realtime     master_base_time;
        bit          sync_pending;
        bit          sync_driving;
        longint      sync_e;
        bit [47:0]   sync_sec;
        bit [31:0]   sync_ns;
        bit [31:0]   sync_delay;
        longint      sync_edge;
        bit          step_expected;
        longint      step_e;

        // Cycles
        int          cycle;
        realtime     cycle_time [int];
        longint      boundary;
        bit          boundary_set;
        bit          boundary_optional;
        longint      last_boundary;
        bit          crossing_pending;
        bit          crossing_optional;
        longint      crossing_edge;
        longint      crossed_boundary;
        bit          earlier_pending;
        longint      earlier_edge;
        longint      earlier_boundary;
        bit          closed;
        longint      closed_edge;
        longint      start_edge;

        // Status histories
        history      increment_log;
        history      locked_log;
        history      closed_log;
        history      period_log;
        history      bad_log;
        history      errors_log;

        // Receive ports
        rx_frame     rx_queue [2][$];
        rx_frame     rx_cur [2];
        int          rx_beat [2];
        int          rx_item [2];
        int          rx_gap [2];
        bit          rx_drop [2];
        bit          rx_valid [2];
        int          rx_wait [2];
        bit          rx_stall_reported [2];
        longint      rx_item_edge [2];
        frame_item   rx_item_last [2];
        int          rx_frames [2];
        longint      rx_last_beat [2];
        longint      rx_taken [2];

        // Transmit stream and slots
        bit          tx_ready;
        int          tx_stall_percent;
        bit          tx_prev_valid;
        bit          tx_prev_ready;
        bit [31:0]   tx_prev_data;
        bit          tx_prev_last;
        bit          tx_in_frame;
        bit          tx_hold;
        bit [31:0]   tx_beats [$];
        int          tx_cycle;
        int          slot_ptr;
        longint      slot_due [SLOTS];
        longint      slot_due_t [SLOTS];
        bit          slot_quiet [SLOTS];
        int          skipped_slot;
        bit          prev_end_set;
        longint      prev_end_t;
        longint      prev_end_edge;
        bit          slot_alternatives;
        int          alt_from;
        int          alt_to;

        // Host
        host_txn     write_queue [$];
        host_txn     write_data [$];
        host_txn     write_out [$];
        host_txn     read_queue [$];
        host_txn     read_out [$];
        host_txn     read_checks [$];
        host_txn     aw_current;
        host_txn     ar_current;
        bit          aw_valid;
        bit          w_valid;
        bit          ar_valid;
        int          w_beat;
        bit          bready;
        bit          rready;
        int          bready_percent;
        int          rready_percent;
        int          w_gap_percent;
        longint      time_sample_low;
        longint      time_sample_high;

        function new(string test_name, int test_seed, real core_ns, real host_ns);
            model            = new();
            test             = test_name;
            random_state     = mix64(64'(test_seed) ^ 64'h5EED_0000_C7C0_0001);
            core_period      = core_ns;
            host_period      = host_ns;
            failures         = 0;
            words_checked    = 0;
            registers_checked = 0;
            tx_frames_checked = 0;
            tx_crossing_frames = 0;
            starts_checked   = 0;
            steps_seen       = 0;
            rollovers        = 0;
            rollovers_at_max = 0;
            responses_hit    = 0;
            core_reset       = 1'b1;
            core_seen_reset  = 1'b0;
            core_assert_at   = 0.0;
            core_release_at  = 0.0;
            core_edges       = 0;
            release_edge     = 0;
            epoch            = 0;
            host_reset       = 1'b1;
            host_edges       = 0;
            increment_log    = new();
            locked_log       = new();
            closed_log       = new();
            period_log       = new();
            bad_log          = new();
            errors_log       = new();
            master_base_ns   = 0;
            master_base_time = 0.0;
            for (int port = 0; port < 2; port++) begin
                rx_queue[port].delete();
                rx_frames[port] = 0;
                rx_taken[port]  = 0;
            end
            tx_stall_percent = 0;
            slot_alternatives = 1'b0;
            bready_percent   = 0;
            rready_percent   = 0;
            w_gap_percent    = 0;
            restart_core();
            restart_host();
        endfunction

        // ------------------------------------------------------------------
        // Reporting and random numbers
        // ------------------------------------------------------------------

        function void fail(string message);
            failures++;
            $display("BENCH FAIL %s t=%0.1fns %s", test, $realtime, message);
        endfunction

        function void note(string message);
            $display("NOTE %s t=%0.1fns %s", test, $realtime, message);
        endfunction

        function int unsigned random();
            random_state = mix64(random_state);
            return random_state[31:0];
        endfunction

        function int random_range(int low, int high);
            return low + int'(random() % (high - low + 1));
        endfunction

        function bit chance(int percent);
            return int'(random() % 100) < percent;
        endfunction

        function bit [63:0] random64();
            random_state = mix64(random_state);
            return random_state;
        endfunction

        // ------------------------------------------------------------------
        // Resets
        // ------------------------------------------------------------------

        // Core state after a core reset
        function void restart_core();
            model.reset();
            local_valid       = 1'b0;
            local_ns          = 0;
            local_prev        = 0;
            increment         = NOMINAL_RESET;
            increment_prev    = NOMINAL_RESET;
            increment_edge    = 0;
            integral          = 0;
            locked            = 1'b0;
            sync_pending      = 1'b0;
            sync_driving      = 1'b0;
            step_expected     = 1'b0;
            step_e            = 0;
            sync_edge         = 0;
            cycle             = 0;
            cycle_time.delete();
            boundary          = 0;
            boundary_set      = 1'b0;
            boundary_optional = 1'b0;
            last_boundary     = 0;
            crossing_pending  = 1'b0;
            crossing_optional = 1'b0;
            crossing_edge     = 0;
            crossed_boundary  = 0;
            earlier_pending   = 1'b0;
            earlier_edge      = 0;
            earlier_boundary  = 0;
            closed            = 1'b0;
            closed_edge       = 0;
            start_edge        = 0;
            increment_log.restart($realtime, longint'(NOMINAL_RESET));
            locked_log.restart($realtime, 0);
            closed_log.restart($realtime, 0);
            period_log.restart($realtime, 0);
            bad_log.restart($realtime, 0);
            errors_log.restart($realtime, 0);
            for (int port = 0; port < 2; port++) begin
                rx_drop[port]           = 1'b1;
                rx_wait[port]           = 0;
                rx_stall_reported[port] = 1'b0;
                rx_item_edge[port]      = -1000;
                rx_item_last[port]      = null;
            end
            tx_in_frame   = 1'b0;
            tx_hold       = 1'b0;
            tx_prev_valid = 1'b0;
            tx_prev_ready = 1'b0;
            tx_prev_data  = '0;
            tx_prev_last  = 1'b0;
            tx_beats.delete();
            tx_cycle      = 0;
            flag_free.delete();
            restart_slots();
        endfunction

        function void restart_host();
            aw_current = null;
            ar_current = null;
            aw_valid   = 1'b0;
            w_valid    = 1'b0;
            ar_valid   = 1'b0;
            w_beat     = 0;
            bready     = 1'b0;
            rready     = 1'b0;
        endfunction

        // Completed reads are checked against the copies that the reset clears
        function void core_reset_assert();
            while (read_checks.size() > 0) begin
                check_read(read_checks.pop_front());
            end
            core_reset     = 1'b1;
            core_assert_at = $realtime;
            epoch++;
            restart_core();
            foreach (write_out[index]) begin
                write_out[index].hit    = 1'b1;
                write_out[index].hit_at = core_assert_at;
            end
            foreach (read_out[index]) begin
                read_out[index].hit    = 1'b1;
                read_out[index].hit_at = core_assert_at;
            end
        endfunction

        function void core_reset_release();
            core_reset      = 1'b0;
            core_seen_reset = 1'b1;
            core_release_at = $realtime;
            release_edge    = core_edges;
        endfunction

        // Every transaction in flight or waiting is lost in a host reset
        function void host_reset_assert();
            host_txn txn;
            host_reset     = 1'b1;
            while (write_out.size() > 0) begin
                txn = write_out.pop_front();
                lose_write(txn);
            end
            while (read_out.size() > 0) begin
                txn      = read_out.pop_front();
                txn.lost = 1'b1;
                txn.done = 1'b1;
            end
            while (write_queue.size() > 0) begin
                txn      = write_queue.pop_front();
                txn.lost = 1'b1;
                txn.done = 1'b1;
            end
            while (read_queue.size() > 0) begin
                txn      = read_queue.pop_front();
                txn.lost = 1'b1;
                txn.done = 1'b1;
            end
            if (aw_current != null) begin
                aw_current.lost = 1'b1;
                aw_current.done = 1'b1;
            end
            if (ar_current != null) begin
                ar_current.lost = 1'b1;
                ar_current.done = 1'b1;
            end
            write_data.delete();
            restart_host();
        endfunction

        function void host_reset_release();
            host_reset      = 1'b0;
        endfunction

        function bit core_ready_expected();
            return core_seen_reset && !core_reset && ($realtime > core_release_at + (CLEAR_CYCLES + 40) * core_period);
        endfunction

        // ------------------------------------------------------------------
        // Sync and servo
        // ------------------------------------------------------------------

        function longint master_ns();
            return master_base_ns + longint'($realtime - master_base_time);
        endfunction

        function void set_master(longint at_ns);
            master_base_ns   = at_ns;
            master_base_time = $realtime;
        endfunction

        // The MAC reports the offset less the peer delay, so e comes out as master less local
        function void request_sync(longint error_ns, longint delay_ns);
            longint offset;
            longint seconds;
            offset       = error_ns - delay_ns;
            seconds      = offset / NS_PER_SEC;
            sync_e       = error_ns;
            sync_sec     = seconds[47:0];
            sync_ns      = 32'(offset - seconds * NS_PER_SEC);
            sync_delay   = delay_ns[31:0];
            sync_pending = 1'b1;
        endfunction

        function void set_increment(bit [31:0] value);
            increment_prev = increment;
            increment      = value;
            increment_edge = core_edges;
            increment_log.put($realtime, longint'(value));
        endfunction

        function void on_sync();
            if (abs64(sync_e) >= NS_PER_SEC || abs64(sync_e) >= model.step_ns) begin
                step_expected = 1'b1;
                step_e        = sync_e;
                integral      = 0;
                locked        = 1'b0;
                set_increment(model.nominal);
            end else begin
                integral = integrator_add(integral, sync_e);
                locked   = 1'b1;
                set_increment(servo_increment(model.nominal, model.kp, model.ki, sync_e, integral));
            end
            sync_edge = core_edges;
            locked_log.put($realtime, longint'(locked));
        endfunction

        // ------------------------------------------------------------------
        // Cycle boundaries
        // ------------------------------------------------------------------

        // The block ends its choice about 40 cycles after a record or a step,
        // so a boundary that those cycles could move is taken as optional
        function void choose_boundary();
            longint late;
            if (model.period_ns == 0) begin
                boundary_set      = 1'b0;
                boundary_optional = 1'b0;
            end else begin
                boundary          = next_boundary(local_ns, model.period_ns, model.close_ns);
                late              = next_boundary(local_ns + 600, model.period_ns, model.close_ns);
                boundary_set      = 1'b1;
                boundary_optional = (late != boundary);
            end
        endfunction

        // A period of 0 ends receive close at once, and as after a step no
        // frame starts until the next cycle start
        function void timing_changed();
            period_log.put($realtime, longint'(model.period_ns != 0));
            tx_hold = 1'b1;
            if (local_valid) begin
                choose_boundary();
            end
            if (model.period_ns == 0 && closed) begin
                closed = 1'b0;
                closed_log.put($realtime, 0);
            end
        endfunction

        function longint cycle_ns();
            if (cycle == 0) begin
                return -1;
            end
            return local_ns - last_boundary;
        endfunction

        function int cycle_at(realtime at);
            for (int index = cycle; index >= 1; index--) begin
                if (cycle_time.exists(index) && cycle_time[index] <= at) begin
                    return index;
                end
            end
            return 0;
        endfunction

        function void time_sample(bit [47:0] seconds, bit [31:0] nanoseconds);
            longint sample;
            sample = longint'(seconds) * NS_PER_SEC + longint'(nanoseconds);
            if (nanoseconds >= 32'(NS_PER_SEC)) begin
                fail($sformatf("ptp_time_ns %0d is not below 10^9", nanoseconds));
            end
            if (!local_valid) begin
                local_valid = 1'b1;
                local_prev  = sample;
                local_ns    = sample;
                if (model.period_ns != 0) begin
                    choose_boundary();
                end
            end else if (time_advance(sample, seconds)) begin
                choose_boundary();
                tx_hold = 1'b1;
            end else begin
                time_boundaries();
            end
        endfunction

        // Returns 1 when local time stepped
        function bit time_advance(longint sample, bit [47:0] seconds);
            longint delta;
            longint low;
            longint high;
            bit     stepped;
            stepped = 1'b0;

            // Increment in use, either side of a servo update
            low  = longint'(increment) >> 24;
            high = (longint'(increment) + 64'hFF_FFFF) >> 24;
            if (core_edges - increment_edge <= longint'(SERVO_CYCLES) + 4) begin
                if ((longint'(increment_prev) >> 24) < low) begin
                    low = longint'(increment_prev) >> 24;
                end
                if (((longint'(increment_prev) + 64'hFF_FFFF) >> 24) > high) begin
                    high = (longint'(increment_prev) + 64'hFF_FFFF) >> 24;
                end
            end

            // Local time may stand still while its reset is released
            delta = sample - local_prev;
            if (delta == 0 && core_edges - release_edge < 16) begin
                low = 0;
            end
            if (delta < low || delta > high) begin
                if (step_expected && delta - step_e >= low - 1 && delta - step_e <= high + 1) begin
                    steps_seen++;
                end else if (step_expected) begin
                    fail($sformatf("local time moved by %0d ns at a step of %0d ns (increment %0d to %0d ns)", delta, step_e, low, high));
                end else begin
                    fail($sformatf("local time moved by %0d ns in one cycle, increment %0d to %0d ns", delta, low, high));
                end
                step_expected = 1'b0;
                stepped       = 1'b1;
            end
            if (seconds != 48'(local_prev / NS_PER_SEC) && !stepped) begin
                rollovers++;
                if (longint'(increment) == longint'(model.nominal) + SERVO_LIMIT) begin
                    rollovers_at_max++;
                end
            end
            local_prev = sample;
            local_ns   = sample;
            if (step_expected && core_edges - sync_edge > 64) begin
                fail($sformatf("no step within 64 cycles of a Sync with e = %0d ns", step_e));
                step_expected = 1'b0;
            end
            return stepped;
        endfunction

        // Boundary crossing and receive close. A last cycle of a second
        // shorter than four clocks can end before the cycle start of its own
        // boundary, which then waits as the earlier crossing. Boundaries
        // crossed in one cycle give a single cycle start.
        function void time_boundaries();
            if (boundary_set && local_ns >= boundary) begin
                if (crossing_pending && !crossing_optional) begin
                    if (earlier_pending) begin
                        fail($sformatf("boundary %0d crossed before the cycle start of boundary %0d", boundary, earlier_boundary));
                    end
                    earlier_pending  = 1'b1;
                    earlier_edge     = crossing_edge;
                    earlier_boundary = crossed_boundary;
                end
                crossing_pending  = 1'b1;
                crossing_optional = boundary_optional;
                crossing_edge     = core_edges;
                crossed_boundary  = boundary;
                boundary          = following_boundary(boundary, model.period_ns);
                while (local_ns >= boundary) begin
                    crossed_boundary = boundary;
                    boundary         = following_boundary(boundary, model.period_ns);
                end
                boundary_optional = 1'b0;
            end
            if (earlier_pending && core_edges - earlier_edge > longint'(SWAP_BOUND)) begin
                fail($sformatf("no cycle start within %0d cycles of boundary %0d", SWAP_BOUND, earlier_boundary));
                earlier_pending = 1'b0;
            end
            if (crossing_pending && core_edges - crossing_edge > longint'(SWAP_BOUND)) begin
                if (!crossing_optional) begin
                    fail($sformatf("no cycle start within %0d cycles of boundary %0d", SWAP_BOUND, crossed_boundary));
                end
                crossing_pending = 1'b0;
            end
            if (boundary_set && !closed && local_ns >= boundary - model.close_ns) begin
                closed      = 1'b1;
                closed_edge = core_edges;
                closed_log.put($realtime, 1);
            end
        endfunction

        // ------------------------------------------------------------------
        // Swap
        // ------------------------------------------------------------------

        // Stations whose writes may fall on either side of the swap
        function void torn_stations(int port, ref int stations [$]);
            rx_frame frame;
            frame = rx_cur[port];
            if (rx_item_last[port] != null && core_edges - rx_item_edge[port] < 64) begin
                if (rx_item_last[port].kind == ITEM_SEGMENT) begin
                    stations.push_back(rx_item_last[port].station);
                end
            end
            if (frame != null && !rx_drop[port]) begin
                for (int index = rx_item[port]; index < frame.items.size(); index++) begin
                    if (frame.items[index].first_beat < rx_beat[port] && frame.items[index].kind == ITEM_SEGMENT) begin
                        frame.items[index].torn = 1'b1;
                        stations.push_back(frame.items[index].station);
                    end
                end
            end
        endfunction

        function void on_cycle_start();
            bit      idle;
            bit      later;
            longint  opened;
            int      stations [$];
            host_txn txn;
            later = 1'b0;
            if (earlier_pending) begin
                starts_checked++;
                opened          = earlier_boundary;
                earlier_pending = 1'b0;
                later           = 1'b1;
            end else if (!crossing_pending) begin
                fail($sformatf("cycle start with no boundary crossed, local time %0d, next boundary %0d", local_ns, boundary));
                opened = local_ns;
            end else begin
                starts_checked++;
                opened = crossed_boundary;
            end
            idle = 1'b1;
            for (int port = 0; port < 2; port++) begin
                if (rx_cur[port] != null && rx_beat[port] > 0 && !rx_drop[port]) begin
                    idle = 1'b0;
                end
            end
            for (int port = 0; port < 2; port++) begin
                torn_stations(port, stations);
            end
            foreach (stations[index]) begin
                model.mark_station(model.back, stations[index]);
            end
            model.swap(idle);
            foreach (stations[index]) begin
                model.mark_station(model.back, stations[index]);
            end

            // Writes in flight at the swap may land on either side
            model.tx_snapshot(model.cycle);
            foreach (write_out[index]) begin
                txn = write_out[index];
                for (int beat = 0; beat <= txn.len; beat++) begin
                    if (txn.beat_resp(beat) == RESP_OKAY && region_of(txn.beat_at(beat)) == REGION_TX && beat < txn.wdata.size()) begin
                        model.tx_pending(model.cycle, tx_word(txn.beat_at(beat)), tx_data(txn.beat_at(beat), txn.wdata[beat]), tx_strobes(txn.beat_at(beat), txn.wstrb[beat]));
                    end
                end
            end

            cycle             = model.cycle;
            cycle_time[cycle] = $realtime;
            if (cycle_time.exists(cycle - KEEP_CYCLES - 2)) begin
                cycle_time.delete(cycle - KEEP_CYCLES - 2);
            end
            last_boundary     = opened;
            crossing_pending  = later;
            closed            = 1'b0;
            start_edge        = core_edges;
            tx_hold           = 1'b0;
            closed_log.put($realtime, 0);
            restart_slots();
        endfunction

        // ------------------------------------------------------------------
        // Receive ports
        // ------------------------------------------------------------------

        function bit port_open();
            return core_ready_expected() && !closed && !crossing_pending && (core_edges - start_edge > 16 || cycle == 0);
        endfunction

        function void errors_put();
            errors_log.put($realtime, (longint'(model.rejects) << 16) | longint'(model.segment_errors));
        endfunction

        function void rx_apply(int port, frame_item item);
            case (item.kind)
                ITEM_SEGMENT: begin
                    void'(model.apply_segment(item));
                    if (item.torn) begin
                        model.mark_station(model.back, item.station);
                    end
                    errors_put();
                end
                ITEM_CUT: begin
                    model.apply_cut(item);
                    errors_put();
                end
                ITEM_RECORD: begin
                    if (model.apply_record(item)) begin
                        timing_changed();
                    end
                    if (item.record_type == REC_INCREMENT && !locked) begin
                        set_increment(model.nominal);
                    end
                    errors_put();
                end
                ITEM_BAD: begin
                    model.apply_bad(port);
                    bad_log.put($realtime, (longint'(model.bad_frames[1]) << 16) | longint'(model.bad_frames[0]));
                end
                default: begin
                end
            endcase
            rx_item_edge[port] = core_edges;
            rx_item_last[port] = item;
        endfunction

        // Falling edge, a beat on offer stays on the pins until it is taken
        function void rx_drive(int port, ref core_out_t pins);
            rx_frame frame;
            if (!rx_valid[port] && rx_cur[port] == null && rx_gap[port] == 0 && rx_queue[port].size() > 0) begin
                rx_cur[port]      = rx_queue[port].pop_front();
                rx_beat[port]     = 0;
                rx_item[port]     = 0;
                rx_cur[port].parse();
            end
            frame = rx_cur[port];
            if (!rx_valid[port]) begin
                if (frame == null) begin
                    pins.rx_tvalid[port] = 1'b0;
                end else if ((frame.hold_beat == rx_beat[port] && !frame.released) || (frame.stall_rate > 0 && chance(frame.stall_rate))) begin
                    pins.rx_tvalid[port] = 1'b0;
                end else begin
                    rx_valid[port]       = 1'b1;
                    pins.rx_tvalid[port] = 1'b1;
                    pins.rx_tdata[port]  = frame.beats[rx_beat[port]];
                    pins.rx_tuser[port]  = (rx_beat[port] == 0) ? frame.tuser : 2'b00;
                    pins.rx_tlast[port]  = (rx_beat[port] == frame.beats.size() - 1);
                end
            end
        endfunction

        // Rising edge, with the port's tready
        function void rx_sample(int port, bit ready);
            if (rx_cur[port] == null && rx_gap[port] > 0) begin
                rx_gap[port]--;
            end
            if (rx_valid[port] && !ready && port_open()) begin
                rx_wait[port]++;
            end else begin
                rx_wait[port] = 0;
            end
            if (rx_wait[port] > 500 && !rx_stall_reported[port]) begin
                fail($sformatf("port %0d held tready low for 500 cycles while open, frame %s beat %0d", port, rx_cur[port].label, rx_beat[port]));
                rx_stall_reported[port] = 1'b1;
            end
            if (rx_valid[port] && ready) begin
                rx_take(port);
            end
        endfunction

        function void rx_take(int port);
            rx_frame frame;
            int      beat;
            frame          = rx_cur[port];
            beat           = rx_beat[port];
            rx_valid[port] = 1'b0;
            rx_wait[port]  = 0;
            rx_taken[port]++;
            if (beat == 0) begin
                frame.cycle      = cycle;
                frame.first_edge = core_edges;
                if (!rx_drop[port] && closed && !crossing_pending && core_edges > closed_edge + longint'(SWAP_BOUND)) begin
                    fail($sformatf("port %0d took frame %s %0d cycles after receive close", port, frame.label, core_edges - closed_edge));
                end
            end
            if (!rx_drop[port]) begin
                while (rx_item[port] < frame.items.size()) begin
                    if (frame.items[rx_item[port]].last_beat != beat) begin
                        break;
                    end
                    rx_apply(port, frame.items[rx_item[port]]);
                    rx_item[port]++;
                end
            end
            rx_beat[port]++;
            rx_last_beat[port] = core_edges - start_edge;
            if (beat == frame.beats.size() - 1) begin
                frame.done      = 1'b1;
                frame.last_edge = core_edges;
                rx_drop[port]   = 1'b0;
                rx_frames[port]++;
                rx_cur[port] = null;
                rx_gap[port] = frame.gap_cycles;
            end
        endfunction

        function bit rx_idle(int port);
            return rx_cur[port] == null && rx_queue[port].size() == 0;
        endfunction

        // ------------------------------------------------------------------
        // Frames
        // ------------------------------------------------------------------

        // Segments of the stations on one port, packed into frames of at most 381 beats
        function void cycle_frames(station_layout layout, int port, bit [63:0] send, string label, ref rx_frame frames [$]);
            rx_frame   frame;
            int        stations [$];
            int        beats;
            int        first;
            int        count;
            bit [63:0] entry;
            for (int station = 0; station < STATIONS; station++) begin
                if (layout.used(station) && layout.port[station] == port && send[station]) begin
                    stations.push_back(station);
                end
            end
            first = 0;
            while (first < stations.size()) begin
                beats = 4;
                count = 0;
                while (first + count < stations.size() && beats + layout.segment_beats(stations[first + count]) <= MAX_BEATS) begin
                    beats = beats + layout.segment_beats(stations[first + count]);
                    count++;
                end
                frame = new($sformatf("%s.p%0d.s%0d", label, port, stations[first]), random64());
                frame.header(FRAME_CYCLIC, count);
                for (int index = 0; index < count; index++) begin
                    entry = layout.entry[stations[first + index]];
                    frame.segment(stations[first + index], entry_ry_bits(entry), entry_rww_words(entry));
                end
                frames.push_back(frame);
                first = first + count;
            end
        endfunction

        function void config_frames(config_record_t records [$], string label, ref rx_frame frames [$]);
            rx_frame frame;
            int      first;
            int      count;
            first = 0;
            while (first < records.size()) begin
                count = records.size() - first;
                if (count > 120) begin
                    count = 120;
                end
                frame = new($sformatf("%s.c%0d", label, first), random64());
                frame.header(FRAME_CONFIG, count);
                for (int index = first; index < first + count; index++) begin
                    frame.record(records[index].kind, records[index].index, records[index].value);
                end
                frames.push_back(frame);
                first = first + count;
            end
        endfunction

        function void queue_frames(int port, rx_frame frames [$]);
            foreach (frames[index]) begin
                rx_queue[port].push_back(frames[index]);
            end
        endfunction

        // ------------------------------------------------------------------
        // Transmit stream
        // ------------------------------------------------------------------

        function void restart_slots();
            slot_ptr     = 0;
            prev_end_set = 1'b0;
            prev_end_t   = -1;
            skipped_slot = -1;
            alt_from     = -1;
            alt_to       = -1;
            for (int index = 0; index < SLOTS; index++) begin
                slot_due[index]   = -1;
                slot_due_t[index] = 0;
                slot_quiet[index] = 1'b0;
            end
        endfunction

        function int next_slot(int from);
            for (int index = from; index < SLOTS; index++) begin
                if (slot_window(model.slots[index]) != 0) begin
                    return index;
                end
            end
            return -1;
        endfunction

        // A slot falls due when t first reaches its start
        function void slot_times(longint t);
            for (int index = 0; index < SLOTS; index++) begin
                if (slot_due[index] < 0 && slot_window(model.slots[index]) != 0 && t >= longint'(slot_start(model.slots[index]))) begin
                    slot_due[index]   = core_edges;
                    slot_due_t[index] = t;
                    slot_quiet[index] = walk_waiting(index);
                end
            end
        endfunction

        // The walk waits on this slot with the stream idle when the last frame
        // and every slot before it lie at least 16 cycles back, and the cycle
        // start at least 40. A slot before it that falls due in the same cycle
        // with its window already closed is skipped at once and costs the
        // walk no cycle.
        function bit walk_waiting(int slot);
            if (tx_in_frame || core_edges < start_edge + 40) begin
                return 1'b0;
            end
            if (prev_end_set && core_edges < prev_end_edge + 16) begin
                return 1'b0;
            end
            for (int index = 0; index < slot; index++) begin
                if (slot_window(model.slots[index]) != 0 && (slot_due[index] < 0 || core_edges < slot_due[index] + 16) && !skipped_at_once(index)) begin
                    return 1'b0;
                end
            end
            return 1'b1;
        endfunction

        function bit skipped_at_once(int slot);
            return slot_due[slot] == core_edges && slot_quiet[slot] && slot_closed(slot);
        endfunction

        // Such a slot is decided on the t at which it fell due, so its window
        // edge is exact. Other slots get the walk's decision latency.
        function longint window_margin(int slot);
            return slot_quiet[slot] ? 0 : 40;
        endfunction

        // The walk decides on a slot when it fell due or when the frame before it ended
        function longint slot_decision(int slot);
            longint decision;
            decision = (slot_due[slot] >= 0) ? slot_due_t[slot] : longint'(slot_start(model.slots[slot]));
            if (prev_end_set && prev_end_t > decision) begin
                decision = prev_end_t;
            end
            return decision;
        endfunction

        function bit slot_closed(int slot);
            return slot_decision(slot) >= longint'(slot_start(model.slots[slot])) + longint'(slot_window(model.slots[slot])) + window_margin(slot);
        endfunction

        // A frame has started, so find its slot and skip those whose window closed
        function void slot_assign(longint t);
            int     slot;
            longint start;
            bit     recent;
            slot = next_slot(slot_ptr);
            while (slot >= 0 && slot_closed(slot)) begin
                slot = next_slot(slot + 1);
            end
            recent = skipped_slot >= 0 && core_edges - slot_due[skipped_slot] <= longint'(SLOT_BOUND);
            start  = (slot < 0) ? 0 : longint'(slot_start(model.slots[slot]));
            alt_from = -1;
            alt_to   = -1;
            if (recent && (slot < 0 || t < start)) begin
                fail($sformatf("transmit frame at t=%0d ns for slot %0d, whose window of %0d ns had closed at t=%0d ns when it fell due", t, skipped_slot, slot_window(model.slots[skipped_slot]), slot_due_t[skipped_slot]));
                slot_ptr = (slot < 0) ? SLOTS : slot;
            end else if (slot < 0) begin
                fail($sformatf("transmit frame at t=%0d ns with no slot left in cycle %0d", t, cycle));
                slot_ptr = SLOTS;
            end else begin
                if (t < start) begin
                    fail($sformatf("transmit frame at t=%0d ns before slot %0d start %0d ns", t, slot, start));
                end else if (!prev_end_set || prev_end_t <= start) begin
                    if (slot_due[slot] >= 0 && core_edges - slot_due[slot] > longint'(SLOT_BOUND)) begin
                        fail($sformatf("first transmit beat %0d cycles after slot %0d time (bound %0d)", core_edges - slot_due[slot], slot, SLOT_BOUND));
                    end
                end else if (core_edges - prev_end_edge > 16) begin
                    fail($sformatf("slot %0d frame started %0d cycles after the frame before it", slot, core_edges - prev_end_edge));
                end
                slot_ptr = slot + 1;
            end
            skipped_slot = -1;
            if (slot >= 0 && slot_ptr == slot + 1) begin
                alternatives_after(slot);
            end
        endfunction

        // With slot_alternatives set, a frame given to a slot whose window
        // closes within 40 ns of the t on which the tracker judges it may as
        // well belong to a later due slot, up to the first one whose window
        // stays open 40 ns past that t, because the block, deciding on the t
        // of a later clock, can find the earlier ones closed. Frames look
        // alike, so the tracker keeps its choice and lets one of those later
        // slots go unsent (slot_watch). Off, the tracker is as before.
        function bit open_past_margin(int slot);
            return slot_decision(slot) + 40 < longint'(slot_start(model.slots[slot])) + longint'(slot_window(model.slots[slot]));
        endfunction

        function void alternatives_after(int slot);
            alt_from = -1;
            alt_to   = -1;
            if (!slot_alternatives || open_past_margin(slot)) begin
                return;
            end
            for (int index = next_slot(slot + 1); index >= 0; index = next_slot(index + 1)) begin
                if (slot_due[index] < 0) begin
                    break;
                end
                if (alt_from < 0) begin
                    alt_from = index;
                end
                alt_to = index;
                if (open_past_margin(index)) begin
                    break;
                end
            end
        endfunction

        // With the stream idle, a due slot inside its window must start soon
        function void slot_watch(longint t);
            int     slot;
            longint start;
            longint window;
            longint deadline;
            slot = next_slot(slot_ptr);
            if (slot >= 0 && slot_due[slot] >= 0 && t >= longint'(slot_start(model.slots[slot]))) begin
                start  = longint'(slot_start(model.slots[slot]));
                window = longint'(slot_window(model.slots[slot]));
                if (!prev_end_set || prev_end_t <= start) begin
                    deadline = slot_due[slot] + longint'(SLOT_BOUND);
                end else begin
                    deadline = prev_end_edge + 16;
                end
                if (alt_from >= 0 && slot >= alt_from && slot <= alt_to && !slot_closed(slot) && core_edges > deadline) begin
                    // The frame before was this slot's (alternatives_after)
                    alt_from = -1;
                    alt_to   = -1;
                    slot_ptr = slot + 1;
                end else if (slot_closed(slot)) begin
                    if (slot_quiet[slot]) begin
                        skipped_slot = slot;
                    end
                    slot_ptr = slot + 1;
                end else if (core_edges > deadline) begin
                    if (slot_decision(slot) < start + window - window_margin(slot)) begin
                        fail($sformatf("slot %0d (start %0d ns, window %0d ns) not sent by t=%0d ns in cycle %0d", slot, start, window, t, cycle));
                    end
                    slot_ptr = slot + 1;
                end
            end
        endfunction

        function void tx_frame_end(longint t);
            int        bad_beat;
            bit [63:0] expected;
            bad_beat = -1;
            if (tx_beats.size() != model.tx_frame_beats()) begin
                fail($sformatf("transmit frame of %0d beats, expected %0d", tx_beats.size(), model.tx_frame_beats()));
            end else if (!model.tx_has(tx_cycle)) begin
                fail($sformatf("no transmit image for cycle %0d", tx_cycle));
            end else begin
                bad_beat = model.tx_frame_mismatch(tx_cycle, tx_beats);
            end
            if (bad_beat >= 0) begin
                expected = model.tx_beat_of(model.tx_sent_old[tx_cycle], bad_beat);
                fail($sformatf("transmit frame of cycle %0d beat %0d is %08h, expected %08h", tx_cycle, bad_beat, tx_beats[bad_beat], expected[31:0]));
            end
            tx_frames_checked++;
            if (!tx_frames_by_cycle.exists(tx_cycle)) begin
                tx_frames_by_cycle[tx_cycle] = 0;
            end
            tx_frames_by_cycle[tx_cycle]++;
            if (cycle != tx_cycle) begin
                tx_crossing_frames++;
            end
            tx_in_frame   = 1'b0;
            prev_end_set  = 1'b1;
            prev_end_t    = t;
            prev_end_edge = core_edges;
        endfunction

        function void tx_sample(bit valid, bit [31:0] data, bit last);
            longint t;
            t = cycle_ns();
            if (valid && !tx_in_frame && cycle == 0) begin
                fail("transmit frame before the first cycle start");
            end
            if (tx_prev_valid && !tx_prev_ready && (!valid || data != tx_prev_data || last != tx_prev_last)) begin
                fail("transmit beat changed or withdrawn before tready");
            end
            if (cycle > 0) begin
                slot_times(t);
            end
            if (valid && !tx_in_frame && cycle > 0 && tx_hold) begin
                fail("transmit frame started after a step or a timing record, before the next cycle start");
            end
            if (valid && !tx_in_frame && cycle > 0) begin
                tx_in_frame   = 1'b1;
                tx_cycle      = cycle;
                tx_beats.delete();
                slot_assign(t);
            end
            if (valid && tx_ready && tx_in_frame) begin
                tx_beats.push_back(data);
                if (last) begin
                    tx_frame_end(t);
                end else if (tx_beats.size() > MAX_BEATS) begin
                    fail("transmit frame without tlast");
                    tx_in_frame = 1'b0;
                end
            end
            tx_prev_valid = valid;
            tx_prev_ready = tx_ready;
            tx_prev_data  = data;
            tx_prev_last  = last;
            if (!tx_in_frame && cycle > 0 && !tx_hold) begin
                slot_watch(t);
            end
        endfunction

        // ------------------------------------------------------------------
        // Host map helpers
        // ------------------------------------------------------------------

        function int tx_word(bit [15:0] address);
            return int'(address[10:3]);
        endfunction

        function bit [63:0] tx_data(bit [15:0] address, bit [31:0] data);
            return address[2] ? {data, 32'h0} : {32'h0, data};
        endfunction

        function bit [7:0] tx_strobes(bit [15:0] address, bit [3:0] strobes);
            return address[2] ? {strobes, 4'h0} : {4'h0, strobes};
        endfunction

        function void lose_write(host_txn txn);
            for (int beat = 0; beat <= txn.len; beat++) begin
                if (txn.beat_resp(beat) == RESP_OKAY && region_of(txn.beat_at(beat)) == REGION_TX) begin
                    model.tx_lost(tx_word(txn.beat_at(beat)), tx_strobes(txn.beat_at(beat), txn.wstrb[beat]));
                end
            end
            txn.lost = 1'b1;
            txn.done = 1'b1;
        endfunction

        // Expected word of a table or of the transmit copy
        function bit [31:0] plain_word(bit [15:0] address);
            bit [63:0] word;
            case (region_of(address))
                REGION_TX: word = model.tx_host[tx_word(address)];
                REGION_OFFSET: word = model.entries[address[8:3]];
                REGION_SLOT: word = model.slots[address[8:3]];
                default: word = '0;
            endcase
            return address[2] ? word[63:32] : word[31:0];
        endfunction

        // Bits of the transmit copy that a lost write may have changed
        function bit [31:0] plain_unknown(bit [15:0] address);
            bit [63:0] mask;
            mask = (region_of(address) == REGION_TX) ? model.tx_unknown[tx_word(address)] : 64'h0;
            return address[2] ? mask[63:32] : mask[31:0];
        endfunction

        // ------------------------------------------------------------------
        // Host requests
        // ------------------------------------------------------------------

        function host_txn read(bit [15:0] address, int len, bit [2:0] size, bit [1:0] burst, bit [3:0] id);
            host_txn txn;
            txn           = new(1'b0, id, address, len, size, burst);
            txn.issued_at = $realtime;
            read_queue.push_back(txn);
            return txn;
        endfunction

        function host_txn write(bit [15:0] address, int len, bit [2:0] size, bit [1:0] burst, bit [3:0] id, bit [31:0] data [$], bit [3:0] strobes [$]);
            host_txn txn;
            txn           = new(1'b1, id, address, len, size, burst);
            txn.issued_at = $realtime;
            for (int beat = 0; beat <= len; beat++) begin
                txn.wdata.push_back(data[beat]);
                txn.wstrb.push_back(strobes[beat]);
            end
            write_queue.push_back(txn);
            return txn;
        endfunction

        function bit host_idle();
            return write_queue.size() == 0 && write_out.size() == 0 && read_queue.size() == 0 && read_out.size() == 0 && !aw_valid && !ar_valid;
        endfunction

        // Falling edge of clk_host
        function void host_drive(ref host_out_t pins);
            if (host_reset) begin
                pins.awvalid = 1'b0;
                pins.wvalid  = 1'b0;
                pins.arvalid = 1'b0;
                pins.bready  = 1'b0;
                pins.rready  = 1'b0;
            end else begin
                host_offer(pins);
            end
        endfunction

        function void host_offer(ref host_out_t pins);
            // Write data may go ahead of its address, as AXI4 allows
            if (!aw_valid && write_queue.size() > 0) begin
                aw_current = write_queue.pop_front();
                aw_valid   = 1'b1;
                write_data.push_back(aw_current);
            end
            pins.awvalid = aw_valid;
            if (aw_valid) begin
                pins.awid    = aw_current.id;
                pins.awaddr  = aw_current.address;
                pins.awlen   = 8'(aw_current.len);
                pins.awsize  = aw_current.size;
                pins.awburst = aw_current.burst;
            end
            if (!w_valid && write_data.size() > 0 && !chance(w_gap_percent)) begin
                w_valid = 1'b1;
            end
            pins.wvalid = w_valid;
            if (w_valid) begin
                pins.wdata = write_data[0].wdata[w_beat];
                pins.wstrb = write_data[0].wstrb[w_beat];
                pins.wlast = (w_beat == write_data[0].len);
            end
            if (!ar_valid && read_queue.size() > 0) begin
                ar_current = read_queue.pop_front();
                ar_valid   = 1'b1;
            end
            pins.arvalid = ar_valid;
            if (ar_valid) begin
                pins.arid    = ar_current.id;
                pins.araddr  = ar_current.address;
                pins.arlen   = 8'(ar_current.len);
                pins.arsize  = ar_current.size;
                pins.arburst = ar_current.burst;
            end
            bready      = !chance(bready_percent);
            rready      = !chance(rready_percent);
            pins.bready = bready;
            pins.rready = rready;
        endfunction

        // The bridge learns of a core reset through a synchronizer
        function realtime reset_grace();
            return core_assert_at + 6 * host_period + 3 * core_period;
        endfunction

        function void accept_check(host_txn txn, string channel);
            txn.accepted       = 1'b1;
            txn.accepted_at    = $realtime;
            txn.epoch          = epoch;
            txn.local_accepted = local_ns;
            txn.hit_at = core_assert_at;
            if (core_reset && $realtime > reset_grace()) begin
                fail($sformatf("%s accepted %0.1f ns into a core reset", channel, $realtime - core_assert_at));
                txn.hit = 1'b1;
            end else if (core_reset) begin
                txn.hit = 1'b1;
            end else if (core_seen_reset && $realtime < core_release_at + CLEAR_CYCLES * core_period) begin
                fail($sformatf("%s accepted %0.1f ns after core reset release, before the memory clear", channel, $realtime - core_release_at));
                txn.hit = 1'b1;
            end
        endfunction

        // Rising edge of clk_host
        function void host_sample(host_in_t pins);
            host_edges++;
            if (!host_reset) begin
                host_channels(pins);
            end
        endfunction

        function void host_channels(host_in_t pins);
            host_txn txn;
            int      beat;

            // Address and data channels
            if (aw_valid && pins.awready) begin
                accept_check(aw_current, "write");
                write_out.push_back(aw_current);
                aw_valid   = 1'b0;
                aw_current = null;
            end
            if (w_valid && pins.wready) begin
                w_valid = 1'b0;
                if (w_beat == write_data[0].len) begin
                    void'(write_data.pop_front());
                    w_beat = 0;
                end else begin
                    w_beat++;
                end
            end
            if (ar_valid && pins.arready) begin
                accept_check(ar_current, "read");
                for (int index = 0; index <= ar_current.len; index++) begin
                    ar_current.expect_accept.push_back(plain_word(ar_current.beat_at(index)));
                end
                read_out.push_back(ar_current);
                ar_valid   = 1'b0;
                ar_current = null;
            end

            // Write responses
            if (pins.bvalid && bready) begin
                if (write_out.size() == 0) begin
                    fail($sformatf("write response id %0d with no write outstanding", pins.bid));
                end else begin
                    txn = write_out[0];
                    if (write_data.size() > 0 && write_data[0] == txn) begin
                        fail($sformatf("write response id %0d before the last data beat", pins.bid));
                    end
                    void'(write_out.pop_front());
                    write_done(txn, pins.bid, pins.bresp);
                end
            end

            // Read data
            if (pins.rvalid && rready) begin
                if (read_out.size() == 0) begin
                    fail($sformatf("read data id %0d with no read outstanding", pins.rid));
                end else begin
                    txn  = read_out[0];
                    beat = txn.rdata.size();
                    txn.rdata.push_back(pins.rdata);
                    txn.rresp.push_back(pins.rresp);
                    txn.rtime.push_back($realtime);
                    txn.rlocal.push_back(local_ns);
                    if (pins.rid != txn.id) begin
                        fail($sformatf("read id %0d, expected %0d, address %04h", pins.rid, txn.id, txn.address));
                    end
                    if (pins.rlast != (beat == txn.len)) begin
                        fail($sformatf("rlast %0d on beat %0d of a %0d-beat read at %04h", pins.rlast, beat, txn.len + 1, txn.address));
                    end
                    if (beat == txn.len) begin
                        void'(read_out.pop_front());
                        txn.done    = 1'b1;
                        txn.done_at = $realtime;
                        read_checks.push_back(txn);
                    end
                end
            end

            // Deferred checks and hangs
            while (read_checks.size() > 0) begin
                if ($realtime - read_checks[0].done_at <= 5000.0) begin
                    break;
                end
                txn = read_checks.pop_front();
                check_read(txn);
            end
            hang_check(write_out, "write");
            hang_check(read_out, "read");
        endfunction

        function void hang_check(ref host_txn txns [$], input string channel);
            // The simulator may evaluate both sides of && when neither has a
            // side effect, so the element is read only once the queue holds one
            if (txns.size() == 0) begin
                return;
            end
            if (!txns[0].quiet && $realtime - txns[0].accepted_at > 250000.0) begin
                fail($sformatf("host %s at %04h accepted %0.1f ns ago has no response", channel, txns[0].address, $realtime - txns[0].accepted_at));
                txns[0].quiet = 1'b1;
            end
        endfunction

        function void write_done(host_txn txn, bit [3:0] id, bit [1:0] response);
            bit [15:0] address;
            txn.done    = 1'b1;
            txn.done_at = $realtime;
            txn.bresp   = response;
            if (id != txn.id) begin
                fail($sformatf("write id %0d, expected %0d, address %04h", id, txn.id, txn.address));
            end
            if (txn.hit) begin
                responses_hit++;
                if (response != RESP_SLVERR && (response != RESP_OKAY || $realtime > txn.hit_at + 6 * host_period + 3 * core_period)) begin
                    fail($sformatf("write at %04h across a core reset got response %0d, expected SLVERR", txn.address, response));
                end
            end else if (response != txn.expected_bresp()) begin
                fail($sformatf("write at %04h len %0d burst %0d size %0d got response %0d, expected %0d", txn.address, txn.len, txn.burst, txn.size, response, txn.expected_bresp()));
            end
            for (int beat = 0; beat <= txn.len && !txn.hit; beat++) begin
                address = txn.beat_at(beat);
                if (txn.beat_resp(beat) == RESP_OKAY && region_of(address) == REGION_TX) begin
                    if (txn.expected_bresp() == RESP_OKAY) begin
                        model.tx_write(tx_word(address), tx_data(address, txn.wdata[beat]), tx_strobes(address, txn.wstrb[beat]));
                    end else begin
                        model.tx_lost(tx_word(address), tx_strobes(address, txn.wstrb[beat]));
                    end
                end
            end
        endfunction

        // ------------------------------------------------------------------
        // Read checks
        // ------------------------------------------------------------------

        // A front-copy word read between two times matches the copy of a cycle in force then
        function bit link_check(bit [15:0] address, bit [31:0] data, realtime from, realtime upto, output bit [31:0] expected);
            int        first;
            int        last;
            int        word;
            bit [63:0] value;
            bit [63:0] mask;
            bit        found;
            first    = cycle_at(from - 60.0);
            last     = cycle_at(upto + 60.0);
            word     = int'(address[12:3]);
            found    = 1'b0;
            expected = '0;
            for (int at = last; at >= first; at--) begin
                if (!model.has_front(at)) begin
                    continue;
                end
                value = model.fronts[at].word[word];
                mask  = model.fronts[at].unknown[word];
                if (!found) begin
                    expected = address[2] ? value[63:32] : value[31:0];
                    found    = 1'b1;
                end
                if (address[2] ? (((data ^ value[63:32]) & ~mask[63:32]) == 0) : (((data ^ value[31:0]) & ~mask[31:0]) == 0)) begin
                    return 1'b1;
                end
            end
            if (!found) begin
                fail($sformatf("no model copy for a read at %04h in cycles %0d to %0d", address, first, last));
                return 1'b1;
            end
            return 1'b0;
        endfunction

        function bit refresh_plausible(bit [31:0] data, wrote_e wrote);
            longint limit;
            limit = (model.period_ns == 0) ? 1000000 : longint'(real'(model.period_ns) / core_period) + 100;
            case (wrote)
                WROTE_NONE: return data == 0;
                WROTE_SOME: return data > 0 && longint'(data) <= limit;
                default: return longint'(data) <= limit;
            endcase
        endfunction

        // A status word that follows the cycle it was read in
        function bit cycle_fits(bit [15:0] address, bit [31:0] data, int at);
            link_image image;
            bit [63:0] free;
            if (!model.has_front(at)) begin
                return 1'b0;
            end
            image = model.fronts[at];
            free  = flag_free.exists(at) ? flag_free[at] : 64'h0;
            case (address & 16'hFFFC)
                REG_CYCLE_COUNT: return data == 32'(at);
                REG_OVERRUN_COUNT: return data == 32'(image.overruns);
                REG_REFRESH_CYCLES: return refresh_plausible(data, image.wrote);
                REG_STATUS: return data[0] == 1'b1 && data[4] == image.back[0] && data[31:5] == 0;
                REG_REFRESHED_LO: return ((data ^ image.refreshed[31:0]) & ~free[31:0]) == 0;
                REG_REFRESHED_HI: return ((data ^ image.refreshed[63:32]) & ~free[63:32]) == 0;
                default: return 1'b1;
            endcase
        endfunction

        function bit status_check(bit [15:0] address, bit [31:0] data, realtime from, realtime upto, output string expected);
            int  first;
            int  last;
            bit  match;
            bit  fits;
            first    = cycle_at(from - 60.0);
            last     = cycle_at(upto + 60.0);
            expected = "";
            match    = 1'b0;
            for (int at = first; at <= last; at++) begin
                fits     = cycle_fits(address, data, at);
                match    = match | fits;
                expected = {expected, $sformatf(" cycle %0d", at)};
            end
            case (address & 16'hFFFC)
                REG_STATUS: begin
                    if (!locked_log.seen(from - 1000.0, upto, longint'(data[1]))) begin
                        expected = {expected, " (locked)"};
                        match    = 1'b0;
                    end
                    if (!closed_log.seen(from - 100.0, upto + 100.0, longint'(data[2]))) begin
                        expected = {expected, " (receive closed)"};
                        match    = 1'b0;
                    end
                    if (!period_log.seen(from - 1000.0, upto, longint'(data[3]))) begin
                        expected = {expected, " (period set)"};
                        match    = 1'b0;
                    end
                end
                REG_BAD_FRAMES: begin
                    match    = bad_log.seen(from - 4500.0, upto + 4500.0, longint'(data));
                    expected = $sformatf(" %08h now", bad_log.last());
                end
                REG_ERRORS: begin
                    match    = errors_log.seen(from - 4500.0, upto + 4500.0, longint'(data));
                    expected = $sformatf(" %08h now", errors_log.last());
                end
                REG_INCREMENT: begin
                    match    = increment_log.seen(from - (SERVO_CYCLES + 8) * core_period, upto, longint'(data));
                    expected = $sformatf(" %08h now", increment_log.last());
                end
                REG_TIME_NS, REG_TIME_SEC_LO, REG_TIME_SEC_HI: begin
                    match = 1'b1;
                end
                default: begin
                    if (address >= 16'h3830) begin
                        match    = (data == 0);
                        expected = " 0";
                    end
                end
            endcase
            return match;
        endfunction

        // A sample of local time read between two local times
        function void time_check(longint sample, longint low, longint high, string what);
            if (sample < low - 20 || sample > high + 20) begin
                fail($sformatf("%s reads %0d ns, local time was %0d to %0d ns", what, sample, low, high));
            end
        endfunction

        function void check_read(host_txn txn);
            bit [15:0] address;
            bit [31:0] expected;
            bit [31:0] unsure;
            bit [31:0] now_expected;
            bit [1:0]  response;
            string     text;
            int        ns_beat;
            longint    sample;
            txn.checked = 1'b1;
            ns_beat     = -1;
            // Beats that leave after the reset reached the bridge carry SLVERR and data 0
            if (txn.hit) begin
                responses_hit++;
                for (int beat = 0; beat <= txn.len; beat++) begin
                    if (txn.rresp[beat] == RESP_SLVERR && txn.rdata[beat] != 0) begin
                        fail($sformatf("read at %04h across a core reset: SLVERR with data %08h", txn.beat_at(beat), txn.rdata[beat]));
                    end else if (txn.rresp[beat] != RESP_SLVERR && (txn.rresp[beat] != RESP_OKAY || txn.rtime[beat] > txn.hit_at + 6 * host_period + 3 * core_period)) begin
                        fail($sformatf("read at %04h beat %0d across a core reset got response %0d, expected SLVERR", txn.beat_at(beat), beat, txn.rresp[beat]));
                    end
                end
            end
            for (int beat = 0; beat <= txn.len && !txn.hit; beat++) begin
                address  = txn.beat_at(beat);
                response = txn.beat_resp(beat);
                if (txn.rresp[beat] != response) begin
                    fail($sformatf("read at %04h (burst %0d len %0d size %0d beat %0d) response %0d, expected %0d", address, txn.burst, txn.len, txn.size, beat, txn.rresp[beat], response));
                    continue;
                end
                if (response != RESP_OKAY) begin
                    if (txn.rdata[beat] != 0) begin
                        fail($sformatf("error beat at %04h returned data %08h", address, txn.rdata[beat]));
                    end
                    continue;
                end
                case (region_of(address))
                    REGION_LINK: begin
                        if (!link_check(address, txn.rdata[beat], txn.accepted_at, txn.rtime[beat], expected)) begin
                            fail($sformatf("front copy at %04h (word %0d) reads %08h, expected %08h, cycle %0d", address, address[12:3], txn.rdata[beat], expected, cycle_at(txn.rtime[beat])));
                        end
                        words_checked++;
                    end
                    REGION_TX, REGION_OFFSET, REGION_SLOT: begin
                        now_expected = plain_word(address);
                        unsure       = plain_unknown(address);
                        if (((txn.rdata[beat] ^ txn.expect_accept[beat]) & ~unsure) != 0 && ((txn.rdata[beat] ^ now_expected) & ~unsure) != 0) begin
                            fail($sformatf("read at %04h returned %08h, expected %08h", address, txn.rdata[beat], now_expected));
                        end
                        registers_checked++;
                    end
                    REGION_STATUS: begin
                        if (!status_check(address, txn.rdata[beat], txn.accepted_at, txn.rtime[beat], text)) begin
                            fail($sformatf("status %04h reads %08h, expected%s", address, txn.rdata[beat], text));
                        end
                        case (address & 16'hFFFC)
                            REG_TIME_NS: begin
                                time_check(longint'(txn.rdata[beat]) + (txn.local_accepted / NS_PER_SEC) * NS_PER_SEC, txn.local_accepted, txn.rlocal[beat], "time_ns");
                                time_sample_low  = txn.local_accepted;
                                time_sample_high = txn.rlocal[beat];
                                ns_beat          = beat;
                            end
                            REG_TIME_SEC_LO: begin
                                if (txn.rdata[beat] != 32'(time_sample_low / NS_PER_SEC) && txn.rdata[beat] != 32'(time_sample_high / NS_PER_SEC)) begin
                                    fail($sformatf("time_sec_lo reads %0d, the time_ns sample was at %0d to %0d ns", txn.rdata[beat], time_sample_low, time_sample_high));
                                end
                            end
                            REG_TIME_SEC_HI: begin
                                if (txn.rdata[beat][15:0] != 16'(time_sample_low / NS_PER_SEC >> 32) && txn.rdata[beat][15:0] != 16'(time_sample_high / NS_PER_SEC >> 32)) begin
                                    fail($sformatf("time_sec_hi reads %0d, the time_ns sample was at %0d to %0d ns", txn.rdata[beat], time_sample_low, time_sample_high));
                                end
                            end
                            default: begin
                            end
                        endcase
                        registers_checked++;
                    end
                    default: begin
                    end
                endcase
            end

            // A burst over time_ns and both second registers gives one instant
            if (ns_beat >= 0 && ns_beat + 2 <= txn.len && txn.beat_at(ns_beat + 2) == REG_TIME_SEC_HI) begin
                sample = (longint'({txn.rdata[ns_beat + 2][15:0], txn.rdata[ns_beat + 1]})) * NS_PER_SEC + longint'(txn.rdata[ns_beat]);
                time_check(sample, txn.local_accepted, txn.rlocal[ns_beat], "time_sec and time_ns");
            end
        endfunction

        // ------------------------------------------------------------------
        // Edges
        // ------------------------------------------------------------------

        function void core_edge(core_in_t pins);
            core_edges++;
            if (!core_reset && core_seen_reset) begin
                core_checks(pins);
            end
        endfunction

        function void core_checks(core_in_t pins);
            if (sync_driving) begin
                sync_driving = 1'b0;
                on_sync();
            end
            time_sample(pins.time_sec, pins.time_ns);
            if (pins.cycle_start) begin
                on_cycle_start();
            end
            for (int port = 0; port < 2; port++) begin
                rx_sample(port, pins.rx_tready[port]);
            end
            tx_sample(pins.tx_tvalid, pins.tx_tdata, pins.tx_tlast);
        endfunction

        function void core_drive(ref core_out_t pins);
            for (int port = 0; port < 2; port++) begin
                rx_drive(port, pins);
            end
            tx_ready       = !chance(tx_stall_percent);
            pins.tx_tready = tx_ready;
            pins.sync_valid = 1'b0;
            if (sync_pending && !core_reset) begin
                sync_pending    = 1'b0;
                sync_driving    = 1'b1;
                pins.sync_valid = 1'b1;
                pins.offset_sec = sync_sec;
                pins.offset_ns  = sync_ns;
                pins.delay_ns   = sync_delay;
            end
        endfunction

    endclass

endpackage
