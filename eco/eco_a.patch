diff -ruN base/rtl/core_access.sv eco_a/rtl/core_access.sv
--- base/rtl/core_access.sv
+++ eco_a/rtl/core_access.sv
@@ -16,6 +16,7 @@
   input  logic [13:0] hold_slot_stride,
   input  logic [23:0] hold_seg_base,
   input  logic [15:0] hold_drain_cycles,
+  input  logic        hold_keep_short,
 
   // TO THE REGISTER SIDE
   output logic        acknowledge,
@@ -31,6 +32,7 @@
   output logic [13:0] cfg_slot_stride,
   output logic [23:0] cfg_seg_base,
   output logic [15:0] cfg_drain_cycles,
+  output logic        cfg_keep_short,
   output logic        flush_request,
 
   // STATUS
@@ -140,6 +142,7 @@
       cfg_slot_stride  <= 14'd256;
       cfg_seg_base     <= 24'd0;
       cfg_drain_cycles <= 16'd512;
+      cfg_keep_short   <= 1'b0;
     end else if (load_strobe) begin
       cfg_enable       <= hold_enable;
       cfg_allowance    <= hold_allowance;
@@ -148,6 +151,7 @@
       cfg_slot_stride  <= hold_slot_stride;
       cfg_seg_base     <= hold_seg_base;
       cfg_drain_cycles <= hold_drain_cycles;
+      cfg_keep_short   <= hold_keep_short;
     end
   end
 
diff -ruN base/rtl/lane.sv eco_a/rtl/lane.sv
--- base/rtl/lane.sv
+++ eco_a/rtl/lane.sv
@@ -8,6 +8,7 @@
   input  logic                      rst_n,
   input  logic                      test_mode,
   input  logic                      clock_enable,
+  input  logic                      keep_short,
 
   // SRAM PORT
   input  logic                      sram_enable,
@@ -108,6 +109,29 @@
     end
   end
 
