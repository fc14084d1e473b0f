// Violin-RC: rate controller and codestream builder of the HTJ2K encoder.
module violin_rc #(
  parameter int THRESHOLDS = 6
) (
  // CLOCKS AND RESETS
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,

  // RECORDS
  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [63:0] rec_data,
  input  logic        rec_last,

  // SEGMENT BUFFER
  output logic        seg_req_valid,
  input  logic        seg_req_ready,
  output logic [23:0] seg_req_addr,
  input  logic        seg_ret_valid,
  input  logic [63:0] seg_ret_data,

  // CODESTREAM
  output logic        cs_valid,
  input  logic        cs_ready,
  output logic [63:0] cs_data,
  output logic [7:0]  cs_keep,
  output logic        cs_last,

  // REGISTER PORT
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic reg_rst_n;

  reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .test_mode (test_mode),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .test_mode (test_mode),
    .rst_in_n  (rst_reg_n),
    .rst_out_n (reg_rst_n)
  );

  // Chains are stitched after placement
  assign scan_out = 8'd0;

  // CONFIGURATION AND STATUS
  logic        cfg_enable;
  logic [15:0] cfg_allowance;
  logic [25:0] cfg_balance_cap;
  logic [11:0] cfg_slot_count;
  logic [13:0] cfg_slot_stride;
  logic [23:0] cfg_seg_base;
  logic [15:0] cfg_drain_cycles;
  logic        flush_request;
  logic        flush_busy;
  logic        window_full;
  logic        over_budget;
  logic [15:0] last_threshold;
  logic [26:0] balance;
  logic [11:0] update_cycles_max;
  logic [15:0] misframed_count;
  logic [15:0] discarded_count;
  logic [31:0] committed_blocks;

  register_file u_register_file (
    .clk_reg           (clk_reg),
    .reg_rst_n         (reg_rst_n),
    .clk_core          (clk_core),
    .core_rst_n        (core_rst_n),
    .test_mode         (test_mode),
    .reg_req           (reg_req),
    .reg_ack           (reg_ack),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .cfg_enable        (cfg_enable),
    .cfg_allowance     (cfg_allowance),
    .cfg_balance_cap   (cfg_balance_cap),
    .cfg_slot_count    (cfg_slot_count),
    .cfg_slot_stride   (cfg_slot_stride),
    .cfg_seg_base      (cfg_seg_base),
    .cfg_drain_cycles  (cfg_drain_cycles),
    .flush_request     (flush_request),
    .flush_busy        (flush_busy),
    .window_full       (window_full),
    .over_budget       (over_budget),
    .last_threshold    (last_threshold),
    .balance           (balance),
    .update_cycles_max (update_cycles_max),
    .misframed_count   (misframed_count),
    .discarded_count   (discarded_count),
    .committed_blocks  (committed_blocks)
  );

  // WINDOW TO COMMITTER
  logic        move_valid;
  logic        move_ready;
  logic [1:0]  move_lane;
  logic [7:0]  move_address;
  logic [1:0]  move_point;
  logic [15:0] move_length;
  logic [15:0] move_slope;
  logic        group_moved;
  logic        flush_start;
  logic        flush_end;
  logic        flush_done;
  logic        commit_valid;
  logic        commit_ready;
  logic [2:0]  commit_point;
  logic [63:0] commit_lengths;
  logic        group_recorded;

  window #(
    .THRESHOLDS (THRESHOLDS)
  ) u_window (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .cfg_allowance     (cfg_allowance),
    .cfg_balance_cap   (cfg_balance_cap),
    .move_valid        (move_valid),
    .move_ready        (move_ready),
    .move_lane         (move_lane),
    .move_address      (move_address),
    .move_point        (move_point),
    .move_length       (move_length),
    .move_slope        (move_slope),
    .group_moved       (group_moved),
    .flush_start       (flush_start),
    .flush_end         (flush_end),
    .flush_done        (flush_done),
    .commit_valid      (commit_valid),
    .commit_ready      (commit_ready),
    .commit_point      (commit_point),
    .commit_lengths    (commit_lengths),
    .group_recorded    (group_recorded),
    .window_full       (window_full),
    .over_budget       (over_budget),
    .last_threshold    (last_threshold),
    .balance           (balance),
    .update_cycles_max (update_cycles_max)
  );

  // COMMIT STORE TO PACKET BUILDER
  logic        record_read_valid;
  logic        record_read_ready;
  logic [7:0]  record_read_address;
  logic        record_read_return;
  logic [31:0] record_read_data;
  logic        record_written;
  logic        record_freed;

  block_path u_block_path (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .rec_valid           (rec_valid),
    .rec_ready           (rec_ready),
    .rec_data            (rec_data),
    .rec_last            (rec_last),
    .cfg_enable          (cfg_enable),
    .cfg_slot_count      (cfg_slot_count),
    .flush_request       (flush_request),
    .flush_busy          (flush_busy),
    .move_valid          (move_valid),
    .move_ready          (move_ready),
    .move_lane           (move_lane),
    .move_address        (move_address),
    .move_point          (move_point),
    .move_length         (move_length),
    .move_slope          (move_slope),
    .group_moved         (group_moved),
    .flush_start         (flush_start),
    .flush_end           (flush_end),
    .flush_done          (flush_done),
    .commit_valid        (commit_valid),
    .commit_ready        (commit_ready),
    .commit_point        (commit_point),
    .commit_lengths      (commit_lengths),
    .group_recorded      (group_recorded),
    .record_read_valid   (record_read_valid),
    .record_read_ready   (record_read_ready),
    .record_read_address (record_read_address),
    .record_read_return  (record_read_return),
    .record_read_data    (record_read_data),
    .record_written      (record_written),
    .record_freed        (record_freed),
    .misframed_count     (misframed_count),
    .discarded_count     (discarded_count),
    .committed_blocks    (committed_blocks)
  );

  packet_path u_packet_path (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .cfg_slot_stride     (cfg_slot_stride),
    .cfg_seg_base        (cfg_seg_base),
    .cfg_drain_cycles    (cfg_drain_cycles),
    .record_read_valid   (record_read_valid),
    .record_read_ready   (record_read_ready),
    .record_read_address (record_read_address),
    .record_read_return  (record_read_return),
    .record_read_data    (record_read_data),
    .record_written      (record_written),
    .record_freed        (record_freed),
    .seg_req_valid       (seg_req_valid),
    .seg_req_ready       (seg_req_ready),
    .seg_req_addr        (seg_req_addr),
    .seg_ret_valid       (seg_ret_valid),
    .seg_ret_data        (seg_ret_data),
    .cs_valid            (cs_valid),
    .cs_ready            (cs_ready),
    .cs_data             (cs_data),
    .cs_keep             (cs_keep),
    .cs_last             (cs_last)
  );

endmodule
