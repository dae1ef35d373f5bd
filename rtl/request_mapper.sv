// Request mapper
module request_mapper
  import iecc_pkg::*;
#(
  parameter int PENDING_ENTRIES = 16,
  parameter int WRITE_BEATS = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // control and configuration
  input  logic         accept_enable,
  input  logic         ecc_enable,
  input  logic         cache_usable,
  input  logic         lookups_allowed_for_writes,
  input  logic [39:6]  check_base,

  // hold, and the reorder buffer's decision to hold in the next cycle
  input  logic         hold,
  input  logic         hold_next,

  // front-end requests
  input  logic         fe_req_valid,
  output logic         fe_req_ready,
  input  logic         fe_req_write,
  input  logic [39:6]  fe_req_addr,
  input  logic [7:0]   fe_req_id,

  // front-end write data
  input  logic         fe_wd_valid,
  output logic         fe_wd_ready,
  input  logic [255:0] fe_wd_data,

  // resources returned by the sequencer
  input  logic [1:0]   slots_released,
  input  logic [1:0]   pending_released,
  input  logic         write_released,
  input  logic         beat_released,

  // tag lookups, cycle L
  output logic         lookup_valid,
  output logic         lookup_write,
  output logic [6:0]   lookup_set,
  output logic [23:0]  lookup_tag,
  input  logic         lookup_block,

  // compare stage, cycle L+1
  output logic         compare_write,
  output logic [39:6]  compare_block,

  // requests handed to the sequencer, cycle L+2
  output logic         request_valid,
  output logic         request_write,
  output logic [39:6]  request_block,
  output logic [39:6]  request_check_line,
  output logic [7:0]   request_id,
  output logic         request_refused,
  output logic         request_ecc_off,
  output logic         request_lookup,
  output logic         request_stale,

  // registered write beat, to the encoders and the sequencer
  output logic         write_beat_valid,
  output logic [255:0] write_beat_data,

  output logic         lookups_idle
);

  localparam int SLOT_COUNT_WIDTH = $clog2(SLOTS + 1);
  localparam int PENDING_COUNT_WIDTH = $clog2(PENDING_ENTRIES + 1);
  localparam int WRITE_COUNT_WIDTH = $clog2(WRITE_ENTRIES + 1);
  localparam int BEAT_COUNT_WIDTH = $clog2(WRITE_BEATS + 1);
  localparam int EXPECTED_WIDTH = $clog2(2 * WRITE_ENTRIES + 1);

  typedef struct packed {
    logic        write;
    logic [39:6] block;
    logic [7:0]  id;
    logic        ecc_on;
    logic        cache_on;
    logic [39:6] base;
  } intake_t;

  typedef struct packed {
    logic        write;
    logic [39:6] block;
    logic [39:6] check_line;
    logic [7:0]  id;
    logic        refused;
    logic        ecc_off;
    logic        lookup;
  } stage_t;

  logic                           request_handshake;
  logic                           read_handshake;
  logic                           write_handshake;
  logic                           data_handshake;
  intake_t                        incoming;
  logic                           main_valid;
  intake_t                        main_stage;
  logic                           skid_valid;
  intake_t                        skid_stage;
  logic                           main_advance;
  logic                           main_load;
  logic                           skid_load;
  logic                           main_clock;
  logic                           skid_clock;
  logic                           skid_valid_next;
  logic                           main_valid_next;
  logic                           main_stale;
  logic                           skid_stale;
  logic                           issue_stale;
  logic                           compare_stale;
  logic                           result_stale;
  logic                           refused;
  stage_t                         mapped;
  logic                           issue_valid;
  stage_t                         issue_stage;
  logic                           issue_advance;
  logic                           issue_clock;
  logic                           compare_valid;
  stage_t                         compare_stage;
  logic                           compare_clock;
  logic                           result_valid;
  stage_t                         result_stage;
  logic                           result_clock;
  logic [SLOT_COUNT_WIDTH-1:0]    slots_available;
  logic [SLOT_COUNT_WIDTH:0]      slots_base;
  logic [PENDING_COUNT_WIDTH-1:0] pending_available;
  logic [PENDING_COUNT_WIDTH:0]   pending_base;
  logic [WRITE_COUNT_WIDTH-1:0]   writes_available;
  logic [WRITE_COUNT_WIDTH:0]     writes_base;
  logic [BEAT_COUNT_WIDTH-1:0]    beat_credits;
  logic [BEAT_COUNT_WIDTH:0]      beat_base;
  logic [EXPECTED_WIDTH-1:0]      beats_expected;
  logic                           slot_room;
  logic                           pending_room;
  logic                           write_room;
  logic                           beat_room;
  logic                           beat_owed;
  logic                           hold_coming;
  logic                           data_clock;

  // Count transfers
  assign request_handshake = fe_req_valid & fe_req_ready;
  assign read_handshake = request_handshake & ~fe_req_write;
  assign write_handshake = request_handshake & fe_req_write;
  assign data_handshake = fe_wd_valid & fe_wd_ready;

  assign incoming.write = fe_req_write;
  assign incoming.block = fe_req_addr;
  assign incoming.id = fe_req_id;
  assign incoming.ecc_on = ecc_enable;
  assign incoming.cache_on = cache_usable;
  assign incoming.base = check_base;

  // Move the intake pair, main ahead of skid
  assign main_advance = main_valid & (~issue_valid | issue_advance);
  assign main_load = ~main_valid | main_advance;
  assign skid_load = request_handshake & main_valid & ~main_advance & ~skid_valid;

  always_comb begin
    if (main_load) begin
      main_valid_next = skid_valid | request_handshake;
      skid_valid_next = skid_valid & request_handshake;
    end else begin
      main_valid_next = main_valid;
      skid_valid_next = skid_valid | request_handshake;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  clock_gate main_gate (
    .clk         (clk),
    .enable      (main_load & (skid_valid | request_handshake)),
    .test_enable (scan_en),
    .gated_clk   (main_clock)
  );

  always_ff @(posedge main_clock) begin
    main_stage <= skid_valid ? skid_stage : incoming;
  end

  // A request taken while main waits, or behind the skid entry, goes to skid
  clock_gate skid_gate (
    .clk         (clk),
    .enable      (skid_load | (main_load & skid_valid & request_handshake)),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_stage <= incoming;
  end

  // Mark each request that sees ECC disabled after its acceptance.
  // It keeps its mapping but must not look up, because the cache is invalidated and may refill under a new base.
  // The sequencer also keeps its check line out of the cache.
  always_ff @(posedge clk) begin
    if (reset) begin
      main_stale <= 1'b0;
      skid_stale <= 1'b0;
      issue_stale <= 1'b0;
      compare_stale <= 1'b0;
      result_stale <= 1'b0;
    end else begin
      main_stale <= (main_load ? skid_valid & skid_stale : main_stale) | ~ecc_enable;
      skid_stale <= (skid_valid & ~main_load & skid_stale) | ~ecc_enable;
      issue_stale <= (main_advance ? main_stale : issue_stale) | ~ecc_enable;
      compare_stale <= (issue_advance ? issue_stale : compare_stale) | ~ecc_enable;
      result_stale <= (compare_valid ? compare_stale : result_stale) | ~ecc_enable;
    end
  end

  // Refuse the check region while ECC is on, with the base at acceptance
  assign refused = main_stage.ecc_on & (main_stage.block >= main_stage.base);

  // Map the request
  assign mapped.write = main_stage.write;
  assign mapped.block = main_stage.block;
  assign mapped.check_line = main_stage.base + {3'b000, main_stage.block[39:9]};
  assign mapped.id = main_stage.id;
  assign mapped.refused = refused;
  assign mapped.ecc_off = ~main_stage.ecc_on;
  // Look up a read only if the cache was usable at acceptance. Either kind needs ECC and the partition on now.
  assign mapped.lookup = main_stage.ecc_on & ~refused & (main_stage.write | main_stage.cache_on)
                       & lookups_allowed_for_writes;

  // Hold the issue stage while the partition takes the tag port or the hold is active.
  // Stopping lookups in the hold cycle leaves a gap that empties the sequencer's park register.
  assign issue_advance = issue_valid & ~lookup_block & ~hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= main_advance | (issue_valid & ~issue_advance);
    end
  end

  clock_gate issue_gate (
    .clk         (clk),
    .enable      (main_advance),
    .test_enable (scan_en),
    .gated_clk   (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    issue_stage <= mapped;
  end

  // Present the lookup, unless ECC was disabled since acceptance
  assign lookup_valid = issue_valid & issue_stage.lookup & ~issue_stale & ~lookup_block & ~hold;
  assign lookup_write = issue_stage.write;
  assign lookup_set = issue_stage.block[15:9];
  assign lookup_tag = issue_stage.block[39:16];

  // Follow the lookup through compare and result
  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      compare_valid <= issue_advance;
      result_valid <= compare_valid;
    end
  end

  clock_gate compare_gate (
    .clk         (clk),
    .enable      (issue_advance),
    .test_enable (scan_en),
    .gated_clk   (compare_clock)
  );

  always_ff @(posedge compare_clock) begin
    compare_stage <= issue_stage;
  end

  clock_gate result_gate (
    .clk         (clk),
    .enable      (compare_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_stage <= compare_stage;
  end

  assign compare_write = compare_valid & compare_stage.write & ~compare_stage.refused;
  assign compare_block = compare_stage.block;

  // Hand the request to the sequencer
  assign request_valid = result_valid;
  assign request_write = result_stage.write;
  assign request_block = result_stage.block;
  assign request_check_line = result_stage.check_line;
  assign request_id = result_stage.id;
  assign request_refused = result_stage.refused;
  assign request_ecc_off = result_stage.ecc_off;
  assign request_lookup = result_stage.lookup;
  assign request_stale = result_stale;

  assign lookups_idle = ~(issue_valid & issue_stage.lookup) & ~(compare_valid & compare_stage.lookup) & ~(result_valid & result_stage.lookup);

  // Count free resources, reserved at the handshake
  assign slots_base = {1'b0, slots_available} + {{(SLOT_COUNT_WIDTH - 1){1'b0}}, slots_released};
  assign pending_base = {1'b0, pending_available} + {{(PENDING_COUNT_WIDTH - 1){1'b0}}, pending_released};
  assign writes_base = {1'b0, writes_available} + {{WRITE_COUNT_WIDTH{1'b0}}, write_released};
  assign beat_base = {1'b0, beat_credits} + {{BEAT_COUNT_WIDTH{1'b0}}, beat_released};

  always_ff @(posedge clk) begin
    if (reset) begin
      slots_available <= SLOT_COUNT_WIDTH'(SLOTS);
      pending_available <= PENDING_COUNT_WIDTH'(PENDING_ENTRIES);
      writes_available <= WRITE_COUNT_WIDTH'(WRITE_ENTRIES);
      beat_credits <= BEAT_COUNT_WIDTH'(WRITE_BEATS);
      beats_expected <= '0;
    end else begin
      slots_available <= SLOT_COUNT_WIDTH'(slots_base - {{SLOT_COUNT_WIDTH{1'b0}}, read_handshake});
      pending_available <= PENDING_COUNT_WIDTH'(pending_base - {{PENDING_COUNT_WIDTH{1'b0}}, read_handshake});
      writes_available <= WRITE_COUNT_WIDTH'(writes_base - {{WRITE_COUNT_WIDTH{1'b0}}, write_handshake});
      beat_credits <= BEAT_COUNT_WIDTH'(beat_base - {{BEAT_COUNT_WIDTH{1'b0}}, data_handshake});
      beats_expected <= beats_expected + EXPECTED_WIDTH'({write_handshake, 1'b0}) - EXPECTED_WIDTH'(data_handshake);
    end
  end

  // Check room for one more transfer next cycle.
  // The next request's kind is unknown, so every request needs a slot, a pending entry and a write entry.
  assign slot_room = (slots_base > 1) | ((slots_base != 0) & ~read_handshake);
  assign pending_room = (pending_base > 1) | ((pending_base != 0) & ~read_handshake);
  assign write_room = (writes_base > 1) | ((writes_base != 0) & ~write_handshake);
  assign beat_room = (beat_base > 1) | ((beat_base != 0) & ~data_handshake);
  assign beat_owed = write_handshake | (beats_expected > 1) | ((beats_expected == 1) & ~data_handshake);

  // Drop ready in the hold cycle
  assign hold_coming = hold_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      fe_req_ready <= 1'b0;
      fe_wd_ready <= 1'b0;
    end else begin
      fe_req_ready <= accept_enable & ~hold_coming & ~skid_valid_next & slot_room & pending_room & write_room;
      fe_wd_ready <= accept_enable & beat_room & beat_owed;
    end
  end

  // Register the write beat
  always_ff @(posedge clk) begin
    if (reset) begin
      write_beat_valid <= 1'b0;
    end else begin
      write_beat_valid <= data_handshake;
    end
  end

  clock_gate data_gate (
    .clk         (clk),
    .enable      (data_handshake),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    write_beat_data <= fe_wd_data;
  end

endmodule
