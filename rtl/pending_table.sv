// Pending table of read misses
module pending_table #(
  parameter int ENTRIES = 32,
  parameter int INDEX_WIDTH = $clog2(ENTRIES)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   ecc_enable,

  // dispatch of a read miss or a write
  output logic [INDEX_WIDTH-1:0] free_entry,
  input  logic [39:9]            dispatch_line,
  input  logic                   allocate,
  input  logic [39:6]            allocate_check_line,
  input  logic                   allocate_stale,
  input  logic [2:0]             allocate_lane,
  input  logic [5:0]             allocate_slot,
  input  logic [7:0]             allocate_line_mask,
  input  logic [7:0]             allocate_block_mask,
  input  logic                   write_dispatch,

  // write queue progress
  input  logic [7:0]             writes_line_done,
  input  logic [7:0]             writes_block_done,

  // check-line returns, tag in cycle 0 and data in cycle 1
  input  logic                   return_valid,
  input  logic [5:0]             return_leader,
  input  logic                   return_beat,
  input  logic [255:0]           return_data,

  // fills
  input  logic                   cache_usable,
  input  logic [2:0]             inflight_write,
  input  logic [2:0][39:9]       inflight_line,
  input  logic                   fill_ready,
  output logic                   fill_valid,
  output logic                   fill_beat,
  output logic [6:0]             fill_set,
  output logic [23:0]            fill_tag,
  output logic [255:0]           fill_data,
  output logic                   fill_busy,

  // check read requests
  output logic                   check_request,
  output logic [INDEX_WIDTH-1:0] check_entry,
  output logic [39:6]            check_line,
  input  logic                   check_grant,

  // data read requests
  output logic                   data_request,
  output logic [5:0]             data_slot,
  input  logic                   data_grant,

  // return path, cycle 2
  input  logic [INDEX_WIDTH-1:0] word_entry,
  input  logic                   word_beat,
  output logic [31:0]            word_check,

  // release on retire
  input  logic                   release_first,
  input  logic [5:0]             release_first_slot,
  input  logic                   release_second,
  input  logic [5:0]             release_second_slot,
  output logic [1:0]             entries_released
);

  logic [ENTRIES-1:0]     valid;
  logic [ENTRIES-1:0]     leader;
  logic [INDEX_WIDTH-1:0] leader_index [ENTRIES];
  logic [39:9]            line [ENTRIES];
  logic [39:6]            check_address [ENTRIES];
  logic [2:0]             lane [ENTRIES];
  logic [5:0]             slot [ENTRIES];
  logic [63:0]            word [ENTRIES];
  logic [7:0]             line_mask [ENTRIES];
  logic [7:0]             block_mask [ENTRIES];
  logic [ENTRIES-1:0]     word_valid;
  logic [ENTRIES-1:0]     check_picked;
  logic [ENTRIES-1:0]     data_picked;
  logic [ENTRIES-1:0]     returned_first;
  logic [ENTRIES-1:0]     returned_second;
  logic [ENTRIES-1:0]     write_seen;
  logic [ENTRIES-1:0]     stale;
  logic [ENTRIES-1:0]     load;
  logic [ENTRIES-1:0]     line_equal;
  logic [ENTRIES-1:0]     returning;
  logic [ENTRIES-1:0]     stage_returning;
  logic                   stage_accepted;
  logic                   stage_seen;
  logic                   stage_beat;
  logic [INDEX_WIDTH-1:0] stage_leader;
  logic [39:9]            stage_line;
  logic                   stage_clock;
  logic [ENTRIES-1:0]     mergeable;
  logic                   merge;
  logic [INDEX_WIDTH-1:0] merge_index;
  logic [INDEX_WIDTH-1:0] returned_leader;
  logic [ENTRIES-1:0]     awaiting_first;
  logic [ENTRIES-1:0]     awaiting_second;
  logic                   return_open;
  logic                   return_repeat;
  logic                   return_seen;
  logic [39:9]            return_line;
  logic                   return_accepted;
  logic                   stage_fill_first;
  logic                   stage_fill_second;
  logic [ENTRIES-1:0]     capture;
  logic [ENTRIES-1:0]     seen_now;
  logic [ENTRIES-1:0]     check_granted;
  logic [ENTRIES-1:0]     data_granted;
  logic [ENTRIES-1:0]     freed_first;
  logic [ENTRIES-1:0]     freed_second;
  logic [ENTRIES-1:0]     free_request;
  logic [ENTRIES-1:0]     candidate;
  logic                   next_found;
  logic [INDEX_WIDTH-1:0] next_free;
  logic                   fill_conflict;
  logic                   fill_start;
  logic                   fill_second;
  logic [INDEX_WIDTH-1:0] fill_leader;
  logic [ENTRIES-1:0]     check_candidates;
  logic [ENTRIES-1:0]     data_candidates;
  logic [INDEX_WIDTH-1:0] data_entry;

  // Compare the dispatched line with every entry
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      line_equal[entry] = line[entry] == dispatch_line;
    end
  end

  // Accept a check-line return in cycle 0 from the tag on the pins, selecting through a one-hot decode.
  // The returned flags are set in cycle 1, so the beat in cycle 1 is checked here as well.
  assign returned_leader = return_leader[INDEX_WIDTH-1:0];
  assign awaiting_first = valid & leader & check_picked & ~returned_first;
  assign awaiting_second = valid & leader & check_picked & ~returned_second;

  always_comb begin
    return_open = 1'b0;
    return_seen = 1'b0;
    return_line = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      returning[entry] = return_leader == 6'(entry);
      return_open = return_open | (returning[entry] & (return_beat ? awaiting_second[entry] : awaiting_first[entry]));
      return_seen = return_seen | (returning[entry] & (write_seen[entry] | seen_now[entry] | stale[entry]));
      return_line = return_line | ({31{returning[entry]}} & line[entry]);
    end
  end

  assign return_repeat = stage_accepted & (stage_beat == return_beat) & (6'(stage_leader) == return_leader);
  assign return_accepted = return_valid & return_open & ~return_repeat;

  // Register the return, its line and its leader's write flag for cycle 1
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_returning <= '0;
      stage_accepted <= 1'b0;
    end else begin
      stage_returning <= returning & {ENTRIES{return_valid}};
      stage_accepted <= return_accepted;
    end
  end

  clock_gate stage_gate (
    .clk         (clk),
    .enable      (return_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_beat <= return_beat;
    stage_leader <= returned_leader;
    stage_line <= return_line;
    stage_seen <= return_seen;
  end

  // Capture the words of the entries waiting on the leader in cycle 1.
  // The compare uses registered indices, so an entry that merged in cycle 0 still takes its word.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      capture[entry] = stage_accepted & valid[entry] & ~word_valid[entry] & (leader_index[entry] == stage_leader)
                     & (lane[entry][2] == stage_beat);
    end
  end

  // Merge with a leader whose check read has not returned and that has seen no write to its line
  assign mergeable = valid & leader & line_equal & ~returned_first & ~returned_second & ~stage_returning & ~write_seen
                   & ~stale;
  assign merge = |mergeable;

  always_comb begin
    merge_index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      merge_index = merge_index | ({INDEX_WIDTH{mergeable[entry]}} & INDEX_WIDTH'(entry));
    end
  end

  // Mark leaders of a written line
  assign seen_now = {ENTRIES{write_dispatch}} & valid & leader & line_equal;

  // Decode allocation, grants and release
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      load[entry] = allocate & (free_entry == INDEX_WIDTH'(entry));
      check_granted[entry] = check_grant & (check_entry == INDEX_WIDTH'(entry));
      data_granted[entry] = data_grant & (data_entry == INDEX_WIDTH'(entry));
      freed_first[entry] = release_first & valid[entry] & (slot[entry] == release_first_slot);
      freed_second[entry] = release_second & valid[entry] & (slot[entry] == release_second_slot);
    end
  end

  // Track entry state
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      word_valid <= '0;
      check_picked <= '0;
      data_picked <= '0;
      returned_first <= '0;
      returned_second <= '0;
      write_seen <= '0;
    end else begin
      valid <= (valid & ~freed_first & ~freed_second) | load;
      word_valid <= (word_valid | capture) & ~load;
      check_picked <= (check_picked | check_granted) & ~load;
      data_picked <= (data_picked | data_granted) & ~load;
      returned_first <= (returned_first | (stage_returning & {ENTRIES{stage_accepted & ~stage_beat}})) & ~load;
      returned_second <= (returned_second | (stage_returning & {ENTRIES{stage_accepted & stage_beat}})) & ~load;
      write_seen <= (write_seen | seen_now) & ~load;
    end
  end

  // Mark every entry stale while ECC is disabled, and keep the mark a request gathered on its way here.
  // A stale leader's line may have been fetched under an older base or before the cache was invalidated, so it is
  // never installed and takes no merges.
  always_ff @(posedge clk) begin
    if (reset) begin
      stale <= '0;
    end else begin
      stale <= (stale & ~load) | (load & {ENTRIES{allocate_stale}}) | {ENTRIES{~ecc_enable}};
    end
  end

  assign entries_released = {1'b0, |freed_first} + {1'b0, |freed_second};

  // Store the request and capture the check word per entry
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : entries
    logic                   request_clock;
    logic                   word_clock;
    logic                   stored_leader;
    logic [INDEX_WIDTH-1:0] stored_leader_index;
    logic [39:9]            stored_line;
    logic [39:6]            stored_check_address;
    logic [2:0]             stored_lane;
    logic [5:0]             stored_slot;
    logic [63:0]            stored_word;

    clock_gate request_gate (
      .clk         (clk),
      .enable      (load[entry]),
      .test_enable (scan_en),
      .gated_clk   (request_clock)
    );

    always_ff @(posedge request_clock) begin
      stored_leader <= ~merge;
      stored_leader_index <= merge ? merge_index : INDEX_WIDTH'(entry);
      stored_line <= dispatch_line;
      stored_check_address <= allocate_check_line;
      stored_lane <= allocate_lane;
      stored_slot <= allocate_slot;
    end

    assign leader[entry] = stored_leader;
    assign leader_index[entry] = stored_leader_index;
    assign line[entry] = stored_line;
    assign check_address[entry] = stored_check_address;
    assign lane[entry] = stored_lane;
    assign slot[entry] = stored_slot;

    clock_gate word_gate (
      .clk         (clk),
      .enable      (capture[entry]),
      .test_enable (scan_en),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      stored_word <= return_data[64 * stored_lane[1:0] +: 64];
    end

    assign word[entry] = stored_word;

    // Clear writes from the masks once they are complete
    always_ff @(posedge clk) begin
      if (load[entry]) begin
        line_mask[entry] <= allocate_line_mask & ~writes_line_done;
        block_mask[entry] <= allocate_block_mask & ~writes_block_done;
      end else begin
        line_mask[entry] <= line_mask[entry] & ~writes_line_done;
        block_mask[entry] <= block_mask[entry] & ~writes_block_done;
      end
    end

    assign check_candidates[entry] = valid[entry] & leader[entry] & ~check_picked[entry] & (line_mask[entry] == 8'h00);
    assign data_candidates[entry] = valid[entry] & word_valid[entry] & ~data_picked[entry] & (block_mask[entry] == 8'h00);
  end

  // Offer a different free entry each cycle, so the choice does not wait for this cycle's dispatch
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      candidate[entry] = free_entry == INDEX_WIDTH'(entry);
    end
  end

  assign free_request = ~valid & ~candidate;

  priority_encoder #(
    .WIDTH (ENTRIES)
  ) free_picker (
    .request (free_request),
    .found   (next_found),
    .index   (next_free)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      free_entry <= '0;
    end else if (next_found) begin
      free_entry <= next_free;
    end
  end

  // Send the returned line as a fill when no write to it is pending or in the tag pipeline.
  // The partition aborts the install for write lookups from the compare stage on; the mapper's
  // compare and result stages and the park register are checked here in cycle 1.
  assign fill_conflict = |{inflight_write[0] & (inflight_line[0] == stage_line),
                           inflight_write[1] & (inflight_line[1] == stage_line),
                           inflight_write[2] & (inflight_line[2] == stage_line)};
  assign stage_fill_first = stage_accepted & ~stage_beat & ~stage_seen & ~fill_conflict;
  assign stage_fill_second = stage_accepted & stage_beat & (stage_leader == fill_leader);
  assign fill_start = stage_fill_first & cache_usable & fill_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_second <= 1'b0;
    end else begin
      fill_second <= fill_start;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_start) begin
      fill_leader <= stage_leader;
    end
  end

  assign fill_valid = fill_start | (fill_second & stage_fill_second);
  assign fill_beat = stage_beat;
  assign fill_set = stage_line[15:9];
  assign fill_tag = stage_line[39:16];
  assign fill_data = return_data;
  assign fill_busy = fill_second;

  // Pick check reads and data reads in turn
  pending_arbiter #(
    .ENTRIES (ENTRIES)
  ) check_arbiter (
    .clk       (clk),
    .reset     (reset),
    .request   (check_candidates),
    .grant     (check_grant),
    .found     (check_request),
    .index     (check_entry)
  );

  pending_arbiter #(
    .ENTRIES (ENTRIES)
  ) data_arbiter (
    .clk       (clk),
    .reset     (reset),
    .request   (data_candidates),
    .grant     (data_grant),
    .found     (data_request),
    .index     (data_entry)
  );

  assign check_line = check_address[check_entry];
  assign data_slot = slot[data_entry];

  // Select the pending check half for the return path
  assign word_check = word_beat ? word[word_entry][63:32] : word[word_entry][31:0];

endmodule
