// Check cache tag lookup pipeline
module cache_lookup (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // lookups, cycle L
  input  logic         lookup_valid,
  input  logic         lookup_write,
  input  logic [6:0]   lookup_set,
  input  logic [23:0]  lookup_tag,

  // fill unit access to the tag port
  input  logic         port_grant,
  input  logic         port_write,
  input  logic [6:0]   line_set,
  input  logic [23:0]  line_tag,
  input  logic [63:0]  row_write_data,

  // valid and LRU bits of the compared set
  output logic [6:0]   compare_set,
  input  logic [1:0]   compare_valid,

  // compare stage, cycle L+1
  output logic         compare_write,
  output logic [23:0]  compare_tag,
  output logic [1:0]   row_equal,
  output logic [23:0]  row_tag_way0,
  output logic [23:0]  row_tag_way1,

  // results, cycle L+2
  output logic         result_valid,
  output logic         result_hit,
  output logic         result_way,
  output logic         touch_valid,
  output logic [6:0]   touch_set,

  // ways hit by lookups not yet seen by the sequencer's pins
  input  logic [6:0]   pin_set,
  output logic [1:0]   recent_pins
);

  logic         compare_lookup;
  logic         compare_lookup_write;
  logic         stage_load;
  logic         stage_clock;
  logic [63:0]  tag_read_data;
  logic         result_write;
  logic [6:0]   result_set;
  logic [1:0]   compare_match;
  logic         retired_hit;
  logic         retired_way;
  logic [6:0]   retired_set;

  // Share the tag port with the fill unit
  sram_tag tag_memory (
    .clk        (clk),
    .enable     (lookup_valid | port_grant),
    .write      (port_grant & port_write),
    .address    (port_grant ? line_set : lookup_set),
    .write_data (row_write_data),
    .read_data  (tag_read_data)
  );

  // Track compare-stage occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      compare_lookup <= 1'b0;
    end else begin
      compare_lookup <= lookup_valid & ~port_grant;
    end
  end

  // Capture the lookup or the fill unit's tag read
  assign stage_load = lookup_valid | (port_grant & ~port_write);

  clock_gate compare_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    compare_lookup_write <= lookup_write & ~port_grant;
    compare_set <= port_grant ? line_set : lookup_set;
    compare_tag <= port_grant ? line_tag : lookup_tag;
  end

  // Compare both ways
  assign row_tag_way0 = tag_read_data[23:0];
  assign row_tag_way1 = tag_read_data[55:32];
  assign row_equal[0] = row_tag_way0 == compare_tag;
  assign row_equal[1] = row_tag_way1 == compare_tag;
  assign compare_match = row_equal & compare_valid;
  assign compare_write = compare_lookup & compare_lookup_write;

  // Register the result
  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      result_hit <= 1'b0;
      result_way <= 1'b0;
    end else begin
      result_valid <= compare_lookup;
      result_hit <= compare_lookup & (compare_match != 2'b00);
      result_way <= compare_lookup & compare_match[1];
    end
  end

  always_ff @(posedge clk) begin
    result_write <= compare_lookup_write;
    result_set <= compare_set;
  end

  // Make a read hit MRU
  assign touch_valid = result_hit & ~result_write;
  assign touch_set = result_set;

  // Keep each hit one cycle past its result
  // The sequencer registers its pin answer, so a hit that it pins in cycle L+2 reaches the victim choice only in
  // L+4. This stage covers L+3.
  always_ff @(posedge clk) begin
    if (reset) begin
      retired_hit <= 1'b0;
    end else begin
      retired_hit <= result_hit;
    end
  end

  always_ff @(posedge clk) begin
    retired_way <= result_way;
    retired_set <= result_set;
  end

  // Collect recent hits on the queried set
  assign recent_pins[0] = (result_hit & ~result_way & (result_set == pin_set)) | (retired_hit & ~retired_way & (retired_set == pin_set));
  assign recent_pins[1] = (result_hit & result_way & (result_set == pin_set)) | (retired_hit & retired_way & (retired_set == pin_set));

endmodule
