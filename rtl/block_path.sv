// Block path: intake, committer and the staging and commit store.
module block_path (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // RECORDS
  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [63:0] rec_data,
  input  logic        rec_last,

  // CONFIGURATION AND STATUS
  input  logic        cfg_enable,
  input  logic [11:0] cfg_slot_count,
  input  logic        flush_request,
  output logic        flush_busy,
  output logic [15:0] misframed_count,
  output logic [15:0] discarded_count,
  output logic [31:0] committed_blocks,

  // WINDOW
  output logic        move_valid,
  input  logic        move_ready,
  output logic [1:0]  move_lane,
  output logic [7:0]  move_address,
  output logic [1:0]  move_point,
  output logic [15:0] move_length,
  output logic [15:0] move_slope,
  output logic        group_moved,
  output logic        flush_start,
  output logic        flush_end,
  input  logic        flush_done,
  input  logic        commit_valid,
  output logic        commit_ready,
  input  logic [2:0]  commit_point,
  input  logic [63:0] commit_lengths,
  output logic        group_recorded,

  // PACKET BUILDER
  input  logic        record_read_valid,
  output logic        record_read_ready,
  input  logic [7:0]  record_read_address,
  output logic        record_read_return,
  output logic [31:0] record_read_data,
  output logic        record_written,
  input  logic        record_freed
);

  // INTAKE
  logic        hold;
  logic        restart;
  logic        entry_freed;
  logic        intake_idle;
  logic        block_staged;
  logic        stream_start;
  logic [11:0] stream_slot;
  logic        stage_write_valid;
  logic [5:0]  stage_write_address;
  logic [31:0] stage_write_data;

  intake u_intake (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .rec_valid           (rec_valid),
    .rec_ready           (rec_ready),
    .rec_data            (rec_data),
    .rec_last            (rec_last),
    .cfg_enable          (cfg_enable),
    .hold                (hold),
    .restart             (restart),
    .entry_freed         (entry_freed),
    .idle                (intake_idle),
    .block_staged        (block_staged),
    .stream_start        (stream_start),
    .stream_slot         (stream_slot),
    .stage_write_valid   (stage_write_valid),
    .stage_write_address (stage_write_address),
    .stage_write_data    (stage_write_data),
    .misframed_count     (misframed_count),
    .discarded_count     (discarded_count)
  );

  // COMMITTER
  logic        stage_read_valid;
  logic        stage_read_ready;
  logic [5:0]  stage_read_address;
  logic        stage_read_return;
  logic        record_write_valid;
  logic        record_write_ready;
  logic [7:0]  record_write_address;
  logic [31:0] record_write_data;
  logic [31:0] read_data;

  committer u_committer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .cfg_slot_count       (cfg_slot_count),
    .flush_request        (flush_request),
    .flush_busy           (flush_busy),
    .hold                 (hold),
    .restart              (restart),
    .entry_freed          (entry_freed),
    .intake_idle          (intake_idle),
    .block_staged         (block_staged),
    .stream_start         (stream_start),
    .stream_slot          (stream_slot),
    .stage_read_valid     (stage_read_valid),
    .stage_read_ready     (stage_read_ready),
    .stage_read_address   (stage_read_address),
    .stage_read_return    (stage_read_return),
    .record_write_valid   (record_write_valid),
    .record_write_ready   (record_write_ready),
    .record_write_address (record_write_address),
    .record_write_data    (record_write_data),
    .read_data            (read_data),
    .move_valid           (move_valid),
    .move_ready           (move_ready),
    .move_lane            (move_lane),
    .move_address         (move_address),
    .move_point           (move_point),
    .move_length          (move_length),
    .move_slope           (move_slope),
    .group_moved          (group_moved),
    .flush_start          (flush_start),
    .flush_end            (flush_end),
    .flush_done           (flush_done),
    .commit_valid         (commit_valid),
    .commit_ready         (commit_ready),
    .commit_point         (commit_point),
    .commit_lengths       (commit_lengths),
    .group_recorded       (group_recorded),
    .record_written       (record_written),
    .record_freed         (record_freed),
    .committed_blocks     (committed_blocks)
  );

  // STORE
  store u_store (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .stage_write_valid    (stage_write_valid),
    .stage_write_address  (stage_write_address),
    .stage_write_data     (stage_write_data),
    .stage_read_valid     (stage_read_valid),
    .stage_read_ready     (stage_read_ready),
    .stage_read_address   (stage_read_address),
    .stage_read_return    (stage_read_return),
    .record_write_valid   (record_write_valid),
    .record_write_ready   (record_write_ready),
    .record_write_address (record_write_address),
    .record_write_data    (record_write_data),
    .record_read_valid    (record_read_valid),
    .record_read_ready    (record_read_ready),
    .record_read_address  (record_read_address),
    .record_read_return   (record_read_return),
    .read_data            (read_data)
  );

  assign record_read_data = read_data;

endmodule
