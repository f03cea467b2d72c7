ECO 1 hold timeout (revision ctc-eco1): per-station lost-cycle count
in the offset table, timeout limit record, area clear at the limit.
Apply with patch -p1 in the repository root.

diff -ruN base/model/ctc_model_pkg.sv eco1/model/ctc_model_pkg.sv
--- base/model/ctc_model_pkg.sv
+++ eco1/model/ctc_model_pkg.sv
@@ -176,6 +176,14 @@
         return int'(entry[54:44]);
     endfunction
 
+    function automatic int entry_lost_count(bit [63:0] entry);
+        return int'(entry[58:55]);
+    endfunction
+
+    function automatic bit entry_fault(bit [63:0] entry);
+        return entry[59];
+    endfunction
+
     function automatic bit entry_used(bit [63:0] entry);
         return (entry[27:16] != 0) || (entry[54:44] != 0);
     endfunction
@@ -576,6 +584,7 @@
         int          tx_rwr_words;
         int          tx_rx_offset;
         int          tx_rwr_offset;
+        int          timeout_limit;
 
         // Transmit copy as the host sees it, and per cycle what is sent
         bit [63:0]   tx_host [TX_WORDS];
@@ -631,6 +640,7 @@
             tx_rwr_words   = 0;
             tx_rx_offset   = 0;
             tx_rwr_offset  = 0;
+            timeout_limit  = 0;
             store_front();
         endfunction
 
@@ -787,6 +797,7 @@
                     tx_rwr_offset = int'(value[59:46]);
                 end
                 REC_TIMEOUT: begin
+                    timeout_limit = int'(value[3:0]);
                 end
                 default: begin
                     reject();
@@ -808,16 +819,51 @@
             return 1'b0;
         endfunction
 
+        // Count of lost cycles after the walk's update, and whether the area clears
+        function void hold_update(int station, output bit clear);
+            bit [63:0] entry;
+            int        count;
+            entry = entries[station];
+            clear = 1'b0;
+            if (refreshed[station]) begin
+                entries[station][59:55] = '0;
+                return;
+            end
+            if (timeout_limit == 0) begin
+                return;
+            end
+            count = entry_lost_count(entry);
+            if (count < 15) begin
+                count++;
+            end
+            clear = (count >= timeout_limit);
+            entries[station][58:55] = 4'(count);
+            entries[station][59]    = entry_fault(entry) | clear;
+        endfunction
+
         function void copy_forward();
             bit [63:0] entry;
+            bit        clear;
             for (int station = 0; station < STATIONS; station++) begin
                 entry = entries[station];
+                if (!entry_used(entry) && !refreshed[station]) begin
+                    continue;
+                end
+                hold_update(station, clear);
                 if (entry_used(entry) && !refreshed[station]) begin
                     for (int index = 0; index < entry_ry_bits(entry); index++) begin
