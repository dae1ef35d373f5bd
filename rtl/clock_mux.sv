// Clock mux
module clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_functional;

  // Invert the select
  INVx1_ASAP7_75t_L select_inverter (
    .A(select_test),
    .Y(select_functional)
  );

  // Select one clock in a single complex gate
  AO22x2_ASAP7_75t_L mux (
    .A1(clk_functional),
    .A2(select_functional),
    .B1(clk_test),
    .B2(select_test),
    .Y(clk_out)
  );

endmodule
