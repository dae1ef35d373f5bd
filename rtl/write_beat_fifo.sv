// Write beat FIFO
module write_beat_fifo #(
  parameter int DEPTH = 8,
  parameter int INDEX_WIDTH = $clog2(DEPTH)
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         push,
  input  logic [255:0] push_data,

  input  logic         pop,
  output logic         head_valid,
  output logic [255:0] head_data
);

  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [INDEX_WIDTH:0]   count;
  logic [255:0]           beat [DEPTH];

  // Step the pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      count <= count + (INDEX_WIDTH + 1)'(push) - (INDEX_WIDTH + 1)'(pop);
    end
  end

  // Store each beat
  for (genvar entry = 0; entry < DEPTH; entry++) begin : beats
    logic         beat_clock;
    logic [255:0] stored_beat;

    clock_gate beat_gate (
      .clk         (clk),
      .enable      (push & (write_index == INDEX_WIDTH'(entry))),
      .test_enable (scan_en),
      .gated_clk   (beat_clock)
    );

    always_ff @(posedge beat_clock) begin
      stored_beat <= push_data;
    end

    assign beat[entry] = stored_beat;
  end

  assign head_valid = count != '0;
  assign head_data = beat[read_index];

endmodule
