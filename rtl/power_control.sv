// Switched-supply sequencer
module power_control (
  input  logic clk,
  input  logic core_reset,
  input  logic test_mode,

  // supply handshake
  input  logic pwr_off_req,
  output logic pwr_off_ack,
  input  logic pwr_on_good,

  // partition
  input  logic cache_idle,
  input  logic drained,
  output logic lookups_enabled,
  output logic clamp_pass,
  output logic partition_reset,
  output logic accept_enable,

  // status
  output logic status_cache_on,
  output logic status_power_off
);

  typedef enum logic [1:0] {
    STATE_OFF,
    STATE_POWER_UP,
    STATE_ON,
    STATE_DRAIN
  } state_t;

  state_t     state;
  state_t     next_state;
  logic [3:0] count;
  logic       powered;
  logic       settled;

  // Choose the next state
  always_comb begin
    next_state = state;
    case (state)
      STATE_OFF: begin
        if (!pwr_off_req && pwr_on_good) begin
          next_state = STATE_POWER_UP;
        end
      end
      STATE_POWER_UP: begin
        if (pwr_off_req || !pwr_on_good) begin
          next_state = STATE_OFF;
        end else if (count == 4'd0) begin
          next_state = STATE_ON;
        end
      end
      STATE_ON: begin
        if (pwr_off_req) begin
          next_state = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        if (count == 4'd0 && drained && cache_idle) begin
          next_state = STATE_OFF;
        end
      end
    endcase
  end

  // Open the front end once the first sequence after reset has settled
  assign settled = next_state == STATE_ON || (next_state == STATE_OFF && !(pwr_on_good && !pwr_off_req));

  // Advance the state and the cycle count.
  // The count also holds the partition on for 16 cycles after the request, longer than any lookup in flight.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= STATE_OFF;
      count <= 4'd0;
      powered <= 1'b0;
      lookups_enabled <= 1'b0;
      accept_enable <= 1'b0;
    end else begin
      state <= next_state;
      if (next_state != state) begin
        count <= 4'd15;
      end else if (count != 4'd0) begin
        count <= count - 4'd1;
      end
      powered <= next_state == STATE_ON || next_state == STATE_DRAIN;
      lookups_enabled <= next_state == STATE_ON;
      accept_enable <= accept_enable | settled;
    end
  end

  // Drive the partition and the handshake
  assign partition_reset = ~powered;
  assign pwr_off_ack = ~powered;

  // Open the clamps in test mode, so that shift reaches the partition's chains
  assign clamp_pass = powered | test_mode;

  assign status_cache_on = powered;
  assign status_power_off = ~powered;

endmodule
