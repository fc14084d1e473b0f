// Search controller for the window's updates, threshold passes, budget balance and commits.
module search_controller #(
  parameter  int THRESHOLDS  = 7,
  localparam int FIELDS      = (THRESHOLDS + 1) / 2,
  localparam int PROBE_WIDTH = (THRESHOLDS + 3) / 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // CONFIGURATION
  input  logic [15:0]               cfg_allowance,
  input  logic [25:0]               cfg_balance_cap,

  // MOVES AND FLUSH
  input  logic                      move_valid,
  output logic                      move_ready,
  input  logic [1:0]                move_lane,
  input  logic [7:0]                move_address,
  input  logic [1:0]                move_point,
  input  logic [15:0]               move_length,
  input  logic [15:0]               move_slope,
  input  logic                      group_moved,
  input  logic                      flush_start,
  input  logic                      flush_end,
  output logic                      flush_done,

  // COMMITS
  output logic                      commit_valid,
  input  logic                      commit_ready,
  output logic [2:0]                commit_point,
  output logic [63:0]               commit_lengths,
  input  logic                      group_recorded,

  // STATUS
  output logic                      window_full,
  output logic                      over_budget,
  output logic [15:0]               last_threshold,
  output logic [26:0]               balance,
  output logic [11:0]               update_cycles_max,

  // LANES
  output logic [3:0]                lane_clock_enable,
  output logic [3:0]                sram_enable,
  output logic                      sram_write,
  output logic [7:0]                sram_address,
  output logic [1:0]                write_point,
  output logic [15:0]               write_length,
  output logic [15:0]               write_slope,
  output logic                      probe_shift,
  output logic [PROBE_WIDTH*17-1:0] probe_value,
  output logic                      compare_valid,
  output logic                      accumulate_clear,
  output logic [11:0]               readout_select,     // one-hot, three bits per lane

  // SPINE
  output logic                      datapath_clk,
  input  logic [FIELDS*25-1:0]      lower_pair_sum,     // lanes 0 and 1, registered
  input  logic [FIELDS*25-1:0]      upper_pair_sum      // lanes 2 and 3, registered
);

  // SEARCH GEOMETRY
  function automatic int pass_count(int base);
    int reach;
    int count;
    reach = 1;
    count = 0;
    while (reach < 65537) begin
      reach = reach * base;
      count = count + 1;
    end
    return count;
  endfunction

  localparam int BASE   = THRESHOLDS + 1;
  localparam int PASSES = pass_count(BASE);
  localparam int BEATS  = (THRESHOLDS + PROBE_WIDTH - 1) / PROBE_WIDTH;
  localparam int PAD    = BEATS * PROBE_WIDTH - THRESHOLDS;

  // Frame cycle a puts address a on the pins in cycle a + 1, so the last sums are
  // in the lanes at cycle 260. The probes of the next pass are selected four cycles
  // later, after the two readout beats, the cross-lane add and the budget compare,
  // and reach the lanes in time for the compare of the next pass's first read.
  localparam int SUMS_READY   = 260;
  localparam int SELECT_CYCLE = SUMS_READY + 4;
  localparam int PASS_CYCLES  = SUMS_READY + 3 + BEATS;

  function automatic int step_size(int pass);
    int size;
    size = 1;
    for (int index = pass + 1; index < PASSES; index++) begin
      size = size * BASE;
    end
    return size;
  endfunction

  localparam logic [2:0] READOUT_NONE   = 3'b000;
  localparam logic [2:0] READOUT_LOW    = 3'b001;
  localparam logic [2:0] READOUT_HIGH   = 3'b010;
  localparam logic [2:0] READOUT_COMMIT = 3'b100;

  // Shift rather than write a variable part-select. Yosys writes the latter back out as
  // a part-select that starts below bit 0, which Verilator reads as zero for lanes 1 to 3.
  function automatic logic [11:0] commit_readout(logic [1:0] lane);
    return 12'(READOUT_COMMIT) << (3 * lane);
  endfunction

  typedef enum logic [1:0] {
    IDLE,
    FRAME,
    COMMIT
  } state_t;

  typedef enum logic [2:0] {
    COMMIT_READ,
    COMMIT_WAIT,
    COMMIT_ARM,
    COMMIT_TRANSFER,
    COMMIT_SUM,
    COMMIT_BALANCE,
    COMMIT_RECORD
  } commit_step_t;

  typedef enum logic [1:0] {
    BALANCE_IDLE,
    BALANCE_ADD,
    BALANCE_SUBTRACT
  } balance_op_t;

  // DATAPATH CLOCK
  logic datapath_clock_enable;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (datapath_clock_enable),
    .test_mode (test_mode),
    .gated_clk (datapath_clk)
  );

  // SCHEDULE STATE
  state_t       state;
  state_t       state_next;
  logic [2:0]   frame;                // 0 loads the first probes, 1 to PASSES are the passes
  logic [2:0]   frame_next;
  logic [8:0]   cycle;
  logic [8:0]   cycle_next;
  logic         flush_commit;         // this update commits without a search
  logic         flush_commit_next;
  commit_step_t commit_step;
  commit_step_t commit_step_next;
  logic [1:0]   delay;
  logic [1:0]   delay_next;
  logic [1:0]   commit_address;
  logic [1:0]   commit_address_next;
  logic [1:0]   commit_lane;
  logic [1:0]   commit_lane_next;
  logic         commit_valid_next;
  logic [11:0]  readout_next;
  logic         commit_read;
  logic         subtract_request;
  logic         finish;
  logic         flush_finish;
  logic         recorded_seen;

  logic         flush_mode;
  logic         flush_end_seen;
  logic [6:0]   group_count;
  logic [6:0]   group_count_next;
  logic [5:0]   oldest_group;
  balance_op_t  balance_op;
  logic         moved_pending;

  logic         select_strobe;
  logic         frame_read;
  logic         move_fire;

  assign select_strobe = (state == FRAME) && (cycle == 9'(SELECT_CYCLE));
  assign frame_read    = (state == FRAME) && (frame != 3'd0) && !cycle[8];
  assign move_fire     = move_valid && move_ready;

  // UPDATE SCHEDULE
  always_comb begin
    state_next          = state;
    frame_next          = frame;
    cycle_next          = cycle;
    flush_commit_next   = flush_commit;
    commit_step_next    = commit_step;
    delay_next          = delay;
    commit_address_next = commit_address;
    commit_lane_next    = commit_lane;
    commit_valid_next   = commit_valid;
    readout_next        = readout_select;
    commit_read         = 1'b0;
    subtract_request    = 1'b0;
    finish              = 1'b0;
    flush_finish        = 1'b0;

    case (state)
      IDLE: begin
        if (flush_mode && group_count != 7'd0) begin
          state_next        = FRAME;
          frame_next        = 3'd0;
          cycle_next        = 9'(SELECT_CYCLE);
          flush_commit_next = 1'b1;
        end else if (!flush_mode && group_count == 7'd64) begin
          state_next        = FRAME;
          frame_next        = 3'd0;
          cycle_next        = 9'(SELECT_CYCLE);
          flush_commit_next = 1'b0;
        end else if (flush_mode && flush_end_seen && group_count == 7'd0 && !group_moved
                     && balance_op == BALANCE_IDLE && !moved_pending) begin
          flush_finish = 1'b1;
        end
      end

      FRAME: begin
        // Readout beats of the sums
        if (frame != 3'd0 && cycle == 9'(SUMS_READY - 1)) begin
          readout_next = {4{READOUT_LOW}};
        end
        if (frame != 3'd0 && cycle == 9'(SUMS_READY)) begin
          readout_next = {4{READOUT_HIGH}};
        end
        if (cycle == 9'(SUMS_READY + 1)) begin
          readout_next = {4{READOUT_NONE}};
        end

        if (cycle == 9'(PASS_CYCLES - 1)) begin
          cycle_next = '0;
          if (flush_commit || frame == 3'(PASSES)) begin
            state_next          = COMMIT;
            commit_step_next    = COMMIT_READ;
            commit_address_next = 2'd0;
            commit_lane_next    = 2'd0;
          end else begin
            frame_next = frame + 3'd1;
          end
        end else begin
          cycle_next = cycle + 9'd1;
        end
      end

      COMMIT: begin
        case (commit_step)
          COMMIT_READ: begin
            commit_read      = 1'b1;
            commit_step_next = COMMIT_WAIT;
            delay_next       = 2'd2;
          end

          // Block data reaches the readout three cycles after its read
          COMMIT_WAIT: begin
            if (delay == 2'd0) begin
              readout_next     = commit_readout(commit_lane);
              commit_step_next = COMMIT_ARM;
              delay_next       = 2'd1;
            end else begin
              delay_next = delay - 2'd1;
            end
          end

          // Pair and cross-lane registers take two more cycles
          COMMIT_ARM: begin
            if (delay == 2'd0) begin
              commit_valid_next = 1'b1;
              commit_step_next  = COMMIT_TRANSFER;
            end else begin
              delay_next = delay - 2'd1;
            end
          end

          COMMIT_TRANSFER: begin
            if (commit_ready) begin
              commit_valid_next = 1'b0;
              if (commit_lane != 2'd3) begin
                commit_lane_next = commit_lane + 2'd1;
                readout_next     = commit_readout(commit_lane + 2'd1);
                commit_step_next = COMMIT_ARM;
                delay_next       = 2'd1;
              end else if (commit_address != 2'd3) begin
                commit_lane_next    = 2'd0;
                commit_address_next = commit_address + 2'd1;
                readout_next        = {4{READOUT_NONE}};
                commit_read         = 1'b1;
                commit_step_next    = COMMIT_WAIT;
                delay_next          = 2'd2;
              end else begin
                readout_next     = {4{READOUT_LOW}};
                commit_step_next = COMMIT_SUM;
                delay_next       = 2'd1;
              end
            end
          end

          // Row 0 of the sums holds the group's committed length
          COMMIT_SUM: begin
            if (delay == 2'd0) begin
              commit_step_next = COMMIT_BALANCE;
            end else begin
              delay_next = delay - 2'd1;
            end
          end

          COMMIT_BALANCE: begin
            if (balance_op == BALANCE_IDLE && !moved_pending) begin
              subtract_request = 1'b1;
              readout_next     = {4{READOUT_NONE}};
              commit_step_next = COMMIT_RECORD;
            end
          end

          COMMIT_RECORD: begin
            if (recorded_seen && balance_op == BALANCE_IDLE) begin
              finish     = 1'b1;
              state_next = IDLE;
            end
          end

          default: begin
            commit_step_next = COMMIT_RECORD;
          end
        endcase
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign group_count_next = group_count + 7'(group_moved) - 7'(finish);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      frame          <= '0;
      cycle          <= '0;
      flush_commit   <= 1'b0;
      commit_step    <= COMMIT_READ;
      delay          <= '0;
      commit_address <= '0;
      commit_lane    <= '0;
      commit_valid   <= 1'b0;
      readout_select <= '0;
      recorded_seen  <= 1'b0;
      flush_mode     <= 1'b0;
      flush_end_seen <= 1'b0;
      flush_done     <= 1'b0;
      group_count    <= '0;
      oldest_group   <= '0;
    end else begin
      state          <= state_next;
      frame          <= frame_next;
      cycle          <= cycle_next;
      flush_commit   <= flush_commit_next;
      commit_step    <= commit_step_next;
      delay          <= delay_next;
      commit_address <= commit_address_next;
      commit_lane    <= commit_lane_next;
      commit_valid   <= commit_valid_next;
      readout_select <= readout_next;
      recorded_seen  <= (recorded_seen || (group_recorded && state == COMMIT)) && !finish;
      flush_mode     <= (flush_mode || flush_start) && !flush_finish;
      flush_end_seen <= (flush_end_seen || (flush_end && (flush_mode || flush_start))) && !flush_finish;
      flush_done     <= flush_finish;
      group_count    <= group_count_next;
      if (flush_finish) begin
        oldest_group <= '0;
      end else if (finish) begin
        oldest_group <= oldest_group + 6'd1;
      end
    end
  end

  // SRAM PINS
  logic pin_read;
  logic pin_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable  <= '0;
      sram_write   <= 1'b0;
      sram_address <= '0;
      write_point  <= '0;
      write_length <= '0;
      write_slope  <= '0;
      pin_read     <= 1'b0;
      pin_first    <= 1'b0;
      move_ready   <= 1'b0;
    end else begin
      if (move_fire) begin
        sram_enable  <= 4'b0001 << move_lane;
        sram_write   <= 1'b1;
        sram_address <= move_address;
      end else if (frame_read) begin
        sram_enable  <= 4'b1111;
        sram_write   <= 1'b0;
        sram_address <= cycle[7:0];
      end else if (commit_read) begin
        sram_enable  <= 4'b1111;
        sram_write   <= 1'b0;
        sram_address <= {oldest_group, commit_address_next};
      end else begin
        sram_enable  <= '0;
        sram_write   <= 1'b0;
      end
      write_point  <= move_point;
      write_length <= move_length;
      write_slope  <= move_slope;
      pin_read     <= frame_read || commit_read;
      pin_first    <= frame_read ? (cycle == 9'd0) : (commit_address_next == 2'd0);
      move_ready   <= (state_next == IDLE) && (group_count_next < 7'd64);
    end
  end

  // SUM CONTROL
  // A read is compared two cycles after its address and summed in the third.
  logic read_delay;
  logic first_delay;
  logic first_compare;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay       <= 1'b0;
      first_delay      <= 1'b0;
      compare_valid    <= 1'b0;
      first_compare    <= 1'b0;
      accumulate_clear <= 1'b0;
    end else begin
      read_delay       <= pin_read;
      first_delay      <= pin_read && pin_first;
      compare_valid    <= read_delay;
      first_compare    <= first_delay;
      accumulate_clear <= first_compare;
    end
  end

  // PROBE BEATS
  logic [2:0] beat_count;
  logic       first_beat;
  logic [2:0] step_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count  <= '0;
      first_beat  <= 1'b0;
      step_index  <= '0;
      probe_shift <= 1'b0;
    end else begin
      if (select_strobe) begin
        beat_count <= 3'(BEATS);
        first_beat <= 1'b1;
        if (flush_commit || frame == 3'(PASSES)) begin
          step_index <= 3'(PASSES - 1);
        end else begin
          step_index <= frame;
        end
      end else if (beat_count != 3'd0) begin
        beat_count <= beat_count - 3'd1;
        first_beat <= 1'b0;
      end
      probe_shift <= beat_count != 3'd0;
    end
  end

  // CROSS-LANE SUMS AND BUDGET COMPARE
  logic [25:0]                    window_length [FIELDS];
  logic [FIELDS-1:0]              over_now;
  logic [FIELDS-1:0]              over_low;
  logic [THRESHOLDS-FIELDS-1:0]   over_high;
  logic [THRESHOLDS-1:0]          over;
  logic [25:0]                    budget;
  logic                           compare_strobe;

  assign budget         = balance[26] ? 26'd0 : balance[25:0];
  assign compare_strobe = (state == FRAME) && (cycle == 9'(SUMS_READY + 2));

  for (genvar field = 0; field < FIELDS; field++) begin : g_field
    assign over_now[field] = window_length[field] > budget;

    always_ff @(posedge datapath_clk or negedge rst_n) begin
      if (!rst_n) begin
        window_length[field] <= '0;
      end else begin
        window_length[field] <= 26'(lower_pair_sum[25*field +: 25]) + 26'(upper_pair_sum[25*field +: 25]);
      end
    end
  end

  // Beat 0 is compared in cycle 262 and held, beat 1 is compared in cycle 263.
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      over_low  <= '0;
      over_high <= '0;
    end else begin
      if (compare_strobe) begin
        over_low <= over_now;
      end
      over_high <= over_now[THRESHOLDS-FIELDS-1:0];
    end
  end

  assign over = {over_high, over_low};

  // During a commit only one lane drives its readout, and the cross-lane sum is its block.
  assign commit_lengths = {window_length[2][15:0], window_length[1][23:0], window_length[0][23:0]};
  assign commit_point   = window_length[2][18:16];

  // NEXT INTERVAL
  // L never rises with the threshold. The over flags therefore form a run of ones
  // from probe 1 to probe k, and the next interval starts one above probe k.
  logic signed [17:0] base;                   // interval start minus one
  logic [THRESHOLDS:0] over_end;
  logic signed [17:0] selected;
  logic signed [17:0] commit_value;
  logic signed [17:0] source;
  logic        [16:0] probe_copy [THRESHOLDS];
  logic signed [17:0] commit_base;

  logic        [17:0] select_chain [THRESHOLDS+1];

  assign over_end        = {1'b0, over};
  assign select_chain[0] = base & {18{!over[0]}};

  for (genvar row = 0; row < THRESHOLDS; row++) begin : g_next
    assign select_chain[row+1] = select_chain[row] | (18'(probe_copy[row]) & {18{over_end[row] && !over_end[row+1]}});
  end

  assign selected = select_chain[THRESHOLDS];

  assign commit_value = (selected == 18'sd65535) ? 18'sd65534 : selected;

  always_comb begin
    if (frame == 3'd0) begin
      source = flush_commit ? commit_base : -18'sd1;
    end else if (frame == 3'(PASSES)) begin
      source = commit_value;
    end else begin
      source = selected;
    end
  end

  // PROBE GENERATION
  // Each beat forms PROBE_WIDTH probes from a running start. The first beat starts
  // PAD steps low, and its extra values drop off the bottom of the probe chains.
  logic signed [19:0] run;
  logic signed [19:0] run_next;
  logic signed [19:0] probe_raw [PROBE_WIDTH];

  for (genvar column = 0; column < PROBE_WIDTH; column++) begin : g_column
    logic signed [19:0] later_offset [PASSES];
    logic signed [19:0] first_offset [PASSES];
    logic signed [19:0] offset;

    for (genvar pass = 0; pass < PASSES; pass++) begin : g_pass
      assign later_offset[pass] = 20'((column + 1) * step_size(pass));
      assign first_offset[pass] = 20'((column + 1 - PAD) * step_size(pass));
    end

    assign offset            = first_beat ? first_offset[step_index] : later_offset[step_index];
    assign probe_raw[column] = run + offset;

    // Probes are clamped to 1 to 0x10000, and 0x10000 keeps no point
    always_ff @(posedge datapath_clk or negedge rst_n) begin
      if (!rst_n) begin
        probe_value[17*column +: 17] <= '0;
      end else if (probe_raw[column] < 20'sd1) begin
        probe_value[17*column +: 17] <= 17'd1;
      end else if (probe_raw[column] > 20'sd65536) begin
        probe_value[17*column +: 17] <= 17'h10000;
      end else begin
        probe_value[17*column +: 17] <= probe_raw[column][16:0];
      end
    end
  end

  assign run_next = (probe_raw[PROBE_WIDTH-1] > 20'sd65536) ? 20'sd65536 : probe_raw[PROBE_WIDTH-1];

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= '0;
      run  <= '0;
    end else if (select_strobe) begin
      base <= source;
      run  <= 20'(source);
    end else if (beat_count != 3'd0) begin
      run <= run_next;
    end
  end

  // Own copy of the lanes' probe chain, for the next interval start
  for (genvar row = 0; row < THRESHOLDS; row++) begin : g_copy
    logic [16:0] shifted;

    if (row + PROBE_WIDTH < THRESHOLDS) begin : g_chain
      assign shifted = probe_copy[row+PROBE_WIDTH];
    end else begin : g_entry
      assign shifted = probe_value[17*(row+PROBE_WIDTH-THRESHOLDS) +: 17];
    end

    always_ff @(posedge datapath_clk or negedge rst_n) begin
      if (!rst_n) begin
        probe_copy[row] <= '0;
      end else if (probe_shift) begin
        probe_copy[row] <= shifted;
      end
    end
  end

  // SEARCH RESULT
  // Every change falls inside a frame, where the datapath clock runs. OVER_BUDGET and THRESHOLD both come from the
  // registers loaded at the last pass's select strobe, so a status read always takes the two fields of one search.
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      over_budget <= 1'b0;
      commit_base <= -18'sd1;
    end else if (select_strobe && frame == 3'(PASSES)) begin
      over_budget <= selected == 18'sd65535;
      commit_base <= commit_value;
    end
  end

  assign last_threshold = commit_base[15:0] + 16'd1;

  // BALANCE
  // Adds and subtracts take two cycles, a sum and then its clamp, and never overlap.
  localparam logic signed [27:0] BALANCE_FLOOR = -28'sd67108864;

  logic signed [27:0] balance_sum;
  logic signed [27:0] balance_operand;
  logic               add_start;

  assign add_start       = balance_op == BALANCE_IDLE && moved_pending;
  assign balance_operand = add_start ? {8'd0, cfg_allowance, 4'd0} : ~{2'b00, window_length[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      balance       <= '0;
      balance_sum   <= '0;
      balance_op    <= BALANCE_IDLE;
      moved_pending <= 1'b0;
    end else begin
      moved_pending <= (moved_pending && !add_start) || group_moved;
      if (flush_finish) begin
        balance <= '0;
      end else if (balance_op == BALANCE_ADD) begin
        balance    <= (balance_sum > signed'({2'b00, cfg_balance_cap})) ? {1'b0, cfg_balance_cap} : balance_sum[26:0];
        balance_op <= BALANCE_IDLE;
      end else if (balance_op == BALANCE_SUBTRACT) begin
        balance    <= (balance_sum < BALANCE_FLOOR) ? BALANCE_FLOOR[26:0] : balance_sum[26:0];
        balance_op <= BALANCE_IDLE;
      end else if (add_start) begin
        balance_sum <= 28'(signed'(balance)) + balance_operand;
        balance_op  <= BALANCE_ADD;
      end else if (subtract_request) begin
        balance_sum <= 28'(signed'(balance)) + balance_operand + 28'sd1;
        balance_op  <= BALANCE_SUBTRACT;
      end
    end
  end

  // UPDATE TIME
  logic [11:0] update_timer;
  logic        update_timing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_timer      <= '0;
      update_timing     <= 1'b0;
      update_cycles_max <= '0;
    end else begin
      if (group_moved && group_count == 7'd63 && !flush_mode) begin
        update_timer  <= 12'd1;
        update_timing <= 1'b1;
      end else if (group_recorded && state == COMMIT) begin
        update_timing <= 1'b0;
        if (update_timing && !flush_commit && update_timer > update_cycles_max) begin
          update_cycles_max <= update_timer;
        end
      end else if (update_timing && update_timer != 12'hFFF) begin
        update_timer <= update_timer + 12'd1;
      end
    end
  end

  // STATUS AND CLOCK ENABLES
  logic busy_next;

  assign busy_next = state_next != IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_full           <= 1'b0;
      lane_clock_enable     <= '0;
      datapath_clock_enable <= 1'b0;
    end else begin
      window_full           <= group_count_next == 7'd64;
      datapath_clock_enable <= busy_next;
      for (int lane = 0; lane < 4; lane++) begin
        lane_clock_enable[lane] <= busy_next || (move_fire && move_lane == 2'(lane));
      end
    end
  end

endmodule
