// Check-first sequencer
module check_sequencer
  import iecc_pkg::*;
#(
  parameter int PENDING_ENTRIES = 16,
  parameter int WRITE_BEATS = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // configuration
  input  logic         cache_usable,
  input  logic         ecc_enable,

  // requests from the mapper, cycle L+2
  input  logic         request_valid,
  input  logic         request_write,
  input  logic [39:6]  request_block,
  input  logic [39:6]  request_check_line,
  input  logic [7:0]   request_id,
  input  logic         request_refused,
  input  logic         request_ecc_off,
  input  logic         request_lookup,
  input  logic         request_stale,
  input  logic         compare_write,
  input  logic [39:6]  compare_block,
  input  logic         lookups_idle,

  // lookup results
  input  logic         result_valid,
  input  logic         result_hit,
  input  logic         result_way,

  // resources returned to the mapper
  output logic [1:0]   slots_released,
  output logic [1:0]   pending_released,
  output logic         write_released,
  output logic         beat_released,

  // encoded write beats
  input  logic         write_beat_valid,
  input  logic [255:0] write_beat_data,
  input  logic [31:0]  write_beat_check,

  // reorder buffer
  output logic         alloc_valid,
  output logic [5:0]   alloc_slot,
  output logic [7:0]   alloc_id,
  output logic         alloc_refused,
  output logic         alloc_ecc_off,
  input  logic         retire_valid,
  input  logic [5:0]   retire_slot,
  input  logic         hold,
  input  logic [255:0] rd1_data,

  // data-path read returns, cycle 0
  input  logic         dp_rd_valid,
  input  logic [6:0]   dp_rd_tag,
  input  logic         dp_rd_beat,

  // codec
  output logic [31:0]  check_bits,
  input  logic         decode_valid,
  input  logic [3:0]   decode_correctable,
  input  logic [3:0]   decode_uncorrectable,
  input  logic [8:0]   decode_sideband,

  // partition
  input  logic         pin_query_valid,
  output logic [1:0]   pin_query_ways,
  input  logic         fill_ready,
  output logic         fill_valid,
  output logic         fill_beat,
  output logic [6:0]   fill_set,
  output logic [23:0]  fill_tag,
  output logic [255:0] fill_data,
  input  logic         update_ready,
  output logic         update_valid,
  output logic [6:0]   update_set,
  output logic         update_way,
  output logic [2:0]   update_lane,
  output logic [63:0]  update_word,
  input  logic         update_written,
  output logic         bank_read_valid,
  output logic [2:0]   bank_read_lane,
  output logic [7:0]   bank_read_row,
  output logic         bank_read_beat,
  input  logic [31:0]  bank_check,

  // scheduler read commands
  output logic         sch_rd_valid,
  input  logic         sch_rd_ready,
  output logic [39:6]  sch_rd_addr,
  output logic [6:0]   sch_rd_tag,

  // scheduler write commands
  output logic         sch_wr_valid,
  input  logic         sch_wr_ready,
  output logic [39:6]  sch_wr_addr,
  output logic         sch_wr_check,
  output logic [63:0]  sch_wr_word,
  output logic [2:0]   sch_wr_lane,

  // data-path write data
  output logic         dp_wd_valid,
  input  logic         dp_wd_ready,
  output logic [255:0] dp_wd_data,
  output logic         dp_wd_last,

  // front-end write responses
  output logic         fe_wrsp_valid,
  input  logic         fe_wrsp_ready,
  output logic [7:0]   fe_wrsp_id,
  output logic         fe_wrsp_error,

  // error events
  output logic         error_valid,
  output logic         error_uncorrectable,
  output logic [39:5]  error_address,
  output logic [3:0]   error_word_mask,

  output logic         drained
);

  localparam int INDEX_WIDTH = $clog2(PENDING_ENTRIES);

  typedef struct packed {
    logic        write;
    logic [39:6] block;
    logic [39:6] check_line;
    logic [7:0]  id;
    logic        refused;
    logic        ecc_off;
    logic        hit;
    logic        way;
  } dispatch_t;

  dispatch_t                incoming;
  logic                     park_valid;
  dispatch_t                park;
  logic                     park_load;
  logic                     park_clock;
  logic                     park_valid_next;
  logic                     park_stale;
  logic                     source_stale;
  logic [39:6]              query_block;
  logic [39:6]              query_block_next;
  logic                     source_valid;
  dispatch_t                source;
  logic                     dispatch;
  logic                     dispatch_read;
  logic                     dispatch_write;
  logic                     uses_pending;
  logic                     queue_hit;
  logic                     retire_parked;
  logic [5:0]               retire_parked_slot;
  logic                     release_first;
  logic                     release_second;
  logic [5:0]               free_slot;
  logic [INDEX_WIDTH-1:0]   free_entry;
  logic [63:0]              query_accept_mask;
  logic [63:0]              query_decode_mask;
  logic [63:0]              accepted_slots;
  logic [63:0]              decoded_slots;
  logic [63:0]              unblocked_slots;
  logic [WRITE_ENTRIES-1:0] query_block_mask;
  logic [WRITE_ENTRIES-1:0] query_line_mask;
  logic [WRITE_ENTRIES-1:0] writes_block_done;
  logic [WRITE_ENTRIES-1:0] writes_line_done;
  logic                     accept_valid;
  logic [5:0]               accept_slot;
  logic [5:0]               pick_slot;
  logic [5:0]               address_slot;
  logic [39:6]              address_block;
  logic                     data_return;
  logic                     return_outstanding;
  logic                     return_hit;
  logic [7:0]               return_row;
  logic [2:0]               return_lane;
  logic                     bank_clock;
  logic                     read_valid;
  logic [5:0]               read_slot;
  logic [INDEX_WIDTH-1:0]   read_pending;
  logic                     stage_valid;
  logic                     stage_hit;
  logic                     stage_beat;
  logic [INDEX_WIDTH-1:0]   stage_pending;
  logic                     stage_clock;
  logic [31:0]              word_check;
  logic                     check_clock;
  logic [5:0]               decode_slot;
  logic                     decode_beat;
  logic                     decode_ecc_off;
  logic                     error_found;
  logic                     event_valid;
  logic                     event_uncorrectable;
  logic [3:0]               event_word_mask;
  logic [5:0]               event_slot;
  logic                     event_beat;
  logic                     event_clock;
  logic                     error_clock;
  logic                     fill_start;
  logic [6:0]               pin_set;
  logic [1:0]               slot_pin_ways;
  logic [1:0]               write_pin_ways;
  logic [1:0]               park_pin_ways;
  logic                     pins_held;
  logic                     updates_pending;
  logic                     fill_busy;
  logic [1:0]               entries_released;
  logic                     hit_request;
  logic                     hit_grant;
  logic [5:0]               hit_slot;
  logic                     data_request;
  logic [5:0]               data_slot;
  logic                     data_grant;
  logic                     check_request;
  logic [INDEX_WIDTH-1:0]   check_entry;
  logic [39:6]              check_line;
  logic                     check_grant;
  logic                     write_freed;
  logic                     beat_freed;

  // Take the lookup result with the request
  assign incoming.write = request_write;
  assign incoming.block = request_block;
  assign incoming.check_line = request_check_line;
  assign incoming.id = request_id;
  assign incoming.refused = request_refused;
  assign incoming.ecc_off = request_ecc_off;
  assign incoming.hit = request_lookup & result_valid & result_hit;
  assign incoming.way = result_way;

  // Park a request that arrives in the hold cycle or behind a parked one.
  // The mapper issues no lookup in the hold cycle, so the park register empties two cycles later.
  assign park_load = request_valid & (hold | park_valid);

  assign park_valid_next = park_load | (park_valid & hold);

  always_ff @(posedge clk) begin
    if (reset) begin
      park_valid <= 1'b0;
    end else begin
      park_valid <= park_valid_next;
    end
  end

  clock_gate park_gate (
    .clk         (clk),
    .enable      (park_load),
    .test_enable (scan_en),
    .gated_clk   (park_clock)
  );

  always_ff @(posedge park_clock) begin
    park <= incoming;
  end

  // Keep marking the parked request stale while ECC is disabled
  always_ff @(posedge clk) begin
    if (reset) begin
      park_stale <= 1'b0;
    end else begin
      park_stale <= (park_load ? request_stale : park_stale) | ~ecc_enable;
    end
  end

  // Select the next cycle's block for the searches a cycle early, so that the park select stays off the compares.
  // Without the park the mapper's compare stage moves to its result stage unconditionally.
  assign query_block_next = park_valid_next ? (park_load ? request_block : park.block) : compare_block;

  always_ff @(posedge clk) begin
    query_block <= query_block_next;
  end

  // Dispatch one request per cycle in order, none in the hold cycle
  assign source_valid = park_valid | request_valid;
  assign source = park_valid ? park : incoming;
  assign source_stale = park_valid ? park_stale : request_stale;
  assign dispatch = source_valid & ~hold;
  assign dispatch_read = dispatch & ~source.write;
  assign dispatch_write = dispatch & source.write;
  assign uses_pending = ~source.hit & ~source.refused & ~source.ecc_off;
  assign queue_hit = (source.hit | source.ecc_off) & ~source.refused;

  // Allocate the read's slot in the reorder buffer
  assign alloc_valid = dispatch_read;
  assign alloc_slot = free_slot;
  assign alloc_id = source.id;
  assign alloc_refused = source.refused;
  assign alloc_ecc_off = source.ecc_off;

  // Park a retire that arrives in the hold cycle and release it with the next one
  assign release_first = retire_parked & ~hold;
  assign release_second = retire_valid & ~hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      retire_parked <= 1'b0;
    end else begin
      retire_parked <= hold & (retire_parked | retire_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (hold & retire_valid) begin
      retire_parked_slot <= retire_slot;
    end
  end

  // Slots
  slot_table #(
    .INDEX_WIDTH (INDEX_WIDTH)
  ) slots (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .free_slot           (free_slot),
    .allocate            (dispatch_read),
    .allocate_hit        (source.hit),
    .allocate_way        (source.way),
    .allocate_block      (source.block),
    .allocate_pending    (free_entry),
    .allocate_refused    (source.refused),
    .allocate_write_mask (query_block_mask),
    .query_block         (query_block),
    .query_accept_mask   (query_accept_mask),
    .query_decode_mask   (query_decode_mask),
    .accepted_slots      (accepted_slots),
    .decoded_slots       (decoded_slots),
    .writes_done         (writes_block_done),
    .unblocked_slots     (unblocked_slots),
    .accept_valid        (accept_valid),
    .accept_slot         (accept_slot),
    .address_slot        (address_slot),
    .address_block       (address_block),
    .return_slot         (dp_rd_tag[5:0]),
    .return_beat         (dp_rd_beat),
    .return_outstanding  (return_outstanding),
    .return_hit          (return_hit),
    .return_row          (return_row),
    .return_lane         (return_lane),
    .read_slot           (read_slot),
    .read_pending        (read_pending),
    .decode_valid        (decode_valid),
    .decode_slot         (decode_slot),
    .decode_beat         (decode_beat),
    .release_first       (release_first),
    .release_first_slot  (retire_parked_slot),
    .release_second      (release_second),
    .release_second_slot (retire_slot),
    .pin_set             (pin_set),
    .pin_ways            (slot_pin_ways),
    .pins_held           (pins_held)
  );

  // Pending misses
  pending_table #(
    .ENTRIES (PENDING_ENTRIES)
  ) pending (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .free_entry          (free_entry),
    .ecc_enable          (ecc_enable),
    .dispatch_line       (query_block[39:9]),
    .allocate            (dispatch_read & uses_pending),
    .allocate_check_line (source.check_line),
    .allocate_stale      (source_stale),
    .allocate_lane       (source.block[8:6]),
    .allocate_slot       (free_slot),
    .allocate_line_mask  (query_line_mask),
    .allocate_block_mask (query_block_mask),
    .write_dispatch      (dispatch_write & ~source.refused),
    .writes_line_done    (writes_line_done),
    .writes_block_done   (writes_block_done),
    .return_valid        (dp_rd_valid & dp_rd_tag[6]),
    .return_leader       (dp_rd_tag[5:0]),
    .return_beat         (dp_rd_beat),
    .return_data         (rd1_data),
    .cache_usable        (cache_usable),
    .inflight_write      ({compare_write, request_valid & request_write & ~request_refused, park_valid & park.write & ~park.refused}),
    .inflight_line       ({compare_block[39:9], request_block[39:9], park.block[39:9]}),
    .fill_ready          (fill_ready),
    .fill_valid          (fill_valid),
    .fill_beat           (fill_beat),
    .fill_set            (fill_set),
    .fill_tag            (fill_tag),
    .fill_data           (fill_data),
    .fill_busy           (fill_busy),
    .check_request       (check_request),
    .check_entry         (check_entry),
    .check_line          (check_line),
    .check_grant         (check_grant),
    .data_request        (data_request),
    .data_slot           (data_slot),
    .data_grant          (data_grant),
    .word_entry          (stage_pending),
    .word_beat           (stage_beat),
    .word_check          (word_check),
    .release_first       (release_first),
    .release_first_slot  (retire_parked_slot),
    .release_second      (release_second),
    .release_second_slot (retire_slot),
    .entries_released    (entries_released)
  );

  // Writes
  write_queue #(
    .WRITE_BEATS (WRITE_BEATS)
  ) writes (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .dispatch             (dispatch_write),
    .dispatch_block       (source.block),
    .dispatch_check_line  (source.check_line),
    .dispatch_id          (source.id),
    .dispatch_refused     (source.refused),
    .dispatch_ecc_off     (source.ecc_off),
    .dispatch_hit         (source.hit),
    .dispatch_way         (source.way),
    .dispatch_accept_mask (query_accept_mask),
    .dispatch_decode_mask (query_decode_mask),
    .query_block          (query_block),
    .query_block_mask     (query_block_mask),
    .query_line_mask      (query_line_mask),
    .writes_block_done    (writes_block_done),
    .writes_line_done     (writes_line_done),
    .accepted_slots       (accepted_slots),
    .decoded_slots        (decoded_slots),
    .beat_valid           (write_beat_valid),
    .beat_data            (write_beat_data),
    .beat_check           (write_beat_check),
    .sch_wr_valid         (sch_wr_valid),
    .sch_wr_ready         (sch_wr_ready),
    .sch_wr_addr          (sch_wr_addr),
    .sch_wr_check         (sch_wr_check),
    .sch_wr_word          (sch_wr_word),
    .sch_wr_lane          (sch_wr_lane),
    .dp_wd_valid          (dp_wd_valid),
    .dp_wd_ready          (dp_wd_ready),
    .dp_wd_data           (dp_wd_data),
    .dp_wd_last           (dp_wd_last),
    .fe_wrsp_valid        (fe_wrsp_valid),
    .fe_wrsp_ready        (fe_wrsp_ready),
    .fe_wrsp_id           (fe_wrsp_id),
    .fe_wrsp_error        (fe_wrsp_error),
    .update_ready         (update_ready),
    .update_valid         (update_valid),
    .update_set           (update_set),
    .update_way           (update_way),
    .update_lane          (update_lane),
    .update_word          (update_word),
    .update_written       (update_written),
    .pin_set              (pin_set),
    .pin_ways             (write_pin_ways),
    .updates_pending      (updates_pending),
    .write_released       (write_freed),
    .beat_released        (beat_freed)
  );

  // Hold hit reads and reads with ECC off until their data read is picked
  hit_queue hits (
    .clk             (clk),
    .reset           (reset),
    .push            (dispatch_read & queue_hit),
    .push_slot       (free_slot),
    .unblocked_slots (unblocked_slots),
    .grant           (hit_grant),
    .request         (hit_request),
    .request_slot    (hit_slot)
  );

  // Arbitrate sch_rd
  read_arbiter #(
    .INDEX_WIDTH (INDEX_WIDTH)
  ) reads (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .hit_request   (hit_request),
    .hit_slot      (hit_slot),
    .hit_grant     (hit_grant),
    .data_request  (data_request),
    .data_slot     (data_slot),
    .data_grant    (data_grant),
    .check_request (check_request),
    .check_entry   (check_entry),
    .check_line    (check_line),
    .check_grant   (check_grant),
    .address_slot  (pick_slot),
    .address_block (address_block),
    .address_taken (event_valid),
    .sch_rd_valid  (sch_rd_valid),
    .sch_rd_ready  (sch_rd_ready),
    .sch_rd_addr   (sch_rd_addr),
    .sch_rd_tag    (sch_rd_tag),
    .accept_valid  (accept_valid),
    .accept_slot   (accept_slot)
  );

  // Read the slot table in cycle 0 from the tag on the pins, so that the bank address leaves flops in cycle 1
  assign data_return = dp_rd_valid & ~dp_rd_tag[6] & return_outstanding;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      bank_read_valid <= 1'b0;
    end else begin
      read_valid <= data_return;
      bank_read_valid <= data_return & return_hit;
    end
  end

  clock_gate bank_gate (
    .clk         (clk),
    .enable      (dp_rd_valid & ~dp_rd_tag[6]),
    .test_enable (scan_en),
    .gated_clk   (bank_clock)
  );

  always_ff @(posedge bank_clock) begin
    bank_read_lane <= return_lane;
    bank_read_row <= return_row;
    bank_read_beat <= dp_rd_beat;
    read_slot <= dp_rd_tag[5:0];
  end

  // Carry the check source into cycle 2, with the pending entry of a miss read in cycle 1
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= read_valid;
    end
  end

  clock_gate stage_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_hit <= bank_read_valid;
    stage_beat <= bank_read_beat;
    stage_pending <= read_pending;
  end

  // Register the bank half for a hit or the pending word half for a miss at the end of cycle 2
  clock_gate check_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (check_clock)
  );

  always_ff @(posedge check_clock) begin
    check_bits <= stage_hit ? bank_check : word_check;
  end

  // Register each error event, then give the slot table's block read to it for one cycle and hold sch_rd.
  // Sharing the read keeps a second 64-way selection of 34 bits out of the design. The slot cannot be
  // reallocated before the read: it is released no earlier than this decode, and the free-slot choice
  // takes one more cycle.
  assign decode_slot = decode_sideband[6:1];
  assign decode_beat = decode_sideband[0];
  assign decode_ecc_off = decode_sideband[7];
  assign error_found = decode_valid & ~decode_ecc_off & ((decode_correctable | decode_uncorrectable) != 4'h0);

  always_ff @(posedge clk) begin
    if (reset) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= error_found;
    end
  end

  clock_gate event_gate (
    .clk         (clk),
    .enable      (error_found),
    .test_enable (scan_en),
    .gated_clk   (event_clock)
  );

  always_ff @(posedge event_clock) begin
    event_uncorrectable <= decode_uncorrectable != 4'h0;
    event_word_mask <= decode_correctable | decode_uncorrectable;
    event_slot <= decode_slot;
    event_beat <= decode_beat;
  end

  assign address_slot = event_valid ? event_slot : pick_slot;

  // Report errors two cycles after decode
  always_ff @(posedge clk) begin
    if (reset) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= event_valid;
    end
  end

  clock_gate error_gate (
    .clk         (clk),
    .enable      (event_valid),
    .test_enable (scan_en),
    .gated_clk   (error_clock)
  );

  always_ff @(posedge error_clock) begin
    error_uncorrectable <= event_uncorrectable;
    error_address <= {address_block, event_beat};
    error_word_mask <= event_word_mask;
  end

  // Keep the set of the last fill sent.
  // The fill unit takes beat 0 only while idle and queries pins only for the fill it took, so its query set
  // always equals this register. Comparing against it keeps the clamped query off the 64-slot compare.
  assign fill_start = fill_valid & ~fill_beat;

  always_ff @(posedge clk) begin
    if (fill_start) begin
      pin_set <= fill_set;
    end
  end

  // Answer pin queries one cycle later, covering dispatched hits and the parked one
  assign park_pin_ways[0] = park_valid & park.hit & ~park.way & (park.block[15:9] == pin_set);
  assign park_pin_ways[1] = park_valid & park.hit & park.way & (park.block[15:9] == pin_set);

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_query_ways <= 2'b00;
    end else begin
      pin_query_ways <= {2{pin_query_valid}} & (slot_pin_ways | write_pin_ways | park_pin_ways);
    end
  end

  // Return freed resources to the mapper, and report drained
  always_ff @(posedge clk) begin
    if (reset) begin
      slots_released <= 2'd0;
      pending_released <= 2'd0;
      write_released <= 1'b0;
      beat_released <= 1'b0;
      drained <= 1'b0;
    end else begin
      slots_released <= {1'b0, release_first} + {1'b0, release_second};
      pending_released <= entries_released + {1'b0, dispatch_read & ~uses_pending};
      write_released <= write_freed;
      beat_released <= beat_freed;
      drained <= ~pins_held & ~updates_pending & ~fill_busy & ~(park_valid & park.hit) & lookups_idle;
    end
  end

endmodule
