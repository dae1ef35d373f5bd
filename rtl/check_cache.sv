// Check-line cache partition (VDD_SW)
module check_cache (
  input  logic         clk,
  input  logic         reset,

  // tag lookups
  input  logic         lookup_valid,
  input  logic         lookup_write,
  input  logic [6:0]   lookup_set,
  input  logic [23:0]  lookup_tag,
  output logic         lookup_block,
  output logic         result_valid,
  output logic         result_hit,
  output logic         result_way,

  // victim pins from the sequencer
  output logic         pin_query_valid,
  output logic [6:0]   pin_query_set,
  input  logic [1:0]   pin_query_ways,

  // line fills
  output logic         fill_ready,
  input  logic         fill_valid,
  input  logic         fill_beat,
  input  logic [6:0]   fill_set,
  input  logic [23:0]  fill_tag,
  input  logic [255:0] fill_data,

  // write-through words
  output logic         update_ready,
  input  logic         update_valid,
  input  logic [6:0]   update_set,
  input  logic         update_way,
  input  logic [2:0]   update_lane,
  input  logic [63:0]  update_word,

  // return-path check reads
  input  logic         bank_read_valid,
  input  logic [2:0]   bank_read_lane,
  input  logic [7:0]   bank_read_row,
  input  logic         bank_read_beat,
  output logic [31:0]  bank_check,

  // control
  input  logic         invalidate,
  output logic         idle,

  // test
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

endmodule
