// Reorder buffer and recall window
module reorder_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // data-path returns
  input  logic         dp_rd_valid,
  input  logic [6:0]   dp_rd_tag,
  input  logic         dp_rd_beat,
  input  logic [255:0] dp_rd_data,

  // return input register, cycle 1
  output logic         rd1_valid,
  output logic [6:0]   rd1_tag,
  output logic         rd1_beat,
  output logic [255:0] rd1_data,

  // decode feed, cycle 3
  output logic         dec_valid,
  output logic [255:0] dec_data,
  output logic [8:0]   dec_sideband,

  // early detection, cycle 4
  input  logic         detect_valid,
  input  logic         detect_correctable,
  input  logic [8:0]   detect_sideband,

  // decode results, cycle 5
  input  logic         decode_valid,
  input  logic [255:0] decode_data,
  input  logic [3:0]   decode_correctable,
  input  logic [3:0]   decode_uncorrectable,
  input  logic [8:0]   decode_sideband,

  // slot allocation and release
  input  logic         alloc_valid,
  input  logic [5:0]   alloc_slot,
  input  logic [7:0]   alloc_id,
  input  logic         alloc_refused,
  input  logic         alloc_ecc_off,
  output logic         retire_valid,
  output logic [5:0]   retire_slot,
  output logic         hold,
  output logic         hold_next,

  // read responses and status
  output logic         fe_rsp_valid,
  input  logic         fe_rsp_ready,
  output logic [7:0]   fe_rsp_id,
  output logic [6:0]   fe_rsp_handle,
  output logic [255:0] fe_rsp_data,
  output logic         fe_rsp_resend,
  output logic         fe_sts_valid,
  output logic [6:0]   fe_sts_handle,
  output logic [1:0]   fe_sts_code
);

  logic         rd1_clk;
  logic         return_open;
  logic         return_refused;
  logic         return_ecc_off_lookup;
  logic [7:0]   return_id_lookup;
  logic         return_accept;
  logic         return_clk;
  logic         return_valid;
  logic [5:0]   return_slot;
  logic         return_beat;
  logic [7:0]   return_id;
  logic         return_ecc_off;
  logic [255:0] return_data;
  logic         return_deliverable;
  logic         bypass;
  logic         decode_clk;
  logic         decode_poison;
  logic         pick_valid;
  logic [6:0]   pick_handle;
  logic         pick_taken;
  logic [6:0]   fetch_handle;
  logic [7:0]   fetch_id;
  logic         fetch_refused;
  logic         fetch_ecc_off;
  logic         fetch_poison;
  logic         read_enable;
  logic [6:0]   read_address;
  logic [255:0] read_data;
  logic         output_free;
  logic         output_load;
  logic [6:0]   output_load_handle;
  logic         ecc_off_wait;
  logic         staged_valid;
  logic         staged_load;
  logic [6:0]   staged_handle;
  logic [7:0]   staged_id;
  logic         staged_resend;
  logic         staged_refused;
  logic         staged_poison;
  logic         drain_busy;
  logic         hold_load;

  (* keep *) logic hold_sequencer;

  // Register the data-path return, cycle 1
  clock_gate rd1_gate (
    .clk(clk),
    .enable(dp_rd_valid),
    .test_enable(scan_en),
    .gated_clk(rd1_clk)
  );

  always_ff @(posedge rd1_clk) begin
    rd1_tag <= dp_rd_tag;
    rd1_beat <= dp_rd_beat;
    rd1_data <= dp_rd_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rd1_valid <= 1'b0;
    end else begin
      rd1_valid <= dp_rd_valid;
    end
  end

  // Keep data reads of open, unrefused slots
  assign return_accept = rd1_valid & ~rd1_tag[6] & return_open & ~return_refused;

  // Register the middle stage, cycle 2
  clock_gate return_gate (
    .clk(clk),
    .enable(return_accept),
    .test_enable(scan_en),
    .gated_clk(return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_slot <= rd1_tag[5:0];
    return_beat <= rd1_beat;
    return_id <= return_id_lookup;
    return_ecc_off <= return_ecc_off_lookup;
    return_data <= rd1_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= return_accept;
    end
  end

  // Feed the decoder, cycle 3
  clock_gate decode_gate (
    .clk(clk),
    .enable(return_valid),
    .test_enable(scan_en),
    .gated_clk(decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    dec_data <= return_data;
    dec_sideband <= {bypass, return_ecc_off, return_slot, return_beat};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= return_valid;
    end
  end

  // Copy the hold for the sequencer; keep stops synthesis from merging the three copies
  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      hold_sequencer <= 1'b0;
    end else begin
      hold_sequencer <= hold_load;
    end
  end

  assign hold = hold_sequencer;
  assign hold_next = hold_load;

  // Slot table
  assign decode_poison = ~decode_sideband[7] & |decode_uncorrectable;

  reorder_slots slots (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_id(alloc_id),
    .alloc_refused(alloc_refused),
    .alloc_ecc_off(alloc_ecc_off),
    .return_slot(rd1_tag[5:0]),
    .return_open(return_open),
    .return_refused(return_refused),
    .return_ecc_off(return_ecc_off_lookup),
    .return_id(return_id_lookup),
    .bypass_slot(return_slot),
    .bypass_beat(return_beat),
    .bypass_deliverable(return_deliverable),
    .bypass_taken(bypass),
    .decode_valid(decode_valid),
    .decode_handle(decode_sideband[6:0]),
    .decode_poison(decode_poison),
    .pick_valid(pick_valid),
    .pick_handle(pick_handle),
    .pick_taken(pick_taken),
    .fetch_handle(fetch_handle),
    .fetch_id(fetch_id),
    .fetch_refused(fetch_refused),
    .fetch_ecc_off(fetch_ecc_off),
    .fetch_poison(fetch_poison),
    .retire_valid(retire_valid),
    .retire_slot(retire_slot)
  );

  // Drain and replay
  reorder_drain drain (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .hold_load(hold_load),
    .bypass(bypass),
    .pick_valid(pick_valid),
    .pick_handle(pick_handle),
    .pick_taken(pick_taken),
    .fetch_handle(fetch_handle),
    .fetch_id(fetch_id),
    .fetch_refused(fetch_refused),
    .fetch_ecc_off(fetch_ecc_off),
    .fetch_poison(fetch_poison),
    .read_enable(read_enable),
    .read_address(read_address),
    .output_free(output_free),
    .output_load(output_load),
    .output_load_handle(output_load_handle),
    .ecc_off_wait(ecc_off_wait),
    .staged_valid(staged_valid),
    .staged_load(staged_load),
    .staged_handle(staged_handle),
    .staged_id(staged_id),
    .staged_resend(staged_resend),
    .staged_refused(staged_refused),
    .staged_poison(staged_poison),
    .drain_busy(drain_busy)
  );

  // Corrected beats, row {slot, beat}
  for (genvar macro = 0; macro < 4; macro++) begin : macros
    sram_reorder bank (
      .clk(clk),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_data[64*macro +: 64]),
      .write_enable(decode_valid),
      .write_address(decode_sideband[6:0]),
      .write_data(decode_data[64*macro +: 64])
    );
  end

  // Output register, status and release
  reorder_output response (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .return_valid(return_valid),
    .return_handle({return_slot, return_beat}),
    .return_id(return_id),
    .return_ecc_off(return_ecc_off),
    .return_data(return_data),
    .return_deliverable(return_deliverable),
    .bypass(bypass),
    .pick_valid(pick_valid),
    .drain_busy(drain_busy),
    .staged_valid(staged_valid),
    .staged_load(staged_load),
    .staged_handle(staged_handle),
    .staged_id(staged_id),
    .staged_resend(staged_resend),
    .staged_refused(staged_refused),
    .staged_poison(staged_poison),
    .staged_data(read_data),
    .output_free(output_free),
    .output_load(output_load),
    .output_load_handle(output_load_handle),
    .ecc_off_wait(ecc_off_wait),
    .detect_valid(detect_valid),
    .detect_correctable(detect_correctable),
    .detect_sideband(detect_sideband),
    .hold_load(hold_load),
    .decode_valid(decode_valid),
    .decode_uncorrectable(decode_uncorrectable),
    .decode_sideband(decode_sideband),
    .fe_rsp_valid(fe_rsp_valid),
    .fe_rsp_ready(fe_rsp_ready),
    .fe_rsp_id(fe_rsp_id),
    .fe_rsp_handle(fe_rsp_handle),
    .fe_rsp_data(fe_rsp_data),
    .fe_rsp_resend(fe_rsp_resend),
    .fe_sts_valid(fe_sts_valid),
    .fe_sts_handle(fe_sts_handle),
    .fe_sts_code(fe_sts_code),
    .retire_valid(retire_valid),
    .retire_slot(retire_slot)
  );

endmodule
