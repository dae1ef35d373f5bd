// Beat codec
module ecc_codec #(
  parameter int SIDEBAND_WIDTH = 8
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  // write beat
  input  logic [255:0]              write_data,
  output logic [31:0]               write_check,

  // read beat
  input  logic                      decode_valid_in,
  input  logic [255:0]              decode_data_in,
  input  logic [31:0]               decode_check_in,
  input  logic [SIDEBAND_WIDTH-1:0] decode_sideband_in,
  input  logic                      decode_enable_in,
  output logic                      decode_valid_out,
  output logic [255:0]              decode_data_out,
  output logic [3:0]                decode_correctable,
  output logic [3:0]                decode_uncorrectable,
  output logic [SIDEBAND_WIDTH-1:0] decode_sideband_out,

  // early detection, one cycle ahead of the outputs
  output logic                      detect_valid,
  output logic                      detect_correctable,
  output logic [SIDEBAND_WIDTH-1:0] detect_sideband
);

  logic [31:0]               expected_check;
  logic                      syndrome_clk;
  logic                      syndrome_valid;
  logic [255:0]              syndrome_data;
  logic [31:0]               syndrome;
  logic [SIDEBAND_WIDTH-1:0] syndrome_sideband;
  logic [255:0]              error_pattern;
  logic [3:0]                correctable;
  logic [3:0]                uncorrectable;
  logic                      correction_clk;

  // Encode the write beat
  for (genvar word = 0; word < 4; word++) begin : write_encoders
    secded_encoder encoder (
      .data(write_data[64*word +: 64]),
      .check(write_check[8*word +: 8])
    );
  end

  // Recompute the check bytes of the read beat
  for (genvar word = 0; word < 4; word++) begin : syndrome_encoders
    secded_encoder encoder (
      .data(decode_data_in[64*word +: 64]),
      .check(expected_check[8*word +: 8])
    );
  end

  // Register the syndromes
  clock_gate syndrome_gate (
    .clk(clk),
    .enable(decode_valid_in),
    .test_enable(scan_en),
    .gated_clk(syndrome_clk)
  );

  always_ff @(posedge syndrome_clk) begin
    syndrome_data <= decode_data_in;
    syndrome <= (expected_check ^ decode_check_in) & {32{decode_enable_in}};
    syndrome_sideband <= decode_sideband_in;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      syndrome_valid <= 1'b0;
    end else begin
      syndrome_valid <= decode_valid_in;
    end
  end

  // Decode the registered syndromes.
  // A zero word with the syndrome as its check byte decodes to the error pattern alone,
  // so this stage holds only the column match, the classification and one XOR.
  for (genvar word = 0; word < 4; word++) begin : decoders
    secded_decoder decoder (
      .data_in(64'd0),
      .check_in(syndrome[8*word +: 8]),
      .data_out(error_pattern[64*word +: 64]),
      .syndrome(),
      .correctable(correctable[word]),
      .uncorrectable(uncorrectable[word])
    );
  end

  // Flag a correctable beat a cycle early for the recall hold
  assign detect_valid = syndrome_valid;
  assign detect_correctable = syndrome_valid & (|correctable) & ~(|uncorrectable);
  assign detect_sideband = syndrome_sideband;

  // Register the corrected beat
  clock_gate correction_gate (
    .clk(clk),
    .enable(syndrome_valid),
    .test_enable(scan_en),
    .gated_clk(correction_clk)
  );

  always_ff @(posedge correction_clk) begin
    decode_data_out <= syndrome_data ^ error_pattern;
    decode_sideband_out <= syndrome_sideband;
  end

  // Register the classification, cleared between beats
  always_ff @(posedge clk) begin
    if (reset) begin
      decode_valid_out <= 1'b0;
      decode_correctable <= '0;
      decode_uncorrectable <= '0;
    end else begin
      decode_valid_out <= syndrome_valid;
      decode_correctable <= correctable & {4{syndrome_valid}};
      decode_uncorrectable <= uncorrectable & {4{syndrome_valid}};
    end
  end

endmodule
