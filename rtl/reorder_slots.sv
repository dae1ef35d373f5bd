// Reorder slot table
module reorder_slots (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // allocation
  input  logic        alloc_valid,
  input  logic [5:0]  alloc_slot,
  input  logic [7:0]  alloc_id,
  input  logic        alloc_refused,
  input  logic        alloc_ecc_off,

  // return lookup, cycle 1
  input  logic [5:0]  return_slot,
  output logic        return_open,
  output logic        return_refused,
  output logic        return_ecc_off,
  output logic [7:0]  return_id,

  // bypass candidate, cycle 2
  input  logic [5:0]  bypass_slot,
  input  logic        bypass_beat,
  output logic        bypass_deliverable,
  input  logic        bypass_taken,

  // decoded beats, cycle 5
  input  logic        decode_valid,
  input  logic [6:0]  decode_handle,
  input  logic        decode_poison,

  // drain choice
  output logic        pick_valid,
  output logic [6:0]  pick_handle,
  input  logic        pick_taken,

  // lookup for the beat being fetched
  input  logic [6:0]  fetch_handle,
  output logic [7:0]  fetch_id,
  output logic        fetch_refused,
  output logic        fetch_ecc_off,
  output logic        fetch_poison,

  // release
  input  logic        retire_valid,
  input  logic [5:0]  retire_slot
);

  logic         match_clk;
  logic         match_valid;
  logic [5:0]   match_slot;
  logic [7:0]   match_id;
  logic         match_refused;
  logic         match_ecc_off;
  logic [63:0]  match_tail;
  logic         match_chained;
  logic         commit_clk;
  logic         commit_valid;
  logic [5:0]   commit_slot;
  logic [7:0]   commit_id;
  logic         commit_refused;
  logic         commit_ecc_off;
  logic [63:0]  commit_predecessor;
  logic [5:0]   commit_predecessor_slot;
  logic         commit_predecessor_done;
  logic [63:0]  commit_select;
  logic [63:0]  slot_valid;
  logic [63:0]  tail;
  logic [63:0]  predecessor_done;
  logic [63:0]  predecessor_ready;
  logic [63:0]  sent0;
  logic [63:0]  sent1;
  logic [63:0]  written0;
  logic [63:0]  written1;
  logic [63:0]  poison0;
  logic [63:0]  poison1;
  logic [7:0]   slot_id [64];
  logic [5:0]   predecessor [64];
  logic         slot_refused [64];
  logic         slot_ecc_off [64];
  logic         unblock_valid;
  logic [5:0]   unblock_slot;
  logic         return_ready;
  logic [5:0]   return_predecessor;
  logic         return_sent0;
  logic         bypass_ready;
  logic [5:0]   bypass_predecessor;
  logic         bypass_sent0;
  logic [127:0] candidate;
  logic [31:0]  quad_any;
  logic [3:0]   quad_first [32];
  logic [7:0]   group_any;
  logic [3:0]   group_quad [8];
  logic [7:0]   group_first;
  logic [127:0] pick;
  logic [63:0]  return_select;
  logic [63:0]  bypass_select;
  logic [63:0]  fetch_select;
  logic [63:0]  retire_select;
  logic [127:0] decode_select;
  logic [63:0]  bypass_mark0;
  logic [63:0]  bypass_mark1;
  logic [63:0]  pick_mark0;
  logic [63:0]  pick_mark1;

  function automatic logic [3:0] first_of_four(input logic [3:0] bits);
    first_of_four[0] = bits[0];
    first_of_four[1] = bits[1] & ~bits[0];
    first_of_four[2] = bits[2] & ~|bits[1:0];
    first_of_four[3] = bits[3] & ~|bits[2:0];
  endfunction

  function automatic logic [7:0] first_of_eight(input logic [7:0] bits);
    first_of_eight[0] = bits[0];
    for (int index = 1; index < 8; index++) begin
      first_of_eight[index] = bits[index] & ~|(bits & ((8'd1 << index) - 8'd1));
    end
  endfunction

  // Register the allocation
  clock_gate match_gate (
    .clk(clk),
    .enable(alloc_valid),
    .test_enable(scan_en),
    .gated_clk(match_clk)
  );

  always_ff @(posedge match_clk) begin
    match_slot <= alloc_slot;
    match_id <= alloc_id;
    match_refused <= alloc_refused;
    match_ecc_off <= alloc_ecc_off;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= alloc_valid;
    end
  end

  // Find the open tail of the same ID
  for (genvar slot = 0; slot < 64; slot++) begin : tails
    assign match_tail[slot] = slot_valid[slot] & tail[slot] & (slot_id[slot] == match_id);
  end

  // Chain to the allocation being committed, which the table does not show yet
  assign match_chained = commit_valid & (commit_id == match_id);

  // Register the predecessor as a one-hot vector
  clock_gate commit_gate (
    .clk(clk),
    .enable(match_valid),
    .test_enable(scan_en),
    .gated_clk(commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    commit_slot <= match_slot;
    commit_id <= match_id;
    commit_refused <= match_refused;
    commit_ecc_off <= match_ecc_off;
    commit_predecessor <= match_chained ? 64'd1 << commit_slot : match_tail;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= match_valid;
    end
  end

  // Encode the predecessor
  always_comb begin
    commit_predecessor_slot = '0;
    for (int slot = 0; slot < 64; slot++) begin
      commit_predecessor_slot = commit_predecessor_slot | ({6{commit_predecessor[slot]}} & 6'(slot));
    end
  end

  // Check whether the predecessor has sent both beats
  assign commit_predecessor_done = ~|(commit_predecessor & ~(sent0 & sent1));

  // Write the constant fields of the new slot
  assign commit_select = commit_valid ? 64'd1 << commit_slot : 64'd0;

  for (genvar slot = 0; slot < 64; slot++) begin : entries
    logic       entry_clk;
    logic [7:0] entry_id;
    logic [5:0] entry_predecessor;
    logic       entry_refused;
    logic       entry_ecc_off;

    clock_gate entry_gate (
      .clk(clk),
      .enable(commit_select[slot]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_id <= commit_id;
      entry_predecessor <= commit_predecessor_slot;
      entry_refused <= commit_refused;
      entry_ecc_off <= commit_ecc_off;
    end

    assign slot_id[slot] = entry_id;
    assign predecessor[slot] = entry_predecessor;
    assign slot_refused[slot] = entry_refused;
    assign slot_ecc_off[slot] = entry_ecc_off;
  end

  // Release successors of the slot whose second beat went out last cycle
  for (genvar slot = 0; slot < 64; slot++) begin : successors
    assign predecessor_ready[slot] = predecessor_done[slot] | (unblock_valid & (predecessor[slot] == unblock_slot));
  end

  // Collect deliverable beats waiting in the macros
  for (genvar slot = 0; slot < 64; slot++) begin : candidates
    assign candidate[2*slot] = slot_valid[slot] & written0[slot] & ~sent0[slot] & predecessor_ready[slot];
    assign candidate[2*slot+1] = slot_valid[slot] & written1[slot] & ~sent1[slot] & sent0[slot];
  end

  // Pick the first candidate in three levels of four, four and eight
  for (genvar quad = 0; quad < 32; quad++) begin : quads
    assign quad_any[quad] = |candidate[4*quad +: 4];
    assign quad_first[quad] = first_of_four(candidate[4*quad +: 4]);
  end

  for (genvar group = 0; group < 8; group++) begin : groups
    assign group_any[group] = |quad_any[4*group +: 4];
    assign group_quad[group] = first_of_four(quad_any[4*group +: 4]);
  end

  assign group_first = first_of_eight(group_any);

  for (genvar index = 0; index < 128; index++) begin : picks
    assign pick[index] = quad_first[index/4][index%4] & group_quad[index/16][(index/4)%4] & group_first[index/16];
  end

  assign pick_valid = |group_any;

  // Encode the pick
  always_comb begin
    pick_handle = '0;
    for (int index = 0; index < 128; index++) begin
      pick_handle = pick_handle | ({7{pick[index]}} & 7'(index));
    end
  end

  // Decode the looked-up slots once and share the one-hot vectors
  assign return_select = 64'd1 << return_slot;
  assign fetch_select = 64'd1 << fetch_handle[6:1];

  // Look up the return beat's slot
  always_comb begin
    return_open = 1'b0;
    return_refused = 1'b0;
    return_ecc_off = 1'b0;
    return_id = '0;
    for (int slot = 0; slot < 64; slot++) begin
      return_open = return_open | (return_select[slot] & slot_valid[slot]);
      return_refused = return_refused | (return_select[slot] & slot_refused[slot]);
      return_ecc_off = return_ecc_off | (return_select[slot] & slot_ecc_off[slot]);
      return_id = return_id | ({8{return_select[slot]}} & slot_id[slot]);
    end
  end

  // Look up the return beat's order state a cycle ahead, with the bypass of its first beat
  always_comb begin
    return_ready = 1'b0;
    return_predecessor = '0;
    return_sent0 = bypass_taken & ~bypass_beat & (bypass_slot == return_slot);
    for (int slot = 0; slot < 64; slot++) begin
      return_ready = return_ready | (return_select[slot] & predecessor_ready[slot]);
      return_predecessor = return_predecessor | ({6{return_select[slot]}} & predecessor[slot]);
      return_sent0 = return_sent0 | (return_select[slot] & sent0[slot]);
    end
  end

  always_ff @(posedge clk) begin
    bypass_ready <= return_ready;
    bypass_predecessor <= return_predecessor;
    bypass_sent0 <= return_sent0;
  end

  // Check the bypass beat's order, with the slot released in the cycle before
  assign bypass_deliverable = bypass_beat ? bypass_sent0 : bypass_ready | (unblock_valid & (bypass_predecessor == unblock_slot));

  // Look up the fetched beat's slot
  always_comb begin
    fetch_refused = 1'b0;
    fetch_ecc_off = 1'b0;
    fetch_id = '0;
    for (int slot = 0; slot < 64; slot++) begin
      fetch_refused = fetch_refused | (fetch_select[slot] & slot_refused[slot]);
      fetch_ecc_off = fetch_ecc_off | (fetch_select[slot] & slot_ecc_off[slot]);
      fetch_id = fetch_id | ({8{fetch_select[slot]}} & slot_id[slot]);
    end
  end

  assign fetch_poison = fetch_handle[0] ? |(fetch_select & poison1) : |(fetch_select & poison0);

  // Decode the updated positions
  assign bypass_select = 64'd1 << bypass_slot;
  assign retire_select = retire_valid ? 64'd1 << retire_slot : 64'd0;
  assign decode_select = decode_valid ? 128'd1 << decode_handle : 128'd0;

  for (genvar slot = 0; slot < 64; slot++) begin : updates
    assign bypass_mark0[slot] = bypass_taken & ~bypass_beat & bypass_select[slot];
    assign bypass_mark1[slot] = bypass_taken & bypass_beat & bypass_select[slot];
    assign pick_mark0[slot] = pick_taken & pick[2*slot];
    assign pick_mark1[slot] = pick_taken & pick[2*slot+1];
  end

  // Update the slot state
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~retire_select) | commit_select;
    end
  end

  always_ff @(posedge clk) begin
    tail <= (tail & ~(commit_predecessor & {64{commit_valid}})) | commit_select;
    predecessor_done <= (predecessor_ready & ~commit_select) | (commit_select & {64{commit_predecessor_done}});
    sent0 <= (sent0 | bypass_mark0 | pick_mark0) & ~commit_select;
    sent1 <= (sent1 | bypass_mark1 | pick_mark1) & ~commit_select;
  end

  // Mark decoded beats; refused beats need no data
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 64; slot++) begin
      written0[slot] <= commit_select[slot] ? commit_refused : written0[slot] | decode_select[2*slot];
      written1[slot] <= commit_select[slot] ? commit_refused : written1[slot] | decode_select[2*slot+1];
      poison0[slot] <= ~commit_select[slot] & (poison0[slot] | (decode_select[2*slot] & decode_poison));
      poison1[slot] <= ~commit_select[slot] & (poison1[slot] | (decode_select[2*slot+1] & decode_poison));
    end
  end

  // Register the slot whose second beat is sent; bypass and drain never send in one cycle
  always_ff @(posedge clk) begin
    unblock_slot <= bypass_taken ? bypass_slot : pick_handle[6:1];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      unblock_valid <= 1'b0;
    end else begin
      unblock_valid <= (bypass_taken & bypass_beat) | (pick_taken & pick_handle[0]);
    end
  end

endmodule
