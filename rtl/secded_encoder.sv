// SEC-DED encoder
module secded_encoder (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  for (genvar index = 0; index < 8; index++) begin : check_bits
    localparam logic [63:0] MASK = secded_pkg::check_mask(3'(index));

    assign check[index] = ^(data & MASK);
  end

endmodule
