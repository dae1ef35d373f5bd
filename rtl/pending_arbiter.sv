// Round-robin pick over pending entries
module pending_arbiter #(
  parameter int ENTRIES = 32,
  parameter int INDEX_WIDTH = $clog2(ENTRIES)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic [ENTRIES-1:0]     request,
  input  logic                   grant,
  output logic                   found,
  output logic [INDEX_WIDTH-1:0] index
);

  localparam int DOUBLE_WIDTH = $clog2(2 * ENTRIES);

  logic [INDEX_WIDTH-1:0]  last;
  logic [ENTRIES-1:0]      above;
  logic [DOUBLE_WIDTH-1:0] double_index;

  // Prefer entries above the last grant, then wrap
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      above[entry] = INDEX_WIDTH'(entry) > last;
    end
  end

  priority_encoder #(
    .WIDTH (2 * ENTRIES)
  ) picker (
    .request ({request, request & above}),
    .found   (found),
    .index   (double_index)
  );

  assign index = (double_index >= DOUBLE_WIDTH'(ENTRIES)) ? INDEX_WIDTH'(double_index - DOUBLE_WIDTH'(ENTRIES)) : INDEX_WIDTH'(double_index);

  // Remember the last grant
  always_ff @(posedge clk) begin
    if (reset) begin
      last <= '0;
    end else if (grant) begin
      last <= index;
    end
  end

endmodule
