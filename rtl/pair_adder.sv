// Field-wise sum of two lane readouts where their channels meet the spine.
module pair_adder #(
  parameter int FIELDS = 4
) (
  input  logic [FIELDS*24-1:0] first_readout,
  input  logic [FIELDS*24-1:0] second_readout,
  output logic [FIELDS*25-1:0] sum
);

  for (genvar field = 0; field < FIELDS; field++) begin : g_field
    assign sum[25*field +: 25] = 25'(first_readout[24*field +: 24]) + 25'(second_readout[24*field +: 24]);
  end

endmodule
