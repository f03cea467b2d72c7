ECO 2 transmit guard band (revision ctc-eco2, on top of ctc-eco1): a
scheduled frame starts only if the window left at its first beat covers
its time on the wire at 8 ns per byte, else the slot is skipped.
Apply with patch -p1 in the repository root, after hold_timeout.patch.

--- a/design.json
+++ b/design.json
@@ -43,7 +43,7 @@
       "+test=edges",
       "+test=copy_forward",
       "+test=close",
-      "+test=transmit",
+      "+test=transmit +guard",
       "+test=time",
       "+test=unused",
       "+test=resets",
--- a/model/ctc_model_pkg.sv
+++ b/model/ctc_model_pkg.sv
@@ -20,6 +20,7 @@
     localparam int CLEAR_CYCLES  = 512;
     localparam int SWAP_BOUND    = 4;
     localparam int SLOT_BOUND    = 6;
+    localparam int LEAD_NS       = 27;
     localparam int SERVO_CYCLES  = 40;
     localparam int REFRESH_BOUND = 1400;
     localparam int MIN_CLOSE_NS  = 15652;
@@ -28,6 +29,7 @@
     localparam longint NS_PER_SEC = 64'd1_000_000_000;
 
     localparam bit [31:0] NOMINAL_RESET = 32'h08B2_1640;
+    localparam bit [31:0] LEAD_INCR     = 32'h0900_0000;
     localparam longint    SERVO_LIMIT   = 64'd1 << 20;
 
     localparam bit [7:0] FRAME_CYCLIC = 8'h01;
@@ -961,6 +963,21 @@
             return 5 + ceil_div(tx_rx_bits, 32) + ceil_div(tx_rwr_words, 2);
         endfunction
 
+        // 8 ns a byte for the frame padded to 60 bytes, its FCS and preamble
+        function int tx_wire_ns();
+            int bytes;
+            bytes = 4 * tx_frame_beats();
+            if (bytes < 60) begin
+                bytes = 60;
+            end
+            return 8 * (bytes + 12);
+        endfunction
+
+        // A frame decided on t has its first beat at t + LEAD_NS at the latest
+        function bit slot_admits(int slot, longint t);
+            return longint'(slot_start(slots[slot])) + longint'(slot_window(slots[slot])) - (t + LEAD_NS) >= longint'(tx_wire_ns());
+        endfunction
+
         // Beat of the transmit frame gathered from one image, unknown bits in the upper half
         function bit [63:0] tx_beat_of(tx_image image, int beat);
             bit [31:0] word;
--- a/rtl/tx_scheduler.sv
+++ b/rtl/tx_scheduler.sv
@@ -313,7 +313,9 @@
     // first open entry ahead is the current slot, and it starts a frame when
     // it is due on that same t, so the walk passes every closed entry at
     // once and never decides on an older map. In the cycle of the swap that
-    // t is the old cycle's, so nothing starts there.
+    // t is the old cycle's, so nothing starts there. With the guard band an
+    // entry is open while t + 27 + L - 1 lies before its end, so that a
+    // window shorter than L + 27 ns closes before it falls due.
     logic [25:0] judge;
     logic [63:0] open_map;
     logic [63:0] ahead;
@@ -321,6 +323,8 @@
     logic [63:0] blocked;
     logic        late;
     logic        slot_live;
+    logic [10:0] wire_beats;
+    logic [25:0] guard_end;
 
     assign late = cycle_time_ns[31:25] != 7'd0;
 
@@ -328,10 +332,12 @@
         if (!rst_n) begin
             judge <= 26'd0;
         end else begin
-            judge <= {late, cycle_time_ns[24:0]};
+            judge <= {late || guard_end[25], guard_end[24:0]};
         end
     end
 
