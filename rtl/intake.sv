// Record intake: port registers, framing and resync, then the hull engine on its own clock gate.
module intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // RECORDS
  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [63:0] rec_data,
  input  logic        rec_last,

  input  logic        cfg_enable,

  // COMMITTER
  input  logic        hold,
  input  logic        restart,
  input  logic        entry_freed,
  output logic        idle,
  output logic        block_staged,
  output logic        stream_start,
  output logic [11:0] stream_slot,

  // STAGING WRITES
  output logic        stage_write_valid,
  output logic [5:0]  stage_write_address,
  output logic [31:0] stage_write_data,

  // STATUS
  output logic [15:0] misframed_count,
  output logic [15:0] discarded_count
);

  // PORT REGISTERS
  logic        port_valid;
  logic        port_last;
  logic [63:0] port_data;
  logic        ready_sampled;   // rec_ready in the cycle the port registers were loaded
  logic        beat_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid    <= 1'b0;
      port_last     <= 1'b0;
      port_data     <= 64'd0;
      ready_sampled <= 1'b0;
    end else begin
      port_valid    <= rec_valid;
      port_last     <= rec_last;
      port_data     <= rec_data;
      ready_sampled <= rec_ready;
    end
  end

  assign beat_valid = port_valid & ready_sampled;

  // SKID ENTRY AND SOURCE
  // Ready is a flop, so one beat can still arrive after the framing stage blocks.
  logic        skid_valid;
  logic        skid_last;
  logic [63:0] skid_data;
  logic        source_valid;
  logic        source_last;
  logic [63:0] source_data;
  logic        record_full;
  logic        record_take;
  logic        engine_take;
  logic        engine_enable;
  logic        engine_clk;
  logic        blocked;
  logic        consume;

  assign source_valid = skid_valid | beat_valid;
  assign source_last  = skid_valid ? skid_last : port_last;
  assign source_data  = skid_valid ? skid_data : port_data;

  assign record_take = engine_take & engine_enable;
  assign blocked     = record_full & ~record_take;
  assign consume     = source_valid & ~blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= source_valid & blocked;
    end
  end

  // The engine clock runs whenever the record register is full, so it also loads the skid entry
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_last <= 1'b0;
      skid_data <= 64'd0;
    end else if (beat_valid & blocked & ~skid_valid) begin
      skid_last <= port_last;
      skid_data <= port_data;
    end
  end

  // FRAMING
  logic [1:0]  beat_count;
  logic [1:0]  beat_count_next;
  logic        dropping;
  logic        dropping_next;
  logic        complete;
  logic        misframed;
  logic        discard;
  logic        accept;
  logic        resync;

  logic [63:0] record_lengths;
  logic [47:0] record_coarse_distortion;
  logic [47:0] record_fine_distortion;
  logic [11:0] record_slot;
  logic        record_first;
  logic        record_misframed;
  logic        record_stream_first;

  always_comb begin
    beat_count_next = beat_count;
    dropping_next   = dropping;
    complete        = 1'b0;
    misframed       = 1'b0;
    if (consume) begin
      if (dropping) begin
        dropping_next = ~source_last;
      end else begin
        case (beat_count)
          2'd0: begin
            complete        = source_last;
            misframed       = source_last;
            beat_count_next = source_last ? 2'd0 : 2'd1;
          end
          2'd1: begin
            complete        = source_last;
            misframed       = source_last;
            beat_count_next = source_last ? 2'd0 : 2'd2;
          end
          default: begin
            complete        = 1'b1;
            misframed       = ~source_last;
            dropping_next   = ~source_last;
            beat_count_next = 2'd0;
          end
        endcase
      end
    end
  end

  // While waiting for a tile-part, only a well-framed record with the first-block flag starts the stream.
  assign discard = complete & resync & (misframed | ~record_first);
  assign accept  = complete & ~discard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count  <= 2'd0;
      dropping    <= 1'b0;
      resync      <= 1'b1;
      record_full <= 1'b0;
    end else begin
      beat_count <= beat_count_next;
      dropping   <= dropping_next;

      if (accept) begin
        record_full <= 1'b1;
      end else if (record_take) begin
        record_full <= 1'b0;
      end

      if (restart) begin
        resync <= 1'b1;
      end else if (accept) begin
        resync <= 1'b0;
      end
    end
  end

  // Record fields change only with a beat consumed, in a cycle that the engine clock covers
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_misframed         <= 1'b0;
      record_stream_first      <= 1'b0;
      record_lengths           <= 64'd0;
      record_coarse_distortion <= 48'd0;
      record_fine_distortion   <= 48'd0;
      record_slot              <= 12'd0;
      record_first             <= 1'b0;
      discarded_count          <= 16'd0;
    end else begin
      if (consume & ~dropping) begin
        case (beat_count)
          2'd0: begin
            record_lengths <= source_data;
          end
          2'd1: begin
            record_coarse_distortion <= source_data[47:0];
            record_slot              <= source_data[59:48];
            record_first             <= source_data[63];
          end
          default: begin
            record_fine_distortion <= source_data[47:0];
          end
        endcase
      end

      if (accept) begin
        record_misframed    <= misframed;
        record_stream_first <= resync;
      end

      if (discard & (discarded_count != 16'hFFFF)) begin
        discarded_count <= discarded_count + 16'd1;
      end
    end
  end

  // READY
  // Under hold, ready opens for single beats and only to finish a record already started. This holds with ENABLE
  // clear too, so a flush completes a record that ENABLE 0 paused.
  logic record_full_next;
  logic skid_valid_next;
  logic ready_next;

  assign record_full_next = accept | (record_full & ~record_take);
  assign skid_valid_next  = source_valid & blocked;

  always_comb begin
    if (record_full_next || skid_valid_next) begin
      ready_next = 1'b0;
    end else if (hold) begin
      ready_next = (beat_count_next != 2'd0) & ~rec_ready;
    end else begin
      ready_next = cfg_enable;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_ready <= 1'b0;
    end else begin
      rec_ready <= ready_next;
    end
  end

  // HULL ENGINE CLOCK
  // A beat taken at the port opens the gate for the cycle in which the framing stage consumes it. The engine is
  // idle with no record in those extra cycles, so they change nothing in it.
  logic engine_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_enable <= 1'b0;
    end else begin
      engine_enable <= record_full | record_full_next | engine_busy | (rec_valid & rec_ready);
    end
  end

  clock_gate u_engine_gate (
    .clk       (clk),
    .enable    (engine_enable),
    .test_mode (test_mode),
    .gated_clk (engine_clk)
  );

  // HULL ENGINE
  logic       entry_free;
  logic       write_valid;
  logic [1:0] write_point;
  logic       block_first;

  hull_engine u_hull_engine (
    .clk                      (engine_clk),
    .rst_n                    (rst_n),
    .record_valid             (record_full),
    .record_take              (engine_take),
    .record_lengths           (record_lengths),
    .record_coarse_distortion (record_coarse_distortion),
    .record_fine_distortion   (record_fine_distortion),
    .record_slot              (record_slot),
    .record_misframed         (record_misframed),
    .record_stream_first      (record_stream_first),
    .entry_free               (entry_free),
    .write_valid              (write_valid),
    .write_point              (write_point),
    .write_data               (stage_write_data),
    .block_first              (block_first),
    .stream_slot              (stream_slot),
    .busy                     (engine_busy),
    .misframed_count          (misframed_count)
  );

  // STAGING ENTRIES
  logic [4:0] occupancy;   // staged blocks not yet read out by the committer
  logic [3:0] entry;

  assign block_staged        = write_valid & (write_point == 2'd3);
  assign stream_start        = block_staged & block_first;
  assign entry_free          = ~occupancy[4];
  assign stage_write_valid   = write_valid;
  assign stage_write_address = {entry, write_point};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= 5'd0;
      entry     <= 4'd0;
    end else begin
      if (block_staged & ~entry_freed) begin
        occupancy <= occupancy + 5'd1;
      end else if (entry_freed & ~block_staged) begin
        occupancy <= occupancy - 5'd1;
      end
      if (restart) begin
        entry <= 4'd0;
      end else if (block_staged) begin
        entry <= entry + 4'd1;
      end
    end
  end

  // FLUSH HANDSHAKE
  assign idle = (beat_count == 2'd0) & ~skid_valid & ~beat_valid & ~rec_ready & ~record_full & ~engine_busy;

endmodule
