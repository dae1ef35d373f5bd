// SEC-DED decoder
module secded_decoder (
  input  logic [63:0] data_in,
  input  logic [7:0]  check_in,
  output logic [63:0] data_out,
  output logic [7:0]  syndrome,
  output logic        correctable,
  output logic        uncorrectable
);

  logic [7:0]  expected_check;
  logic [63:0] data_error;
  logic [7:0]  check_error;

  // Form the syndrome
  secded_encoder encoder (
    .data(data_in),
    .check(expected_check)
  );

  assign syndrome = expected_check ^ check_in;

  // Match the syndrome against every column
  for (genvar index = 0; index < 64; index++) begin : data_columns
    localparam logic [7:0] COLUMN = secded_pkg::COLUMNS[8*index +: 8];

    assign data_error[index] = syndrome == COLUMN;
  end

  for (genvar index = 0; index < 8; index++) begin : check_columns
    assign check_error[index] = syndrome == 8'(1 << index);
  end

  // Flip the failing data bit; a check-bit error leaves the data as it is
  assign data_out = data_in ^ data_error;

  // Classify
  assign correctable = |{data_error, check_error};
  assign uncorrectable = |syndrome & ~correctable;

endmodule
