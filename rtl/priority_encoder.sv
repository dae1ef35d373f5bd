// Lowest set bit
module priority_encoder #(
  parameter int WIDTH = 64,
  parameter int INDEX_WIDTH = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]       request,
  output logic                   found,
  output logic [INDEX_WIDTH-1:0] index
);

  logic [WIDTH-1:0] prefix;
  logic [WIDTH-1:0] onehot;

  // Form the prefix OR in log2(WIDTH) levels
  always_comb begin
    prefix = request;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      prefix = prefix | (prefix << step);
    end
  end

  // Keep the lowest request
  assign onehot = request & ~(prefix << 1);
  assign found = prefix[WIDTH-1];

  // Encode the one-hot position
  always_comb begin
    index = '0;
    for (int position = 0; position < WIDTH; position++) begin
      index = index | ({INDEX_WIDTH{onehot[position]}} & INDEX_WIDTH'(position));
    end
  end

endmodule
