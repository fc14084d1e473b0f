// Committer: moves staged blocks into the window, writes commit records and runs the flush sequence.
module committer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [11:0] cfg_slot_count,
  input  logic        flush_request,
  output logic        flush_busy,

  // INTAKE
  output logic        hold,
  output logic        restart,
  output logic        entry_freed,
  input  logic        intake_idle,
  input  logic        block_staged,
  input  logic        stream_start,
  input  logic [11:0] stream_slot,

  // STORE
  output logic        stage_read_valid,
  input  logic        stage_read_ready,
  output logic [5:0]  stage_read_address,
  input  logic        stage_read_return,
  output logic        record_write_valid,
  input  logic        record_write_ready,
  output logic [7:0]  record_write_address,
  output logic [31:0] record_write_data,
  input  logic [31:0] read_data,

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
  output logic        record_written,
  input  logic        record_freed,

  output logic [31:0] committed_blocks
);

  // EVENT REGISTERS ON THE FREE CLOCK
  // Pulses from other units are caught here, so none is lost while the core clock is stopped.
  logic freed_event;
  logic request_event;
  logic done_event;
  logic staged_event;
  logic stream_event;
  logic core_enable;
  logic core_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freed_event   <= 1'b0;
      request_event <= 1'b0;
      done_event    <= 1'b0;
      staged_event  <= 1'b0;
      stream_event  <= 1'b0;
      core_enable   <= 1'b0;
    end else begin
      freed_event   <= record_freed;
      request_event <= flush_request;
      done_event    <= flush_done;
      staged_event  <= block_staged;
      stream_event  <= stream_start;
      core_enable   <= core_busy | commit_valid
                     | record_freed | flush_request | flush_done | block_staged | stream_start
                     | freed_event | request_event | done_event | staged_event | stream_event;
    end
  end

  logic core_clk;

  clock_gate u_core_gate (
    .clk       (clk),
    .enable    (core_enable),
    .test_mode (test_mode),
    .gated_clk (core_clk)
  );

  // FLUSH STATE
  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_HOLD,
    FLUSH_MOVE,
    FLUSH_PARTIAL,
    FLUSH_DRAIN
  } flush_state_t;

  flush_state_t flush_state;
  logic         flush_started;
  logic         done_seen;

  assign flush_started = (flush_state == FLUSH_MOVE) | (flush_state == FLUSH_PARTIAL) | (flush_state == FLUSH_DRAIN);

  // MOVE ISSUE
  logic [9:0]  issue_block;
  logic [1:0]  issue_point;
  logic [4:0]  staged_count;   // staged blocks whose points are not all read
  logic [6:0]  held_groups;    // groups issued to the window and not yet recorded
  logic [1:0]  in_flight;
  logic [2:0]  fifo_count;
  logic        issue;
  logic        issue_last;
  logic        group_issued;

  assign stage_read_valid   = (staged_count != 5'd0) & ~held_groups[6] & (({1'b0, fifo_count} + {2'b00, in_flight}) < 4'd4);
  assign stage_read_address = {issue_block[3:0], issue_point};

  assign issue        = stage_read_valid & stage_read_ready;
  assign issue_last   = issue & (issue_point == 2'd3);
  assign group_issued = issue_last & (issue_block[3:0] == 4'hF);

  // A complete group staged at a flush moves in and takes its own update first, so the flush must not
  // start until its group_moved pulse has gone out.
  logic [5:0] group_fill;
  logic       group_pending;

  assign group_fill    = {2'b00, issue_block[3:0]} + {1'b0, staged_count};
  assign group_pending = group_fill[4] | group_fill[5] | (in_flight != 2'd0) | (fifo_count != 3'd0) | group_moved;

  // MOVE BUFFER
  logic [31:0] fifo_data [4];
  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;
  logic [9:0]  out_block;
  logic [1:0]  out_point;
  logic        move_take;
  logic        group_complete;

  assign move_valid   = (fifo_count != 3'd0);
  assign move_lane    = out_block[1:0];
  assign move_address = out_block[9:2];
  assign move_point   = out_point;
  assign move_length  = fifo_data[fifo_read][15:0];
  assign move_slope   = fifo_data[fifo_read][31:16];

  assign move_take      = move_valid & move_ready;
  assign group_complete = move_take & (out_point == 2'd3) & (out_block[3:0] == 4'hF);

  // FLUSH CONDITIONS
  logic all_moved;
  logic partial_group;
  logic intake_settled;

  assign all_moved      = (staged_count == 5'd0) & ~staged_event & (in_flight == 2'd0) & (fifo_count == 3'd0);
  assign partial_group  = (out_block[3:0] != 4'h0);
  assign intake_settled = intake_idle & ~staged_event & ~stream_event;

  logic group_added;

  assign group_added = group_issued | ((flush_state == FLUSH_MOVE) & all_moved & partial_group);

  // COMMIT RECORD FIELDS
  logic [10:0] pending_blocks;   // staged blocks not yet committed
  logic [3:0]  commit_index;
  logic        commit_take;
  logic        commit_exists;
  logic        commit_last;

  logic [15:0] length0;
  logic [15:0] length1;
  logic [15:0] length2;
  logic [15:0] length3;
  logic [15:0] cleanup;
  logic [15:0] refinement;
  logic [13:0] offset;
  logic [1:0]  passes;
  logic        coarse;
  logic [1:0]  fine_start;

  assign length0 = commit_lengths[15:0];
  assign length1 = commit_lengths[31:16];
  assign length2 = commit_lengths[47:32];
  assign length3 = commit_lengths[63:48];

  // The fine cleanup segment starts floor(L1/8) plus one to three words into the slot, from the
  // rounding of the two coarse segments, so no subtraction is needed for the offset.
  assign fine_start = 2'd1 + 2'(length0[2:0] != 3'd0) + 2'(length1[2:0] != length0[2:0]) - 2'(length1[2:0] < length0[2:0]);

  always_comb begin
    cleanup    = 16'd0;
    refinement = 16'd0;
    offset     = 14'd0;
    passes     = 2'd0;
    coarse     = 1'b0;
    case (commit_point)
      3'd0: begin
        cleanup = length0;
        offset  = 14'd1;
        passes  = 2'd1;
        coarse  = 1'b1;
      end
      3'd1: begin
        cleanup    = length0;
        refinement = length1 - length0;
        offset     = 14'd1;
        passes     = 2'd2;
        coarse     = 1'b1;
      end
      3'd2: begin
        cleanup = length2;
        offset  = {1'b0, length1[15:3]} + {12'd0, fine_start};
        passes  = 2'd1;
      end
      3'd3: begin
        cleanup    = length2;
        refinement = length3 - length2;
        offset     = {1'b0, length1[15:3]} + {12'd0, fine_start};
        passes     = 2'd2;
      end
      default: begin
      end
    endcase
  end

  // RECORD WRITES
  // A transfer is held by the window until its word B is written, so the words need no register.
  logic        record_phase;     // word A is written
  logic [11:0] slot;
  logic [11:0] slot_step;

  assign commit_exists = (pending_blocks != 11'd0);
  assign commit_last   = flush_started & (pending_blocks == 11'd1);
  assign slot_step     = slot + 12'd1;

  // RING
  logic [6:0] ring_index;   // 32 + entry, so that {ring_index, word} is the store address
  logic [6:0] ring_used;
  logic       ring_ok;
  logic       write_grant;
  logic       record_done;

  assign ring_ok = (ring_used != 7'd96);

  // A transfer waits for the core clock, because a write or a take without its edge would be lost.
  assign record_write_valid   = core_enable & commit_valid & commit_exists & (record_phase | ring_ok);
  assign record_write_address = {ring_index, record_phase};
  assign record_write_data    = record_phase ? {2'b00, commit_last, slot, coarse, passes, offset} : {refinement, cleanup};

  assign write_grant  = record_write_valid & record_write_ready;
  assign record_done  = write_grant & record_phase;
  assign commit_ready = core_enable & (~commit_exists | (record_phase & record_write_ready));
  assign commit_take  = commit_valid & commit_ready;

  // CLOCK ENABLE
  assign core_busy = (staged_count != 5'd0) | (in_flight != 2'd0) | (fifo_count != 3'd0)
                   | record_phase | (flush_state != FLUSH_IDLE)
                   | group_moved | group_recorded | flush_start | flush_end
                   | record_written | entry_freed | restart;

  // MOVES
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_block  <= 10'd0;
      issue_point  <= 2'd0;
      staged_count <= 5'd0;
      in_flight    <= 2'd0;
      fifo_count   <= 3'd0;
      fifo_write   <= 2'd0;
      fifo_read    <= 2'd0;
      out_block    <= 10'd0;
      out_point    <= 2'd0;
      entry_freed  <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        fifo_data[i] <= 32'd0;
      end
    end else begin
      entry_freed <= issue_last;

      if (restart) begin
        issue_block <= 10'd0;
        issue_point <= 2'd0;
        out_block   <= 10'd0;
        out_point   <= 2'd0;
      end else begin
        if (issue) begin
          issue_point <= issue_point + 2'd1;
          if (issue_last) begin
            issue_block <= issue_block + 10'd1;
          end
        end
        if (move_take) begin
          out_point <= out_point + 2'd1;
          if (out_point == 2'd3) begin
            out_block <= out_block + 10'd1;
          end
        end
      end

      if (staged_event & ~issue_last) begin
        staged_count <= staged_count + 5'd1;
      end else if (issue_last & ~staged_event) begin
        staged_count <= staged_count - 5'd1;
      end

      if (issue & ~stage_read_return) begin
        in_flight <= in_flight + 2'd1;
      end else if (stage_read_return & ~issue) begin
        in_flight <= in_flight - 2'd1;
      end

      if (stage_read_return) begin
        fifo_data[fifo_write] <= read_data;
        fifo_write            <= fifo_write + 2'd1;
      end
      if (move_take) begin
        fifo_read <= fifo_read + 2'd1;
      end
      if (stage_read_return & ~move_take) begin
        fifo_count <= fifo_count + 3'd1;
      end else if (move_take & ~stage_read_return) begin
        fifo_count <= fifo_count - 3'd1;
      end
    end
  end

  // COMMIT RECORDS
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_blocks   <= 11'd0;
      commit_index     <= 4'd0;
      record_phase     <= 1'b0;
      slot             <= 12'd0;
      ring_index       <= 7'd32;
      ring_used        <= 7'd0;
      record_written   <= 1'b0;
      group_recorded   <= 1'b0;
      committed_blocks <= 32'd0;
    end else begin
      record_written <= record_done;
      group_recorded <= commit_take & (commit_index == 4'hF);

      if (commit_take) begin
        record_phase <= 1'b0;
        commit_index <= commit_index + 4'd1;
      end else if (write_grant) begin
        record_phase <= 1'b1;
      end

      if (restart) begin
        commit_index <= 4'd0;
      end

      if (staged_event & ~(commit_take & commit_exists)) begin
        pending_blocks <= pending_blocks + 11'd1;
      end else if (commit_take & commit_exists & ~staged_event) begin
        pending_blocks <= pending_blocks - 11'd1;
      end

      // slot of the next block, counted from the first block of the stream
      if (stream_event) begin
        slot <= stream_slot;
      end else if (commit_take & commit_exists) begin
        slot <= (slot_step == cfg_slot_count) ? 12'd0 : slot_step;
      end

      // ring entries, kept across a flush
      if (record_done) begin
        ring_index <= (ring_index == 7'd127) ? 7'd32 : ring_index + 7'd1;
      end

      if (record_done & ~freed_event) begin
        ring_used <= ring_used + 7'd1;
      end else if (freed_event & ~record_done) begin
        ring_used <= ring_used - 7'd1;
      end

      if (record_done) begin
        committed_blocks <= committed_blocks + 32'd1;
      end
    end
  end

  // FLUSH SEQUENCE
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
      flush_busy  <= 1'b0;
      hold        <= 1'b0;
      done_seen   <= 1'b0;
      flush_start <= 1'b0;
      flush_end   <= 1'b0;
      group_moved <= 1'b0;
      restart     <= 1'b0;
      held_groups <= 7'd0;
    end else begin
      flush_start <= 1'b0;
      flush_end   <= 1'b0;
      group_moved <= group_complete;
      restart     <= 1'b0;

      if (done_event & (flush_state != FLUSH_IDLE)) begin
        done_seen <= 1'b1;
      end

      case (flush_state)
        FLUSH_IDLE: begin
          if (request_event) begin
            flush_busy  <= 1'b1;
            hold        <= 1'b1;
            flush_state <= FLUSH_HOLD;
          end
        end

        FLUSH_HOLD: begin
          if (intake_settled & ~group_pending) begin
            if (pending_blocks == 11'd0) begin
              flush_busy  <= 1'b0;
              hold        <= 1'b0;
              restart     <= 1'b1;
              flush_state <= FLUSH_IDLE;
            end else begin
              flush_start <= 1'b1;
              flush_state <= FLUSH_MOVE;
            end
          end
        end

        FLUSH_MOVE: begin
          if (all_moved) begin
            if (partial_group) begin
              group_moved <= 1'b1;
              flush_state <= FLUSH_PARTIAL;
            end else begin
              flush_end   <= 1'b1;
              flush_state <= FLUSH_DRAIN;
            end
          end
        end

        FLUSH_PARTIAL: begin
          flush_end   <= 1'b1;
          flush_state <= FLUSH_DRAIN;
        end

        FLUSH_DRAIN: begin
          if ((done_seen | done_event) & (pending_blocks == 11'd0)) begin
            flush_busy  <= 1'b0;
            hold        <= 1'b0;
            done_seen   <= 1'b0;
            restart     <= 1'b1;
            flush_state <= FLUSH_IDLE;
          end
        end

        default: begin
          flush_state <= FLUSH_IDLE;
        end
      endcase

      // groups in the window, counted when issued and released when recorded
      if (group_added & ~group_recorded) begin
        held_groups <= held_groups + 7'd1;
      end else if (group_recorded & ~group_added) begin
        held_groups <= held_groups - 7'd1;
      end
    end
  end

endmodule
