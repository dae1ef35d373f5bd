// Isolation clamp
module clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data_in,
  input  logic             pass,
  output logic [WIDTH-1:0] data_out
);

  // Force each bit to 0 while pass is low
  for (genvar index = 0; index < WIDTH; index++) begin : bits
    AND2x2_ASAP7_75t_L gate (
      .A(data_in[index]),
      .B(pass),
      .Y(data_out[index])
    );
  end

endmodule
