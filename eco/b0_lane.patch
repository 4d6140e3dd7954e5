diff -ruN a/rtl/lane/ctx_lane.v b/rtl/lane/ctx_lane.v
--- a/rtl/lane/ctx_lane.v
+++ b/rtl/lane/ctx_lane.v
@@ -79,6 +79,8 @@
     wire [SLOTS-1:0]       beat_freed;
     wire [255:0]           beat_data;
     wire [SLOTS-1:0]       table_ready;
+    wire [SLOTS-1:0]       early_ready;
+    wire [3*SLOTS-1:0]     next_block;
     wire [SLOTS-1:0]       rate_valid;
     reg  [SLOTS-1:0]       rate_ready;
     wire [4*SLOTS-1:0]     rate_tag;
@@ -164,6 +166,8 @@
         .written_clear    (written_clear),
         .saved_blocks     (saved_blocks),
         .table_ready      (table_ready),
+        .next_block       (next_block),
+        .early_ready      (early_ready),
         .xfer_read_enable (xfer_read_enable),
         .xfer_read_addr   (xfer_read_addr),
         .xfer_read_data   (xfer_read_data),
@@ -192,6 +196,8 @@
                 .beat_freed       (beat_freed[s]),
                 .beat_data        (beat_data),
                 .table_ready      (table_ready[s]),
+                .early_ready      (early_ready[s]),
+                .next_block       (next_block[3 * s +: 3]),
                 .rate_valid       (rate_valid[s]),
                 .rate_ready       (rate_ready[s]),
                 .rate_tag         (rate_tag[4 * s +: 4]),
diff -ruN a/rtl/lane/lane_slot.v b/rtl/lane/lane_slot.v
--- a/rtl/lane/lane_slot.v
+++ b/rtl/lane/lane_slot.v
@@ -13,6 +13,8 @@
     input  wire [255:0] beat_data,
     /* verilator lint_on UNUSEDSIGNAL */
     input  wire         table_ready,
+    input  wire         early_ready,
+    output wire [2:0]   next_block,
     output reg          rate_valid,
     input  wire         rate_ready,
     output reg  [3:0]   rate_tag,
@@ -35,6 +37,7 @@
     wire        last_issued;
     wire        bin_valid;
     wire [8:0]  bin_ctx;
+    wire [8:0]  next_ctx;
     wire        bin_value;
     wire [9:0]  bypass_count;
     wire        bypass_busy;
@@ -58,7 +61,9 @@
 
     // candidate state
     wire open = slot_busy & ~last_done & ~rate_valid;
-    wire issue_enable = open & table_ready;
+    // a bin issued during a restore waits while another stands in I, so that I and S never hold two bins when
+    // the slot is held below
+    wire issue_enable = open & (table_ready | (early_ready & ~bin_valid));
     wire drained = ~bin_valid & ~bins_busy & ~cost_busy & ~bypass_busy;
     wire rate_taken = rate_valid & rate_ready;
 
@@ -88,8 +93,13 @@
             rate_tag <= start_tag;
     end
 
+    // The restore takes the write port at its edges, so a bin in W waits through them with the whole slot. Its
+    // write stays asserted and lands at the first edge that the restore leaves free. Bins read nothing while the
+    // slot waits, since I and S never both hold a bin then.
+    wire write_hold = (bins_write_enable0 | bins_write_enable1) & xfer_write_enable;
+
     // the gate also opens for a beat or a start that arrives while the slot is idle
-    assign clock_enable = ~rst_n
+    assign clock_enable = (~rst_n
                         | start_valid
                         | (beat_valid & beat_ready)
                         | (issue_enable & pending)
@@ -98,7 +108,7 @@
                         | cost_busy
                         | bypass_busy
                         | last_done
-                        | rate_taken;
+                        | rate_taken) & ~write_hold;
 
     // the buffer moves only on an edge that the gate passes, and each move returns a credit
     assign beat_freed = beat_taken & (clock_enable | test_mode);
@@ -122,6 +132,7 @@
         .last_issued  (last_issued),
         .bin_valid    (bin_valid),
         .bin_ctx      (bin_ctx),
+        .next_ctx     (next_ctx),
         .bin_value    (bin_value),
         .bypass_count (bypass_count),
         .bypass_busy  (bypass_busy)
@@ -190,6 +201,9 @@
 
     assign xfer_read_data = {read_data1, read_data0};
 
+    // coded contexts lie below entry 256, so a bin's block fits in three bits
+    assign next_block = next_ctx[7:5];
+
     // blocks written since the last restore, on the free-running clock since a restore clears them while the gate is shut
     wire bins_write = bins_write_enable0 | bins_write_enable1;
 
diff -ruN a/rtl/lane/lane_xfer.v b/rtl/lane/lane_xfer.v
--- a/rtl/lane/lane_xfer.v
+++ b/rtl/lane/lane_xfer.v
@@ -32,6 +32,8 @@
     output wire [SLOTS-1:0]       written_clear,
     output reg  [16*SLOTS-1:0]    saved_blocks,
     output reg  [SLOTS-1:0]       table_ready,
+    input  wire [3*SLOTS-1:0]     next_block,
+    output wire [SLOTS-1:0]       early_ready,
     output reg  [SLOTS-1:0]       xfer_read_enable,
     output reg  [6:0]             xfer_read_addr,
     input  wire [128*SLOTS-1:0]   xfer_read_data,
@@ -55,6 +57,7 @@
     integer h;
     integer r;
     integer p;
+    integer b;
 
     // highest block asked for, 0 for none
     function [3:0] highest;
@@ -441,6 +444,24 @@
             table_ready <= ~restore_open_next & ~save_lock_next;
     end
 
+    // early issue
+    // A pass writes its blocks in ascending order, so every block below the one in the capture register has been
+    // written into the pass's slots. The next-bin blocks of those slots are ORed into one compare, which can only
+    // hold a slot back. A slot whose own save still reads waits, since the save holds the read port.
+    reg [2:0] waiting_block;
+
+    always @* begin
+        waiting_block = 3'd0;
+        for (b = 0; b < SLOTS; b = b + 1) begin
+            if (restore_run_mask[b])
+                waiting_block = waiting_block | next_block[3 * b +: 3];
+        end
+    end
+
+    wire early_block = restore_valid_in & ({1'b0, waiting_block} < restore_block_in);
+
+    assign early_ready = early_block ? (restore_run_mask & ~xfer_read_enable) : {SLOTS{1'b0}};
+
     // result flags, held until the result port takes them
     always @(posedge clk) begin
         if (!reset_n) begin
diff -ruN a/rtl/lane/slot_bin.v b/rtl/lane/slot_bin.v
--- a/rtl/lane/slot_bin.v
+++ b/rtl/lane/slot_bin.v
@@ -10,6 +10,7 @@
     output wire         last_issued,
     output reg          bin_valid,
     output reg  [8:0]   bin_ctx,
+    output wire [8:0]   next_ctx,
     output reg          bin_value,
     output reg  [9:0]   bypass_count,
     output wire         bypass_busy
@@ -345,8 +346,10 @@
             bin_valid <= issue & ~issue_empty;
     end
 
+    assign next_ctx = issue_residual ? residual_ctx : syntax_ctx;
+
     always @(posedge clk) begin
-        bin_ctx <= issue_residual ? residual_ctx : syntax_ctx;
+        bin_ctx <= next_ctx;
         bin_value <= select_value;
     end
 
