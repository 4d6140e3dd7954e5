diff -ruN a/rtl/top/apb_regs.v b/rtl/top/apb_regs.v
--- a/rtl/top/apb_regs.v
+++ b/rtl/top/apb_regs.v
@@ -21,6 +21,7 @@
     input  wire        ctu_done,
     input  wire [17:0] ctu_cycles,
     input  wire [15:0] ctu_count,
+    input  wire        overrun_step,
     input  wire [3:0]  init_target,
     output reg         init_valid,
     output reg  [3:0]  init_table,
@@ -71,7 +72,8 @@
     wire        start_local = start && (!address_ok || is_status || core_reset_pclk);
     wire        start_core = start && !start_local && (state == STATE_IDLE) && !acknowledge_pclk;
 
-    wire [31:0] status_word = {28'd0, core_reset_pclk, 1'b0, done_sticky, busy_pclk};
+    reg         overrun_sticky;
+    wire [31:0] status_word = {28'd0, core_reset_pclk, overrun_sticky, done_sticky, busy_pclk};
 
     always @(posedge pclk) begin
         if (!apb_rst_n) begin
@@ -163,6 +165,36 @@
         end
     end
 
+    // overrun, set by a toggle from the core as ctu_done is
+    reg         overrun_toggle;
+    reg         overrun_seen;
+    wire        overrun_toggle_pclk;
+
+    always @(posedge clk) begin
+        overrun_toggle <= core_rst_n & (overrun_toggle ^ overrun_step);
+    end
+
+    ctx_sync2 u_sync_overrun (
+        .clk      (pclk),
+        .reset_n  (1'b1),
+        .data_in  (overrun_toggle),
+        .data_out (overrun_toggle_pclk)
+    );
+
+    always @(posedge pclk) begin
+        overrun_seen <= overrun_toggle_pclk;
+    end
+
+    always @(posedge pclk) begin
+        if (!apb_rst_n) begin
+            overrun_sticky <= 1'b0;
+        end else if (!suppress && overrun_toggle_pclk != overrun_seen) begin
+            overrun_sticky <= 1'b1;
+        end else if (start_local && apb_pwrite && address_ok && is_status && apb_pwdata[2]) begin
+            overrun_sticky <= 1'b0;
+        end
+    end
+
     ctx_sync2 u_sync_acknowledge (
         .clk      (pclk),
         .reset_n  (apb_rst_n),
diff -ruN a/rtl/top/ctu_seq.v b/rtl/top/ctu_seq.v
--- a/rtl/top/ctu_seq.v
+++ b/rtl/top/ctu_seq.v
@@ -33,7 +33,8 @@
     output wire         busy,
     output wire         ctu_done,
     output reg  [17:0]  ctu_cycles,
-    output reg  [15:0]  ctu_count
+    output reg  [15:0]  ctu_count,
+    output wire         overrun_step
 );
 
     localparam NS = 4 * SLOTS;
@@ -1041,6 +1042,25 @@
         end
     end
 
+    // overrun
+    // A counter stands at 32,768 in the cycle after its bit 15 rises with bits 18 to 16 clear, and steps on while its
+    // CTU runs. A counter held at that value or at its limit is not running, so it gives no second step.
+    reg [3:0] count_high;
+    reg [3:0] count_passing;
+    integer   o;
+
+    always @(posedge clk) begin
+        for (o = 0; o < 4; o = o + 1)
+            count_high[o] <= ctu_counter[o][15];
+    end
+
+    always @* begin
+        for (o = 0; o < 4; o = o + 1)
+            count_passing[o] = ctu_running[o] & ctu_counter[o][15] & ~count_high[o] & ~|ctu_counter[o][18:16];
+    end
+
+    assign overrun_step = |count_passing;
+
     // lambda of each ctu as it stood at the edge at which its first beat was taken
     always @(posedge clk) begin
         if (root_arrive) begin
diff -ruN a/rtl/top/ctx_top.v b/rtl/top/ctx_top.v
--- a/rtl/top/ctx_top.v
+++ b/rtl/top/ctx_top.v
@@ -70,6 +70,7 @@
     wire        busy;
     wire        ctu_done;
     wire [17:0] ctu_cycles;
+    wire        overrun_step;
     wire [15:0] ctu_count;
     wire [3:0]  init_target;
     wire        init_valid;
@@ -99,6 +100,7 @@
         .ctu_done        (ctu_done),
         .ctu_cycles      (ctu_cycles),
         .ctu_count       (ctu_count),
+        .overrun_step    (overrun_step),
         .init_target     (init_target),
         .init_valid      (init_valid),
         .init_table      (init_table),
@@ -164,7 +166,8 @@
         .busy       (busy),
         .ctu_done   (ctu_done),
         .ctu_cycles (ctu_cycles),
-        .ctu_count  (ctu_count)
+        .ctu_count  (ctu_count),
+        .overrun_step (overrun_step)
     );
 
     assign stage_rst_n[0] = core_rst_n;
diff -ruN a/tb/ctx_top_tb.sv b/tb/ctx_top_tb.sv
--- a/tb/ctx_top_tb.sv
+++ b/tb/ctx_top_tb.sv
@@ -1158,6 +1158,70 @@
         check_status_idle(finished);
     endtask
 
+    // overrun
+    // The CTU count is read here as bench cycles from the taking of the depth-0 marker. STATUS is sampled at the
+    // pclk edge after an access begins, so a read begun at a count of 32,760 or less shows the flag clear, and one
+    // begun 24 cycles after the step shows it set.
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
+    task automatic overrun_flag();
+        int finished;
+        logic [31:0] value;
+
+        $display("phase overrun");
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
+    endtask
+
     // main
     initial begin
         if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
@@ -1187,6 +1251,7 @@
             "masks": test_masks();
             default: fail($sformatf("unknown test %s", test_name));
         endcase
+        if (test_name == "packed") overrun_flag();
         done = 1'b1;
         if (errors == 0) $display("BENCH PASS");
         else $display("BENCH FAIL");