+  // SHORT FIRST POINT
+  // A point 0 of 1 to 15 bytes is kept wherever the threshold keeps no point, on the hull
+  // or not. Points 2 and 3 shorter than it then read as point 0, because without that a
+  // hull that starts below L0 would make the block grow as the threshold rises.
+  logic        short_first;
+  logic [1:0]  below_first;           // point 2, point 3
+  logic [63:0] select_lengths;
+
+  assign short_first = keep_short & (read_lengths[15:4] == 12'd0) & (read_lengths[3:0] != 4'd0);
+
+  for (genvar point = 2; point < 4; point++) begin : g_below
+    assign below_first[point-2] = short_first
+                                & (read_lengths[16*point+4 +: 12] == 12'd0)
+                                & (read_lengths[16*point +: 4] < read_lengths[3:0]);
+  end
+
+  // Only the low four bits differ, since both lengths are under 16 when a point is below
+  assign select_lengths[31:0]  = read_lengths[31:0];
+  assign select_lengths[47:36] = read_lengths[47:36];
+  assign select_lengths[35:32] = below_first[0] ? read_lengths[3:0] : read_lengths[35:32];
+  assign select_lengths[63:52] = read_lengths[63:52];
+  assign select_lengths[51:48] = below_first[1] ? read_lengths[3:0] : read_lengths[51:48];
+
   // COMPARE AND SELECT
   logic [15:0] selected_length [THRESHOLDS];
   logic [2:0]  commit_point;
@@ -116,22 +140,27 @@
     logic [3:0]  kept;
     logic [3:0]  chosen;
     logic [15:0] length;
+    logic        rescued;
 
     for (genvar point = 0; point < 4; point++) begin : g_point
       assign kept[point] = !probe[row][16] && read_slopes[16*point +: 16] >= probe[row][15:0];
     end
 
+    // A probe of 0x10000 still selects nothing, so that the search never finds a
+    // window over budget above the top threshold.
+    assign rescued = short_first & !probe[row][16];
+
     // Highest kept point, one-hot
     // Nothing is chosen between reads, which leaves the sums unchanged.
     assign chosen[3] = compare_valid & kept[3];
     assign chosen[2] = compare_valid & kept[2] & ~kept[3];
     assign chosen[1] = compare_valid & kept[1] & ~kept[2] & ~kept[3];
-    assign chosen[0] = compare_valid & kept[0] & ~kept[1] & ~kept[2] & ~kept[3];
+    assign chosen[0] = compare_valid & (kept[0] | rescued) & ~kept[1] & ~kept[2] & ~kept[3];
 
-    assign length = (read_lengths[15:0] & {16{chosen[0]}})
-                  | (read_lengths[31:16] & {16{chosen[1]}})
-                  | (read_lengths[47:32] & {16{chosen[2]}})
-                  | (read_lengths[63:48] & {16{chosen[3]}});
+    assign length = (select_lengths[15:0] & {16{chosen[0]}})
+                  | (select_lengths[31:16] & {16{chosen[1]}})
+                  | (select_lengths[47:32] & {16{chosen[2]}})
+                  | (select_lengths[63:48] & {16{chosen[3]}});
 
     always_ff @(posedge lane_clk or negedge rst_n) begin
       if (!rst_n) begin
@@ -143,13 +172,20 @@
 
     // Row 0 carries the commit threshold during a commit
     if (row == 0) begin : g_commit_point
+      logic [2:0] hull_code;
       logic [2:0] point_code;
+      (* keep *) logic first_code;    // kept as a net, so that a layout change can gate the point code in place
 
-      assign point_code = kept[3] ? 3'd3
-                        : kept[2] ? 3'd2
-                        : kept[1] ? 3'd1
-                        : kept[0] ? 3'd0
-                        : 3'd4;
+      assign hull_code = kept[3] ? 3'd3
+                       : kept[2] ? 3'd2
+                       : kept[1] ? 3'd1
+                       : kept[0] ? 3'd0
+                       : 3'd4;
+
+      assign first_code = (kept[3] & below_first[1])
+                        | (kept[2] & ~kept[3] & below_first[0])
+                        | (rescued & ~|kept);
+      assign point_code = first_code ? 3'd0 : hull_code;
 
       always_ff @(posedge lane_clk or negedge rst_n) begin
         if (!rst_n) begin
diff -ruN base/rtl/register_file.sv eco_a/rtl/register_file.sv
--- base/rtl/register_file.sv
+++ eco_a/rtl/register_file.sv
@@ -23,6 +23,7 @@
   output logic [13:0] cfg_slot_stride,
   output logic [23:0] cfg_seg_base,
   output logic [15:0] cfg_drain_cycles,
+  output logic        cfg_keep_short,
   output logic        flush_request,
 
   // STATUS
@@ -49,6 +50,7 @@
   logic [13:0] hold_slot_stride;
   logic [23:0] hold_seg_base;
   logic [15:0] hold_drain_cycles;
+  logic        hold_keep_short;
   logic        core_acknowledge;
   logic        core_refused;
   logic        core_load_needed;
@@ -79,7 +81,8 @@
     .hold_slot_count   (hold_slot_count),
     .hold_slot_stride  (hold_slot_stride),
     .hold_seg_base     (hold_seg_base),
-    .hold_drain_cycles (hold_drain_cycles)
+    .hold_drain_cycles (hold_drain_cycles),
+    .hold_keep_short   (hold_keep_short)
   );
 
   core_access u_core_access (
@@ -97,6 +100,7 @@
     .hold_slot_stride  (hold_slot_stride),
     .hold_seg_base     (hold_seg_base),
     .hold_drain_cycles (hold_drain_cycles),
+    .hold_keep_short   (hold_keep_short),
     .acknowledge       (core_acknowledge),
     .refused           (core_refused),
     .load_needed       (core_load_needed),
@@ -108,6 +112,7 @@
     .cfg_slot_stride   (cfg_slot_stride),
     .cfg_seg_base      (cfg_seg_base),
     .cfg_drain_cycles  (cfg_drain_cycles),
+    .cfg_keep_short    (cfg_keep_short),
     .flush_request     (flush_request),
     .flush_busy        (flush_busy),
     .window_full       (window_full),
diff -ruN base/rtl/register_port.sv eco_a/rtl/register_port.sv
--- base/rtl/register_port.sv
+++ eco_a/rtl/register_port.sv
@@ -30,7 +30,8 @@
   output logic [11:0] hold_slot_count,
   output logic [13:0] hold_slot_stride,
   output logic [23:0] hold_seg_base,
-  output logic [15:0] hold_drain_cycles
+  output logic [15:0] hold_drain_cycles,
+  output logic        hold_keep_short
 );
 
   // PORT REGISTERS
@@ -156,6 +157,7 @@
 
   // CONFIGURATION REGISTERS
   logic        control_enable;
+  logic        control_keep_short;
   logic [15:0] allowance;
   logic [25:0] balance_cap;
   logic [11:0] slot_count;
@@ -166,6 +168,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       control_enable <= 1'b0;
+      control_keep_short <= 1'b0;
       allowance      <= 16'd0;
       balance_cap    <= 26'h3FF_FFFF;
       slot_count     <= 12'd0;
@@ -175,6 +178,7 @@
     end else if (write_accept) begin
       if (select_control) begin
         control_enable <= write_data_in[0];
