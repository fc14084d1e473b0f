// Byte-aligned merge of header bytes and segment words into full codestream words.
module splicer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // HEADER BYTES
  input  logic        header_valid,
  output logic        header_ready,
  input  logic [7:0]  header_byte,
  input  logic        header_end,
  input  logic        header_body_follows,
  input  logic        header_tile_last,

  // SEGMENT WORDS
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [63:0] word_data,
  input  logic [2:0]  word_bytes,          // 0 means 8
  input  logic        word_end,
  input  logic        word_tile_last,

  // CODESTREAM
  output logic        cs_valid,
  input  logic        cs_ready,
  output logic [63:0] cs_data,
  output logic [7:0]  cs_keep,
  output logic        cs_last
);

  // CLOCK GATE
  // The gate also stays open while the output buffer holds a word, which cs_ready can take in any cycle. The merge
  // stage is empty whenever enable is low, so these extra edges leave it unchanged.
  logic       gated_clk;
  logic       enable;
  logic       clock_enable;
  logic       body_mode;
  logic       stage_valid;
  logic       tail_pending;
  logic       wanted;

  assign wanted = (body_mode ? word_valid : header_valid) | stage_valid | tail_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable       <= 1'b0;
      clock_enable <= 1'b0;
    end else begin
      enable       <= wanted;
      clock_enable <= wanted | cs_valid;
    end
  end

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // OUTPUT BUFFER
  logic        out_push;
  logic        out_room;
  logic [63:0] out_data;
  logic [7:0]  out_keep;
  logic        out_last;

  output_buffer #(
    .WIDTH (73)
  ) u_output_buffer (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .in_valid  (out_push),
    .in_ready  (out_room),
    .in_data   ({out_last, out_keep, out_data}),
    .out_valid (cs_valid),
    .out_ready (cs_ready),
    .out_data  ({cs_last, cs_keep, cs_data})
  );

  // SOURCE SELECT
  // The merge stage stalls on a full output buffer even when its item would not emit a word.
  logic        blocked;
  logic        take;
  logic [63:0] item_data;
  logic [3:0]  item_count;
  logic        item_tile_last;
  logic [2:0]  position;

  assign blocked      = tail_pending | (stage_valid & ~out_room);
  assign header_ready = enable & ~body_mode & ~blocked;
  assign word_ready   = enable & body_mode & ~blocked;
  assign take         = body_mode ? (word_valid & word_ready) : (header_valid & header_ready);

  always_comb begin
    if (body_mode) begin
      item_data      = word_data;
      item_count     = {word_bytes == 3'd0, word_bytes};
      item_tile_last = word_tile_last;
    end else begin
      item_data      = {56'd0, header_byte};
      item_count     = 4'd1;
      item_tile_last = header_tile_last;
    end
  end

  // ROTATE STAGE ONE
  // Even byte steps here, the odd step in the merge stage.
  logic [63:0] half_rotated;

  always_comb begin
    case (position[2:1])
      2'd0:    half_rotated = item_data;
      2'd1:    half_rotated = {item_data[47:0], item_data[63:48]};
      2'd2:    half_rotated = {item_data[31:0], item_data[63:32]};
      default: half_rotated = {item_data[15:0], item_data[63:16]};
    endcase
  end

  // Byte masks and word ends are formed here, so the merge stage is muxes only
  logic [3:0]  item_total;
  logic [7:0]  item_hold;
  logic [7:0]  item_keep;
  logic [7:0]  item_tail_keep;

  assign item_total = {1'b0, position} + item_count;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      item_hold[j]      = j < position;
      item_keep[j]      = j < item_total;
      item_tail_keep[j] = j + 8 < item_total;
    end
  end

  logic [63:0] stage_data;
  logic        stage_odd;
  logic [7:0]  stage_hold;
  logic [7:0]  stage_keep;
  logic [7:0]  stage_tail_keep;
  logic        stage_full;
  logic        stage_final;
  logic        stage_spill;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      body_mode       <= 1'b0;
      position        <= 3'd0;
      stage_valid     <= 1'b0;
      stage_data      <= 64'd0;
      stage_odd       <= 1'b0;
      stage_hold      <= 8'd0;
      stage_keep      <= 8'd0;
      stage_tail_keep <= 8'd0;
      stage_full      <= 1'b0;
      stage_final     <= 1'b0;
      stage_spill     <= 1'b0;
    end else begin
      if (!blocked) begin
        stage_valid <= take;
      end
      if (take) begin
        stage_data      <= half_rotated;
        stage_odd       <= position[0];
        stage_hold      <= item_hold;
        stage_keep      <= item_keep;
        stage_tail_keep <= item_tail_keep;
        stage_full      <= item_total[3];
        stage_final     <= item_tile_last & (item_total <= 4'd8);
        stage_spill     <= item_tile_last & (item_total > 4'd8);
        if (item_tile_last) begin
          position <= 3'd0;
        end else begin
          position <= item_total[2:0];
        end
        if (body_mode) begin
          body_mode <= ~word_end;
        end else begin
          body_mode <= header_end & header_body_follows;
        end
      end
    end
  end

  // ROTATE STAGE TWO AND MERGE
  logic [63:0] rotated;
  logic [63:0] merged;
  logic [63:0] accumulator;
  logic [7:0]  tail_keep;
  logic        stage_fire;

  assign rotated = stage_odd ? {stage_data[55:0], stage_data[63:56]} : stage_data;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      merged[8*j +: 8] = stage_hold[j] ? accumulator[8*j +: 8] : rotated[8*j +: 8];
    end
  end

  assign stage_fire = enable & stage_valid & ~blocked;

  // Output words: a full word, the end of a tile-part, or its spilled tail
  always_comb begin
    out_push = 1'b0;
    out_data = merged;
    out_keep = 8'hFF;
    out_last = 1'b0;
    if (tail_pending) begin
      out_push = enable;
      out_data = accumulator;
      out_keep = tail_keep;
      out_last = 1'b1;
    end else if (stage_valid) begin
      out_push = enable & (stage_full | stage_final | stage_spill);
      if (stage_final) begin
        out_keep = stage_keep;
        out_last = 1'b1;
      end
    end
    for (int j = 0; j < 8; j++) begin
      if (!out_keep[j]) begin
        out_data[8*j +: 8] = 8'd0;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator  <= 64'd0;
      tail_pending <= 1'b0;
      tail_keep    <= 8'd0;
    end else begin
      if (tail_pending) begin
        if (out_room) begin
          tail_pending <= 1'b0;
        end
      end else if (stage_fire) begin
        if (stage_full) begin
          accumulator <= rotated;
        end else begin
          accumulator <= merged;
        end
        if (stage_spill) begin
          tail_pending <= 1'b1;
          tail_keep    <= stage_tail_keep;
        end
      end
    end
  end

endmodule
