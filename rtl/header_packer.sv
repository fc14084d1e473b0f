// Packs header bit chunks into bytes with bit stuffing and the final padding.
module header_packer (
  input  logic        clk,
  input  logic        rst_n,

  // CHUNKS
  input  logic        chunk_valid,
  output logic        chunk_ready,
  input  logic [31:0] chunk_bits,          // first bit in bit 31, unused bits 0
  input  logic [5:0]  chunk_length,        // 0 to 32
  input  logic        chunk_end,           // no bits: pad and close the header
  input  logic        chunk_body_follows,
  input  logic        chunk_tile_last,

  // HEADER BYTES
  output logic        byte_valid,
  input  logic        byte_ready,
  output logic [7:0]  byte_data,
  output logic        byte_end,
  output logic        byte_body_follows,
  output logic        byte_tile_last,

  output logic        busy
);

  // BIT ACCUMULATOR
  // Pending bits sit at the top of the accumulator, zero below them. A byte leaves only while
  // more bits follow it, so the closing chunk always finds the last byte still here.
  logic [39:0] pending;
  logic [5:0]  fill;
  logic        after_ff;
  logic        zero_pending;
  logic        emit;
  logic [7:0]  next_byte;
  logic [5:0]  shift;
  logic [5:0]  kept;
  logic        take_bits;
  logic        close;
  logic        closing_ff;
  logic [39:0] placed;

  assign next_byte   = after_ff ? {1'b0, pending[39:33]} : pending[39:32];
  assign emit        = byte_ready & ~zero_pending & (after_ff ? (fill > 6'd7) : (fill > 6'd8));
  assign shift       = emit ? (after_ff ? 6'd7 : 6'd8) : 6'd0;
  assign kept        = fill - shift;

  // Bits are taken only with at most one byte pending, so 40 bits hold any chunk
  assign take_bits   = chunk_valid & ~chunk_end & (fill <= 6'd8);

  // Closing: the last partial byte, padded, then 0x00 if the header ended on 0xFF
  assign close       = chunk_valid & chunk_end & byte_ready & ~emit;
  assign closing_ff  = ~zero_pending & ~after_ff & (fill == 6'd8) & (pending[39:32] == 8'hFF);

  assign chunk_ready = take_bits | (close & ~closing_ff);
  assign placed      = {chunk_bits, 8'd0} >> kept[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending      <= 40'd0;
      fill         <= 6'd0;
      after_ff     <= 1'b0;
      zero_pending <= 1'b0;
    end else if (close) begin
      if (closing_ff) begin
        zero_pending <= 1'b1;
      end else begin
        zero_pending <= 1'b0;
      end
      pending  <= 40'd0;
      fill     <= 6'd0;
      after_ff <= 1'b0;
    end else begin
      if (take_bits) begin
        pending <= (pending << shift) | placed;
        fill    <= kept + chunk_length;
      end else if (emit) begin
        pending <= pending << shift;
        fill    <= kept;
      end
      if (emit) begin
        after_ff <= next_byte == 8'hFF;
      end
    end
  end

  // BYTE OUT
  assign byte_valid        = emit | close;
  assign byte_data         = (close & zero_pending) ? 8'h00 : next_byte;
  assign byte_end          = close & ~closing_ff;
  assign byte_body_follows = close & ~closing_ff & chunk_body_follows;
  assign byte_tile_last    = close & ~closing_ff & chunk_tile_last;

  assign busy = (fill != 6'd0) | zero_pending;

endmodule
