// Piecewise-linear log2 with eight fraction bits, in two register stages.
module log2_unit #(
  parameter int WIDTH         = 25,
  parameter int EXPONENT_BITS = 5
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       load_exponent,
  input  logic                       load_result,
  input  logic [WIDTH-1:0]           value,          // held from load_exponent to load_result
  output logic [EXPONENT_BITS+7:0]   result
);

  // LEADING ONE
  logic [WIDTH-1:0]         above;
  logic [WIDTH-1:0]         leading;
  logic [EXPONENT_BITS-1:0] position;

  always_comb begin
    above[WIDTH-1] = 1'b0;
    for (int i = WIDTH - 2; i >= 0; i--) begin
      above[i] = above[i+1] | value[i+1];
    end
  end

  assign leading = value & ~above;

  always_comb begin
    position = '0;
    for (int i = 0; i < WIDTH; i++) begin
      position = position | (leading[i] ? EXPONENT_BITS'(i) : '0);
    end
  end

  logic [EXPONENT_BITS-1:0] exponent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent <= '0;
    end else if (load_exponent) begin
      exponent <= position;
    end
  end

  // FRACTION
  // floor(x * 256 / 2^e) has its leading one at bit 8, so its low byte is the fraction.
  logic [7:0] fraction;

  assign fraction = 8'({value, 8'd0} >> exponent);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else if (load_result) begin
      result <= {exponent, fraction};
    end
  end

endmodule
