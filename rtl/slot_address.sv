// Sequential slot address, SEG_BASE plus slot times SLOT_STRIDE modulo 2^24.
module slot_address (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [11:0] slot,
  input  logic [13:0] stride,
  input  logic [23:0] base,

  output logic        busy,
  output logic [23:0] address
);

  // One slot bit a cycle, low bit first, ending at the highest set bit
  logic [11:0] multiplier;
  logic [23:0] multiplicand;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplier   <= 12'd0;
      multiplicand <= 24'd0;
      address      <= 24'd0;
    end else if (start) begin
      multiplier   <= slot;
      multiplicand <= {10'd0, stride};
      address      <= base;
    end else if (busy) begin
      multiplier   <= multiplier >> 1;
      multiplicand <= multiplicand << 1;
      if (multiplier[0]) begin
        address <= address + multiplicand;
      end
    end
  end

  assign busy = multiplier != 12'd0;

endmodule
