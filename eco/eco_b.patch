diff -ruN eco_a/rtl/core_access.sv eco_b/rtl/core_access.sv
--- eco_a/rtl/core_access.sv
+++ eco_b/rtl/core_access.sv
@@ -39,6 +39,7 @@
   input  logic        flush_busy,
   input  logic        window_full,
   input  logic        over_budget,
+  input  logic        budget_miss,
   input  logic [15:0] last_threshold,
   input  logic [26:0] balance,
   input  logic [11:0] update_cycles_max,
@@ -155,6 +156,30 @@
     end
   end
 
+  // BUDGET MISSES
+  // A read of 0x34 clears the flag and the count at the edge that captures them. A miss
+  // at that edge is counted after the clear, so none is lost.
+  logic       miss_seen;
+  logic [7:0] miss_count;
+  logic       miss_clear;
+
+  assign miss_clear = read_strobe & ~op_load & ~op_flush & (op_address == 4'd13);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      miss_seen  <= 1'b0;
+      miss_count <= 8'd0;
+    end else if (miss_clear) begin
+      miss_seen  <= budget_miss;
+      miss_count <= 8'(budget_miss);
+    end else if (budget_miss) begin
+      miss_seen <= 1'b1;
+      if (miss_count != 8'hFF) begin
+        miss_count <= miss_count + 8'd1;
+      end
+    end
+  end
+
   // STATUS READ
   logic [31:0] status_word;
 
@@ -166,6 +191,7 @@
         4'd10:   status_word = {discarded_count, misframed_count};
         4'd11:   status_word = committed_blocks;
         4'd12:   status_word = {5'd0, balance};
+        4'd13:   status_word = {16'd0, miss_count, 7'd0, miss_seen};
         4'd14:   status_word = {20'd0, update_cycles_max};
         default: status_word = 32'd0;
       endcase
diff -ruN eco_a/rtl/register_file.sv eco_b/rtl/register_file.sv
--- eco_a/rtl/register_file.sv
+++ eco_b/rtl/register_file.sv
@@ -30,6 +30,7 @@
   input  logic        flush_busy,
   input  logic        window_full,
   input  logic        over_budget,
+  input  logic        budget_miss,
   input  logic [15:0] last_threshold,
   input  logic [26:0] balance,
   input  logic [11:0] update_cycles_max,
@@ -117,6 +118,7 @@
     .flush_busy        (flush_busy),
     .window_full       (window_full),
     .over_budget       (over_budget),
+    .budget_miss       (budget_miss),
     .last_threshold    (last_threshold),
     .balance           (balance),
     .update_cycles_max (update_cycles_max),
diff -ruN eco_a/rtl/search_controller.sv eco_b/rtl/search_controller.sv
--- eco_a/rtl/search_controller.sv
+++ eco_b/rtl/search_controller.sv
@@ -35,6 +35,7 @@
   // STATUS
   output logic                      window_full,
   output logic                      over_budget,
+  output logic                      budget_miss,        // pulse: a search ended over budget
   output logic [15:0]               last_threshold,
   output logic [26:0]               balance,
   output logic [11:0]               update_cycles_max,
@@ -622,6 +623,20 @@
 
   assign last_threshold = commit_base[15:0] + 16'd1;
 
