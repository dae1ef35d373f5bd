// Clock divider by two
module clock_divider (
  input  logic clk,
  input  logic reset,
  output logic divided_clk,
  output logic phase
);

  logic divided;

  // Toggle every cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      divided <= 1'b0;
    end else begin
      divided <= ~divided;
    end
  end

  // Drive the divided clock from a fixed buffer, the generated clock's source pin
  BUFx4_ASAP7_75t_L clock_buffer (
    .A(divided),
    .Y(divided_clk)
  );

  assign phase = divided;

endmodule
