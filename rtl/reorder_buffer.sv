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

endmodule
