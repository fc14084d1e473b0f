// One window lane with its point SRAMs, probe compares, length select and sums.
module lane #(
  parameter int THRESHOLDS  = 7,
  parameter int FIELDS      = 4,
  parameter int PROBE_WIDTH = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      clock_enable,

  // SRAM PORT
  input  logic                      sram_enable,
  input  logic                      sram_write,
  input  logic [7:0]                sram_address,
  input  logic [1:0]                write_point,
  input  logic [15:0]               write_length,
  input  logic [15:0]               write_slope,

  // PROBES AND SUMS
  input  logic                      probe_shift,
  input  logic [PROBE_WIDTH*17-1:0] probe_value,
  input  logic                      compare_valid,
  input  logic                      accumulate_clear,

  // READOUT
  input  logic [2:0]                readout_select,     // one-hot: commit block, high sums, low sums
  output logic [FIELDS*24-1:0]      readout
);

  // LANE CLOCK
  logic lane_clk;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .test_mode (test_mode),
    .gated_clk (lane_clk)
  );

  // SRAMS
  logic [63:0] write_mask;
  logic [63:0] length_word;
  logic [63:0] slope_word;

  for (genvar point = 0; point < 4; point++) begin : g_mask
    assign write_mask[16*point +: 16] = {16{write_point == 2'(point)}};
  end

  sram_256x64 u_length_sram (
    .clk        (lane_clk),
    .test_mode  (test_mode),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data ({4{write_length}}),
    .write_mask (write_mask),
    .read_data  (length_word)
  );

  sram_256x64 u_slope_sram (
    .clk        (lane_clk),
    .test_mode  (test_mode),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data ({4{write_slope}}),
    .write_mask (write_mask),
    .read_data  (slope_word)
  );

  // READ REGISTERS
  // These load on every lane clock with no logic in front, which is safe because the
  // macro holds its output until its next read.
  logic [63:0] read_lengths;
  logic [63:0] read_slopes;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_lengths <= '0;
      read_slopes  <= '0;
    end else begin
      read_lengths <= length_word;
      read_slopes  <= slope_word;
    end
  end

  // PROBE CHAIN
  // New probes enter at the top, PROBE_WIDTH per beat, and probe[j] ends up holding
  // probe j + 1 of the pass.
  logic [16:0] probe [THRESHOLDS];

  for (genvar row = 0; row < THRESHOLDS; row++) begin : g_probe
    logic [16:0] shifted;

    if (row + PROBE_WIDTH < THRESHOLDS) begin : g_chain
      assign shifted = probe[row+PROBE_WIDTH];
    end else begin : g_entry
      assign shifted = probe_value[17*(row+PROBE_WIDTH-THRESHOLDS) +: 17];
    end

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        probe[row] <= '0;
      end else if (probe_shift) begin
        probe[row] <= shifted;
      end
    end
  end

  // COMPARE AND SELECT
  logic [15:0] selected_length [THRESHOLDS];
  logic [2:0]  commit_point;

  for (genvar row = 0; row < THRESHOLDS; row++) begin : g_select
    logic [3:0]  kept;
    logic [3:0]  chosen;
    logic [15:0] length;

    for (genvar point = 0; point < 4; point++) begin : g_point
      assign kept[point] = !probe[row][16] && read_slopes[16*point +: 16] >= probe[row][15:0];
    end

    // Highest kept point, one-hot
    // Nothing is chosen between reads, which leaves the sums unchanged.
    assign chosen[3] = compare_valid & kept[3];
    assign chosen[2] = compare_valid & kept[2] & ~kept[3];
    assign chosen[1] = compare_valid & kept[1] & ~kept[2] & ~kept[3];
    assign chosen[0] = compare_valid & kept[0] & ~kept[1] & ~kept[2] & ~kept[3];

    assign length = (read_lengths[15:0] & {16{chosen[0]}})
                  | (read_lengths[31:16] & {16{chosen[1]}})
                  | (read_lengths[47:32] & {16{chosen[2]}})
                  | (read_lengths[63:48] & {16{chosen[3]}});

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        selected_length[row] <= '0;
      end else begin
        selected_length[row] <= length;
      end
    end

    // Row 0 carries the commit threshold during a commit
    if (row == 0) begin : g_commit_point
      logic [2:0] point_code;

      assign point_code = kept[3] ? 3'd3
                        : kept[2] ? 3'd2
                        : kept[1] ? 3'd1
                        : kept[0] ? 3'd0
                        : 3'd4;

      always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
          commit_point <= 3'd4;
        end else begin
          commit_point <= point_code;
        end
      end
    end
  end

  // SUMS
  logic [23:0] length_sum [THRESHOLDS];

  // Clear selects after the adder to keep its wide fanout off the carry path
  for (genvar row = 0; row < THRESHOLDS; row++) begin : g_sum
    logic [23:0] next_sum;

    assign next_sum = length_sum[row] + 24'(selected_length[row]);

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        length_sum[row] <= '0;
      end else if (accumulate_clear) begin
        length_sum[row] <= 24'(selected_length[row]);
      end else begin
        length_sum[row] <= next_sum;
      end
    end
  end

  // READOUT
  // The sums leave in two beats. A commit block uses the same fields, with the four
  // lengths first and the point code above them.
  logic [FIELDS*24-1:0] commit_block;

  assign commit_block = (FIELDS*24)'({commit_point, read_lengths});

  for (genvar field = 0; field < FIELDS; field++) begin : g_readout
    logic [23:0] low_sum;
    logic [23:0] high_sum;

    assign low_sum = length_sum[field];

    if (field + FIELDS < THRESHOLDS) begin : g_high
      assign high_sum = length_sum[field+FIELDS];
    end else begin : g_no_high
      assign high_sum = '0;
    end

    assign readout[24*field +: 24] = (low_sum & {24{readout_select[0]}})
                                   | (high_sum & {24{readout_select[1]}})
                                   | (commit_block[24*field +: 24] & {24{readout_select[2]}});
  end

endmodule
