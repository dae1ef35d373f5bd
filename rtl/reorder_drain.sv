// Reorder drain and replay
module reorder_drain (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        hold_load,

  // drain choice, deferred by a bypass
  input  logic        bypass,
  input  logic        pick_valid,
  input  logic [6:0]  pick_handle,
  output logic        pick_taken,

  // fetched beat and its slot
  output logic [6:0]  fetch_handle,
  input  logic [7:0]  fetch_id,
  input  logic        fetch_refused,
  input  logic        fetch_ecc_off,
  input  logic        fetch_poison,

  // macro read port
  output logic        read_enable,
  output logic [6:0]  read_address,

  // output register
  input  logic        output_free,
  input  logic        output_load,
  input  logic [6:0]  output_load_handle,
  input  logic        ecc_off_wait,
  output logic        staged_valid,
  output logic        staged_load,
  output logic [6:0]  staged_handle,
  output logic [7:0]  staged_id,
  output logic        staged_resend,
  output logic        staged_refused,
  output logic        staged_poison,
  output logic        drain_busy
);

  (* keep *) logic hold_drain;

  logic       fetch_clk;
  logic       fetch_valid;
  logic       fetch_resend;
  logic       fetch_free;
  logic       fetch_take;
  logic       fetch_advance;
  logic       staged_clk;
  logic       staged_ecc_off;
  logic [2:0] history_valid;
  logic [6:0] history_handle [3];
  logic       replay_clk;
  logic [4:0] replay_valid;
  logic [6:0] replay_handle [5];
  logic [4:0] replay_resend;
  logic       replay_active;
  logic [4:0] replay_first;
  logic [6:0] replay_next_handle;
  logic       replay_next_resend;

  // Copy the hold for the drain; keep stops synthesis from merging the three copies
  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      hold_drain <= 1'b0;
    end else begin
      hold_drain <= hold_load;
    end
  end

  // Choose the oldest replay entry
  assign replay_active = |replay_valid;
  assign replay_first[0] = replay_valid[0];

  for (genvar entry = 1; entry < 5; entry++) begin : replay_order
    assign replay_first[entry] = replay_valid[entry] & ~|replay_valid[entry-1:0];
  end

  always_comb begin
    replay_next_handle = '0;
    replay_next_resend = 1'b0;
    for (int entry = 0; entry < 5; entry++) begin
      replay_next_handle = replay_next_handle | ({7{replay_first[entry]}} & replay_handle[entry]);
      replay_next_resend = replay_next_resend | (replay_first[entry] & replay_resend[entry]);
    end
  end

  // Hold an ECC-disabled beat back while it could land in a recall window
  assign staged_load = staged_valid & output_free & ~hold_drain & ~(staged_ecc_off & ecc_off_wait);

  // Advance the fetch and take the next beat, replay first.
  // The slot table marks its pick sent whenever pick_taken is high, so pick_taken leaves out pick_valid.
  assign fetch_advance = fetch_valid & (~staged_valid | staged_load) & ~hold_drain;
  assign fetch_free = (~fetch_valid | fetch_advance) & ~hold_drain;
  assign fetch_take = fetch_free & (replay_active | (pick_valid & ~bypass));
  assign pick_taken = fetch_free & ~replay_active & ~bypass;

  // Read the macros; refused beats carry no data
  assign read_enable = fetch_advance & ~fetch_refused;
  assign read_address = fetch_handle;

  // Register the fetch
  clock_gate fetch_gate (
    .clk(clk),
    .enable(fetch_free),
    .test_enable(scan_en),
    .gated_clk(fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_handle <= replay_active ? replay_next_handle : pick_handle;
    fetch_resend <= replay_active & replay_next_resend;
  end

  always_ff @(posedge clk) begin
    if (reset || hold_drain) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= fetch_take | (fetch_valid & ~fetch_advance);
    end
  end

  // Register the staged beat beside the macro output
  clock_gate staged_gate (
    .clk(clk),
    .enable(fetch_advance),
    .test_enable(scan_en),
    .gated_clk(staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_handle <= fetch_handle;
    staged_id <= fetch_id;
    staged_resend <= fetch_resend;
    staged_refused <= fetch_refused;
    staged_ecc_off <= fetch_ecc_off;
    staged_poison <= fetch_poison;
  end

  always_ff @(posedge clk) begin
    if (reset || hold_drain) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= fetch_advance | (staged_valid & ~staged_load);
    end
  end

  assign drain_busy = fetch_valid | replay_active;

  // Record the beats loaded into the output register in the last three cycles
  always_ff @(posedge clk) begin
    if (reset) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[1:0], output_load};
    end
  end

  always_ff @(posedge clk) begin
    history_handle[0] <= output_load_handle;
    history_handle[1] <= history_handle[0];
    history_handle[2] <= history_handle[1];
  end

  // Rewind on a hold: the failing beat is the oldest history entry, then every later load,
  // then the cancelled staged and fetched beats
  clock_gate replay_gate (
    .clk(clk),
    .enable(hold_drain),
    .test_enable(scan_en),
    .gated_clk(replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    replay_handle[0] <= history_handle[2];
    replay_handle[1] <= history_handle[1];
    replay_handle[2] <= history_handle[0];
    replay_handle[3] <= staged_handle;
    replay_handle[4] <= fetch_handle;
    replay_resend <= {fetch_resend, staged_resend, 3'b111};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_valid <= '0;
    end else if (hold_drain) begin
      replay_valid <= {fetch_valid, staged_valid, history_valid[0], history_valid[1], history_valid[2]};
    end else begin
      replay_valid <= replay_valid & ~(replay_first & {5{fetch_free}});
    end
  end

endmodule
