// Check cache bank write queue
module cache_write_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // fill lines
  input  logic         push_fill,
  input  logic [7:0]   push_row,
  input  logic [511:0] line_data,
  output logic         queue_room,
  output logic         fill_queued,

  // write-through words
  output logic         update_ready,
  input  logic         update_valid,
  input  logic [6:0]   update_set,
  input  logic         update_way,
  input  logic [2:0]   update_lane,
  input  logic [63:0]  update_word,
  output logic         update_written,

  // banks taken by the return path this cycle
  input  logic [7:0]   bank_read,

  // bank writes
  output logic [7:0]   bank_write,
  output logic [7:0]   write_row,
  output logic [511:0] write_data,

  output logic         empty_next
);

  // The oldest entry sits in a head register that drives the banks straight from flops, and up to three
  // younger entries wait in a ring behind it.
  localparam int WAITING = 3;

  logic               head_valid;
  logic [7:0]         head_mask;
  logic               head_fill;
  logic [63:0]        head_word;
  logic [7:0]         head_remaining;
  logic               head_done;
  logic               head_free;
  logic               head_load;
  logic               head_clock;
  logic [7:0]         head_row_next;
  logic [7:0]         head_mask_next;
  logic               head_fill_next;
  logic [63:0]        head_word_next;
  logic               head_from_ring;
  logic               head_from_fill;
  logic               head_from_update;
  logic [1:0]         front;
  logic [1:0]         tail;
  logic [1:0]         waiting;
  logic [1:0]         waiting_next;
  logic [1:0]         tail_second;
  logic               ring_fill;
  logic               ring_update;
  logic [1:0]         update_slot;
  logic [2:0]         count;
  logic [2:0]         count_next;
  logic [7:0]         update_mask;
  logic [WAITING-1:0] load_fill;
  logic [WAITING-1:0] load_update;
  logic [WAITING-1:0] entry_clock;
  logic [7:0]         entry_row [WAITING];
  logic [7:0]         entry_mask [WAITING];
  logic               entry_fill [WAITING];
  logic [63:0]        entry_word [WAITING];

  function automatic logic [1:0] ring_next(input logic [1:0] index);
    return (index == 2'd2) ? 2'd0 : index + 2'd1;
  endfunction

  // Write every head bank the return path leaves free
  assign bank_write = head_valid ? head_mask & ~bank_read : 8'h00;
  assign head_remaining = head_mask & bank_read;
  assign head_done = head_valid & (head_remaining == 8'h00);
  assign head_free = ~head_valid | head_done;

  for (genvar bank = 0; bank < 8; bank++) begin : bank_data
    assign write_data[64*bank +: 64] = head_fill ? line_data[64*bank +: 64] : head_word;
  end

  // Report each word once its bank is written
  always_ff @(posedge clk) begin
    if (reset) begin
      update_written <= 1'b0;
    end else begin
      update_written <= head_done & ~head_fill;
    end
  end

  // Refill the head from the ring, else from this cycle's fill, else from its word
  assign head_from_ring = head_free & (waiting != 2'd0);
  assign head_from_fill = head_free & (waiting == 2'd0) & push_fill;
  assign head_from_update = head_free & (waiting == 2'd0) & ~push_fill & update_valid;
  assign head_load = head_from_ring | head_from_fill | head_from_update;
  assign update_mask = 8'b1 << update_lane;

  always_comb begin
    if (head_from_ring) begin
      head_row_next = entry_row[front];
      head_mask_next = entry_mask[front];
      head_fill_next = entry_fill[front];
      head_word_next = entry_word[front];
    end else if (head_from_fill) begin
      head_row_next = push_row;
      head_mask_next = 8'hff;
      head_fill_next = 1'b1;
      head_word_next = update_word;
    end else begin
      head_row_next = {update_way, update_set};
      head_mask_next = update_mask;
      head_fill_next = 1'b0;
      head_word_next = update_word;
    end
  end

  clock_gate head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    write_row <= head_row_next;
    head_fill <= head_fill_next;
    head_word <= head_word_next;
  end

  // Track the head's banks still to be written
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= head_load;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_mask <= head_mask_next;
    end else if (head_valid) begin
      head_mask <= head_remaining;
    end
  end

  // Append the pushes the head does not take, fill first
  assign ring_fill = push_fill & ~head_from_fill;
  assign ring_update = update_valid & ~head_from_update;
  assign tail_second = ring_next(tail);
  assign update_slot = ring_fill ? tail_second : tail;

  always_comb begin
    for (int entry = 0; entry < WAITING; entry++) begin
      load_fill[entry] = ring_fill & (tail == 2'(entry));
      load_update[entry] = ring_update & (update_slot == 2'(entry));
    end
  end

  for (genvar entry = 0; entry < WAITING; entry++) begin : entries
    logic [7:0]  row;
    logic [7:0]  mask;
    logic        fill;
    logic [63:0] word;

    clock_gate entry_gate (
      .clk         (clk),
      .enable      (load_fill[entry] | load_update[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[entry])
    );

    always_ff @(posedge entry_clock[entry]) begin
      row <= load_fill[entry] ? push_row : {update_way, update_set};
      mask <= load_fill[entry] ? 8'hff : update_mask;
      fill <= load_fill[entry];
      word <= update_word;
    end

    assign entry_row[entry] = row;
    assign entry_mask[entry] = mask;
    assign entry_fill[entry] = fill;
    assign entry_word[entry] = word;
  end

  // Advance the ring
  assign waiting_next = waiting - {1'b0, head_from_ring} + {1'b0, ring_fill} + {1'b0, ring_update};

  always_ff @(posedge clk) begin
    if (reset) begin
      front <= 2'd0;
      tail <= 2'd0;
      waiting <= 2'd0;
    end else begin
      if (head_from_ring) begin
        front <= ring_next(front);
      end
      if (ring_fill && ring_update) begin
        tail <= ring_next(tail_second);
      end else if (ring_fill || ring_update) begin
        tail <= tail_second;
      end
      waiting <= waiting_next;
    end
  end

  // Count entries in the head and the ring
  assign count = {2'b00, head_valid} + {1'b0, waiting};
  assign count_next = count + {2'b00, push_fill} + {2'b00, update_valid} - {2'b00, head_done};

  // Track the single fill entry
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_queued <= 1'b0;
    end else if (push_fill) begin
      fill_queued <= 1'b1;
    end else if (head_done && head_fill) begin
      fill_queued <= 1'b0;
    end
  end

  // Offer room for a word and a fill in the same cycle
  assign queue_room = count <= 3'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      update_ready <= 1'b0;
    end else begin
      update_ready <= count_next <= 3'd2;
    end
  end

  assign empty_next = reset | (count_next == 3'd0);

endmodule
