// Field-wise sum of two lane readouts, registered where their channels meet the spine.
module pair_adder #(
  parameter int FIELDS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [FIELDS*24-1:0] first_readout,
  input  logic [FIELDS*24-1:0] second_readout,
  output logic [FIELDS*25-1:0] sum
);

  for (genvar field = 0; field < FIELDS; field++) begin : g_field
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sum[25*field +: 25] <= '0;
      end else begin
        sum[25*field +: 25] <= 25'(first_readout[24*field +: 24]) + 25'(second_readout[24*field +: 24]);
      end
    end
  end

endmodule