-                        copy_bit(back, entry_ry_offset(entry) + index);
+                        if (clear) begin
+                            put_bit(back, entry_ry_offset(entry) + index, 1'b0);
+                        end else begin
+                            copy_bit(back, entry_ry_offset(entry) + index);
+                        end
                     end
                     for (int index = 0; index < 16 * entry_rww_words(entry); index++) begin
-                        copy_bit(back, entry_rww_offset(entry) + index);
+                        if (clear) begin
+                            put_bit(back, entry_rww_offset(entry) + index, 1'b0);
+                        end else begin
+                            copy_bit(back, entry_rww_offset(entry) + index);
+                        end
                     end
                 end
             end
diff -ruN base/rtl/ctc.sv eco1/rtl/ctc.sv
--- base/rtl/ctc.sv
+++ eco1/rtl/ctc.sv
@@ -356,6 +356,7 @@
     logic        ot_eng_gnt;
     logic        ot_eng_we;
     logic [5:0]  ot_eng_index;
+    logic [5:0]  ot_eng_write_index;
     logic [63:0] ot_eng_wdata;
     logic [63:0] ot_eng_rdata;
     logic        ot_host_req;
@@ -364,23 +365,24 @@
     logic [63:0] ot_host_rdata;
 
     offset_table u_offset_table (
-        .clk        (clk_core),
-        .rst_n      (core_rst_n),
-        .init_done  (ot_init_done),
-        .cfg_valid  (ot_cfg_valid),
-        .cfg_ready  (ot_cfg_ready),
-        .cfg_index  (ot_cfg_index),
-        .cfg_data   (ot_cfg_data),
-        .eng_req    (ot_eng_req),
-        .eng_gnt    (ot_eng_gnt),
-        .eng_we     (ot_eng_we),
-        .eng_index  (ot_eng_index),
-        .eng_wdata  (ot_eng_wdata),
-        .eng_rdata  (ot_eng_rdata),
-        .host_req   (ot_host_req),
-        .host_gnt   (ot_host_gnt),
-        .host_index (ot_host_index),
-        .host_rdata (ot_host_rdata)
+        .clk             (clk_core),
+        .rst_n           (core_rst_n),
+        .init_done       (ot_init_done),
+        .cfg_valid       (ot_cfg_valid),
+        .cfg_ready       (ot_cfg_ready),
+        .cfg_index       (ot_cfg_index),
+        .cfg_data        (ot_cfg_data),
+        .eng_req         (ot_eng_req),
+        .eng_gnt         (ot_eng_gnt),
+        .eng_index       (ot_eng_index),
+        .eng_we          (ot_eng_we),
+        .eng_write_index (ot_eng_write_index),
+        .eng_wdata       (ot_eng_wdata),
+        .eng_rdata       (ot_eng_rdata),
+        .host_req        (ot_host_req),
+        .host_gnt        (ot_host_gnt),
+        .host_index      (ot_host_index),
+        .host_rdata      (ot_host_rdata)
     );
 
     logic        st_sch_req;
@@ -443,6 +445,8 @@
         .scan_en         (scan_en),
         .swap            (swap),
         .close           (rx_close),
+        .timeout_limit   (timeout_limit),
+        .ot_cfg_write    (ot_cfg_valid),
         .desc0_valid     (desc0_valid),
         .desc0_ready     (desc0_ready),
         .desc0_station   (desc0_station),
@@ -469,6 +473,7 @@
         .ot_gnt          (ot_eng_gnt),
         .ot_we           (ot_eng_we),
         .ot_index        (ot_eng_index),
+        .ot_write_index  (ot_eng_write_index),
         .ot_wdata        (ot_eng_wdata),
         .ot_rdata        (ot_eng_rdata),
         .even_req        (even_req),
diff -ruN base/rtl/offset_table.sv eco1/rtl/offset_table.sv
--- base/rtl/offset_table.sv
+++ eco1/rtl/offset_table.sv
@@ -14,8 +14,9 @@
 
     input  logic        eng_req,
     output logic        eng_gnt,
-    input  logic        eng_we,
     input  logic [5:0]  eng_index,
+    input  logic        eng_we,
+    input  logic [5:0]  eng_write_index,
     input  logic [63:0] eng_wdata,
     output logic [63:0] eng_rdata,
 
@@ -28,11 +29,17 @@
     // Engine writes reach only lost_count and fault (bits 59:55)
     localparam logic [63:0] ENGINE_MASK = 64'h0F80_0000_0000_0000;
 
+    // The engine writes past the arbiter, and a host read waits for that cycle
+    logic host_grant;
+
     logic        mem_req;
-    logic        mem_we;
     logic [5:0]  mem_addr;
-    logic [63:0] mem_wdata;
     logic [63:0] mem_wmask;
+    // verilator lint_off UNUSEDSIGNAL
+    // Only records write through the arbiter, and they go to the SRAM directly
+    logic        mem_we;
+    logic [63:0] mem_wdata;
+    // verilator lint_on UNUSEDSIGNAL
     logic [63:0] mem_rdata;
 
     table_arbiter u_arbiter (
@@ -43,12 +50,12 @@
         .cfg_data     (cfg_data),
         .lookup_req   (eng_req),
         .lookup_gnt   (eng_gnt),
-        .lookup_we    (eng_we),
+        .lookup_we    (1'b0),
         .lookup_index (eng_index),
-        .lookup_wdata (eng_wdata),
+        .lookup_wdata ('0),
         .lookup_wmask (ENGINE_MASK),
         .host_req     (host_req),
-        .host_gnt     (host_gnt),
+        .host_gnt     (host_grant),
         .host_index   (host_index),
         .mem_req      (mem_req),
         .mem_we       (mem_we),
@@ -58,19 +65,24 @@
     );
 
     sram_1p #(
-        .WORDS (64)
+        .WORDS     (64),
+        .WALK_BITS (ENGINE_MASK)
     ) u_sram (
-        .clk       (clk),
-        .rst_n     (rst_n),
-        .init_done (init_done),
-        .req       (mem_req),
-        .we        (mem_we),
-        .addr      (mem_addr),
-        .wdata     (mem_wdata),
-        .wmask     (mem_wmask),
-        .rdata     (mem_rdata)
+        .clk        (clk),
+        .rst_n      (rst_n),
+        .init_done  (init_done),
+        .req        (mem_req),
+        .we         (cfg_valid),
+        .addr       (mem_addr),
+        .wdata      (cfg_data),
+        .wmask      (mem_wmask),
+        .rdata      (mem_rdata),
+        .walk_write (eng_we),
+        .walk_row   (eng_write_index),
+        .walk_data  (eng_wdata)
     );
 
+    assign host_gnt   = host_grant & ~eng_we;
     assign eng_rdata  = mem_rdata;
     assign host_rdata = mem_rdata;
 
diff -ruN base/rtl/refresh_edge.sv eco1/rtl/refresh_edge.sv
--- base/rtl/refresh_edge.sv
+++ eco1/rtl/refresh_edge.sv
@@ -24,7 +24,9 @@
     output logic        outstanding,
     output logic        ready,
     output logic [9:0]  word,
-    output logic [63:0] data
+    // Bit 0 of a last edge word is never merged. The keep holds its register,
+    // so that the netlist has every register of the frozen one.
+    (* keep *) output logic [63:0] data
 );
 
     logic fresh;
diff -ruN base/rtl/refresh_engine.sv eco1/rtl/refresh_engine.sv
--- base/rtl/refresh_engine.sv
+++ eco1/rtl/refresh_engine.sv
@@ -13,6 +13,8 @@
     // verilator lint_on UNUSEDSIGNAL
     input  logic        swap,
     input  logic        close,
+    input  logic [3:0]  timeout_limit,
+    input  logic        ot_cfg_write,
 
     input  logic        desc0_valid,
     output logic        desc0_ready,
@@ -42,6 +44,7 @@
     input  logic        ot_gnt,
     output logic        ot_we,
     output logic [5:0]  ot_index,
+    output logic [5:0]  ot_write_index,
     output logic [63:0] ot_wdata,
     input  logic [63:0] ot_rdata,
 
@@ -77,10 +80,6 @@
         end
     endgenerate
 
-    // The table port is reserved for the hold-timeout update
-    assign ot_we    = 1'b0;
-    assign ot_wdata = '0;
-
     // ----------------------------------------------------------------------
     // Cycle state
     // ----------------------------------------------------------------------
@@ -129,6 +128,8 @@
         .swap            (kill),
         .cf_mode         (cf_mode),
         .flags           (flags),
+        .timeout_limit   (timeout_limit),
+        .cfg_write       (ot_cfg_write),
         .desc0_valid     (desc0_valid),
         .desc0_ready     (desc0_ready),
         .desc0_station   (desc0_station),
@@ -145,7 +146,10 @@
         .queued1         (queued1),
         .ot_req          (ot_req),
         .ot_gnt          (ot_gnt),
+        .ot_we           (ot_we),
         .ot_index        (ot_index),
+        .ot_write_index  (ot_write_index),
+        .ot_wdata        (ot_wdata),
         .ot_rdata        (ot_rdata),
         .push0           (push0),
         .push1           (push1),
@@ -441,6 +445,8 @@
     logic       front_last;
     logic [5:0] front_start;
     logic [5:0] front_end;
+    logic       front_clear;
+    logic [1:0] issue_clear;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -452,6 +458,7 @@
             front_last    <= 1'b0;
             front_start   <= '0;
             front_end     <= '0;
+            front_clear   <= 1'b0;
         end else begin
             front_write   <= a2_write & cf_mode & ~kill;
             front_release <= a2_release & cf_mode & ~flush;
@@ -461,6 +468,18 @@
             front_last    <= a2_last;
             front_start   <= a2_start;
             front_end     <= a2_end;
+            front_clear   <= issue_clear[1] & cf_mode & ~kill;
+        end
+    end
+
+    // In copy-forward the flag of the head segment is its good bit, which
+    // marks a timed-out station. It follows the issued word through the two
+    // aligner stages.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            issue_clear <= '0;
+        end else begin
+            issue_clear <= {issue_clear[0], cf_mode & flag_set[0]};
         end
     end
 
@@ -510,11 +529,12 @@
         end
     end
 
-    // Selects stay one-hot, so a cleared select gives zeros without a new data input
+    // A timed-out station is copied forward as zeros on its own bits, and an
+    // edge word keeps its neighbour's bits through the base select
     logic [63:0] select_new;
     logic [63:0] select_base;
 
-    assign select_new   = merge_mask;
+    assign select_new   = merge_mask & ~{64{front_clear}};
     assign select_base  = ~merge_mask;
     assign merge_result = (select_new & merge_new) | (select_base & merge_base);
 
diff -ruN base/rtl/refresh_lookup.sv eco1/rtl/refresh_lookup.sv
--- base/rtl/refresh_lookup.sv
+++ eco1/rtl/refresh_lookup.sv
@@ -8,6 +8,8 @@
     input  logic        swap,
     input  logic        cf_mode,
     input  logic [63:0] flags,
+    input  logic [3:0]  timeout_limit,
+    input  logic        cfg_write,
 
     input  logic        desc0_valid,
     output logic        desc0_ready,
@@ -26,9 +28,12 @@
 
     output logic        ot_req,
     input  logic        ot_gnt,
+    output logic        ot_we,
     output logic [5:0]  ot_index,
+    output logic [5:0]  ot_write_index,
+    output logic [63:0] ot_wdata,
     // verilator lint_off UNUSEDSIGNAL
-    // Bits 63:55 hold the reserved hold-timeout fields
+    // Bits 63:60 are reserved
     input  logic [63:0] ot_rdata,
     // verilator lint_on UNUSEDSIGNAL
 
@@ -163,6 +168,48 @@
     assign error       = table_valid & ~table_cf & ~good;
 
     // ----------------------------------------------------------------------
+    // Lost-cycle count
+    // ----------------------------------------------------------------------
+
+    logic       enabled;
+    logic [3:0] entry_count;
+    logic [3:0] count_next;
+    logic       timed_out;
+    logic       update;
+    logic       refused;
+    logic       skip;
+    logic       cfg_seen;
+
+    // A limit of 0 counts no lost cycle
+    assign enabled     = (timeout_limit != 4'd0);
+    assign entry_count = ot_rdata[58:55];
+    assign count_next  = (&entry_count) ? entry_count : entry_count + 4'd1;
+    assign timed_out   = enabled & (count_next >= timeout_limit);
+
+    // The walk writes back the count of every used station that it reads, in
+    // the cycle its entry returns, and writes count 0 to a refreshed station
+    // as it passes over it. A record that reached the table since the read,
+    // or that takes the table now, refuses the write-back and the walk reads
+    // the entry again. Walk writes bypass the table arbiter.
+    assign update   = cf_mode & table_valid & table_cf & entry_used & enabled;
+    assign refused  = update & (cfg_seen | cfg_write);
+    assign skip     = cf_mode & ~cf_end & ~cf_wait & cf_refreshed;
+    assign ot_we    = ((update & ~cfg_seen) | skip) & ~cfg_write;
+    assign ot_wdata = {4'h0, {5{cf_wait}} & {timed_out | ot_rdata[59], count_next}, 55'h0};
+
+    assign ot_write_index = cf_station[5:0];
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            cfg_seen <= 1'b0;
+        end else if (issue) begin
+            cfg_seen <= 1'b0;
+        end else if (cfg_write) begin
+            cfg_seen <= 1'b1;
+        end
+    end
+
+    // ----------------------------------------------------------------------
     // Area bounds
     // ----------------------------------------------------------------------
 
@@ -197,11 +244,11 @@
             found_rww_start <= '0;
             found_rww_span  <= '0;
         end else begin
-            found_valid     <= table_valid;
-            found_push      <= table_valid & (~table_cf | entry_used);
+            found_valid     <= table_valid & ~refused;
+            found_push      <= table_valid & ~refused & (~table_cf | entry_used);
             found_src       <= tag_src[2];
             found_write     <= good | table_cf;
-            found_good      <= good;
+            found_good      <= table_cf ? timed_out : good;
             found_stale     <= tag_stale[2] | swap;
             found_station   <= desc_station;
             found_ry_used   <= table_cf ? (entry_ry_bits != 12'd0) : (desc_ry_bits != 12'd0);
@@ -296,7 +343,7 @@
         end
     end
 
-    // Stations refreshed in this cycle are passed over without a table read
+    // A refreshed station is passed over without a read once its count write takes the table
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             cf_station <= '0;
@@ -308,9 +355,11 @@
             if (found_valid & found_cf) begin
                 cf_station <= cf_station + 7'd1;
                 cf_wait    <= 1'b0;
+            end else if (refused) begin
+                cf_wait <= 1'b0;
             end else if (issue & req_cf) begin
                 cf_wait <= 1'b1;
-            end else if (~cf_wait & ~cf_end & cf_refreshed) begin
+            end else if (~cf_wait & ~cf_end & cf_refreshed & ~cfg_write) begin
                 cf_station <= cf_station + 7'd1;
             end
         end
diff -ruN base/rtl/sram_1p.sv eco1/rtl/sram_1p.sv
--- base/rtl/sram_1p.sv
+++ eco1/rtl/sram_1p.sv
@@ -3,8 +3,9 @@
 // ==========================================================================
 
 module sram_1p #(
-    parameter int WORDS = 512,
-    localparam int ADDR_BITS = $clog2(WORDS)
+    parameter int          WORDS     = 512,
+    parameter logic [63:0] WALK_BITS = '0,
+    localparam int         ADDR_BITS = $clog2(WORDS)
 ) (
     input  logic                 clk,
     input  logic                 rst_n,
@@ -15,7 +16,12 @@
     input  logic [ADDR_BITS-1:0] addr,
     input  logic [63:0]          wdata,
     input  logic [63:0]          wmask,
-    output logic [63:0]          rdata
+    output logic [63:0]          rdata,
+
+    // Direct write of WALK_BITS, ahead of every request but a write
+    input  logic                 walk_write = 1'b0,
+    input  logic [ADDR_BITS-1:0] walk_row   = '0,
+    input  logic [63:0]          walk_data  = '0
 );
 
     logic                 clearing;
@@ -27,6 +33,7 @@
     logic [ADDR_BITS-1:0] row;
     logic [63:0]          din;
     logic [63:0]          bit_mask;
+    logic [63:0]          macro_mask;
     logic [63:0]          dout;
 
     assign init_done = ~clearing;
@@ -37,9 +44,36 @@
     // Request registers
     // ----------------------------------------------------------------------
 
-    // The row register counts through the memory after reset and writes
-    // every row with the reset values of din and bit_mask. Requests are
-    // ignored until the last row is written.
+    logic                 next_mem_enable;
+    logic                 next_write_enable;
+    logic                 next_read_enable;
+    logic [ADDR_BITS-1:0] next_row;
+    logic [63:0]          next_din;
+    logic                 walk_masked;
+    logic [63:0]          walk_bits;
+
+    // The request logic sits in its own unit, so that a walk write is one
+    // mux in front of each register and leaves that logic as it is
+    sram_request #(
+        .ADDR_BITS (ADDR_BITS)
+    ) u_request (
+        .clearing          (clearing),
+        .last_row          (last_row),
+        .req               (req),
+        .we                (we),
+        .write             (write),
+        .addr              (addr),
+        .wdata             (wdata),
+        .read_enable       (read_enable),
+        .row               (row),
+        .din               (din),
+        .next_mem_enable   (next_mem_enable),
+        .next_write_enable (next_write_enable),
+        .next_read_enable  (next_read_enable),
+        .next_row          (next_row),
+        .next_din          (next_din)
+    );
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             clearing     <= 1'b1;
@@ -47,33 +81,46 @@
             write_enable <= 1'b1;
             read_enable  <= 1'b0;
             row          <= '0;
-        end else if (clearing) begin
-            clearing     <= ~last_row;
-            mem_enable   <= ~last_row;
-            write_enable <= ~last_row;
-            row          <= row + 1'b1;
+            walk_masked  <= 1'b0;
         end else begin
-            mem_enable   <= req;
-            write_enable <= req & we;
-            read_enable  <= req & ~we;
-            if (req) begin
-                row <= addr;
-            end
+            clearing     <= clearing & ~last_row;
+            mem_enable   <= next_mem_enable | walk_write;
+            write_enable <= next_write_enable | walk_write;
+            read_enable  <= next_read_enable & ~walk_write;
+            row          <= walk_write ? walk_row : next_row;
+            walk_masked  <= walk_write;
         end
     end
 
+    assign walk_bits = WALK_BITS & {64{walk_write}};
+
     // Zero data and a full mask serve the clear, and a constant full mask
     // from the requester then folds away in synthesis.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             din      <= '0;
             bit_mask <= '1;
-        end else if (write) begin
-            din      <= wdata;
-            bit_mask <= wmask;
+        end else begin
+            din <= (walk_bits & walk_data) | (~walk_bits & next_din);
+            if (write) begin
+                bit_mask <= wmask;
+            end
         end
     end
 
+    // A memory with a walk port takes only full-word requests, so its mask
+    // is open but for the bits outside WALK_BITS in a walk write
+    if (WALK_BITS != '0) begin : g_walk_mask
+        // The unread mask registers are kept, so that the netlist keeps
+        // every register of the frozen one for the ECO compare
+        (* keep *) logic [63:0] mask_kept;
+
+        assign mask_kept  = bit_mask;
+        assign macro_mask = ~({64{walk_masked}} & ~WALK_BITS);
+    end else begin : g_plain_mask
+        assign macro_mask = bit_mask;
+    end
+
     // ----------------------------------------------------------------------
     // Macro
     // ----------------------------------------------------------------------
@@ -88,7 +135,7 @@
             .A_DIN       (din),
             .A_DLY       (1'b1),
             .A_DOUT      (dout),
-            .A_BM        (bit_mask),
+            .A_BM        (macro_mask),
             .A_BIST_CLK  (1'b0),
             .A_BIST_EN   (1'b0),
             .A_BIST_MEN  (1'b0),
@@ -108,7 +155,7 @@
             .A_DIN       (din),
             .A_DLY       (1'b1),
             .A_DOUT      (dout),
-            .A_BM        (bit_mask),
+            .A_BM        (macro_mask),
             .A_BIST_CLK  (1'b0),
             .A_BIST_EN   (1'b0),
             .A_BIST_MEN  (1'b0),
@@ -128,7 +175,7 @@
             .A_DIN       (din),
             .A_DLY       (1'b1),
             .A_DOUT      (dout),
-            .A_BM        (bit_mask),
+            .A_BM        (macro_mask),
             .A_BIST_CLK  (1'b0),
             .A_BIST_EN   (1'b0),
             .A_BIST_MEN  (1'b0),
diff -ruN base/rtl/sram_request.sv eco1/rtl/sram_request.sv
--- base/rtl/sram_request.sv
+++ eco1/rtl/sram_request.sv
@@ -0,0 +1,44 @@
+// ==========================================================================
+// sram_request.sv : next values of the SRAM request registers
+// ==========================================================================
+
+module sram_request #(
+    parameter int ADDR_BITS = 9
+) (
+    input  logic                 clearing,
+    input  logic                 last_row,
+    input  logic                 req,
+    input  logic                 we,
+    input  logic                 write,
+    input  logic [ADDR_BITS-1:0] addr,
+    input  logic [63:0]          wdata,
+    input  logic                 read_enable,
+    input  logic [ADDR_BITS-1:0] row,
+    input  logic [63:0]          din,
+    output logic                 next_mem_enable,
+    output logic                 next_write_enable,
+    output logic                 next_read_enable,
+    output logic [ADDR_BITS-1:0] next_row,
+    output logic [63:0]          next_din
+);
+
+    // The row register counts through the memory after reset and writes
+    // every row with the reset values of din and bit_mask. Requests are
+    // ignored until the last row is written.
+    always_comb begin
+        if (clearing) begin
+            next_mem_enable   = ~last_row;
+            next_write_enable = ~last_row;
+            next_read_enable  = read_enable;
+            next_row          = row + 1'b1;
+        end else begin
+            next_mem_enable   = req;
+            next_write_enable = req & we;
+            next_read_enable  = req & ~we;
+            next_row          = req ? addr : row;
+        end
+    end
+
+    assign next_din = write ? wdata : din;
+
+endmodule
diff -ruN base/tb/ctc_tb.sv eco1/tb/ctc_tb.sv
--- base/tb/ctc_tb.sv
+++ eco1/tb/ctc_tb.sv
@@ -1152,7 +1152,8 @@
         env.note($sformatf("C6 first word before its edge read: 2 cycles, %0d failures", env.failures - failures));
     endtask
 
-    // Every other station missing, then every station missing under full-rate host reads
+    // Every other station missing, then every station missing under full-rate
+    // host reads, then the hold timeout cases after a reset
     task automatic test_copy_forward();
         station_layout  layout;
         config_record_t records [$];
@@ -1191,6 +1192,7 @@
         expect_reg(REG_REFRESHED_LO, 0, '1, "no station refreshed in cycle 4");
         finish_checks();
         require(env.words_checked >= 4 * 2048, $sformatf("only %0d front words checked", env.words_checked));
+        hold_run();
     endtask
 
     // ----------------------------------------------------------------------
@@ -3625,6 +3627,270 @@
     endtask
 
     // ----------------------------------------------------------------------
+    // Hold timeout cases
+    // ----------------------------------------------------------------------
+
+    // Lost-cycle count and fault of one entry, read from the offset table window
+    task automatic expect_hold(int station, int count, bit fault, string label);
+        bit [31:0] expected;
+        expected = (32'(fault) << 27) | (32'(count) << 23);
+        expect_reg(16'(MAP_OFFSET + 8 * station + 4), expected, 32'h0F80_0000, $sformatf("%s, station %0d", label, station));
+    endtask
+
+    // Bits of a front word that read as zero after their station was cleared
+    task automatic expect_zero_bits(int word, bit [31:0] mask, string label);
+        expect_reg(16'(MAP_LINK + 8 * word), 32'h0, mask, label);
+    endtask
+
+    task automatic send_limit(int port, int limit);
+        config_record_t records [$];
+        add_record(records, REC_TIMEOUT, 0, 64'(limit));
+        send_config(port, records, $sformatf("limit%0d", limit));
+    endtask
+
+    // Stations 5 and 6 share word 100 (station 5 bits 0 to 9, station 6 bits
+    // 10 to 63), station 4 shares word 98 with station 5, station 7 word 102
+    // with station 6. Stations 8 and 9 put three areas into word 110, and
+    // station 10 wraps past bit 65,535. Stations 20 to 29 lie apart from them.
+    function automatic void hold_layout(station_layout layout);
+        layout.entry[4]  = station_entry(6240, 42, 0, 0);
+        layout.port[4]   = 1;
+        layout.entry[5]  = station_entry(6282, 128, 9000, 2);
+        layout.port[5]   = 0;
+        layout.entry[6]  = station_entry(6410, 118, 6528, 3);
+        layout.port[6]   = 1;
+        layout.entry[7]  = station_entry(6576, 25, 12000, 40);
+        layout.port[7]   = 0;
+        layout.entry[8]  = station_entry(7050, 11, 7061, 1);
+        layout.port[8]   = 1;
+        layout.entry[9]  = station_entry(7077, 14, 20000, 70);
+        layout.port[9]   = 0;
+        layout.entry[10] = station_entry(65500, 100, 30000, 9);
+        layout.port[10]  = 1;
+        layout.entry[11] = station_entry(64, 300, 364, 12);
+        layout.port[11]  = 0;
+        for (int index = 0; index < 10; index++) begin
+            layout.entry[20 + index] = station_entry(40333 + 2000 * index, 500 + 10 * index, 41000 + 2000 * index, 20 + index);
+            layout.port[20 + index]  = index % 2;
+        end
+    endfunction
+
+    // Frames of the stations in send for the cycle under way, then the start
+    // of the next cycle, when the walk of this one has updated the table
+    task automatic hold_cycle(station_layout layout, bit [63:0] send);
+        send_cycle(layout, send, $sformatf("c%0d", env.cycle));
+        wait_cycle(env.cycle + 1);
+        wait_t(1000);
+    endtask
+
+    // The table is read ahead of the front copy, so that its beats return
+    // well before receive close, when the walk writes the counts
+    task automatic hold_reads();
+        host_txn txn;
+        txn = env.read(MAP_OFFSET, 127, 3'd2, BURST_INCR, 4'h3);
+        read_front(1'b0);
+    endtask
+
+    // A station cleared beside a refreshed one and beside one copied forward
+    // on shared edge words, with limit 0 first, then 1, then 2
+    task automatic hold_edges(station_layout layout, bit [63:0] all);
+        hold_cycle(layout, all & ~station_set(5, 5, 1));
+        expect_hold(5, 0, 1'b0, "limit 0 after a lost cycle");
+        hold_reads();
+
+        // Limit 1 clears station 5 at its first lost cycle while station 6
+        // refreshes the rest of word 100 and station 4 the rest of word 98
+        send_limit(1, 1);
+        hold_cycle(layout, all & ~station_set(5, 5, 1) & ~station_set(8, 8, 1) & ~station_set(10, 10, 1));
+        expect_hold(5, 1, 1'b1, "limit 1, one lost cycle");
+        expect_hold(6, 0, 1'b0, "limit 1, refreshed neighbour");
+        expect_hold(8, 1, 1'b1, "limit 1, areas inside one word");
+        expect_hold(10, 1, 1'b1, "limit 1, wrapped area");
+        expect_zero_bits(100, 32'h0000_03FF, "station 5 bits of word 100 after the clear");
+        hold_reads();
+
+        // Station 5 returns and station 6 is cleared beside it on word 100
+        // and beside station 7 on word 102
+        hold_cycle(layout, all & ~station_set(6, 6, 1));
+        expect_hold(5, 0, 1'b0, "limit 1, refreshed after the clear");
+        expect_hold(6, 1, 1'b1, "limit 1, cleared beside a refreshed station");
+        expect_hold(8, 0, 1'b0, "limit 1, areas inside one word refreshed");
+        hold_reads();
+
+        // Limit 2: station 5 is lost twice and cleared while station 4, lost
+        // once, is copied forward into the other bits of word 98
+        send_limit(0, 2);
+        hold_cycle(layout, all & ~station_set(5, 5, 1));
+        expect_hold(5, 1, 1'b0, "limit 2, one lost cycle");
+        hold_cycle(layout, all & ~station_set(4, 5, 1));
+        expect_hold(4, 1, 1'b0, "limit 2, neighbour copied forward");
+        expect_hold(5, 2, 1'b1, "limit 2, two lost cycles");
+        hold_reads();
+        hold_cycle(layout, all);
+        expect_hold(5, 0, 1'b0, "limit 2, refreshed after the clear");
+        hold_reads();
+    endtask
+
+    // Counts against limit 3: a station lost, refreshed and lost again, one
+    // truncated in every cycle, one exactly at the limit, one refreshed a
+    // cycle short of it, an entry rewritten in mid-count, and one lost long
+    // enough to saturate. Limit 10 is then lowered to 5 at a count of 7.
+    task automatic hold_counts(station_layout layout, bit [63:0] all);
+        config_record_t records [$];
+        rx_frame        frame;
+        bit [63:0]      lost [$];
+        send_limit(0, 3);
+
+        // Station 20: lost, refreshed, then lost three times. Station 21 is
+        // cut in every cycle. Station 22 is lost three times, station 23
+        // twice and then refreshed. Station 24 is lost from here on. Station
+        // 27 is lost twice, rewritten and lost twice more.
+        lost.push_back(station_set(20, 24, 1) | station_set(27, 27, 1));
+        lost.push_back(station_set(21, 24, 1) | station_set(27, 27, 1));
+        lost.push_back(station_set(20, 22, 1) | station_set(24, 24, 1) | station_set(27, 27, 1));
+        lost.push_back(station_set(20, 21, 1) | station_set(24, 24, 1) | station_set(27, 27, 1));
+        lost.push_back(station_set(20, 21, 1) | station_set(24, 24, 1));
+        foreach (lost[index]) begin
+            send_cycle(layout, all & ~lost[index], $sformatf("c%0d", env.cycle));
+            frame = one_frame(layout, layout.port[21], station_set(21, 21, 1), $sformatf("cut%0d", env.cycle));
+            frame.cut(4 + 1 + 3);
+            env.rx_queue[layout.port[21]].push_back(frame);
+            wait_cycle(env.cycle + 1);
+            wait_t(1000);
+            case (index)
+                0: begin
+                    expect_hold(20, 1, 1'b0, "lost once");
+                    expect_hold(21, 1, 1'b0, "cut once");
+                    expect_hold(29, 0, 1'b0, "refreshed");
+                end
+                1: begin
+                    expect_hold(20, 0, 1'b0, "refreshed after a lost cycle");
+                    expect_hold(23, 2, 1'b0, "one short of the limit");
+                    expect_hold(27, 2, 1'b0, "two lost cycles before the rewrite");
+                    records.delete();
+                    add_record(records, REC_OFFSET, 27, layout.entry[27]);
+                    send_config(0, records, "rewrite27");
+                    expect_hold(27, 0, 1'b0, "entry rewritten in mid-count");
+                end
+                2: begin
+                    expect_hold(21, 3, 1'b1, "cut in three cycles");
+                    expect_hold(22, 3, 1'b1, "exactly at the limit");
+                    expect_hold(23, 0, 1'b0, "refreshed a cycle short of the limit");
+                    expect_hold(27, 1, 1'b0, "lost once after the rewrite");
+                    expect_zero_bits(int'(entry_ry_offset(layout.entry[22]) / 64 + 1), '1, "interior word of a cleared area");
+                end
+                3: begin
+                    expect_hold(20, 2, 1'b0, "lost again twice");
+                    expect_hold(27, 2, 1'b0, "lost twice after the rewrite");
+                end
+                default: begin
+                    expect_hold(20, 3, 1'b1, "lost again three times");
+                    expect_hold(24, 5, 1'b1, "lost five times");
+                    expect_hold(27, 0, 1'b0, "refreshed after the rewrite");
+                end
+            endcase
+            hold_reads();
+        end
+
+        // Station 24 keeps losing until its count saturates at 15
+        for (int number = 0; number < 11; number++) begin
+            hold_cycle(layout, all & ~station_set(24, 24, 1));
+        end
+        expect_hold(24, 15, 1'b1, "saturated");
+        hold_reads();
+        hold_cycle(layout, all & ~station_set(24, 24, 1));
+        expect_hold(24, 15, 1'b1, "held at 15");
+
+        // Limit 10, station 25 lost seven times, then the limit falls to 5
+        send_limit(1, 10);
+        for (int number = 0; number < 7; number++) begin
+            hold_cycle(layout, all & ~station_set(25, 25, 1));
+        end
+        expect_hold(24, 0, 1'b0, "refreshed after saturation");
+        expect_hold(25, 7, 1'b0, "limit 10 at a count of 7");
+        send_limit(0, 5);
+        hold_cycle(layout, all & ~station_set(25, 25, 1));
+        expect_hold(25, 8, 1'b1, "limit lowered below the count");
+        hold_reads();
+    endtask
+
+    // Limit 15 clears at the fifteenth lost cycle and not at the
+    // fourteenth, and limit 0 then counts nothing but still clears a fault
+    task automatic hold_limits(station_layout layout, bit [63:0] all);
+        send_limit(1, 15);
+        for (int number = 1; number <= 14; number++) begin
+            hold_cycle(layout, all & ~station_set(6, 6, 1) & ~station_set(25, 25, 1));
+        end
+        expect_hold(6, 14, 1'b0, "limit 15, one short");
+        expect_hold(25, 15, 1'b1, "limit 15 at a saturated count");
+        hold_reads();
+        hold_cycle(layout, all & ~station_set(6, 6, 1) & ~station_set(25, 25, 1));
+        expect_hold(6, 15, 1'b1, "limit 15, at the limit");
+        expect_zero_bits(101, '1, "station 6 interior word after the clear");
+        hold_reads();
+        send_limit(0, 0);
+        hold_cycle(layout, all & ~station_set(6, 6, 1));
+        expect_hold(6, 15, 1'b1, "limit 0 holds the count of a lost station");
+        expect_hold(25, 0, 1'b0, "limit 0 clears the fault of a refreshed station");
+        hold_reads();
+        hold_cycle(layout, all);
+        expect_hold(6, 0, 1'b0, "limit 0, refreshed");
+        hold_reads();
+    endtask
+
+    // Host reads of used entries go on from the frames to the next cycle,
+    // so that they meet the walk's writes. Each burst takes the high word
+    // of an even entry and the low word of the next, so that no two reads
+    // in a row return the same entry.
+    task automatic hold_walk_reads(station_layout layout, bit [63:0] all);
+        host_txn txn;
+        int      cycle;
+        int      reads;
+        cycle = env.cycle;
+        reads = 0;
+        send_cycle(layout, all, $sformatf("c%0d", env.cycle));
+        while (env.cycle == cycle) begin
+            for (int pair = 2; pair < 15; pair++) begin
+                if (pair < 6 || pair >= 10) begin
+                    txn = env.read(16'(MAP_OFFSET + 16 * pair + 4), 1, 3'd2, BURST_INCR, 4'(pair));
+                end
+            end
+            host_wait(txn);
+            reads++;
+        end
+        require(reads >= 10, $sformatf("only %0d table reads through the walk", reads));
+        wait_t(1000);
+    endtask
+
+    // The hold timeout from the reset value of the limit to its extremes,
+    // run after a reset of both domains
+    task automatic hold_run();
+        station_layout  layout;
+        config_record_t records [$];
+        bit [63:0]      all;
+        int             checked;
+        layout = new();
+        hold_layout(layout);
+        all = station_set(4, 11, 1) | station_set(20, 29, 1);
+        both_reset_pulse(8);
+        wait_ready();
+        flush_ports();
+        checked = env.words_checked;
+        layout_records(records, layout);
+        add_record(records, REC_TIMING, 0, timing_value(40000, 15700));
+        send_config(0, records, "config");
+        send_cycle(layout, all, "c0");
+        wait_cycle(1);
+        wait_t(1000);
+        hold_edges(layout, all);
+        hold_counts(layout, all);
+        hold_limits(layout, all);
+        hold_walk_reads(layout, all);
+        finish_checks();
+        require(env.words_checked - checked >= 15 * 2048, $sformatf("only %0d front words checked in the hold timeout cases", env.words_checked - checked));
+    endtask
+
+    // ----------------------------------------------------------------------
     // Run selection, watchdog and verdict
     // ----------------------------------------------------------------------
 
