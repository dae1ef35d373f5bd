// Reorder output and status
module reorder_output
  import iecc_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // return beat, cycle 2
  input  logic         return_valid,
  input  logic [6:0]   return_handle,
  input  logic [7:0]   return_id,
  input  logic         return_ecc_off,
  input  logic [255:0] return_data,
  input  logic         return_deliverable,
  output logic         bypass,

  // drain
  input  logic         pick_valid,
  input  logic         drain_busy,
  input  logic         staged_valid,
  input  logic         staged_load,
  input  logic [6:0]   staged_handle,
  input  logic [7:0]   staged_id,
  input  logic         staged_resend,
  input  logic         staged_refused,
  input  logic         staged_poison,
  input  logic [255:0] staged_data,
  output logic         output_free,
  output logic         output_load,
  output logic [6:0]   output_load_handle,
  output logic         ecc_off_wait,

  // early detection, cycle 4
  input  logic         detect_valid,
  input  logic         detect_correctable,
  input  logic [8:0]   detect_sideband,
  output logic         hold_load,

  // decode results, cycle 5
  input  logic         decode_valid,
  input  logic [3:0]   decode_uncorrectable,
  input  logic [8:0]   decode_sideband,

  // front end
  output logic         fe_rsp_valid,
  input  logic         fe_rsp_ready,
  output logic [7:0]   fe_rsp_id,
  output logic [6:0]   fe_rsp_handle,
  output logic [255:0] fe_rsp_data,
  output logic         fe_rsp_resend,
  output logic         fe_sts_valid,
  output logic [6:0]   fe_sts_handle,
  output logic [1:0]   fe_sts_code,

  // release
  output logic         retire_valid,
  output logic [5:0]   retire_slot
);

  (* keep *) logic hold_output;

  logic       response_clk;
  logic       response_raw;
  logic       response_recalled;
  logic       response_correctable;
  logic       response_poison;
  logic       response_refused;
  logic       response_decoded;
  logic       response_recalled_now;
  logic       response_correctable_now;
  logic       response_poison_now;
  logic       response_decoded_now;
  logic       transfer;
  logic [1:0] raw_recent;
  logic       pick_waiting;
  logic       detect_raw;
  logic       detect_error;
  logic       detect_response;
  logic       detect_status;
  logic       decode_raw;
  logic       decode_poison;
  logic       decode_response;
  logic       decode_status;
  logic       status_clk;
  logic       status_valid;
  logic [6:0] status_handle;
  logic       status_raw;
  logic       status_refused;
  logic       status_recalled;
  logic       status_correctable;
  logic       status_poison;
  logic       status_decoded;
  logic       status_recall_now;
  logic       status_poison_now;
  logic       status_awaiting_now;
  logic [1:0] status_code_now;
  logic       report_clk;
  logic [1:0] report_code;
  logic       report_awaiting;

  // Copy the hold for the output stages; keep stops synthesis from merging the three copies
  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      hold_output <= 1'b0;
    end else begin
      hold_output <= hold_load;
    end
  end

  // Take the return beat straight to the output register when nothing waits ahead of it
  assign transfer = fe_rsp_valid & fe_rsp_ready;
  assign output_free = ~fe_rsp_valid | fe_rsp_ready;
  assign ecc_off_wait = |raw_recent;
  assign bypass = return_valid & return_deliverable & output_free & ~staged_valid & ~drain_busy & ~pick_waiting & ~hold_output & ~(return_ecc_off & ecc_off_wait);
  assign output_load = staged_load | bypass;
  assign output_load_handle = staged_valid ? staged_handle : return_handle;

  // Give waiting beats the next cycle; a bypass defers the drain choice by one cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      pick_waiting <= 1'b0;
    end else begin
      pick_waiting <= pick_valid;
    end
  end

  // Track raw beats with ECC on for two cycles
  always_ff @(posedge clk) begin
    if (reset) begin
      raw_recent <= '0;
    end else begin
      raw_recent <= {raw_recent[0], bypass & ~return_ecc_off};
    end
  end

  // Match early detection to its raw beat, in the output register or just transferred
  assign detect_raw = detect_sideband[8] & ~detect_sideband[7];
  assign detect_error = detect_valid & detect_correctable;
  assign detect_response = detect_raw & fe_rsp_valid & response_raw & (fe_rsp_handle == detect_sideband[6:0]);
  assign detect_status = detect_raw & status_valid & status_raw & (status_handle == detect_sideband[6:0]);

  // Start a hold only for a raw beat outside every recall window
  assign hold_load = detect_error & ~hold_output & ((detect_response & ~response_recalled) | (detect_status & ~status_recalled));

  // Match the decode result to its raw beat
  assign decode_raw = decode_valid & decode_sideband[8];
  assign decode_poison = decode_valid & ~decode_sideband[7] & |decode_uncorrectable;
  assign decode_response = decode_raw & fe_rsp_valid & response_raw & (fe_rsp_handle == decode_sideband[6:0]);
  assign decode_status = decode_raw & status_valid & status_raw & (status_handle == decode_sideband[6:0]);

  // Mark the offered beat
  assign response_recalled_now = response_recalled | hold_output;
  assign response_correctable_now = response_correctable | (detect_error & detect_response);
  assign response_poison_now = response_poison | (decode_response & decode_poison);
  assign response_decoded_now = response_decoded | decode_response;

  // Load the output register, staged beat first
  clock_gate response_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    fe_rsp_handle <= output_load_handle;
    fe_rsp_id <= staged_valid ? staged_id : return_id;
    fe_rsp_resend <= staged_valid & staged_resend;
    fe_rsp_data <= staged_valid ? staged_data & {256{~staged_refused}} : return_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fe_rsp_valid <= 1'b0;
    end else begin
      fe_rsp_valid <= output_load | (fe_rsp_valid & ~fe_rsp_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      response_raw <= ~staged_valid;
      response_recalled <= 1'b0;
      response_correctable <= 1'b0;
      response_poison <= staged_valid & staged_poison;
      response_refused <= staged_valid & staged_refused;
      response_decoded <= staged_valid;
    end else begin
      response_recalled <= response_recalled_now;
      response_correctable <= response_correctable_now;
      response_poison <= response_poison_now;
      response_decoded <= response_decoded_now;
    end
  end

  // Register each transfer
  clock_gate status_gate (
    .clk(clk),
    .enable(transfer),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_handle <= fe_rsp_handle;
    status_raw <= response_raw;
    status_refused <= response_refused;
    status_recalled <= response_recalled_now;
    status_correctable <= response_correctable_now;
    status_poison <= response_poison_now;
    status_decoded <= response_decoded_now;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      status_valid <= 1'b0;
    end else begin
      status_valid <= transfer;
    end
  end

  // Classify the transfer a cycle later
  assign status_recall_now = status_recalled | hold_output | (status_raw & (status_correctable | (detect_error & detect_status)));
  assign status_poison_now = status_poison | (decode_status & decode_poison);
  assign status_awaiting_now = status_raw & ~status_decoded & ~decode_status;

  always_comb begin
    if (status_recall_now) begin
      status_code_now = STATUS_RECALL;
    end else if (status_refused) begin
      status_code_now = STATUS_REFUSED;
    end else if (status_poison_now) begin
      status_code_now = STATUS_POISON;
    end else begin
      status_code_now = STATUS_CLEAN;
    end
  end

  // Report two cycles after the transfer
  clock_gate report_gate (
    .clk(clk),
    .enable(status_valid),
    .test_enable(scan_en),
    .gated_clk(report_clk)
  );

  always_ff @(posedge report_clk) begin
    fe_sts_handle <= status_handle;
    retire_slot <= status_handle[6:1];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fe_sts_valid <= 1'b0;
      report_code <= STATUS_CLEAN;
      report_awaiting <= 1'b0;
      retire_valid <= 1'b0;
    end else begin
      fe_sts_valid <= status_valid;
      report_code <= status_code_now;
      report_awaiting <= status_valid & status_awaiting_now & ~status_recall_now;
      retire_valid <= status_valid & status_handle[0] & ~status_recall_now;
    end
  end

  // A raw beat transferred in its first cycle is decoded in the cycle of its status
  assign fe_sts_code = report_code | {report_awaiting & decode_poison, 1'b0};

endmodule
