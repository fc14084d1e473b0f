// Register port and configuration registers on clk_reg, with the register end of the core channel.
module register_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // HOST
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // FROM THE CORE SIDE
  input  logic        core_rst_n,
  input  logic        core_acknowledge,
  input  logic        core_refused,
  input  logic        core_load_needed,
  input  logic [31:0] core_read_data,

  // TO THE CORE SIDE
  output logic        channel_request,
  output logic        hold_load,
  output logic        hold_flush,
  output logic [3:0]  hold_address,
  output logic        hold_enable,
  output logic [15:0] hold_allowance,
  output logic [25:0] hold_balance_cap,
  output logic [11:0] hold_slot_count,
  output logic [13:0] hold_slot_stride,
  output logic [23:0] hold_seg_base,
  output logic [15:0] hold_drain_cycles
);

  // PORT REGISTERS
  logic        request_in;
  logic        write_in;
  logic [7:0]  address_in;
  logic [25:0] write_data_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_in    <= 1'b0;
      write_in      <= 1'b0;
      address_in    <= 8'd0;
      write_data_in <= 26'd0;
    end else begin
      request_in    <= reg_req;
      write_in      <= reg_write;
      address_in    <= reg_addr;
      write_data_in <= reg_wdata[25:0];
    end
  end

  // SYNCHRONIZERS
  // The answer synchronizers reset to 1, so that after a register reset no
  // transfer starts before both answers are seen low through the synchronizer.
  logic acknowledge_synced;
  logic refused_synced;
  logic load_needed_synced;
  logic core_running_synced;

  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (core_acknowledge),
    .data_out (acknowledge_synced)
  );

  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_refused_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (core_refused),
    .data_out (refused_synced)
  );

  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_load_needed_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (core_load_needed),
    .data_out (load_needed_synced)
  );

  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_core_running_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (core_rst_n),
    .data_out (core_running_synced)
  );

  // ADDRESS DECODE
  logic [5:0] word;
  logic       aligned;
  logic       select_control;
  logic       select_command;
  logic       select_allowance;
  logic       select_balance_cap;
  logic       select_slot_count;
  logic       select_slot_stride;
  logic       select_seg_base;
  logic       select_drain_cycles;
  logic       select_port_status;
  logic       select_core_status;
  logic       command_load;
  logic       command_flush;
  logic       core_access;

  assign word                = address_in[7:2];
  assign aligned             = (address_in[1:0] == 2'b00);
  assign select_control      = aligned & (word == 6'd0);
  assign select_command      = aligned & (word == 6'd1);
  assign select_allowance    = aligned & (word == 6'd2);
  assign select_balance_cap  = aligned & (word == 6'd3);
  assign select_slot_count   = aligned & (word == 6'd4);
  assign select_slot_stride  = aligned & (word == 6'd5);
  assign select_seg_base     = aligned & (word == 6'd6);
  assign select_drain_cycles = aligned & (word == 6'd7);
  assign select_port_status  = aligned & (word == 6'd8);
  assign select_core_status  = aligned & (word >= 6'd9) & (word <= 6'd14);

  assign command_load  = write_in & select_command & write_data_in[0];
  assign command_flush = write_in & select_command & write_data_in[1];
  assign core_access   = (~write_in & select_core_status) | command_load | command_flush;

  // HOST ACCESS
  logic host_pending;
  logic accept;
  logic local_accept;
  logic write_accept;
  logic port_status_read;
  logic host_answer;

  assign accept           = request_in & ~reg_ack & ~host_pending;
  assign local_accept     = accept & ~core_access;
  assign write_accept     = local_accept & write_in;
  assign port_status_read = local_accept & ~write_in & select_port_status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
    end else if (accept & core_access) begin
      host_pending <= 1'b1;
    end else if (host_answer) begin
      host_pending <= 1'b0;
    end
  end

  // CONFIGURATION REGISTERS
  logic        control_enable;
  logic [15:0] allowance;
  logic [25:0] balance_cap;
  logic [11:0] slot_count;
  logic [13:0] slot_stride;
  logic [23:0] seg_base;
  logic [15:0] drain_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_enable <= 1'b0;
      allowance      <= 16'd0;
      balance_cap    <= 26'h3FF_FFFF;
      slot_count     <= 12'd0;
      slot_stride    <= 14'd256;
      seg_base       <= 24'd0;
      drain_cycles   <= 16'd512;
    end else if (write_accept) begin
      if (select_control) begin
        control_enable <= write_data_in[0];
      end
      if (select_allowance) begin
        allowance <= write_data_in[15:0];
      end
      if (select_balance_cap) begin
        balance_cap <= write_data_in[25:0];
      end
      if (select_slot_count) begin
        slot_count <= write_data_in[11:0];
      end
      if (select_slot_stride) begin
        slot_stride <= write_data_in[13:0];
      end
      if (select_seg_base) begin
        seg_base <= write_data_in[23:0];
      end
      if (select_drain_cycles) begin
        drain_cycles <= write_data_in[15:0];
      end
    end
  end

  // PORT STATUS
  logic aborted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aborted <= 1'b0;
    end else if (host_answer & ~acknowledge_synced) begin
      aborted <= 1'b1;
    end else if (port_status_read) begin
      aborted <= 1'b0;
    end
  end

  // LOCAL READ DATA
  logic [31:0] local_read_data;

  always_comb begin
    local_read_data = 32'd0;
    if (aligned && !write_in) begin
      case (word)
        6'd0:    local_read_data[0]     = control_enable;
        6'd1:    local_read_data[0]     = load_needed_synced;
        6'd2:    local_read_data[15:0]  = allowance;
        6'd3:    local_read_data[25:0]  = balance_cap;
        6'd4:    local_read_data[11:0]  = slot_count;
        6'd5:    local_read_data[13:0]  = slot_stride;
        6'd6:    local_read_data[23:0]  = seg_base;
        6'd7:    local_read_data[15:0]  = drain_cycles;
        6'd8:    local_read_data[1:0]   = {aborted, ~core_running_synced};
        default: local_read_data        = 32'd0;
      endcase
    end
  end

  // ACKNOWLEDGE AND READ DATA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else if (local_accept | host_answer) begin
      reg_ack <= 1'b1;
    end else if (!request_in) begin
      reg_ack <= 1'b0;
    end
  end

  // A refused transfer returns 0. The core side writes 0 for a command.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= 32'd0;
    end else if (local_accept) begin
      reg_rdata <= local_read_data;
    end else if (host_answer) begin
      reg_rdata <= acknowledge_synced ? core_read_data : 32'd0;
    end
  end

  // CORE CHANNEL
  // A transfer starts only when both answers are low, which also closes the
  // previous one. It launches for one cycle while the configuration snapshot is
  // taken and requests until an answer. The automatic load after a core reset
  // goes ahead of a host transfer. No transfer starts while the core is seen in
  // reset, because the core would refuse it. A transfer in flight when the core
  // is seen in reset ends at once as refused, so a core held in reset never
  // leaves the port waiting.
  logic channel_launch;
  logic channel_host;
  logic channel_open;
  logic channel_quiet;
  logic start_auto;
  logic start_host;
  logic start;
  logic answer;
  logic snapshot_strobe;

  assign channel_quiet = ~acknowledge_synced & ~refused_synced;
  assign channel_open  = ~channel_launch & ~channel_request & channel_quiet & core_running_synced;
  assign start_auto    = channel_open & load_needed_synced;
  assign start_host    = channel_open & ~load_needed_synced & host_pending;
  assign start         = start_auto | start_host;
  assign answer        = channel_request & (acknowledge_synced | refused_synced | ~core_running_synced);
  assign host_answer   = answer & channel_host;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_launch  <= 1'b0;
      channel_request <= 1'b0;
      channel_host    <= 1'b0;
      snapshot_strobe <= 1'b0;
    end else begin
      channel_launch  <= start;
      snapshot_strobe <= start_auto | (start_host & command_load);
      if (start) begin
        channel_host <= start_host;
      end
      if (channel_launch) begin
        channel_request <= 1'b1;
      end else if (answer) begin
        channel_request <= 1'b0;
      end
    end
  end

  // HOLDING REGISTERS
  // No reset: the core side may be sampling these when a register reset
  // arrives, so they keep their value and change only at the next start.
  always_ff @(posedge clk) begin
    if (start) begin
      hold_load    <= start_auto | command_load;
      hold_flush   <= start_host & command_flush;
      hold_address <= word[3:0];
    end
  end

  logic snapshot_clk;

  clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (snapshot_strobe),
    .test_mode (test_mode),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    hold_enable       <= control_enable;
    hold_allowance    <= allowance;
    hold_balance_cap  <= balance_cap;
    hold_slot_count   <= slot_count;
    hold_slot_stride  <= slot_stride;
    hold_seg_base     <= seg_base;
    hold_drain_cycles <= drain_cycles;
  end

endmodule
