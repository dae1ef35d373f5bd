// Hit read queue
module hit_queue (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,

  input  logic       push,
  input  logic [5:0] push_slot,

  input  logic       pop,
  output logic       head_valid,
  output logic [5:0] head_slot
);

  logic [5:0] write_index;
  logic [5:0] read_index;
  logic [6:0] count;
  logic [5:0] slot [64];

  // Step the pointers; a slot is queued at most once, so 64 entries never overflow
  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      count <= count + 7'(push) - 7'(pop);
    end
  end

  // Store each slot
  for (genvar entry = 0; entry < 64; entry++) begin : entries
    logic       entry_clock;
    logic [5:0] stored_slot;

    clock_gate entry_gate (
      .clk         (clk),
      .enable      (push & (write_index == 6'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_slot <= push_slot;
    end

    assign slot[entry] = stored_slot;
  end

  assign head_valid = count != 7'd0;
  assign head_slot = slot[read_index];

endmodule