+        control_keep_short <= write_data_in[1];
       end
       if (select_allowance) begin
         allowance <= write_data_in[15:0];
@@ -217,7 +221,7 @@
     local_read_data = 32'd0;
     if (aligned && !write_in) begin
       case (word)
-        6'd0:    local_read_data[0]     = control_enable;
+        6'd0:    local_read_data[1:0]   = {control_keep_short, control_enable};
         6'd1:    local_read_data[0]     = load_needed_synced;
         6'd2:    local_read_data[15:0]  = allowance;
         6'd3:    local_read_data[25:0]  = balance_cap;
@@ -327,6 +331,7 @@
     hold_slot_stride  <= slot_stride;
     hold_seg_base     <= seg_base;
     hold_drain_cycles <= drain_cycles;
+    hold_keep_short   <= control_keep_short;
   end
 
 endmodule
diff -ruN base/rtl/violin_rc.sv eco_a/rtl/violin_rc.sv
--- base/rtl/violin_rc.sv
+++ eco_a/rtl/violin_rc.sv
@@ -72,6 +72,7 @@
   logic [13:0] cfg_slot_stride;
   logic [23:0] cfg_seg_base;
   logic [15:0] cfg_drain_cycles;
+  logic        cfg_keep_short;
   logic        flush_request;
   logic        flush_busy;
   logic        window_full;
@@ -102,6 +103,7 @@
     .cfg_slot_stride   (cfg_slot_stride),
     .cfg_seg_base      (cfg_seg_base),
     .cfg_drain_cycles  (cfg_drain_cycles),
+    .cfg_keep_short    (cfg_keep_short),
     .flush_request     (flush_request),
     .flush_busy        (flush_busy),
     .window_full       (window_full),
@@ -140,6 +142,7 @@
     .test_mode         (test_mode),
     .cfg_allowance     (cfg_allowance),
     .cfg_balance_cap   (cfg_balance_cap),
+    .cfg_keep_short    (cfg_keep_short),
     .move_valid        (move_valid),
     .move_ready        (move_ready),
     .move_lane         (move_lane),
diff -ruN base/rtl/window.sv eco_a/rtl/window.sv
--- base/rtl/window.sv
+++ eco_a/rtl/window.sv
@@ -9,6 +9,7 @@
   // CONFIGURATION
   input  logic [15:0] cfg_allowance,
   input  logic [25:0] cfg_balance_cap,
+  input  logic        cfg_keep_short,
 
   // MOVES AND FLUSH
   input  logic        move_valid,
@@ -120,6 +121,7 @@
       .rst_n            (rst_n),
       .test_mode        (test_mode),
       .clock_enable     (lane_clock_enable[index]),
+      .keep_short       (cfg_keep_short),
       .sram_enable      (sram_enable[index]),
       .sram_write       (sram_write),
       .sram_address     (sram_address),
diff -ruN base/tb/violin_rc_tb.sv eco_a/tb/violin_rc_tb.sv
--- base/tb/violin_rc_tb.sv
+++ eco_a/tb/violin_rc_tb.sv
@@ -54,7 +54,7 @@
                                                             SLOT_STRIDE, SEG_BASE, DRAIN_CYCLES};
   localparam logic [31:0] CONFIG_RESET   [CONFIG_COUNT] = '{32'h0, 32'h0, 32'h03FF_FFFF, 32'h0,
                                                             32'd256, 32'h0, 32'd512};
-  localparam logic [31:0] CONFIG_MASK    [CONFIG_COUNT] = '{32'h1, 32'hFFFF, 32'h03FF_FFFF, 32'hFFF,
+  localparam logic [31:0] CONFIG_MASK    [CONFIG_COUNT] = '{32'h3, 32'hFFFF, 32'h03FF_FFFF, 32'hFFF,
                                                             32'h3FFF, 32'hFF_FFFF, 32'hFFFF};
 
   // Read-only registers, all 0 before the first record
@@ -564,10 +564,16 @@
     end while (command[0]);
   endtask
 
+  // CONTROL goes last, with ENABLE added to the case's own bits
   task automatic configure();
+    logic [31:0] control;
+    control = 32'd1;
     for (int i = 0; i < config_count; i++)
-      write_register(config_lines[i][39:32], config_lines[i][31:0]);
-    write_register(CONTROL, 32'd1);
+      if (config_lines[i][39:32] == CONTROL)
+        control = control | config_lines[i][31:0];
+      else
+        write_register(config_lines[i][39:32], config_lines[i][31:0]);
+    write_register(CONTROL, control);
     write_register(COMMAND, LOAD);
     wait_load_done();
   endtask
