// Register file with its channel between clk_reg and clk_core.
module register_file (
  // CLOCKS AND RESETS
  input  logic        clk_reg,
  input  logic        reg_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        test_mode,

  // REGISTER PORT
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // CONFIGURATION
  output logic        cfg_enable,
  output logic [15:0] cfg_allowance,
  output logic [25:0] cfg_balance_cap,
  output logic [11:0] cfg_slot_count,
  output logic [13:0] cfg_slot_stride,
  output logic [23:0] cfg_seg_base,
  output logic [15:0] cfg_drain_cycles,
  output logic        flush_request,

  // STATUS
  input  logic        flush_busy,
  input  logic        window_full,
  input  logic        over_budget,
  input  logic [15:0] last_threshold,
  input  logic [26:0] balance,
  input  logic [11:0] update_cycles_max,
  input  logic [15:0] misframed_count,
  input  logic [15:0] discarded_count,
  input  logic [31:0] committed_blocks
);

  // CHANNEL
  logic        channel_request;
  logic        hold_load;
  logic        hold_flush;
  logic [3:0]  hold_address;
  logic        hold_enable;
  logic [15:0] hold_allowance;
  logic [25:0] hold_balance_cap;
  logic [11:0] hold_slot_count;
  logic [13:0] hold_slot_stride;
  logic [23:0] hold_seg_base;
  logic [15:0] hold_drain_cycles;
  logic        core_acknowledge;
  logic        core_refused;
  logic        core_load_needed;
  logic [31:0] core_read_data;

  register_port u_register_port (
    .clk               (clk_reg),
    .rst_n             (reg_rst_n),
    .test_mode         (test_mode),
    .reg_req           (reg_req),
    .reg_ack           (reg_ack),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .core_rst_n        (core_rst_n),
    .core_acknowledge  (core_acknowledge),
    .core_refused      (core_refused),
    .core_load_needed  (core_load_needed),
    .core_read_data    (core_read_data),
    .channel_request   (channel_request),
    .hold_load         (hold_load),
    .hold_flush        (hold_flush),
    .hold_address      (hold_address),
    .hold_enable       (hold_enable),
    .hold_allowance    (hold_allowance),
    .hold_balance_cap  (hold_balance_cap),
    .hold_slot_count   (hold_slot_count),
    .hold_slot_stride  (hold_slot_stride),
    .hold_seg_base     (hold_seg_base),
    .hold_drain_cycles (hold_drain_cycles)
  );

  core_access u_core_access (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .channel_request   (channel_request),
    .hold_load         (hold_load),
    .hold_flush        (hold_flush),
    .hold_address      (hold_address),
    .hold_enable       (hold_enable),
    .hold_allowance    (hold_allowance),
    .hold_balance_cap  (hold_balance_cap),
    .hold_slot_count   (hold_slot_count),
    .hold_slot_stride  (hold_slot_stride),
    .hold_seg_base     (hold_seg_base),
    .hold_drain_cycles (hold_drain_cycles),
    .acknowledge       (core_acknowledge),
    .refused           (core_refused),
    .load_needed       (core_load_needed),
    .read_data         (core_read_data),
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

endmodule
