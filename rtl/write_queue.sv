// In-order write queue
module write_queue
  import iecc_pkg::*;
#(
  parameter int WRITE_BEATS = 8
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  // dispatch of a write
  input  logic                     dispatch,
  input  logic [39:6]              dispatch_block,
  input  logic [39:6]              dispatch_check_line,
  input  logic [7:0]               dispatch_id,
  input  logic                     dispatch_refused,
  input  logic                     dispatch_ecc_off,
  input  logic                     dispatch_hit,
  input  logic                     dispatch_way,
  input  logic [63:0]              dispatch_accept_mask,
  input  logic [63:0]              dispatch_decode_mask,

  // older writes of a dispatched read's block and line
  input  logic [39:6]              query_block,
  output logic [WRITE_ENTRIES-1:0] query_block_mask,
  output logic [WRITE_ENTRIES-1:0] query_line_mask,
  output logic [WRITE_ENTRIES-1:0] writes_block_done,
  output logic [WRITE_ENTRIES-1:0] writes_line_done,

  // slot progress for rule 1
  input  logic [63:0]              accepted_slots,
  input  logic [63:0]              decoded_slots,

  // encoded write beats
  input  logic                     beat_valid,
  input  logic [255:0]             beat_data,
  input  logic [31:0]              beat_check,

  // scheduler write commands
  output logic                     sch_wr_valid,
  input  logic                     sch_wr_ready,
  output logic [39:6]              sch_wr_addr,
  output logic                     sch_wr_check,
  output logic [63:0]              sch_wr_word,
  output logic [2:0]               sch_wr_lane,

  // data-path write data
  output logic                     dp_wd_valid,
  input  logic                     dp_wd_ready,
  output logic [255:0]             dp_wd_data,
  output logic                     dp_wd_last,

  // front-end write responses
  output logic                     fe_wrsp_valid,
  input  logic                     fe_wrsp_ready,
  output logic [7:0]               fe_wrsp_id,
  output logic                     fe_wrsp_error,

  // write-through words
  input  logic                     update_ready,
  output logic                     update_valid,
  output logic [6:0]               update_set,
  output logic                     update_way,
  output logic [2:0]               update_lane,
  output logic [63:0]              update_word,
  input  logic                     update_written,

  // line pins of write hits
  input  logic [6:0]               pin_set,
  output logic [1:0]               pin_ways,
  output logic                     updates_pending,

  // resources freed
  output logic                     write_released,
  output logic                     beat_released
);

  localparam int INDEX = WRITE_INDEX_WIDTH;

  logic [WRITE_ENTRIES-1:0] valid;
  logic [WRITE_ENTRIES-1:0] refused;
  logic [WRITE_ENTRIES-1:0] ecc_off;
  logic [WRITE_ENTRIES-1:0] hit;
  logic [WRITE_ENTRIES-1:0] way;
  logic [39:6]              block [WRITE_ENTRIES];
  logic [39:6]              check_line [WRITE_ENTRIES];
  logic [7:0]               id [WRITE_ENTRIES];
  logic [31:0]              word_first [WRITE_ENTRIES];
  logic [31:0]              word_second [WRITE_ENTRIES];
  logic [WRITE_ENTRIES-1:0] accept_clear;
  logic [WRITE_ENTRIES-1:0] decode_clear;
  logic [63:0]              accept_mask [WRITE_ENTRIES];
  logic [63:0]              decode_mask [WRITE_ENTRIES];
  logic [WRITE_ENTRIES-1:0] beat_first;
  logic [WRITE_ENTRIES-1:0] beat_second;
  logic [WRITE_ENTRIES-1:0] commands_done;
  logic [WRITE_ENTRIES-1:0] data_sent;
  logic [WRITE_ENTRIES-1:0] check_sent;
  logic [WRITE_ENTRIES-1:0] drained;
  logic [WRITE_ENTRIES-1:0] responded;
  logic [WRITE_ENTRIES-1:0] update_done;
  logic [WRITE_ENTRIES-1:0] written;
  logic [WRITE_ENTRIES-1:0] landed;
  logic [WRITE_ENTRIES-1:0] load;
  logic [WRITE_ENTRIES-1:0] capture_first;
  logic [WRITE_ENTRIES-1:0] capture_second;
  logic [WRITE_ENTRIES-1:0] freed;
  logic [WRITE_ENTRIES-1:0] issued;
  logic [WRITE_ENTRIES-1:0] accepted_data;
  logic [WRITE_ENTRIES-1:0] accepted_check;
  logic [WRITE_ENTRIES-1:0] emptied;
  logic [WRITE_ENTRIES-1:0] answered;
  logic [WRITE_ENTRIES-1:0] passed;
  logic [WRITE_ENTRIES-1:0] line_equal;
  logic [WRITE_ENTRIES-1:0] block_equal;
  logic [WRITE_ENTRIES-1:0] pinned;
  logic [WRITE_ENTRIES-1:0] pin_match;
  logic [INDEX-1:0]         tail;
  logic [INDEX-1:0]         head;
  logic [INDEX-1:0]         beat_pointer;
  logic                     beat_phase;
  logic [INDEX-1:0]         command_pointer;
  logic                     command_phase;
  logic [INDEX-1:0]         drain_pointer;
  logic                     drain_phase;
  logic [INDEX-1:0]         update_entry;
  logic                     update_armed;
  logic [WRITE_ENTRIES-1:0] update_selected;
  logic [WRITE_ENTRIES-1:0] update_candidates;
  logic [WRITE_ENTRIES-1:0] at_or_above_head;
  logic                     update_found;
  logic [INDEX:0]           update_double_index;
  logic [INDEX-1:0]         update_pick;
  logic                     update_load;
  logic [INDEX-1:0]         order [WRITE_ENTRIES];
  logic [INDEX-1:0]         order_tail;
  logic [INDEX-1:0]         order_head;
  logic [INDEX-1:0]         response_pointer;
  logic                     command_pending;
  logic                     command_skip;
  logic                     command_ready;
  logic                     command_load;
  logic                     command_last;
  logic [INDEX-1:0]         command_entry;
  logic                     command_kind;
  logic                     command_clock;
  logic                     fifo_head_valid;
  logic [255:0]             fifo_head_data;
  logic                     drain_pending;
  logic                     drain_discard;
  logic                     drain_send;
  logic                     drain_pop;
  logic                     data_clock;
  logic                     response_ready;
  logic                     response_load;
  logic                     update_push;
  logic                     head_free;

  // Decode dispatch, beats and release
  always_comb begin
    for (int entry = 0; entry < WRITE_ENTRIES; entry++) begin
      load[entry] = dispatch & (tail == INDEX'(entry));
      capture_first[entry] = beat_valid & ~beat_phase & (beat_pointer == INDEX'(entry));
      capture_second[entry] = beat_valid & beat_phase & (beat_pointer == INDEX'(entry));
      freed[entry] = head_free & (head == INDEX'(entry));
    end
  end

  // Store the write per entry
  for (genvar entry = 0; entry < WRITE_ENTRIES; entry++) begin : entries
    logic        request_clock;
    logic        first_clock;
    logic        second_clock;
    logic        stored_refused;
    logic        stored_ecc_off;
    logic        stored_hit;
    logic        stored_way;
    logic [39:6] stored_block;
    logic [39:6] stored_check_line;
    logic [7:0]  stored_id;
    logic [31:0] stored_first;
    logic [31:0] stored_second;

    clock_gate request_gate (
      .clk         (clk),
      .enable      (load[entry]),
      .test_enable (scan_en),
      .gated_clk   (request_clock)
    );

    always_ff @(posedge request_clock) begin
      stored_refused <= dispatch_refused;
      stored_ecc_off <= dispatch_ecc_off;
      stored_hit <= dispatch_hit;
      stored_way <= dispatch_way;
      stored_block <= dispatch_block;
      stored_check_line <= dispatch_check_line;
      stored_id <= dispatch_id;
    end

    assign refused[entry] = stored_refused;
    assign ecc_off[entry] = stored_ecc_off;
    assign hit[entry] = stored_hit;
    assign way[entry] = stored_way;
    assign block[entry] = stored_block;
    assign check_line[entry] = stored_check_line;
    assign id[entry] = stored_id;

    // Collect the check bytes of both beats
    clock_gate first_gate (
      .clk         (clk),
      .enable      (capture_first[entry]),
      .test_enable (scan_en),
      .gated_clk   (first_clock)
    );

    always_ff @(posedge first_clock) begin
      stored_first <= beat_check;
    end

    assign word_first[entry] = stored_first;

    clock_gate second_gate (
      .clk         (clk),
      .enable      (capture_second[entry]),
      .test_enable (scan_en),
      .gated_clk   (second_clock)
    );

    always_ff @(posedge second_clock) begin
      stored_second <= beat_check;
    end

    assign word_second[entry] = stored_second;

    // Clear reads from the rule 1 masks as they progress
    always_ff @(posedge clk) begin
      if (load[entry]) begin
        accept_mask[entry] <= dispatch_accept_mask & ~accepted_slots;
        decode_mask[entry] <= dispatch_decode_mask & ~decoded_slots;
      end else begin
        accept_mask[entry] <= accept_mask[entry] & ~accepted_slots;
        decode_mask[entry] <= decode_mask[entry] & ~decoded_slots;
      end
    end

    assign accept_clear[entry] = accept_mask[entry] == 64'd0;
    assign decode_clear[entry] = decode_mask[entry] == 64'd0;
  end

  // Step the entry flags
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      beat_first <= '0;
      beat_second <= '0;
      commands_done <= '0;
      data_sent <= '0;
      check_sent <= '0;
      drained <= '0;
      responded <= '0;
      update_done <= '0;
      written <= '0;
    end else begin
      valid <= (valid | load) & ~freed;
      beat_first <= (beat_first | capture_first) & ~freed;
      beat_second <= (beat_second | capture_second) & ~freed;
      commands_done <= (commands_done | issued) & ~freed;
      data_sent <= (data_sent | accepted_data) & ~freed;
      check_sent <= (check_sent | accepted_check) & ~freed;
      drained <= (drained | emptied) & ~freed;
      responded <= (responded | answered) & ~freed;
      update_done <= (update_done | passed) & ~freed;
      written <= (written | landed) & ~freed;
    end
  end

  // Report completion to reads, for rules 2 and 3.
  // A hit counts only once its word is in the bank, because return reads can hold the partition's queue head for any
  // number of cycles, and a younger read of the block would decode against the old word.
  assign writes_block_done = ~valid | refused | (data_sent & (check_sent | ecc_off) & (~hit | written));
  assign writes_line_done = ~valid | refused | ecc_off | check_sent;

  // Find older writes of a read's line and block
  always_comb begin
    for (int entry = 0; entry < WRITE_ENTRIES; entry++) begin
      line_equal[entry] = valid[entry] & (block[entry][39:9] == query_block[39:9]);
      block_equal[entry] = line_equal[entry] & (block[entry][8:6] == query_block[8:6]);
    end
  end

  assign query_block_mask = block_equal & ~writes_block_done;
  assign query_line_mask = line_equal & ~writes_line_done;

  // Take encoded beats in request order
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_pointer <= '0;
      beat_phase <= 1'b0;
    end else if (beat_valid) begin
      beat_phase <= ~beat_phase;
      if (beat_phase) begin
        beat_pointer <= beat_pointer + 1'b1;
      end
    end
  end

  write_beat_fifo #(
    .DEPTH (WRITE_BEATS)
  ) beats (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (beat_valid),
    .push_data  (beat_data),
    .pop        (drain_pop),
    .head_valid (fifo_head_valid),
    .head_data  (fifo_head_data)
  );

  // Issue the data command, then the check command, once rule 1 allows
  assign command_pending = valid[command_pointer] & ~commands_done[command_pointer];
  assign command_skip = command_pending & refused[command_pointer];
  assign command_ready = command_pending & ~refused[command_pointer]
                       & (command_phase | (beat_first[command_pointer] & beat_second[command_pointer] & accept_clear[command_pointer]));
  assign command_load = command_ready & (~sch_wr_valid | sch_wr_ready);
  assign command_last = command_phase | ecc_off[command_pointer];

  always_comb begin
    for (int entry = 0; entry < WRITE_ENTRIES; entry++) begin
      issued[entry] = (command_pointer == INDEX'(entry)) & (command_skip | (command_load & command_last));
      accepted_data[entry] = sch_wr_valid & sch_wr_ready & ~command_kind & (command_entry == INDEX'(entry));
      accepted_check[entry] = sch_wr_valid & sch_wr_ready & command_kind & (command_entry == INDEX'(entry));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      command_pointer <= '0;
      command_phase <= 1'b0;
      sch_wr_valid <= 1'b0;
    end else begin
      if (command_skip | (command_load & command_last)) begin
        command_pointer <= command_pointer + 1'b1;
        command_phase <= 1'b0;
      end else if (command_load) begin
        command_phase <= 1'b1;
      end
      if (command_load) begin
        sch_wr_valid <= 1'b1;
      end else if (sch_wr_ready) begin
        sch_wr_valid <= 1'b0;
      end
    end
  end

  clock_gate command_gate (
    .clk         (clk),
    .enable      (command_load),
    .test_enable (scan_en),
    .gated_clk   (command_clock)
  );

  always_ff @(posedge command_clock) begin
    sch_wr_addr <= command_phase ? check_line[command_pointer] : block[command_pointer];
    sch_wr_check <= command_phase;
    sch_wr_word <= {word_second[command_pointer], word_first[command_pointer]};
    sch_wr_lane <= block[command_pointer][8:6];
    command_entry <= command_pointer;
    command_kind <= command_phase;
  end

  // Send each write's beats once its data command is accepted; drop a refused write's beats
  assign drain_pending = valid[drain_pointer] & ~drained[drain_pointer] & fifo_head_valid;
  assign drain_discard = drain_pending & refused[drain_pointer];
  assign drain_send = drain_pending & ~refused[drain_pointer] & data_sent[drain_pointer] & (~dp_wd_valid | dp_wd_ready);
  assign drain_pop = drain_discard | drain_send;

  always_comb begin
    for (int entry = 0; entry < WRITE_ENTRIES; entry++) begin
      emptied[entry] = drain_pop & drain_phase & (drain_pointer == INDEX'(entry));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_pointer <= '0;
      drain_phase <= 1'b0;
      dp_wd_valid <= 1'b0;
    end else begin
      if (drain_pop) begin
        drain_phase <= ~drain_phase;
        if (drain_phase) begin
          drain_pointer <= drain_pointer + 1'b1;
        end
      end
      if (drain_send) begin
        dp_wd_valid <= 1'b1;
      end else if (dp_wd_ready) begin
        dp_wd_valid <= 1'b0;
      end
    end
  end

  clock_gate data_gate (
    .clk         (clk),
    .enable      (drain_send),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    dp_wd_data <= fifo_head_data;
    dp_wd_last <= drain_phase;
  end

  assign beat_released = drain_pop;

  // Answer each write in order once both commands are accepted
  assign response_ready = valid[response_pointer] & ~responded[response_pointer]
                        & (refused[response_pointer] | (data_sent[response_pointer] & (check_sent[response_pointer] | ecc_off[response_pointer])));
  assign response_load = response_ready & (~fe_wrsp_valid | fe_wrsp_ready);

  always_comb begin
    for (int entry = 0; entry < WRITE_ENTRIES; entry++) begin
      answered[entry] = response_load & (response_pointer == INDEX'(entry));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      response_pointer <= '0;
      fe_wrsp_valid <= 1'b0;
    end else begin
      if (response_load) begin
        response_pointer <= response_pointer + 1'b1;
        fe_wrsp_valid <= 1'b1;
      end else if (fe_wrsp_ready) begin
        fe_wrsp_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (response_load) begin
      fe_wrsp_id <= id[response_pointer];
      fe_wrsp_error <= refused[response_pointer];
    end
  end

  // Pick the oldest write-hit word whose older reads of its block are decoded, a cycle ahead of its push.
  // Words of one block stay in order, because an older hit of the block is ready whenever a younger one is.
  always_comb begin
    for (int entry = 0; entry < WRITE_ENTRIES; entry++) begin
      update_selected[entry] = update_armed & (update_entry == INDEX'(entry));
      at_or_above_head[entry] = INDEX'(entry) >= head;
      passed[entry] = update_push & update_selected[entry];
    end
  end

  assign update_candidates = valid & hit & ~update_done & beat_first & beat_second & decode_clear & ~update_selected;

  priority_encoder #(
    .WIDTH (2 * WRITE_ENTRIES)
  ) update_picker (
    .request ({update_candidates, update_candidates & at_or_above_head}),
    .found   (update_found),
    .index   (update_double_index)
  );

  assign update_pick = INDEX'(update_double_index - ((update_double_index >= (INDEX + 1)'(WRITE_ENTRIES)) ? WRITE_ENTRIES : 0));

  assign update_push = update_armed & update_ready;
  assign update_load = ~update_armed | update_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      update_armed <= 1'b0;
    end else if (update_load) begin
      update_armed <= update_found;
    end
  end

  always_ff @(posedge clk) begin
    if (update_load & update_found) begin
      update_entry <= update_pick;
    end
  end

  assign update_valid = update_push;
  assign update_set = block[update_entry][15:9];
  assign update_way = way[update_entry];
  assign update_lane = block[update_entry][8:6];
  assign update_word = {word_second[update_entry], word_first[update_entry]};

  // Match each written pulse to the oldest pushed word.
  // Pulses come in push order, and a word is pushed only while its entry is valid, so at most WRITE_ENTRIES wait.
  always_ff @(posedge clk) begin
    if (update_push) begin
      order[order_tail] <= update_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      order_tail <= '0;
      order_head <= '0;
    end else begin
      if (update_push) begin
        order_tail <= order_tail + 1'b1;
      end
      if (update_written) begin
        order_head <= order_head + 1'b1;
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < WRITE_ENTRIES; entry++) begin
      landed[entry] = update_written & (order[order_head] == INDEX'(entry));
    end
  end

  // Pin write hits until their word is pushed
  assign pinned = valid & hit & ~update_done;

  always_comb begin
    for (int entry = 0; entry < WRITE_ENTRIES; entry++) begin
      pin_match[entry] = pinned[entry] & (block[entry][15:9] == pin_set);
    end
  end

  assign pin_ways[0] = |(pin_match & ~way);
  assign pin_ways[1] = |(pin_match & way);
  assign updates_pending = |(valid & hit & ~written);

  // Free the head once every step is done
  assign head_free = valid[head] & commands_done[head] & drained[head] & responded[head] & (~hit[head] | written[head]);

  always_ff @(posedge clk) begin
    if (reset) begin
      tail <= '0;
      head <= '0;
    end else begin
      if (dispatch) begin
        tail <= tail + 1'b1;
      end
      if (head_free) begin
        head <= head + 1'b1;
      end
    end
  end

  assign write_released = head_free;

endmodule
