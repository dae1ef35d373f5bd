// Reset synchronizer
module synchronizer (
  input  logic clk,
  input  logic reset_n_async,
  input  logic test_mode,
  output logic reset_n_sync
);

  logic first_n;
  logic synchronized_n;

  // Clear the first stage in reset, then load a 1
  DFFASRHQNx1_ASAP7_75t_L first_stage (
    .CLK(clk),
    .D(1'b1),
    .RESETN(reset_n_async),
    .SETN(1'b1),
    .QN(first_n)
  );

  // Preset the second stage in reset, so that its QN holds the output low at once.
  // It samples the first stage's QN, so its own QN follows the first stage's Q one cycle later.
  // ASAP7 has no scan flop with an asynchronous set or reset, so both stages stay off the chains.
  DFFASRHQNx1_ASAP7_75t_L second_stage (
    .CLK(clk),
    .D(first_n),
    .RESETN(1'b1),
    .SETN(reset_n_async),
    .QN(synchronized_n)
  );

  // Release the reset in test mode
  OR2x2_ASAP7_75t_L test_release (
    .A(synchronized_n),
    .B(test_mode),
    .Y(reset_n_sync)
  );

endmodule
