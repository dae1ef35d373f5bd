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
  output logic         update_written,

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

  logic         port_grant;
  logic         port_write;
  logic [6:0]   line_set;
  logic [23:0]  line_tag;
  logic [63:0]  row_write_data;
  logic [6:0]   compare_set;
  logic [1:0]   compare_valid;
  logic [1:0]   line_valid;
  logic         line_lru;
  logic         compare_write;
  logic [23:0]  compare_tag;
  logic [1:0]   row_equal;
  logic [23:0]  row_tag_way0;
  logic [23:0]  row_tag_way1;
  logic         touch_valid;
  logic [6:0]   touch_set;
  logic [1:0]   recent_pins;
  logic [1:0]   clear_ways;
  logic [1:0]   install_ways;
  logic         queue_room;
  logic         fill_queued;
  logic         push_fill;
  logic [7:0]   push_row;
  logic [511:0] line_data;
  logic         fill_idle_next;
  logic         queue_empty_next;
  logic [7:0]   bank_read;
  logic [7:0]   bank_write;
  logic [7:0]   write_row;
  logic [511:0] write_data;
  logic [63:0]  bank_data [8];
  logic [15:0]  check_select;

  // Valid and LRU bits
  cache_state state (
    .clk          (clk),
    .reset        (reset),
    .invalidate   (invalidate),
    .fill_set     (line_set),
    .clear_ways   (clear_ways),
    .install_ways (install_ways),
    .touch_valid  (touch_valid),
    .touch_set    (touch_set),
    .touch_way    (result_way),
    .read_set     (compare_set),
    .read_valid   (compare_valid),
    .line_valid   (line_valid),
    .line_lru     (line_lru)
  );

  // Tag lookups
  cache_lookup lookup (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .lookup_valid   (lookup_valid),
    .lookup_write   (lookup_write),
    .lookup_set     (lookup_set),
    .lookup_tag     (lookup_tag),
    .port_grant     (port_grant),
    .port_write     (port_write),
    .line_set       (line_set),
    .line_tag       (line_tag),
    .row_write_data (row_write_data),
    .compare_set    (compare_set),
    .compare_valid  (compare_valid),
    .compare_write  (compare_write),
    .compare_tag    (compare_tag),
    .row_equal      (row_equal),
    .row_tag_way0   (row_tag_way0),
    .row_tag_way1   (row_tag_way1),
    .result_valid   (result_valid),
    .result_hit     (result_hit),
    .result_way     (result_way),
    .touch_valid    (touch_valid),
    .touch_set      (touch_set),
    .pin_set        (line_set),
    .recent_pins    (recent_pins)
  );

  // Line fills
  cache_fill_unit fill_unit (
    .clk             (clk),
    .reset           (reset),
    .invalidate      (invalidate),
    .scan_en         (scan_en),
    .fill_ready      (fill_ready),
    .fill_valid      (fill_valid),
    .fill_beat       (fill_beat),
    .fill_set        (fill_set),
    .fill_tag        (fill_tag),
    .fill_data       (fill_data),
    .lookup_valid    (lookup_valid),
    .lookup_block    (lookup_block),
    .port_grant      (port_grant),
    .port_write      (port_write),
    .line_set        (line_set),
    .line_tag        (line_tag),
    .row_write_data  (row_write_data),
    .compare_write   (compare_write),
    .compare_set     (compare_set),
    .compare_tag     (compare_tag),
    .row_equal       (row_equal),
    .row_tag_way0    (row_tag_way0),
    .row_tag_way1    (row_tag_way1),
    .line_valid      (line_valid),
    .line_lru        (line_lru),
    .pin_query_valid (pin_query_valid),
    .pin_query_set   (pin_query_set),
    .pin_query_ways  (pin_query_ways),
    .recent_pins     (recent_pins),
    .clear_ways      (clear_ways),
    .install_ways    (install_ways),
    .queue_room      (queue_room),
    .fill_queued     (fill_queued),
    .push_fill       (push_fill),
    .push_row        (push_row),
    .line_data       (line_data),
    .idle_next       (fill_idle_next)
  );

  // Bank write queue
  cache_write_queue write_queue (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .push_fill      (push_fill),
    .push_row       (push_row),
    .line_data      (line_data),
    .queue_room     (queue_room),
    .fill_queued    (fill_queued),
    .update_ready   (update_ready),
    .update_valid   (update_valid),
    .update_set     (update_set),
    .update_way     (update_way),
    .update_lane    (update_lane),
    .update_word    (update_word),
    .update_written (update_written),
    .bank_read      (bank_read),
    .bank_write     (bank_write),
    .write_row      (write_row),
    .write_data     (write_data),
    .empty_next     (queue_empty_next)
  );

  // Give the return path its bank
  assign bank_read = bank_read_valid ? 8'b1 << bank_read_lane : 8'h00;

  for (genvar bank = 0; bank < 8; bank++) begin : banks
    sram_bank data_memory (
      .clk        (clk),
      .enable     (bank_read[bank] | bank_write[bank]),
      .write      (bank_write[bank]),
      .address    (bank_read[bank] ? bank_read_row : write_row),
      .write_data (write_data[64*bank +: 64]),
      .read_data  (bank_data[bank])
    );
  end

  // Register one select per bank half
  always_ff @(posedge clk) begin
    check_select <= bank_read_valid ? 16'b1 << {bank_read_lane, bank_read_beat} : 16'h0000;
  end

  // Select the check half
  // Selects registered one-hot in cycle 1 fold the 8:1 bank mux and the 2:1 half mux into one AND-OR tree behind
  // the macro outputs, and a cycle without a read drives 0 rather than a stale or unknown word.
  always_comb begin
    bank_check = 32'h0000_0000;
    for (int bank = 0; bank < 8; bank++) begin
      bank_check = bank_check | ({32{check_select[2*bank]}} & bank_data[bank][31:0]) | ({32{check_select[2*bank+1]}} & bank_data[bank][63:32]);
    end
  end

  // Report idle
  always_ff @(posedge clk) begin
    idle <= fill_idle_next & queue_empty_next;
  end

  // Leave scan chains to the flow
  assign scan_out = '0;

endmodule
