// Reset synchronizer
module synchronizer (
  input  logic clk,
  input  logic reset_n_async,
  input  logic test_mode,
  output logic reset_n_sync
);

  logic first_n;
  logic second;

  // Clear the first stage asynchronously, then load a 1
  // Its QN output is the inverted stage value, so a 1 here means reset is still held.
  DFFASRHQNx1_ASAP7_75t_L first_stage (
    .CLK(clk),
    .D(1'b1),
    .RESETN(reset_n_async),
    .SETN(1'b1),
    .QN(first_n)
  );

  // Retime the first stage
  always_ff @(posedge clk) begin
    second <= ~first_n;
  end

  // Release the reset in test mode
  OR2x2_ASAP7_75t_L test_release (
    .A(second),
    .B(test_mode),
    .Y(reset_n_sync)
  );

endmodule