+    assign guard_end = {1'b0, cycle_time_ns[24:0]} + {10'd0, wire_beats, 5'd26};
+
     always_comb begin
         for (int i = 0; i < 64; i++) begin
             open_map[i] = used[i] && ({1'b0, entry_end[i]} > judge);
@@ -484,6 +490,29 @@
     assign rx_mask        = (frame_rx_bits[4:0] == 5'd0) ? 32'hFFFF_FFFF : ~(32'hFFFF_FFFF << frame_rx_bits[4:0]);
     assign rwr_mask       = frame_rwr_words[0] ? 32'h0000_FFFF : 32'hFFFF_FFFF;
 
+    // ----------------------------------------------------------------------
+    // Guard band
+    // ----------------------------------------------------------------------
+
+    // Wire time in 32 ns beats, with the frame padded to 15 beats and 3
+    // beats more for FCS and preamble. It is registered to keep the sum off
+    // the compare. The lead of 27 ns covers the three clocks from the t of
+    // the compare to the first beat, exact at a 9 ns increment, and is under
+    // one beat, so it fills the low bits of the bound.
+    logic [10:0] payload_beats;
+
+    assign payload_beats = rx_beats + rwr_beats;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            wire_beats <= 11'd0;
+        end else if (payload_beats < 11'd10) begin
+            wire_beats <= 11'd18;
+        end else begin
+            wire_beats <= payload_beats + 11'd8;
+        end
+    end
+
     logic        beat_valid;
     logic [31:0] beat_data;
     logic        beat_last;
--- a/tb/ctc_bench_pkg.sv
+++ b/tb/ctc_bench_pkg.sv
@@ -312,6 +312,7 @@
         int          registers_checked;
         int          tx_frames_checked;
         int          tx_crossing_frames;
+        int          tx_exact_fills;
         int          tx_frames_by_cycle [int];
         int          starts_checked;
         int          steps_seen;
@@ -451,6 +452,7 @@
             registers_checked = 0;
             tx_frames_checked = 0;
             tx_crossing_frames = 0;
+            tx_exact_fills = 0;
             starts_checked   = 0;
             steps_seen       = 0;
             rollovers        = 0;
@@ -1225,13 +1227,15 @@
         endfunction
 
         function bit slot_closed(int slot);
-            return slot_decision(slot) >= longint'(slot_start(model.slots[slot])) + longint'(slot_window(model.slots[slot])) + window_margin(slot);
+            return !model.slot_admits(slot, slot_decision(slot) - window_margin(slot));
         endfunction
 
         // A frame has started, so find its slot and skip those whose window closed
         function void slot_assign(longint t);
             int     slot;
             longint start;
+            longint finish;
+            longint window_end;
             bit     recent;
             slot = next_slot(slot_ptr);
             while (slot >= 0 && slot_closed(slot)) begin
@@ -1257,12 +1261,20 @@
                 end else if (core_edges - prev_end_edge > 16) begin
                     fail($sformatf("slot %0d frame started %0d cycles after the frame before it", slot, core_edges - prev_end_edge));
                 end
+                alternatives_after(slot);
+
+                // The lead of 27 ns covers three clocks only up to a 9 ns increment
+                finish     = t + longint'(model.tx_wire_ns());
+                window_end = start + longint'(slot_window(model.slots[slot]));
+                if (finish > window_end && increment <= LEAD_INCR && !alternative_holds(finish)) begin
+                    fail($sformatf("transmit frame at t=%0d ns for slot %0d leaves the wire at %0d ns, past its window end at %0d ns", t, slot, finish, window_end));
+                end
+                if (finish == window_end) begin
+                    tx_exact_fills++;
+                end
                 slot_ptr = slot + 1;
             end
             skipped_slot = -1;
-            if (slot >= 0 && slot_ptr == slot + 1) begin
-                alternatives_after(slot);
-            end
         endfunction
 
         // With slot_alternatives set, a frame given to a slot whose window
@@ -1273,7 +1285,18 @@
         // alike, so the tracker keeps its choice and lets one of those later
         // slots go unsent (slot_watch). Off, the tracker is as before.
         function bit open_past_margin(int slot);
-            return slot_decision(slot) + 40 < longint'(slot_start(model.slots[slot])) + longint'(slot_window(model.slots[slot]));
+            return model.slot_admits(slot, slot_decision(slot) + 40);
+        endfunction
+
+        // The frame may be one of those later slots', so its wire time is
+        // held against their windows as well
+        function bit alternative_holds(longint finish);
+            for (int index = alt_from; index >= 0 && index <= alt_to; index = next_slot(index + 1)) begin
+                if (finish <= longint'(slot_start(model.slots[index])) + longint'(slot_window(model.slots[index]))) begin
+                    return 1'b1;
+                end
+            end
+            return 1'b0;
         endfunction
 
         function void alternatives_after(int slot);
@@ -1322,7 +1345,7 @@
                     end
                     slot_ptr = slot + 1;
                 end else if (core_edges > deadline) begin
-                    if (slot_decision(slot) < start + window - window_margin(slot)) begin
+                    if (model.slot_admits(slot, slot_decision(slot) + window_margin(slot))) begin
                         fail($sformatf("slot %0d (start %0d ns, window %0d ns) not sent by t=%0d ns in cycle %0d", slot, start, window, t, cycle));
                     end
                     slot_ptr = slot + 1;
--- a/tb/ctc_tb.sv
+++ b/tb/ctc_tb.sv
@@ -1445,16 +1445,16 @@
         bit [1:0]       response;
         bring_up();
         transmit_records(records, 9, 250, 199, 16300, 8000);
-        add_record(records, REC_SLOT, 0, slot_entry(200, 2000));
+        add_record(records, REC_SLOT, 0, slot_entry(200, 8000));
         add_record(records, REC_SLOT, 1, slot_entry(300, 400));
-        add_record(records, REC_SLOT, 2, slot_entry(2000, 3000));
-        add_record(records, REC_SLOT, 5, slot_entry(2100, 4000));
+        add_record(records, REC_SLOT, 2, slot_entry(2000, 9000));
+        add_record(records, REC_SLOT, 5, slot_entry(2100, 10000));
         add_record(records, REC_SLOT, 6, slot_entry(2200, 100));
-        add_record(records, REC_SLOT, 20, slot_entry(12000, 2000));
-        add_record(records, REC_SLOT, 30, slot_entry(16000, 2000));
+        add_record(records, REC_SLOT, 20, slot_entry(12000, 4500));
+        add_record(records, REC_SLOT, 30, slot_entry(16000, 4500));
         add_record(records, REC_SLOT, 31, slot_entry(9000, 3000));
-        add_record(records, REC_SLOT, 32, slot_entry(10000, 10000));
-        add_record(records, REC_SLOT, 63, slot_entry(38500, 1000));
+        add_record(records, REC_SLOT, 32, slot_entry(10000, 14000));
+        add_record(records, REC_SLOT, 63, slot_entry(36200, 3800));
         add_record(records, REC_TIMING, 0, timing_value(40000, 15700));
         send_config(0, records, "config");
         env.tx_stall_percent = 20;
@@ -1470,8 +1470,9 @@
             if (number == 2) begin
                 write32(MAP_TX + 8, 32'h0000_0010, 4'hF);
             end
-            wait_t(38000);
-            env.tx_stall_percent = 60;
+            // A MAC slower than the stream holds the last frame across the boundary
+            wait_t(36000);
+            env.tx_stall_percent = 80;
             wait_cycle(number);
 
             // Read-modify-write just after the swap keeps both bits
@@ -1495,6 +1496,16 @@
         slots_behind_closed();
         slot_through_other_records();
         slots_closing_in_turn();
+
+        // The guard band runs go on from here, because the bench has at most
+        // twelve runs
+        if ($test$plusargs("guard")) begin
+            test_guard_band(1'b0);
+            test_guard_rollover(1'b0);
+            guard_skips();
+            guard_due_skips();
+            finish_checks();
+        end
     endtask
 
     // Slot 63 behind 63 unused entries with starts of 0 to 400 ns, then
@@ -1775,10 +1786,11 @@
     } closing_group_t;
 
     // Added to every window written, so that a window admits a frame on the
-    // same t as in the base revision. 0 in the base; revision eco2 would
-    // need the frame's wire time and the lead less 1 ns (section 10.2).
+    // same t as in the base revision. The guard band wants the lead and the
+    // frame's wire time to fit after t (section 10.2), and both less 1 ns
+    // are added.
     function automatic int closing_guard(int beats);
-        return 0;
+        return 8 * (((4 * beats < 60) ? 60 : 4 * beats) + 12) + LEAD_NS - 1;
     endfunction
 
     function automatic int mod9(int value);
@@ -3271,7 +3283,7 @@
         env.rx_queue[0].push_back(config_frame);
         frame = new("cutrecord", env.random64());
         frame.header(FRAME_CONFIG, 2);
-        frame.record(REC_SLOT, 9, slot_entry(1000, 500));
+        frame.record(REC_SLOT, 9, slot_entry(1000, 1000));
         frame.record(REC_OFFSET, 22, station_entry(40000, 64, 40064, 4));
         frame.cut(4 + 3 + 2);
         env.rx_queue[0].push_back(frame);
@@ -3301,7 +3313,7 @@
                 add_record(records, REC_OFFSET, 40 + 12 * port + index, station_entry(env.random_range(0, 65535), 0, env.random_range(0, 65535), 0));
             end
             add_record(records, REC_OFFSET, 24 + port, layout.entry[24 + port]);
-            add_record(records, REC_SLOT, 10 + port, slot_entry(2000 + 1000 * port, 500));
+            add_record(records, REC_SLOT, 10 + port, slot_entry(2000 + 1000 * port, 1000));
             frames.delete();
             env.config_frames(records, $sformatf("both%0d", port), frames);
             env.queue_frames(port, frames);
@@ -3536,6 +3548,7 @@
         int             offset [5];
         int             window [5];
         int             sent;
+        int             guard;
         int             long_cycle;
         offset = '{0, 1, 1, 8, 8};
         window = '{1, 8, 9, 1, 2};
@@ -3549,19 +3562,22 @@
         // Local time now moves by exactly 9 ns a cycle and the period is a
         // multiple of 9, so t takes the same residue modulo 9 in every cycle.
         // A start placed at residue offset is first reached at t = start + (9 - offset) % 9.
+        // Each window also holds the frame's wire time and the lead less 1 ns,
+        // so that the edges fall as they would without the guard band.
         phase = int'(env.local_ns % 9);
+        guard = env.model.tx_wire_ns() + LEAD_NS - 1;
         records.delete();
         sent = 0;
         for (int slot = 0; slot < 30; slot++) begin
             start = 9 * (222 + 78 * slot) + (phase + offset[slot % 5]) % 9;
-            add_record(records, REC_SLOT, slot, slot_entry(start, window[slot % 5]));
+            add_record(records, REC_SLOT, slot, slot_entry(start, guard + window[slot % 5]));
             sent = sent + (((9 - offset[slot % 5]) % 9 < window[slot % 5]) ? 1 : 0);
         end
         add_record(records, REC_TIMING, 0, timing_value(40005, 15700));
         send_config(0, records, "edges");
         wait_cycle(4);
         for (int number = 1; number <= 3; number++) begin
-            require(env.tx_frames_by_cycle.exists(number) && env.tx_frames_by_cycle[number] == sent, $sformatf("cycle %0d sent %0d frames on 1 ns to 9 ns windows, expected %0d", number, env.tx_frames_by_cycle.exists(number) ? env.tx_frames_by_cycle[number] : 0, sent));
+            require(env.tx_frames_by_cycle.exists(number) && env.tx_frames_by_cycle[number] == sent, $sformatf("cycle %0d sent %0d frames on windows 1 ns to 9 ns over the guard, expected %0d", number, env.tx_frames_by_cycle.exists(number) ? env.tx_frames_by_cycle[number] : 0, sent));
         end
 
         // A step to 8 us before a second puts local time plus the offset into
@@ -3891,6 +3907,243 @@
     endtask
 
     // ----------------------------------------------------------------------
+    // Runs: guard band
+    // ----------------------------------------------------------------------
+
+    // Local time moves by exactly 9 ns a cycle and the period is a multiple
+    // of 9, so a start at residue phase - offset is first reached at
+    // t = start + offset, and the first beat follows at exactly t + LEAD_NS.
+    // Each window is the lead, the offset and the wire time, plus a margin,
+    // and the frame is sent when the margin is at or above 0.
+    function automatic void guard_slots(ref config_record_t records [$], input int phase, input int margin [9], output int sent, output int exact);
+        int offset;
+        int start;
+        sent  = 0;
+        exact = 0;
+        for (int slot = 0; slot < 9; slot++) begin
+            offset = (slot == 5 || slot == 6) ? 5 : 0;
+            start  = 9 * (100 + 200 * slot) + phase - offset;
+            add_record(records, REC_SLOT, slot, slot_entry(start, LEAD_NS + offset + env.model.tx_wire_ns() + margin[slot]));
+            sent  = sent + ((margin[slot] >= 0) ? 1 : 0);
+            exact = exact + ((margin[slot] == 0) ? 1 : 0);
+        end
+    endfunction
+
+    // The guard runs follow another run's last slot when fresh is 0. The
+    // slot table is then cleared before receive close.
+    task automatic guard_setup(bit fresh);
+        config_record_t records [$];
+        env.tx_stall_percent = 0;
+        if (fresh) begin
+            bring_up();
+            write_tx_random(0, 16);
+        end else begin
+            wait_t(20000);
+            for (int slot = 0; slot < SLOTS; slot++) begin
+                add_record(records, REC_SLOT, slot, 64'h0);
+            end
+        end
+        add_record(records, REC_INCREMENT, 0, 64'h0900_0000);
+        send_config(0, records, "increment");
+        core_cycles(20);
+    endtask
+
+    // A frame of 40 beats, the 24-byte frame padded to 60 bytes, and frames
+    // of 15 and 16 beats on either side of the padding. The windows fill the
+    // frame exactly, fall 1 ns or one byte short, give the wire time with no
+    // lead, give 200 ns, and give the frame's time without padding.
+    task automatic test_guard_band(bit fresh);
+        config_record_t records [$];
+        int             rx_bits [4];
+        int             rwr_words [4];
+        int             margin [9];
+        int             phase;
+        int             wire_ns;
+        int             sent;
+        int             exact;
+        int             first;
+        int             fills;
+        rx_bits   = '{100, 0, 0, 0};
+        rwr_words = '{62, 2, 20, 22};
+        guard_setup(fresh);
+        phase = int'(env.local_ns % 9);
+
+        // The records land after the last slot and before receive close
+        for (int frame = 0; frame < 4; frame++) begin
+            records.delete();
+            transmit_records(records, 4, rx_bits[frame], rwr_words[frame], 0, 100);
+            send_config(0, records, $sformatf("frame%0d", frame));
+            wire_ns = env.model.tx_wire_ns();
+            margin  = '{0, -1, -8, 1 - LEAD_NS, 1, 0, -1, 200 - wire_ns, 8 * (4 * env.model.tx_frame_beats() + 12) - wire_ns};
+            records.delete();
+            guard_slots(records, phase, margin, sent, exact);
+            if (frame == 0) begin
+                add_record(records, REC_TIMING, 0, timing_value(40005, 15700));
+            end
+            send_config(0, records, $sformatf("slots%0d", frame));
+            first = env.cycle + 1;
+            wait_cycle(first);
+            fills = env.tx_exact_fills;
+            wait_cycle(first + 2);
+            wait_t(20000);
+            for (int number = first; number <= first + 1; number++) begin
+                require(env.tx_frames_by_cycle.exists(number) && env.tx_frames_by_cycle[number] == sent, $sformatf("frame of %0d beats: cycle %0d sent %0d frames, expected %0d", env.model.tx_frame_beats(), number, env.tx_frames_by_cycle.exists(number) ? env.tx_frames_by_cycle[number] : 0, sent));
+            end
+            require(env.tx_exact_fills - fills == 3 * exact, $sformatf("frame of %0d beats: %0d frames filled their windows exactly, expected %0d", env.model.tx_frame_beats(), env.tx_exact_fills - fills, 3 * exact));
+        end
+        if (fresh) begin
+            finish_checks();
+        end
+    endtask
+
+    // A step to 100 us before a second with a 40,005 ns period, so the
+    // second ends with a cycle of 35,020 ns. The wire time is chosen so that
+    // slot 2 fills its window exactly up to the rollover. The rollover takes
+    // one off the time residue, so slots 0 and 2 fall 8 ns short after it and
+    // slot 1, with 8 ns to spare before, fills exactly.
+    task automatic test_guard_rollover(bit fresh);
+        config_record_t records [$];
+        int             phase;
+        int             beats;
+        int             wire_ns;
+        int             first;
+        int             fills_before;
+        int             expected [4];
+        int             fills [4];
+        if (fresh) begin
+            guard_setup(fresh);
+        end
+        env.set_master(NS_PER_SEC - 100000);
+        sync_from_master(480);
+        wait_steps(env.steps_seen + 1);
+        phase = int'(env.local_ns % 9);
+
+        // Frames of 17 to 25 beats have no padding and 4 x beats + 12 bytes on the wire
+        beats = 17;
+        while ((35020 - LEAD_NS - 8 * (4 * beats + 12) - phase) % 9 != 0) begin
+            beats++;
+        end
+        wire_ns = 8 * (4 * beats + 12);
+        records.delete();
+        transmit_records(records, 4, 0, 2 * (beats - 5), 0, 100);
+        add_record(records, REC_SLOT, 0, slot_entry(9 * 300 + phase, LEAD_NS + wire_ns));
+        add_record(records, REC_SLOT, 1, slot_entry(9 * 1000 + phase, LEAD_NS + wire_ns + 8));
+        add_record(records, REC_SLOT, 2, slot_entry(35020 - LEAD_NS - wire_ns, LEAD_NS + wire_ns));
+        add_record(records, REC_SLOT, 3, slot_entry(36000, 3000));
+        for (int slot = 4; slot < 9; slot++) begin
+            add_record(records, REC_SLOT, slot, 64'h0);
+        end
+        add_record(records, REC_TIMING, 0, timing_value(40005, 15700));
+        send_config(0, records, "rollover");
+        require(env.model.tx_wire_ns() == wire_ns, $sformatf("wire time %0d ns, expected %0d ns", env.model.tx_wire_ns(), wire_ns));
+
+        // Cycles from 999,924,975 ns, one long, one short and two in the next second
+        expected = '{4, 3, 2, 2};
+        fills    = '{2, 2, 1, 1};
+        first    = env.cycle + 1;
+        wait_cycle(first);
+        require(env.last_boundary == NS_PER_SEC - 75025, $sformatf("first cycle after the step opened at %0d", env.last_boundary));
+        for (int number = first; number < first + 4; number++) begin
+            fills_before = env.tx_exact_fills;
+            wait_cycle(number + 1);
+            require(env.tx_frames_by_cycle.exists(number) && env.tx_frames_by_cycle[number] == expected[number - first], $sformatf("cycle %0d sent %0d frames, expected %0d", number, env.tx_frames_by_cycle.exists(number) ? env.tx_frames_by_cycle[number] : 0, expected[number - first]));
+            require(env.tx_exact_fills - fills_before == fills[number - first], $sformatf("cycle %0d: %0d frames filled their windows exactly, expected %0d", number, env.tx_exact_fills - fills_before, fills[number - first]));
+        end
+        require(env.rollovers > 0, "no second rollover");
+        if (fresh) begin
+            finish_checks();
+        end
+    endtask
+
+    // Slots 0 to k - 1 at 10,000 ns have windows 74 ns short of the frame's
+    // 576 ns and never fit. Slot k at the same start fits only if it is
+    // decided within 60 ns, so the skips ahead of it must take no time.
+    task automatic guard_skips();
+        config_record_t records [$];
+        int             skips [8];
+        int             wire_ns;
+        int             window;
+        int             number;
+        skips   = '{0, 1, 2, 3, 4, 8, 16, 32};
+        wire_ns = 8 * (60 + 12);
+        env.tx_stall_percent = 0;
+        for (int trial = 0; trial < 8; trial++) begin
+            wait_t(20000);
+            records.delete();
+            add_record(records, REC_TIMING, 0, timing_value(40005, 15700));
+            transmit_records(records, 4, 32, 2, 0, 100);
+            for (int slot = 0; slot < SLOTS; slot++) begin
+                window = (slot < skips[trial]) ? wire_ns - 74 : (slot == skips[trial]) ? wire_ns + 87 : 0;
+                add_record(records, REC_SLOT, slot, (window == 0) ? 64'h0 : slot_entry(10000, window));
+            end
+            send_config(0, records, $sformatf("skips%0d", skips[trial]));
+            require(env.model.tx_wire_ns() == wire_ns, $sformatf("wire time %0d ns, expected %0d ns", env.model.tx_wire_ns(), wire_ns));
+            number = env.cycle + 1;
+            wait_cycle(number);
+            wait_t(12000);
+            require(env.tx_frames_by_cycle.exists(number) && env.tx_frames_by_cycle[number] == 1, $sformatf("slot %0d behind %0d slots skipped by the guard band: cycle %0d sent %0d frames, expected 1", skips[trial], skips[trial], number, env.tx_frames_by_cycle.exists(number) ? env.tx_frames_by_cycle[number] : 0));
+        end
+    endtask
+
+    // Slots 0 to k - 1 have windows of exactly the lead and the wire time,
+    // so they fit only if judged at t equal to their start, and t first
+    // reaches that start 4 ns past it. They fall due and must be refused in
+    // the same cycle, and slot k at the same start must still start within
+    // 6 cycles. Slot k has a wide window, or one that fits only up to 40 ns
+    // past the start.
+    task automatic guard_due_skips();
+        config_record_t records [$];
+        int             skips [9];
+        bit             tight [9];
+        int             wire_ns;
+        int             phase;
+        int             start;
+        int             window;
+        int             number;
+        int             cycles;
+        string          form;
+        string          label;
+        string          figure;
+        skips   = '{0, 1, 4, 8, 16, 63, 4, 8, 16};
+        tight   = '{0, 0, 0, 0, 0, 0, 1, 1, 1};
+        wire_ns = 8 * (60 + 12);
+        env.tx_stall_percent = 0;
+        wait_t(20000);
+        records.delete();
+        add_record(records, REC_INCREMENT, 0, 64'h0900_0000);
+        send_config(0, records, "due_skips_increment");
+        core_cycles(20);
+        phase = int'(env.cycle_ns() % 9);
+        start = 9 * 1111 + (phase + 5) % 9;
+
+        for (int trial = 0; trial < 9; trial++) begin
+            form   = "";
+            if (tight[trial]) begin
+                form = "tight_";
+            end
+            label  = $sformatf("slot %0d behind %0d slots refused when due, %0d ns window", skips[trial], skips[trial], tight[trial] ? LEAD_NS + wire_ns + 40 : LEAD_NS + wire_ns + 3000);
+            figure = {"guard_due_skips_", form, $sformatf("%0d", skips[trial])};
+            wait_t(20000);
+            records.delete();
+            add_record(records, REC_TIMING, 0, timing_value(45000, 15700));
+            transmit_records(records, 4, 32, 2, 0, 100);
+            for (int slot = 0; slot < SLOTS; slot++) begin
+                window = (slot < skips[trial]) ? LEAD_NS + wire_ns : (slot > skips[trial]) ? 0 : tight[trial] ? LEAD_NS + wire_ns + 40 : LEAD_NS + wire_ns + 3000;
+                add_record(records, REC_SLOT, slot, (window == 0) ? 64'h0 : slot_entry(start, window));
+            end
+            send_config(0, records, figure);
+            require(env.model.tx_wire_ns() == wire_ns, $sformatf("%s: wire time %0d ns, expected %0d ns", label, env.model.tx_wire_ns(), wire_ns));
+            number = env.cycle + 1;
+            wait_cycle(number);
+            beat_after_start(start, label, cycles);
+            $display("FIGURE %s %0d", figure, cycles);
+            require(cycles >= 0 && cycles <= SLOT_BOUND, $sformatf("%s: first beat %0d cycles after t reached its start, bound %0d", label, cycles, SLOT_BOUND));
+            wait_t(20000);
+            require(env.tx_frames_by_cycle.exists(number) && env.tx_frames_by_cycle[number] == 1, $sformatf("%s: cycle %0d sent %0d frames, expected 1", label, number, env.tx_frames_by_cycle.exists(number) ? env.tx_frames_by_cycle[number] : 0));
+        end
+    endtask
+
+    // ----------------------------------------------------------------------
     // Run selection, watchdog and verdict
     // ----------------------------------------------------------------------
 
@@ -3924,6 +4177,8 @@
             "copy_forward": test_copy_forward();
             "close": test_close();
             "transmit": test_transmit();
+            "guard_band": test_guard_band(1'b1);
+            "guard_rollover": test_guard_rollover(1'b1);
             "time": test_time();
             "unused": test_unused();
             "resets": test_resets();
