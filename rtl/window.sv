// Window of 1,024 blocks, with four lanes, the spine pair adders and the search controller.
module window #(
  parameter int THRESHOLDS = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // CONFIGURATION
  input  logic [15:0] cfg_allowance,
  input  logic [25:0] cfg_balance_cap,

  // MOVES AND FLUSH
  input  logic        move_valid,
  output logic        move_ready,
  input  logic [1:0]  move_lane,
  input  logic [7:0]  move_address,
  input  logic [1:0]  move_point,
  input  logic [15:0] move_length,
  input  logic [15:0] move_slope,
  input  logic        group_moved,
  input  logic        flush_start,
  input  logic        flush_end,
  output logic        flush_done,

  // COMMITS
  output logic        commit_valid,
  input  logic        commit_ready,
  output logic [2:0]  commit_point,
  output logic [63:0] commit_lengths,
  input  logic        group_recorded,

  // STATUS
  output logic        window_full,
  output logic        over_budget,
  output logic [15:0] last_threshold,
  output logic [26:0] balance,
  output logic [11:0] update_cycles_max
);

  if (THRESHOLDS < 6 || THRESHOLDS > 14) begin : g_thresholds_check
    $error("THRESHOLDS must lie in 6 to 14");
  end

  localparam int FIELDS      = (THRESHOLDS + 1) / 2;
  localparam int PROBE_WIDTH = (THRESHOLDS + 3) / 4;

  // LANE CONTROL
  logic [3:0]                lane_clock_enable;
  logic [3:0]                sram_enable;
  logic                      sram_write;
  logic [7:0]                sram_address;
  logic [1:0]                write_point;
  logic [15:0]               write_length;
  logic [15:0]               write_slope;
  logic                      probe_shift;
  logic [PROBE_WIDTH*17-1:0] probe_value;
  logic                      compare_valid;
  logic                      accumulate_clear;
  logic [11:0]               readout_select;
  logic [FIELDS*24-1:0]      readout [4];
  logic                      datapath_clk;
  logic [FIELDS*25-1:0]      lower_pair_sum;
  logic [FIELDS*25-1:0]      upper_pair_sum;

  search_controller #(
    .THRESHOLDS (THRESHOLDS)
  ) u_search_controller (
    .clk               (clk),
    .rst_n             (rst_n),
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
    .update_cycles_max (update_cycles_max),
    .lane_clock_enable (lane_clock_enable),
    .sram_enable       (sram_enable),
    .sram_write        (sram_write),
    .sram_address      (sram_address),
    .write_point       (write_point),
    .write_length      (write_length),
    .write_slope       (write_slope),
    .probe_shift       (probe_shift),
    .probe_value       (probe_value),
    .compare_valid     (compare_valid),
    .accumulate_clear  (accumulate_clear),
    .readout_select    (readout_select),
    .datapath_clk      (datapath_clk),
    .lower_pair_sum    (lower_pair_sum),
    .upper_pair_sum    (upper_pair_sum)
  );

  // LANES
  for (genvar index = 0; index < 4; index++) begin : g_lane
    lane #(
      .THRESHOLDS  (THRESHOLDS),
      .FIELDS      (FIELDS),
      .PROBE_WIDTH (PROBE_WIDTH)
    ) u_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .test_mode        (test_mode),
      .clock_enable     (lane_clock_enable[index]),
      .sram_enable      (sram_enable[index]),
      .sram_write       (sram_write),
      .sram_address     (sram_address),
      .write_point      (write_point),
      .write_length     (write_length),
      .write_slope      (write_slope),
      .probe_shift      (probe_shift),
      .probe_value      (probe_value),
      .compare_valid    (compare_valid),
      .accumulate_clear (accumulate_clear),
      .readout_select   (readout_select[3*index +: 3]),
      .readout          (readout[index])
    );
  end

  // SPINE PAIR ADDERS
  pair_adder #(
    .FIELDS (FIELDS)
  ) u_lower_pair_adder (
    .clk            (datapath_clk),
    .rst_n          (rst_n),
    .first_readout  (readout[0]),
    .second_readout (readout[1]),
    .sum            (lower_pair_sum)
  );

  pair_adder #(
    .FIELDS (FIELDS)
  ) u_upper_pair_adder (
    .clk            (datapath_clk),
    .rst_n          (rst_n),
    .first_readout  (readout[2]),
    .second_readout (readout[3]),
    .sum            (upper_pair_sum)
  );

endmodule
