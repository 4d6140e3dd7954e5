diff -ruN a/rtl/top/apb_regs.v b/rtl/top/apb_regs.v
--- a/rtl/top/apb_regs.v
+++ b/rtl/top/apb_regs.v
@@ -21,6 +21,7 @@
     input  wire        ctu_done,
     input  wire [17:0] ctu_cycles,
     input  wire [15:0] ctu_count,
+    input  wire        overrun_due,
     input  wire [3:0]  init_target,
     output reg         init_valid,
     output reg  [3:0]  init_table,
@@ -75,7 +76,8 @@
     wire        start_local = start && (!address_ok || is_status || core_reset_seen);
     wire        start_core = start && !start_local && (state == STATE_IDLE) && !acknowledge_pclk;
 
-    wire [31:0] status_word = {28'd0, core_reset_seen, 1'b0, done_sticky, busy_pclk};
+    wire        overrun_sticky;
+    wire [31:0] status_word = {28'd0, core_reset_seen, overrun_sticky, done_sticky, busy_pclk};
 
     // The core reset clears the pclk copy asynchronously, which stretches a short reset to a pclk edge, and the state
     // machine sees it only through a second synchronizer, so that its flops never take the reset at different edges.
@@ -200,6 +202,49 @@
         end
     end
 
+    // overrun
+    // Carried as ctu_done is, with a pending set and a toggle that flips only when its returned copy matches. Each
+    // register holds what its spare flop stores, and a spare scan flop has only an inverted output, so the
+    // polarity alternates along the chain. The APB reset returns the toggle to 0, and the chain behind it has no
+    // reset and settles before the APB reset ends, while the sticky bit is held clear.
+    reg         overrun_pending;
+    reg         overrun_toggle;
+    reg         overrun_return;
+    reg         overrun_return_n;
+    reg         overrun_sync_n;
+    reg         overrun_sync;
+    reg         overrun_seen_n;
+    reg         overrun_sticky_n;
+
+    wire        overrun_back = !overrun_return_n;
+    wire        overrun_seen = !overrun_seen_n;
+    wire        clear_overrun = start_local && apb_pwrite && address_ok && is_status && apb_pwdata[2];
+
+    assign overrun_sticky = !overrun_sticky_n;
+
+    always @(posedge clk) begin
+        overrun_pending <= overrun_due || (overrun_pending && overrun_toggle != overrun_back);
+        overrun_toggle <= apb_rst_core_n && (overrun_pending ? !overrun_back : overrun_toggle);
+        overrun_return <= overrun_seen;
+        overrun_return_n <= !overrun_return;
+    end
+
+    always @(posedge pclk) begin
+        overrun_sync_n <= !overrun_toggle;
+        overrun_sync <= !overrun_sync_n;
+        overrun_seen_n <= !overrun_sync;
+    end
+
+    always @(posedge pclk) begin
+        if (!apb_rst_n) begin
+            overrun_sticky_n <= 1'b1;
+        end else if (overrun_sync != overrun_seen) begin
+            overrun_sticky_n <= 1'b0;
+        end else if (clear_overrun) begin
+            overrun_sticky_n <= 1'b1;
+        end
+    end
+
     // the acknowledge and busy follow the core through an APB reset, so the first access after it sees them as they are
     ctx_sync2 u_sync_acknowledge (
         .clk      (pclk),
diff -ruN a/rtl/top/ctu_seq.v b/rtl/top/ctu_seq.v
--- a/rtl/top/ctu_seq.v
+++ b/rtl/top/ctu_seq.v
@@ -33,7 +33,8 @@
     output wire         busy,
     output wire         ctu_done,
     output reg  [17:0]  ctu_cycles,
-    output reg  [15:0]  ctu_count
+    output reg  [15:0]  ctu_count,
+    output wire         overrun_due
 );
 
     localparam NS = 4 * SLOTS;
@@ -1043,6 +1044,22 @@
         end
     end
 
+    // overrun
+    // A counter at 32,767 that steps to 32,768 while its CTU stays running steps on to 32,769 at the edge after. The
+    // term is taken a cycle ahead, from the counter's and running flag's next states, so that the spare gates find it
+    // in A0's own logic; a core reset in the next cycle holds the counter, and the set still stands. Bit 18 is left
+    // out, because it is set only at the three counts below the limit, where bits 14 to 0 are not all 1.
+    reg [3:0] overrun_near;
+    integer   o;
+
+    always @* begin
+        for (o = 0; o < 4; o = o + 1)
+            overrun_near[o] = rst_n && ctu_running[o] && ctu_counter[o][17:0] == 18'h07fff &&
+                              !(root_arrive && arrive_ptr == o) && !(root_taken && done_ptr == o);
+    end
+
+    assign overrun_due = |overrun_near;
+
     // lambda of each ctu as it stood at the edge at which its first beat was taken
     always @(posedge clk) begin
         if (root_arrive) begin
diff -ruN a/rtl/top/ctx_top.v b/rtl/top/ctx_top.v
--- a/rtl/top/ctx_top.v
+++ b/rtl/top/ctx_top.v
@@ -71,6 +71,7 @@
     wire        ctu_done;
     wire [17:0] ctu_cycles;
     wire [15:0] ctu_count;
+    wire        overrun_due;
     wire [3:0]  init_target;
     wire        init_valid;
     wire [3:0]  init_table;
@@ -99,6 +100,7 @@
         .ctu_done        (ctu_done),
         .ctu_cycles      (ctu_cycles),
         .ctu_count       (ctu_count),
+        .overrun_due     (overrun_due),
         .init_target     (init_target),
         .init_valid      (init_valid),
         .init_table      (init_table),
@@ -164,7 +166,8 @@
         .busy       (busy),
         .ctu_done   (ctu_done),
         .ctu_cycles (ctu_cycles),
-        .ctu_count  (ctu_count)
+        .ctu_count  (ctu_count),
+        .overrun_due (overrun_due)
     );
 
     assign stage_rst_n[0] = core_rst_n;
