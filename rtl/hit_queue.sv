// Waiting hit reads
module hit_queue (
  input  logic        clk,
  input  logic        reset,

  input  logic        push,
  input  logic [5:0]  push_slot,

  input  logic [63:0] unblocked_slots,
  input  logic        grant,
  output logic        request,
  output logic [5:0]  request_slot
);

  logic [63:0] waiting;
  logic [63:0] pushed;
  logic [63:0] granted;

  // Decode push and grant
  always_comb begin
    for (int slot = 0; slot < 64; slot++) begin
      pushed[slot] = push & (push_slot == 6'(slot));
      granted[slot] = grant & (request_slot == 6'(slot));
    end
  end

  // Keep the slots whose data read is not yet picked
  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= '0;
    end else begin
      waiting <= (waiting & ~granted) | pushed;
    end
  end

  // Pick in turn among waiting slots whose block has no older write in progress
  pending_arbiter #(
    .ENTRIES (64)
  ) picker (
    .clk     (clk),
    .reset   (reset),
    .request (waiting & unblocked_slots),
    .grant   (grant),
    .found   (request),
    .index   (request_slot)
  );

endmodule
