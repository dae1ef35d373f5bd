// Read slot table
module slot_table #(
  parameter int INDEX_WIDTH = 5
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // allocation at dispatch
  output logic [5:0]             free_slot,
  input  logic                   allocate,
  input  logic                   allocate_hit,
  input  logic                   allocate_way,
  input  logic [39:6]            allocate_block,
  input  logic [INDEX_WIDTH-1:0] allocate_pending,
  input  logic                   allocate_refused,
  input  logic [7:0]             allocate_write_mask,

  // older reads of a dispatched write's block
  input  logic [39:6]            query_block,
  output logic [63:0]            query_accept_mask,
  output logic [63:0]            query_decode_mask,

  // slot state seen by the write queue
  output logic [63:0]            accepted_slots,
  output logic [63:0]            decoded_slots,
  input  logic [7:0]             writes_done,
  output logic [63:0]            unblocked_slots,

  // data read accepted on sch_rd
  input  logic                   accept_valid,
  input  logic [5:0]             accept_slot,

  // block address of a data read or of a decoded beat
  input  logic [5:0]             address_slot,
  output logic [39:6]            address_block,

  // return path, cycle 0
  input  logic [5:0]             return_slot,
  input  logic                   return_beat,
  output logic                   return_outstanding,
  output logic                   return_hit,
  output logic [7:0]             return_row,
  output logic [2:0]             return_lane,

  // pending entry of a returning miss, cycle 1
  input  logic [5:0]             read_slot,
  output logic [INDEX_WIDTH-1:0] read_pending,

  // decode events, cycle 5
  input  logic                   decode_valid,
  input  logic [5:0]             decode_slot,
  input  logic                   decode_beat,

  // release on retire
  input  logic                   release_first,
  input  logic [5:0]             release_first_slot,
  input  logic                   release_second,
  input  logic [5:0]             release_second_slot,

  // line pins of read hits
  input  logic [6:0]             pin_set,
  output logic [1:0]             pin_ways,
  output logic                   pins_held
);

  logic [63:0]            valid;
  logic [63:0]            hit;
  logic [63:0]            way;
  logic [63:0]            refused;
  logic [63:0]            data_accepted;
  logic [63:0]            decoded_first;
  logic [63:0]            decoded_second;
  logic [39:6]            block [64];
  logic [INDEX_WIDTH-1:0] pending [64];
  logic [7:0]             write_mask [64];
  logic [63:0]            load;
  logic [63:0]            released;
  logic [63:0]            accepted_now;
  logic [63:0]            decoded_now;
  logic [63:0]            free_request;
  logic [63:0]            candidate;
  logic [63:0]            match;
  logic [63:0]            pinned;
  logic [63:0]            pin_match;
  logic [63:0]            outstanding_first;
  logic [63:0]            outstanding_second;
  logic [63:0]            return_select;
  logic [13:0]            return_fields;
  logic [5:0]             next_free;
  logic                   next_found;

  // Decode the events
  always_comb begin
    for (int slot = 0; slot < 64; slot++) begin
      load[slot] = allocate & (free_slot == 6'(slot));
      released[slot] = (release_first & (release_first_slot == 6'(slot))) | (release_second & (release_second_slot == 6'(slot)));
      accepted_now[slot] = accept_valid & (accept_slot == 6'(slot));
      decoded_now[slot] = decode_valid & (decode_slot == 6'(slot));
    end
  end

  // Track slot state
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      data_accepted <= '0;
      decoded_first <= '0;
      decoded_second <= '0;
    end else begin
      valid <= (valid & ~released) | load;
      data_accepted <= (data_accepted | accepted_now) & ~load;
      decoded_first <= (decoded_first | (decoded_now & {64{~decode_beat}})) & ~load;
      decoded_second <= (decoded_second | (decoded_now & {64{decode_beat}})) & ~load;
    end
  end

  // Store the request per slot
  for (genvar slot = 0; slot < 64; slot++) begin : slots
    logic                   slot_clock;
    logic                   stored_hit;
    logic                   stored_way;
    logic                   stored_refused;
    logic [39:6]            stored_block;
    logic [INDEX_WIDTH-1:0] stored_pending;

    clock_gate slot_gate (
      .clk         (clk),
      .enable      (load[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      stored_hit <= allocate_hit;
      stored_way <= allocate_way;
      stored_refused <= allocate_refused;
      stored_block <= allocate_block;
      stored_pending <= allocate_pending;
    end

    assign hit[slot] = stored_hit;
    assign way[slot] = stored_way;
    assign refused[slot] = stored_refused;
    assign block[slot] = stored_block;
    assign pending[slot] = stored_pending;

    // Clear a write from the mask once it is complete
    always_ff @(posedge clk) begin
      if (load[slot]) begin
        write_mask[slot] <= allocate_write_mask & ~writes_done;
      end else begin
        write_mask[slot] <= write_mask[slot] & ~writes_done;
      end
    end

    assign unblocked_slots[slot] = write_mask[slot] == 8'h00;
  end

  // Offer a different free slot each cycle, so the choice does not wait for this cycle's dispatch
  always_comb begin
    for (int slot = 0; slot < 64; slot++) begin
      candidate[slot] = free_slot == 6'(slot);
    end
  end

  assign free_request = ~valid & ~candidate;

  priority_encoder #(
    .WIDTH (64)
  ) free_picker (
    .request (free_request),
    .found   (next_found),
    .index   (next_free)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      free_slot <= 6'd0;
    end else if (next_found) begin
      free_slot <= next_free;
    end
  end

  // Report progress to the write queue
  assign accepted_slots = ~valid | refused | data_accepted;
  assign decoded_slots = ~valid | refused | (decoded_first & decoded_second);

  // Find older reads of the written block
  always_comb begin
    for (int slot = 0; slot < 64; slot++) begin
      match[slot] = block[slot] == query_block;
    end
  end

  assign query_accept_mask = match & ~accepted_slots;
  assign query_decode_mask = match & ~decoded_slots;

  // Read one block address per cycle
  assign address_block = block[address_slot];

  // Read the slot of a returning beat in cycle 0.
  // The result is registered for cycle 1, so a decode in cycle 0 counts as done. An allocation, a release or a
  // data-read acceptance in cycle 0 cannot meet a beat that is used: allocation needs a free slot, release
  // follows the decode of both beats, and the data path returns a beat only after its command was accepted.
  assign outstanding_first = valid & data_accepted & ~refused & ~decoded_first & ~(decoded_now & {64{~decode_beat}});
  assign outstanding_second = valid & data_accepted & ~refused & ~decoded_second & ~(decoded_now & {64{decode_beat}});

  // Select through a one-hot decode, so that each tag bit drives 64 gates rather than every stored bit
  always_comb begin
    return_fields = '0;
    for (int slot = 0; slot < 64; slot++) begin
      return_select[slot] = return_slot == 6'(slot);
      return_fields = return_fields | ({14{return_select[slot]}}
                                     & {outstanding_second[slot], outstanding_first[slot], hit[slot], way[slot], block[slot][15:6]});
    end
  end

  assign return_outstanding = return_beat ? return_fields[13] : return_fields[12];
  assign return_hit = return_fields[11];
  assign return_row = return_fields[10:3];
  assign return_lane = return_fields[2:0];

  // Read the pending entry of a miss in cycle 1
  assign read_pending = pending[read_slot];

  // Pin read hits until both beats are decoded
  assign pinned = valid & hit & ~(decoded_first & decoded_second);

  always_comb begin
    for (int slot = 0; slot < 64; slot++) begin
      pin_match[slot] = pinned[slot] & (block[slot][15:9] == pin_set);
    end
  end

  assign pin_ways[0] = |(pin_match & ~way);
  assign pin_ways[1] = |(pin_match & way);
  assign pins_held = |pinned;

endmodule
