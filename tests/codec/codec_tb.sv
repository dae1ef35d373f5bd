// Codec self-check
module codec_tb;

  localparam int RANDOM_WORDS = 2000;
  localparam int EXHAUSTIVE_WORDS = 4;
  localparam int BEATS = 2000;
  localparam int SIDEBAND_WIDTH = 8;

  logic [7:0] reference_column [72];
  int         failures;

  // Build the reference columns from the code's definition
  initial begin
    int count;
    count = 0;
    for (int value = 0; value < 256; value++) begin
      if (ones(8'(value)) == 3) begin
        reference_column[count] = 8'(value);
        count++;
      end
    end
    for (int value = 0; value < 256 && count < 64; value++) begin
      if (ones(8'(value)) == 5) begin
        reference_column[count] = 8'(value);
        count++;
      end
    end
    for (int index = 0; index < 8; index++) begin
      reference_column[64 + index] = 8'(1 << index);
    end
  end

  function automatic int ones(logic [7:0] value);
    int count;
    count = 0;
    for (int index = 0; index < 8; index++) begin
      if (value[index]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic logic [7:0] reference_check(logic [63:0] data);
    logic [7:0] check;
    check = 8'h00;
    for (int index = 0; index < 64; index++) begin
      if (data[index]) begin
        check = check ^ reference_column[index];
      end
    end
    return check;
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  // Report one mismatch
  task automatic fail(string what);
    failures++;
    if (failures <= 20) begin
      $display("codec: FAIL %s", what);
    end
  endtask

  // Single word under test
  logic [63:0] word_data;
  logic [7:0]  word_check;
  logic [63:0] received_data;
  logic [7:0]  received_check;
  logic [63:0] decoded_data;
  logic [7:0]  decoded_syndrome;
  logic        decoded_correctable;
  logic        decoded_uncorrectable;

  secded_encoder encoder (
    .data(word_data),
    .check(word_check)
  );

  secded_decoder decoder (
    .data_in(received_data),
    .check_in(received_check),
    .data_out(decoded_data),
    .syndrome(decoded_syndrome),
    .correctable(decoded_correctable),
    .uncorrectable(decoded_uncorrectable)
  );

  // Flip up to two codeword positions and check the decoder's verdict
  task automatic check_word(logic [63:0] data, int first, int second);
    logic [71:0] codeword;
    int          flips;
    string       label;

    word_data = data;
    #1;
    if (word_check !== reference_check(data)) begin
      fail($sformatf("encoder: data %h check %h, expected %h", data, word_check, reference_check(data)));
    end

    codeword = {word_check, data};
    flips = 0;
    if (first >= 0) begin
      codeword[first] = ~codeword[first];
      flips++;
    end
    if (second >= 0) begin
      codeword[second] = ~codeword[second];
      flips++;
    end
    received_data = codeword[63:0];
    received_check = codeword[71:64];
    #1;

    label = $sformatf("data %h flips %0d at %0d %0d", data, flips, first, second);
    case (flips)
      0: begin
        if (decoded_syndrome !== 8'h00 || decoded_correctable !== 1'b0 || decoded_uncorrectable !== 1'b0) begin
          fail({"clean word flagged: ", label});
        end
        if (decoded_data !== data) begin
          fail({"clean word changed: ", label});
        end
      end
      1: begin
        if (decoded_syndrome !== reference_column[first]) begin
          fail({"syndrome: ", label});
        end
        if (decoded_correctable !== 1'b1 || decoded_uncorrectable !== 1'b0) begin
          fail({"single error not correctable: ", label});
        end
        if (decoded_data !== data) begin
          fail({"single error not corrected: ", label});
        end
      end
      default: begin
        if (decoded_correctable !== 1'b0 || decoded_uncorrectable !== 1'b1) begin
          fail({"double error not uncorrectable: ", label});
        end
        if (decoded_data !== codeword[63:0]) begin
          fail({"double error data changed: ", label});
        end
      end
    endcase
  endtask

  // Pick two distinct positions
  function automatic int other_position(int first);
    int second;
    second = (first + 1 + int'($urandom_range(70, 0))) % 72;
    return second;
  endfunction

  // Beat pipeline under test
  logic                      clk;
  logic                      reset;
  logic [255:0]              write_data;
  logic [31:0]               write_check;
  logic                      decode_valid_in;
  logic [255:0]              decode_data_in;
  logic [31:0]               decode_check_in;
  logic [SIDEBAND_WIDTH-1:0] decode_sideband_in;
  logic                      decode_valid_out;
  logic [255:0]              decode_data_out;
  logic [3:0]                decode_correctable;
  logic [3:0]                decode_uncorrectable;
  logic [SIDEBAND_WIDTH-1:0] decode_sideband_out;

  ecc_codec #(
    .SIDEBAND_WIDTH(SIDEBAND_WIDTH)
  ) codec (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .write_data(write_data),
    .write_check(write_check),
    .decode_valid_in(decode_valid_in),
    .decode_data_in(decode_data_in),
    .decode_check_in(decode_check_in),
    .decode_sideband_in(decode_sideband_in),
    .decode_enable_in(1'b1),
    .decode_valid_out(decode_valid_out),
    .decode_data_out(decode_data_out),
    .decode_correctable(decode_correctable),
    .decode_uncorrectable(decode_uncorrectable),
    .decode_sideband_out(decode_sideband_out)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // Expected outputs, two cycles behind the inputs
  logic                      expected_valid [3];
  logic [255:0]              expected_data [3];
  logic [3:0]                expected_correctable [3];
  logic [3:0]                expected_uncorrectable [3];
  logic [SIDEBAND_WIDTH-1:0] expected_sideband [3];

  // Drive one beat or an idle cycle
  task automatic drive_beat(logic valid);
    logic [63:0] data;
    logic [71:0] codeword;
    int          errors;
    int          first;
    int          second;

    expected_valid[0] = valid;
    expected_correctable[0] = 4'b0000;
    expected_uncorrectable[0] = 4'b0000;
    decode_valid_in = valid;
    decode_sideband_in = SIDEBAND_WIDTH'($urandom());
    expected_sideband[0] = decode_sideband_in;
    for (int word = 0; word < 4; word++) begin
      data = random_word();
      codeword = {reference_check(data), data};
      errors = int'($urandom_range(2, 0));
      first = int'($urandom_range(71, 0));
      second = other_position(first);
      if (errors > 0) begin
        codeword[first] = ~codeword[first];
      end
      if (errors > 1) begin
        codeword[second] = ~codeword[second];
      end
      decode_data_in[64*word +: 64] = codeword[63:0];
      decode_check_in[8*word +: 8] = codeword[71:64];
      expected_data[0][64*word +: 64] = errors == 2 ? codeword[63:0] : data;
      expected_correctable[0][word] = valid && errors == 1;
      expected_uncorrectable[0][word] = valid && errors == 2;
    end

    write_data = {random_word(), random_word(), random_word(), random_word()};
  endtask

  // Compare the outputs with the beat sent two cycles earlier
  task automatic check_outputs();
    logic [31:0] check;
    for (int word = 0; word < 4; word++) begin
      check[8*word +: 8] = reference_check(write_data[64*word +: 64]);
    end
    if (write_check !== check) begin
      fail($sformatf("write check %h, expected %h", write_check, check));
    end
    if (decode_valid_out !== expected_valid[2]) begin
      fail($sformatf("valid %b, expected %b", decode_valid_out, expected_valid[2]));
    end
    if (decode_correctable !== expected_correctable[2] || decode_uncorrectable !== expected_uncorrectable[2]) begin
      fail($sformatf("flags %b %b, expected %b %b", decode_correctable, decode_uncorrectable,
                     expected_correctable[2], expected_uncorrectable[2]));
    end
    if (expected_valid[2] && (decode_data_out !== expected_data[2] || decode_sideband_out !== expected_sideband[2])) begin
      fail($sformatf("beat data %h sideband %h", decode_data_out, decode_sideband_out));
    end
  endtask

  initial begin
    int first;
    int beats;

    failures = 0;
    reset = 1'b1;
    decode_valid_in = 1'b0;
    decode_data_in = '0;
    decode_check_in = '0;
    decode_sideband_in = '0;
    write_data = '0;
    received_data = '0;
    received_check = '0;
    #2;

    // Try random words with 0, 1 and 2 flips
    $display("codec: %0d random words, 0, 1 and 2 flips", RANDOM_WORDS);
    for (int index = 0; index < RANDOM_WORDS; index++) begin
      first = int'($urandom_range(71, 0));
      check_word(random_word(), -1, -1);
      check_word(random_word(), first, -1);
      check_word(random_word(), first, other_position(first));
    end

    // Try every single and double flip on a few words
    $display("codec: every single and double flip on %0d words", EXHAUSTIVE_WORDS + 2);
    for (int index = 0; index < EXHAUSTIVE_WORDS + 2; index++) begin
      logic [63:0] data;
      data = index == 0 ? 64'd0 : index == 1 ? ~64'd0 : random_word();
      for (int position = 0; position < 72; position++) begin
        check_word(data, position, -1);
        for (int other = position + 1; other < 72; other++) begin
          check_word(data, position, other);
        end
      end
    end

    // Run beats through the pipeline with idle gaps
    $display("codec: %0d cycles through the pipeline", BEATS);
    @(negedge clk);
    @(negedge clk);
    reset = 1'b0;
    for (int stage = 0; stage < 3; stage++) begin
      expected_valid[stage] = 1'b0;
      expected_correctable[stage] = 4'b0000;
      expected_uncorrectable[stage] = 4'b0000;
    end
    beats = 0;
    for (int cycle = 0; cycle < BEATS; cycle++) begin
      for (int stage = 2; stage > 0; stage--) begin
        expected_valid[stage] = expected_valid[stage - 1];
        expected_data[stage] = expected_data[stage - 1];
        expected_correctable[stage] = expected_correctable[stage - 1];
        expected_uncorrectable[stage] = expected_uncorrectable[stage - 1];
        expected_sideband[stage] = expected_sideband[stage - 1];
      end
      drive_beat($urandom_range(3, 0) != 0);
      beats += int'(decode_valid_in);
      #1;
      if (cycle >= 2) begin
        check_outputs();
      end
      @(negedge clk);
    end
    $display("codec: %0d beats decoded", beats);

    if (failures == 0) begin
      $display("CODEC PASS");
      $finish;
    end else begin
      $display("CODEC FAIL (%0d mismatches)", failures);
      $fatal(1, "codec self-check failed");
    end
  end

endmodule
