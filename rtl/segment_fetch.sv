// Segment buffer reads: request arbitration, return buffer with credits and post-reset drain.
module segment_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [15:0] cfg_drain_cycles,
  input  logic        builder_wanted,     // packet builder clocked in the next cycle

  // DESCRIPTOR REQUESTS
  input  logic        desc_req_valid,
  output logic        desc_req_ready,
  input  logic [23:0] desc_req_address,

  // SEGMENT WORD REQUESTS
  input  logic        word_req_valid,
  output logic        word_req_ready,
  input  logic [23:0] word_req_address,
  input  logic [2:0]  word_req_bytes,     // 0 means 8
  input  logic        word_req_end,
  input  logic        word_req_tile_last,

  // DESCRIPTOR RETURNS
  output logic        desc_ret_valid,
  input  logic        desc_ret_ready,
  output logic [34:0] desc_ret_data,

  // SEGMENT WORD RETURNS
  output logic        word_ret_valid,
  input  logic        word_ret_ready,
  output logic [63:0] word_ret_data,
  output logic [2:0]  word_ret_bytes,
  output logic        word_ret_end,
  output logic        word_ret_tile_last,

  // SEGMENT BUFFER PORTS
  output logic        seg_req_valid,
  input  logic        seg_req_ready,
  output logic [23:0] seg_req_addr,
  input  logic        seg_ret_valid,
  input  logic [63:0] seg_ret_data
);

  // CLOCK GATE
  // Requests are only offered while the packet builder is clocked, so the builder's next enable opens this gate in
  // time for the first one.
  logic       gated_clk;
  logic       enable;
  logic       wanted;
  logic       issue;
  logic       drain_over;
  logic [3:0] credits;

  assign wanted = builder_wanted | issue | ~drain_over | (credits != 4'd8);

  // No reset, because a flop that resets high maps to an inverted flop and an inverter in this kit, and the tree
  // needs the enable straight from a register. The drain holds wanted high through a reset, so the gate is open in
  // the first cycle after the release.
  always_ff @(posedge clk) begin
    enable <= wanted;
  end

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // DRAIN AFTER RESET
  // The count stops once the drain is over, so a later LOAD never reopens it.
  logic [15:0] drain_count;
  logic        drain_done;

  assign drain_done = drain_over | (drain_count >= cfg_drain_cycles);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= 16'd0;
      drain_over  <= 1'b0;
    end else if (!drain_over) begin
      drain_over <= drain_done;
      if (!drain_done) begin
        drain_count <= drain_count + 16'd1;
      end
    end
  end

  // RETURN PORT REGISTERS
  logic        return_valid;
  logic [63:0] return_data;
  logic        return_open;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_data  <= 64'd0;
      return_open  <= 1'b0;
    end else begin
      return_valid <= seg_ret_valid;
      return_data  <= seg_ret_data;
      return_open  <= drain_done;
    end
  end

  // RETURN BUFFER STATE
  // Eight words of room: a head register and a ring of seven behind it. A word written to a
  // full ring lands in the entry being read in the same cycle. Tags are claimed in
  // request order at issue, and a credit is a word of room not yet claimed.
  logic [2:0] claim_pointer;
  logic [2:0] tag_pointer;
  logic [3:0] in_flight;
  logic [2:0] ring_write_pointer;
  logic [2:0] ring_read_pointer;
  logic [2:0] ring_count;
  logic       buffer_room;
  logic       ring_empty;
  logic       head_valid;
  logic       head_free;
  logic       head_load;
  logic       return_write;
  logic       ring_write;
  logic       ring_read;
  logic       pop;

  assign buffer_room  = credits != 4'd0;
  assign ring_empty   = ring_count == 3'd0;

  // A return with no request in flight is dropped
  assign return_write = return_valid & return_open & (in_flight != 4'd0);

  // Every return is written to the ring. With the ring empty it also goes straight into the
  // head, costing no cycle, and is read out of the ring at once.
  assign head_free    = ~head_valid | pop;
  assign head_load    = head_free & (~ring_empty | return_write);
  assign ring_read    = head_load;
  assign ring_write   = return_write;

  // ARBITRATION
  logic        request_ready;
  logic        issue_desc;
  logic [23:0] issue_address;

  // Requests wait for the registered end of the drain, one cycle after the returns open
  assign desc_req_ready = request_ready & drain_over & buffer_room;
  assign word_req_ready = request_ready & drain_over & buffer_room & ~desc_req_valid;

  assign issue_desc    = desc_req_valid & desc_req_ready;
  assign issue         = issue_desc | (word_req_valid & word_req_ready);
  assign issue_address = desc_req_valid ? desc_req_address : word_req_address;

  output_buffer #(
    .WIDTH (24)
  ) u_request_buffer (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .in_valid  (issue),
    .in_ready  (request_ready),
    .in_data   (issue_address),
    .out_valid (seg_req_valid),
    .out_ready (seg_req_ready),
    .out_data  (seg_req_addr)
  );

  // TAGS AND RING
  logic [7:0]  tag_desc;
  logic [2:0]  tag_bytes [8];
  logic [7:0]  tag_end;
  logic [7:0]  tag_tile_last;
  logic [63:0] ring_data [7];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_desc      <= 8'd0;
      tag_end       <= 8'd0;
      tag_tile_last <= 8'd0;
      for (int i = 0; i < 8; i++) begin
        tag_bytes[i] <= 3'd0;
      end
    end else if (issue) begin
      tag_desc[claim_pointer]      <= issue_desc;
      tag_bytes[claim_pointer]     <= issue_desc ? 3'd0 : word_req_bytes;
      tag_end[claim_pointer]       <= ~issue_desc & word_req_end;
      tag_tile_last[claim_pointer] <= ~issue_desc & word_req_tile_last;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 7; i++) begin
        ring_data[i] <= 64'd0;
      end
    end else if (ring_write) begin
      ring_data[ring_write_pointer] <= return_data;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_pointer      <= 3'd0;
      tag_pointer        <= 3'd0;
      credits            <= 4'd8;
      in_flight          <= 4'd0;
      ring_write_pointer <= 3'd0;
      ring_read_pointer  <= 3'd0;
      ring_count         <= 3'd0;
    end else begin
      if (issue & ~pop) begin
        credits <= credits - 4'd1;
      end else if (pop & ~issue) begin
        credits <= credits + 4'd1;
      end
      if (issue & ~return_write) begin
        in_flight <= in_flight + 4'd1;
      end else if (return_write & ~issue) begin
        in_flight <= in_flight - 4'd1;
      end
      if (issue) begin
        claim_pointer <= claim_pointer + 3'd1;
      end
      if (head_load) begin
        tag_pointer <= tag_pointer + 3'd1;
      end
      if (ring_write) begin
        ring_write_pointer <= (ring_write_pointer == 3'd6) ? 3'd0 : ring_write_pointer + 3'd1;
      end
      if (ring_read) begin
        ring_read_pointer <= (ring_read_pointer == 3'd6) ? 3'd0 : ring_read_pointer + 3'd1;
      end
      if (ring_write & ~ring_read) begin
        ring_count <= ring_count + 3'd1;
      end else if (ring_read & ~ring_write) begin
        ring_count <= ring_count - 3'd1;
      end
    end
  end

  // HEAD REGISTER
  // The head is registered so the ring's read mux stays out of the consumers' paths
  logic [63:0] head_data;
  logic        head_desc;
  logic [2:0]  head_bytes;
  logic        head_end;
  logic        head_tile_last;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid     <= 1'b0;
      head_data      <= 64'd0;
      head_desc      <= 1'b0;
      head_bytes     <= 3'd0;
      head_end       <= 1'b0;
      head_tile_last <= 1'b0;
    end else if (head_load) begin
      head_valid     <= 1'b1;
      head_data      <= ring_empty ? return_data : ring_data[ring_read_pointer];
      head_desc      <= tag_desc[tag_pointer];
      head_bytes     <= tag_bytes[tag_pointer];
      head_end       <= tag_end[tag_pointer];
      head_tile_last <= tag_tile_last[tag_pointer];
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  assign desc_ret_valid     = head_valid & head_desc;
  assign desc_ret_data      = head_data[34:0];
  assign word_ret_valid     = head_valid & ~head_desc;
  assign word_ret_data      = head_data;
  assign word_ret_bytes     = head_bytes;
  assign word_ret_end       = head_end;
  assign word_ret_tile_last = head_tile_last;

  assign pop = (desc_ret_valid & desc_ret_ready) | (word_ret_valid & word_ret_ready);

endmodule
