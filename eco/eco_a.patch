diff -ruN base/rtl/block_path.sv eco_a/rtl/block_path.sv
--- base/rtl/block_path.sv
+++ eco_a/rtl/block_path.sv
@@ -12,6 +12,7 @@
 
   // CONFIGURATION AND STATUS
   input  logic        cfg_enable,
+  input  logic        cfg_keep_short,
   input  logic [11:0] cfg_slot_count,
   input  logic        flush_request,
   output logic        flush_busy,
@@ -68,6 +69,7 @@
     .rec_data            (rec_data),
     .rec_last            (rec_last),
     .cfg_enable          (cfg_enable),
+    .cfg_keep_short      (cfg_keep_short),
     .hold                (hold),
     .restart             (restart),
     .entry_freed         (entry_freed),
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
 
diff -ruN base/rtl/hull_engine.sv eco_a/rtl/hull_engine.sv
--- base/rtl/hull_engine.sv
+++ eco_a/rtl/hull_engine.sv
@@ -13,6 +13,8 @@
   input  logic        record_misframed,
   input  logic        record_stream_first,
 
+  input  logic        keep_short,
+
   // STAGING
   input  logic        entry_free,
   output logic        write_valid,
@@ -164,12 +166,28 @@
     endcase
   end
 
+  // SHORT FIRST POINT
+  // Under KEEP_SHORT, points 2 and 3 of a block whose point 0 is 1 to 15 bytes long are
+  // staged with slope 0 where they are shorter than point 0. No probe keeps them, and the
+  // lanes select point 0 in their place. Both lengths are under 16 bytes in that case.
+  logic       short_first;
+  logic [3:0] staged_hull;
+
+  assign short_first    = keep_short & (length[0][15:4] == 12'd0) & (length[0][3:0] != 4'd0);
+  assign staged_hull[0] = on_hull[0];
+  assign staged_hull[1] = on_hull[1];
+
+  for (genvar j = 2; j < 4; j++) begin : g_below_first
+    assign staged_hull[j] = on_hull[j]
+                          & ~(short_first & (length[j][15:4] == 12'd0) & (length[j][3:0] < length[0][3:0]));
+  end
+
   // STAGING WORDS
   logic [31:0] word [4];
 
   always_comb begin
     for (int j = 0; j < 4; j++) begin
-      word[j] = {on_hull[j] ? slope[j] : 16'd0, length[j]};
+      word[j] = {staged_hull[j] ? slope[j] : 16'd0, length[j]};
     end
   end
 
diff -ruN base/rtl/intake.sv eco_a/rtl/intake.sv
--- base/rtl/intake.sv
+++ eco_a/rtl/intake.sv
@@ -11,6 +11,7 @@
   input  logic        rec_last,
 
   input  logic        cfg_enable,
+  input  logic        cfg_keep_short,
 
   // COMMITTER
   input  logic        hold,
@@ -279,6 +280,7 @@
     .record_slot              (record_slot),
     .record_misframed         (record_misframed),
     .record_stream_first      (record_stream_first),
+    .keep_short               (cfg_keep_short),
     .entry_free               (entry_free),
     .write_valid              (write_valid),
     .write_point              (write_point),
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
@@ -108,6 +109,14 @@
     end
   end
 
+  // SHORT FIRST POINT
+  // Point 0 of 1 to 15 bytes counts as kept at every probe below 0x10000, on the hull or not.
+  // The hull engine stages points 2 and 3 that are shorter than it with slope 0, so a kept
+  // point is never shorter than point 0 and the block never grows as the threshold rises.
+  logic short_first;
+
+  assign short_first = keep_short & (read_lengths[15:4] == 12'd0) & (read_lengths[3:0] != 4'd0);
+
   // COMPARE AND SELECT
   logic [15:0] selected_length [THRESHOLDS];
   logic [2:0]  commit_point;
@@ -116,17 +125,22 @@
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
 
     assign length = (read_lengths[15:0] & {16{chosen[0]}})
                   | (read_lengths[31:16] & {16{chosen[1]}})
@@ -143,13 +157,17 @@
 
     // Row 0 carries the commit threshold during a commit
     if (row == 0) begin : g_commit_point
+      logic [2:0] hull_code;
       logic [2:0] point_code;
 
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
+      // A rescued block with no kept point takes code 0, which differs from 4 in bit 2 alone
+      assign point_code = {hull_code[2] & ~rescued, hull_code[1:0]};
 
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
@@ -181,6 +184,7 @@
     .rec_data            (rec_data),
     .rec_last            (rec_last),
     .cfg_enable          (cfg_enable),
+    .cfg_keep_short      (cfg_keep_short),
     .cfg_slot_count      (cfg_slot_count),
     .flush_request       (flush_request),
     .flush_busy          (flush_busy),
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
@@ -56,7 +56,7 @@
                                                             SLOT_STRIDE, SEG_BASE, DRAIN_CYCLES};
   localparam logic [31:0] CONFIG_RESET   [CONFIG_COUNT] = '{32'h0, 32'h0, 32'h03FF_FFFF, 32'h0,
                                                             32'd256, 32'h0, 32'd512};
-  localparam logic [31:0] CONFIG_MASK    [CONFIG_COUNT] = '{32'h1, 32'hFFFF, 32'h03FF_FFFF, 32'hFFF,
+  localparam logic [31:0] CONFIG_MASK    [CONFIG_COUNT] = '{32'h3, 32'hFFFF, 32'h03FF_FFFF, 32'hFFF,
                                                             32'h3FFF, 32'hFF_FFFF, 32'hFFFF};
 
   // Read-only registers, all 0 before the first record
@@ -601,10 +601,16 @@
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