diff -ruN a/tb/ctx_top_tb.sv b/tb/ctx_top_tb.sv
--- a/tb/ctx_top_tb.sv
+++ b/tb/ctx_top_tb.sv
@@ -1613,6 +1613,120 @@
         check_status_idle(finished);
     endtask
 
+    // overrun
+    // The count is taken here as bench cycles from the taking of the depth-0 marker. STATUS is sampled at the pclk
+    // edge after an access begins, so a read begun at a count of 32,760 or less shows the flag clear, and one begun
+    // 24 cycles after the step shows it set.
+    localparam int OVERRUN_COUNT = 32768;
+
+    task automatic overrun_sample(input int ctu, output int count, output bit flag);
+        logic [31:0] value;
+        count = cycle - ctu_start[ctu];
+        apb_read(ADDR_STATUS, value);
+        flag = value[2];
+    endtask
+
+    task automatic overrun_ctu(input int ctu);
+        int count;
+        bit flag;
+        bit seen = 1'b0;
+
+        ready_hold = 1'b1;
+        send_limit = ctu_first[1];
+        wait (ctus_started > ctu);
+        while (cycle - ctu_start[ctu] < OVERRUN_COUNT - 400) @(posedge clk);
+        do begin
+            overrun_sample(ctu, count, flag);
+            if (flag && count <= OVERRUN_COUNT - 8)
+                fail($sformatf("overrun: STATUS[2] set at a count of %0d", count));
+            if (!flag && count >= OVERRUN_COUNT + 24)
+                fail($sformatf("overrun: STATUS[2] clear at a count of %0d", count));
+            seen = flag;
+        end while (!seen && count < OVERRUN_COUNT + 400);
+        $display("overrun: CTU %0d sets STATUS[2] by a count of %0d", ctu, count);
+
+        // a clear while the count runs on is not undone
+        apb_write(ADDR_STATUS, 32'h0000_0004);
+        repeat (2000) @(posedge clk);
+        overrun_sample(ctu, count, flag);
+        if (flag) fail($sformatf("overrun: STATUS[2] set again at a count of %0d after a clear", count));
+        if (dec_valid !== 1'b1 || record_index != ctu_records[ctu])
+            fail("overrun: the CTU did not wait at the port");
+        ready_hold = 1'b0;
+        finish_case();
+    endtask
+
+    // Two CTUs of a depth-0 node opened and closed alone (CTU 5 of the corners case, twice) have their markers taken
+    // two edges apart, so their counters step past 32,768 two cycles apart, and the second set must not cancel the
+    // first.
+    task automatic overrun_close();
+        int finished;
+        int first;
+        int records;
+        logic [31:0] value;
+
+        $display("phase overrun_close");
+        apb_read(ADDR_CTU_COUNT, value);
+        finished = value[15:0];
+        load_case("corners");
+        configure();
+        apb_write(ADDR_LAMBDA, meta_mem[4 + 5]);
+        first = beat_count;
+        records = record_count;
+        for (int copy = 0; copy < 2; copy++) begin
+            for (int i = ctu_first[5]; i < ctu_first[6]; i++) beat_mem[beat_count++] = beat_mem[i];
+            for (int i = ctu_records[5]; i < ctu_records[6]; i++) record_mem[record_count++] = record_mem[i];
+        end
+        apb_write(ADDR_STATUS, 32'h0000_0006);
+        expect_register(ADDR_STATUS, 32'd0);
+
+        traffic_on = 1'b0;
+        ready_hold = 1'b1;
+        send_index = first;
+        send_limit = beat_count;
+        record_index = records;
+        ctus_started = 0;
+        ctus_finished = 0;
+        last_progress = cycle;
+        traffic_on = 1'b1;
+        wait (ctus_started >= 2);
+        if (ctu_start[1] - ctu_start[0] != 2)
+            fail($sformatf("overrun_close: the markers were taken %0d edges apart, not 2", ctu_start[1] - ctu_start[0]));
+        while (cycle - ctu_start[0] < OVERRUN_COUNT + 32) @(posedge clk);
+        apb_read(ADDR_STATUS, value);
+        $display("overrun_close: dec_ready low for %0d cycles, STATUS %h", cycle - ctu_start[0], value);
+        if (value !== 32'h0000_0005)
+            fail($sformatf("overrun_close: STATUS reads %h with both CTUs held past 32,768, expected 00000005", value));
+        ready_hold = 1'b0;
+        finish_case();
+        check_status_idle(finished + 2);
+        apb_write(ADDR_STATUS, 32'h0000_0004);
+        expect_register(ADDR_STATUS, 32'd0, 32'h0000_0004);
+    endtask
+
+    task automatic overrun_flag();
+        int finished;
+        logic [31:0] value;
+
+        $display("phase overrun");
+        cycle_limit = cycle + 250000;
+        apb_read(ADDR_CTU_COUNT, value);
+        finished = value[15:0];
+        load_case("small");
+        expect_register(ADDR_STATUS, 32'd0, 32'h0000_0004);
+        for (int k = 0; k < 2; k++) begin
+            configure();
+            start_traffic();
+            overrun_ctu(0);
+            finished++;
+            if (last_ctu_cycles <= OVERRUN_COUNT)
+                fail($sformatf("overrun: the held CTU took %0d cycles", last_ctu_cycles));
+            check_status_idle(finished);
+            expect_register(ADDR_STATUS, 32'd0, 32'h0000_0004);
+        end
+        overrun_close();
+    endtask
+
     // main
     initial begin
         if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
@@ -1647,6 +1761,7 @@
             "trees": run_case("trees", 0, 100);
             default: fail($sformatf("unknown test %s", test_name));
         endcase
+        if (test_name == "packed") overrun_flag();
         done = 1'b1;
         if (errors == 0) $display("BENCH PASS");
         else $display("BENCH FAIL");
