// Check cache fill unit
module cache_fill_unit (
  input  logic         clk,
  input  logic         reset,
  input  logic         invalidate,
  input  logic         scan_en,

  // line fills from the sequencer
  output logic         fill_ready,
  input  logic         fill_valid,
  input  logic         fill_beat,
  input  logic [6:0]   fill_set,
  input  logic [23:0]  fill_tag,
  input  logic [255:0] fill_data,

  // tag port
  input  logic         lookup_valid,
  output logic         lookup_block,
  output logic         port_grant,
  output logic         port_write,
  output logic [6:0]   line_set,
  output logic [23:0]  line_tag,
  output logic [63:0]  row_write_data,

  // compare stage
  input  logic         compare_write,
  input  logic [6:0]   compare_set,
  input  logic [23:0]  compare_tag,
  input  logic [1:0]   row_equal,
  input  logic [23:0]  row_tag_way0,
  input  logic [23:0]  row_tag_way1,

  // valid and LRU bits of the line's set
  input  logic [1:0]   line_valid,
  input  logic         line_lru,

  // victim pins
  output logic         pin_query_valid,
  output logic [6:0]   pin_query_set,
  input  logic [1:0]   pin_query_ways,
  input  logic [1:0]   recent_pins,

  // valid and LRU updates
  output logic [1:0]   clear_ways,
  output logic [1:0]   install_ways,

  // write queue
  input  logic         queue_room,
  input  logic         fill_queued,
  output logic         push_fill,
  output logic [7:0]   push_row,
  output logic [511:0] line_data,

  output logic         idle_next
);

  typedef enum logic [2:0] {
    IDLE,
    READ_TAG,
    CHOOSE,
    PUSH,
    DRAIN,
    WRITE_TAG
  } fill_state_t;

  fill_state_t  state;
  fill_state_t  state_next;
  logic         accept;
  logic         upper_expected;
  logic         upper_load;
  logic [255:0] line_lower;
  logic [255:0] line_upper;
  logic         lower_clock;
  logic         upper_clock;
  logic         abort;
  logic         abort_pending;
  logic         abort_match;
  logic         abort_on_accept;
  logic         abort_next;
  logic         port_request;
  logic         waiting;
  logic [2:0]   wait_count;
  logic [1:0]   read_valid;
  logic         read_lru;
  logic         duplicate;
  logic [1:0]   free_ways;
  logic         victim_found;
  logic         victim_way;
  logic         victim_load;
  logic         victim_clock;
  logic         install_way;
  logic [23:0]  other_tag;
  logic         proceed;

  // Accept beat 0 while idle
  assign accept = fill_ready & fill_valid & ~fill_beat & ~invalidate;

  // Capture the line, beat 0 with set and tag
  clock_gate lower_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (lower_clock)
  );

  always_ff @(posedge lower_clock) begin
    line_set <= fill_set;
    line_tag <= fill_tag;
    line_lower <= fill_data;
  end

  // Capture beat 1 in the next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      upper_expected <= 1'b0;
    end else begin
      upper_expected <= accept;
    end
  end

  assign upper_load = upper_expected & fill_valid & fill_beat;

  clock_gate upper_gate (
    .clk         (clk),
    .enable      (upper_load),
    .test_enable (scan_en),
    .gated_clk   (upper_clock)
  );

  always_ff @(posedge upper_clock) begin
    line_upper <= fill_data;
  end

  assign line_data = {line_upper, line_lower};

  // Detect a write lookup of the line being installed
  assign abort_match = compare_write & (compare_set == line_set) & (compare_tag == line_tag);
  assign abort_on_accept = compare_write & (compare_set == fill_set) & (compare_tag == fill_tag);
  assign abort = abort_pending | (abort_match & (state != IDLE));

  // Remember an abort, and an invalidate while the line drains
  always_comb begin
    if (accept) begin
      abort_next = abort_on_accept;
    end else if (state_next == IDLE) begin
      abort_next = 1'b0;
    end else begin
      abort_next = abort | (invalidate & (state == DRAIN));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      abort_pending <= 1'b0;
    end else begin
      abort_pending <= abort_next;
    end
  end

  // Take the tag port when no lookup is presented, or in the blocked cycle
  assign port_request = (state == READ_TAG) | ((state == WRITE_TAG) & ~abort_pending);
  assign port_grant = port_request & (lookup_block | ~lookup_valid);
  assign port_write = (state == WRITE_TAG);

  // Sample the set's valid and LRU bits with the tag row
  // Only this unit, invalidate and reset change valid bits, and the last two abort the fill. A read hit that
  // moves LRU in the read cycle is still pinned by the lookup pipeline when the victim is chosen.
  always_ff @(posedge clk) begin
    read_valid <= line_valid;
    read_lru <= line_lru;
  end

  // Choose the victim
  // The compare stage holds this unit's own tag read, so no lookup compares in this cycle. A lookup presented now
  // compares against the valid bit cleared at the end of this cycle and cannot hit the victim.
  assign duplicate = (row_equal & read_valid) != 2'b00;
  assign free_ways = ~(pin_query_ways | recent_pins);
  assign victim_found = free_ways != 2'b00;

  always_comb begin
    if (free_ways == 2'b11) begin
      if (!read_valid[0]) begin
        victim_way = 1'b0;
      end else if (!read_valid[1]) begin
        victim_way = 1'b1;
      end else begin
        victim_way = read_lru;
      end
    end else begin
      victim_way = free_ways[1];
    end
  end

  assign proceed = (state == CHOOSE) & ~duplicate & victim_found & ~abort & ~invalidate;

  // Clear the victim and keep the other way's tag
  assign clear_ways[0] = proceed & ~victim_way;
  assign clear_ways[1] = proceed & victim_way;
  assign victim_load = state == CHOOSE;

  clock_gate victim_gate (
    .clk         (clk),
    .enable      (victim_load),
    .test_enable (scan_en),
    .gated_clk   (victim_clock)
  );

  always_ff @(posedge victim_clock) begin
    install_way <= victim_way;
    other_tag <= victim_way ? row_tag_way0 : row_tag_way1;
  end

  // Push the whole line once the queue has room
  assign push_fill = (state == PUSH) & queue_room & ~abort & ~invalidate;
  assign push_row = {install_way, line_set};

  // Write the tag row and set valid
  always_comb begin
    if (install_way) begin
      row_write_data = {8'h00, line_tag, 8'h00, other_tag};
    end else begin
      row_write_data = {8'h00, other_tag, 8'h00, line_tag};
    end
  end

  assign install_ways[0] = port_grant & port_write & ~abort & ~invalidate & ~install_way;
  assign install_ways[1] = port_grant & port_write & ~abort & ~invalidate & install_way;

  // Step the fill state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (accept) begin
          state_next = READ_TAG;
        end
      end
      READ_TAG: begin
        if (invalidate || abort) begin
          state_next = IDLE;
        end else if (port_grant) begin
          state_next = CHOOSE;
        end
      end
      CHOOSE: begin
        if (proceed) begin
          state_next = PUSH;
        end else begin
          state_next = IDLE;
        end
      end
      PUSH: begin
        if (invalidate || abort) begin
          state_next = IDLE;
        end else if (queue_room) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (!fill_queued && (invalidate || abort)) begin
          state_next = IDLE;
        end else if (!fill_queued) begin
          state_next = WRITE_TAG;
        end
      end
      WRITE_TAG: begin
        if (invalidate || abort_pending || port_grant) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
    if (reset) begin
      state_next = IDLE;
    end
  end

  always_ff @(posedge clk) begin
    state <= state_next;
  end

  // Count cycles lost to lookups and block the next one after eight
  assign waiting = port_request & ~port_grant & (state_next == state);

  always_ff @(posedge clk) begin
    if (reset || !waiting) begin
      wait_count <= 3'd0;
    end else begin
      wait_count <= wait_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_block <= 1'b0;
    end else begin
      lookup_block <= waiting & (wait_count == 3'd7);
    end
  end

  // Query the sequencer's pins until the tag row is read
  always_ff @(posedge clk) begin
    if (reset) begin
      pin_query_valid <= 1'b0;
    end else begin
      pin_query_valid <= state_next == READ_TAG;
    end
  end

  assign pin_query_set = line_set;

  // Report idle
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= state_next == IDLE;
    end
  end

  assign idle_next = state_next == IDLE;

endmodule
