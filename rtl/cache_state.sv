// Check cache valid and LRU bits
module cache_state (
  input  logic       clk,
  input  logic       reset,
  input  logic       invalidate,

  // fill victim clear and install
  input  logic [6:0] fill_set,
  input  logic [1:0] clear_ways,
  input  logic [1:0] install_ways,

  // read-hit recency
  input  logic       touch_valid,
  input  logic [6:0] touch_set,
  input  logic       touch_way,

  // lookup read port
  input  logic [6:0] read_set,
  output logic [1:0] read_valid,

  // fill read port
  output logic [1:0] line_valid,
  output logic       line_lru
);

  logic [127:0] valid_way0;
  logic [127:0] valid_way1;
  logic [127:0] lru_way;

  // Update valid bits
  always_ff @(posedge clk) begin
    for (int set = 0; set < 128; set++) begin
      if (reset || invalidate) begin
        valid_way0[set] <= 1'b0;
        valid_way1[set] <= 1'b0;
      end else if (fill_set == 7'(set)) begin
        if (clear_ways[0]) begin
          valid_way0[set] <= 1'b0;
        end else if (install_ways[0]) begin
          valid_way0[set] <= 1'b1;
        end
        if (clear_ways[1]) begin
          valid_way1[set] <= 1'b0;
        end else if (install_ways[1]) begin
          valid_way1[set] <= 1'b1;
        end
      end
    end
  end

  // Update LRU way
  // An install and a read hit on the same set in one cycle can only name different ways; the install wins,
  // so the new line is MRU as the fill protocol states.
  always_ff @(posedge clk) begin
    for (int set = 0; set < 128; set++) begin
      if (reset) begin
        lru_way[set] <= 1'b0;
      end else if (fill_set == 7'(set) && install_ways != 2'b00) begin
        lru_way[set] <= install_ways[0];
      end else if (touch_valid && touch_set == 7'(set)) begin
        lru_way[set] <= ~touch_way;
      end
    end
  end

  // Read the compared set
  assign read_valid = {valid_way1[read_set], valid_way0[read_set]};

  // Read the fill unit's set
  assign line_valid = {valid_way1[fill_set], valid_way0[fill_set]};
  assign line_lru = lru_way[fill_set];

endmodule
