// Core end of the register channel on clk_core.
module core_access (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // FROM THE REGISTER SIDE
  input  logic        channel_request,
  input  logic        hold_load,
  input  logic        hold_flush,
  input  logic [3:0]  hold_address,
  input  logic        hold_enable,
  input  logic [15:0] hold_allowance,
  input  logic [25:0] hold_balance_cap,
  input  logic [11:0] hold_slot_count,
  input  logic [13:0] hold_slot_stride,
  input  logic [23:0] hold_seg_base,
  input  logic [15:0] hold_drain_cycles,

  // TO THE REGISTER SIDE
  output logic        acknowledge,
  output logic        refused,
  output logic        load_needed,
  output logic [31:0] read_data,

  // CONFIGURATION COPY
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

  // REQUEST SYNCHRONIZER
  logic request_synced;

  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (channel_request),
    .data_out (request_synced)
  );

  // LINK STATE
  // A request seen high before the link is up was raised before or during a
  // core reset, so it is refused. The link comes up once the request is seen
  // low, counted from the second edge after reset, when the synchronizer no
  // longer shows its reset value.
  logic [1:0] settle;
  logic       settled;
  logic       link_up;

  assign settled = settle[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle  <= 2'b00;
      link_up <= 1'b0;
      refused <= 1'b0;
    end else begin
      settle  <= {settle[0], 1'b1};
      refused <= ~link_up & request_synced;
      if (settled & ~request_synced) begin
        link_up <= 1'b1;
      end
    end
  end

  // TRANSFER STEPS
  logic       decode_step;
  logic       execute_step;
  logic       start;
  logic       op_load;
  logic       op_flush;
  logic [3:0] op_address;
  logic       load_strobe;
  logic       read_strobe;

  assign start = link_up & request_synced & ~decode_step & ~execute_step & ~acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_step   <= 1'b0;
      execute_step  <= 1'b0;
      op_load       <= 1'b0;
      op_flush      <= 1'b0;
      op_address    <= 4'd0;
      load_strobe   <= 1'b0;
      read_strobe   <= 1'b0;
      flush_request <= 1'b0;
      acknowledge   <= 1'b0;
      load_needed   <= 1'b1;
    end else begin
      decode_step   <= start;
      execute_step  <= decode_step;
      load_strobe   <= decode_step & op_load;
      read_strobe   <= decode_step;
      flush_request <= execute_step & op_flush;
      if (start) begin
        op_load    <= hold_load;
        op_flush   <= hold_flush;
        op_address <= hold_address;
      end
      if (execute_step) begin
        acknowledge <= 1'b1;
      end else if (!request_synced) begin
        acknowledge <= 1'b0;
      end
      if (load_strobe) begin
        load_needed <= 1'b0;
      end
    end
  end

  // CONFIGURATION COPY
  // Clocked by the free-running clock, so that the reset values are taken
  // even where a simulator sees the reset low from time zero without an edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable       <= 1'b0;
      cfg_allowance    <= 16'd0;
      cfg_balance_cap  <= 26'h3FF_FFFF;
      cfg_slot_count   <= 12'd0;
      cfg_slot_stride  <= 14'd256;
      cfg_seg_base     <= 24'd0;
      cfg_drain_cycles <= 16'd512;
    end else if (load_strobe) begin
      cfg_enable       <= hold_enable;
      cfg_allowance    <= hold_allowance;
      cfg_balance_cap  <= hold_balance_cap;
      cfg_slot_count   <= hold_slot_count;
      cfg_slot_stride  <= hold_slot_stride;
      cfg_seg_base     <= hold_seg_base;
      cfg_drain_cycles <= hold_drain_cycles;
    end
  end

  // STATUS READ
  logic [31:0] status_word;

  always_comb begin
    status_word = 32'd0;
    if (!op_load && !op_flush) begin
      case (op_address)
        4'd9:    status_word = {last_threshold, 13'd0, over_budget, window_full, flush_busy};
        4'd10:   status_word = {discarded_count, misframed_count};
        4'd11:   status_word = committed_blocks;
        4'd12:   status_word = {5'd0, balance};
        4'd14:   status_word = {20'd0, update_cycles_max};
        default: status_word = 32'd0;
      endcase
    end
  end

  // No reset: the register side may be sampling the answer when a core reset
  // arrives, so it keeps its value until the next transfer writes it.
  logic read_clk;

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_strobe),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= status_word;
  end

endmodule