+  // BUDGET MISS
+  // One pulse per search, in the cycle after the last pass's select strobe, when OVER_BUDGET holds its result.
+  logic search_done;
+
+  always_ff @(posedge datapath_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      search_done <= 1'b0;
+    end else begin
+      search_done <= select_strobe && frame == 3'(PASSES);
+    end
+  end
+
+  assign budget_miss = search_done & over_budget;
+
   // BALANCE
   // Adds and subtracts take two cycles, a sum and then its clamp, and never overlap.
   localparam logic signed [27:0] BALANCE_FLOOR = -28'sd67108864;
diff -ruN eco_a/rtl/violin_rc.sv eco_b/rtl/violin_rc.sv
--- eco_a/rtl/violin_rc.sv
+++ eco_b/rtl/violin_rc.sv
@@ -77,6 +77,7 @@
   logic        flush_busy;
   logic        window_full;
   logic        over_budget;
+  logic        budget_miss;
   logic [15:0] last_threshold;
   logic [26:0] balance;
   logic [11:0] update_cycles_max;
@@ -108,6 +109,7 @@
     .flush_busy        (flush_busy),
     .window_full       (window_full),
     .over_budget       (over_budget),
+    .budget_miss       (budget_miss),
     .last_threshold    (last_threshold),
     .balance           (balance),
     .update_cycles_max (update_cycles_max),
@@ -161,6 +163,7 @@
     .group_recorded    (group_recorded),
     .window_full       (window_full),
     .over_budget       (over_budget),
+    .budget_miss       (budget_miss),
     .last_threshold    (last_threshold),
     .balance           (balance),
     .update_cycles_max (update_cycles_max)
diff -ruN eco_a/rtl/window.sv eco_b/rtl/window.sv
--- eco_a/rtl/window.sv
+++ eco_b/rtl/window.sv
@@ -34,6 +34,7 @@
   // STATUS
   output logic        window_full,
   output logic        over_budget,
+  output logic        budget_miss,
   output logic [15:0] last_threshold,
   output logic [26:0] balance,
   output logic [11:0] update_cycles_max
@@ -90,6 +91,7 @@
     .group_recorded    (group_recorded),
     .window_full       (window_full),
     .over_budget       (over_budget),
+    .budget_miss       (budget_miss),
     .last_threshold    (last_threshold),
     .balance           (balance),
     .update_cycles_max (update_cycles_max),
diff -ruN eco_a/tb/violin_rc_tb.sv eco_b/tb/violin_rc_tb.sv
--- eco_a/tb/violin_rc_tb.sv
+++ eco_b/tb/violin_rc_tb.sv
@@ -164,6 +164,7 @@
   logic [31:0] case_values   [16];
   logic [56:0] update_lines  [MAX_LINES];
   logic [32:0] search_lines  [MAX_SEARCHES];
+  logic [64:0] read_lines    [MAX_LINES];
 
   string  test_name;
   string  case_root;
@@ -177,6 +178,7 @@
   int     update_count;
   int     search_count;
   int     pause_beat;
+  int     read_count;
   int     block_count;
   int     record_spacing;
   bit     ends_with_flush;
@@ -220,6 +222,7 @@
   bit     reset_done = 1'b0;
   bit     reg_reset_done = 1'b0;
   bit     updates_done = 1'b0;
+  bit     reads_done = 1'b0;
   bit     reg_port_busy = 1'b0;
   bit     poll_on = 1'b0;
   logic [31:0] last_committed;
@@ -428,6 +431,29 @@
       end
     end
 
+    // Register reads during the stream, where the case has them
+    read_count = 0;
+    if (file_exists({case_dir, "/reads.hex"})) begin
+      for (int i = 0; i < MAX_LINES; i++)
+        read_lines[i] = {1'b0, 24'hFF_FFFF, 8'hFF, 32'hDEAD_BEEF};
+      $readmemh({case_dir, "/reads.hex"}, read_lines);
+      read_count = -1;
+      for (int i = 0; i < MAX_LINES; i++) begin
+        if (read_lines[i][64]) begin
+          read_count = i;
+          break;
+        end
+        if (read_lines[i] == {1'b0, 24'hFF_FFFF, 8'hFF, 32'hDEAD_BEEF}) begin
+          fail("reads.hex has no end line");
+          finish_run();
+        end
+      end
+      if (read_count < 0) begin
+        fail($sformatf("reads.hex holds more than %0d lines", MAX_LINES));
+        finish_run();
+      end
+    end
+
     // Search results in order, where the case reads CORE_STATUS back to back
     search_count = 0;
     if (file_exists({case_dir, "/searches.hex"})) begin
@@ -979,6 +1005,32 @@
     updates_done = 1'b1;
   end
 
+  // Register reads during the stream, each at the first beat of its record
+  initial begin
+    logic [31:0] value;
+    wait (records_started);
+    for (int i = 0; i < read_count; i++) begin
+      wait (records_offered > int'(read_lines[i][63:40]));
+      read_register(read_lines[i][39:32], value);
+      if (value !== read_lines[i][31:0])
+        fail($sformatf("read %0d of register %02h at record %0d: expected %08h, seen %08h",
+                       i, read_lines[i][39:32], read_lines[i][63:40], read_lines[i][31:0], value));
+    end
+    reads_done = 1'b1;
+  end
+
+  // A closing core reset, then the reads of after_reset.hex in place of the final status
+  task automatic closing_core_reset();
+    load_register_list("after_reset.hex", status_count, 1'b1);
+    acquire_port();
+    assert_core_reset();
+    repeat (16) @(posedge clk_core);
+    release_core_reset();
+    for (int i = 0; i < status_count; i++)
+      expect_register_raw(status_lines[i][39:32], status_lines[i][31:0], "after the closing core reset");
+    release_port();
+  endtask
+
   // SEQUENCES
   task automatic register_reset_sequence();
     logic [31:0] ignored;
@@ -1466,7 +1518,7 @@
 
     records_started = 1'b1;
     send_records(1'b0);
-    wait (reg_reset_done && updates_done);
+    wait (reg_reset_done && updates_done && reads_done);
 
     if (test_name == "core_reset") begin
       core_reset_sequence();
@@ -1498,6 +1550,8 @@
     poll_on = 1'b0;
     check_status();
     check_update_cycles();
+    if (file_exists({case_dir, "/after_reset.hex"}))
+      closing_core_reset();
     if (test_name == "workload")
       report_workload();
     if (test_name == "core_reset") begin
