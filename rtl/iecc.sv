// CUTWORK-IECC top level
module iecc #(
  parameter int PENDING_ENTRIES = 32
) (
  // clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // front-end requests
  input  logic         fe_req_valid,
  output logic         fe_req_ready,
  input  logic         fe_req_write,
  input  logic [39:0]  fe_req_addr,
  input  logic [7:0]   fe_req_id,

  // front-end write data
  input  logic         fe_wd_valid,
  output logic         fe_wd_ready,
  input  logic [255:0] fe_wd_data,
  input  logic         fe_wd_last,

  // front-end read responses
  output logic         fe_rsp_valid,
  input  logic         fe_rsp_ready,
  output logic [7:0]   fe_rsp_id,
  output logic [6:0]   fe_rsp_handle,
  output logic [255:0] fe_rsp_data,
  output logic         fe_rsp_resend,

  // front-end read status
  output logic         fe_sts_valid,
  output logic [6:0]   fe_sts_handle,
  output logic [1:0]   fe_sts_code,

  // front-end write responses
  output logic         fe_wrsp_valid,
  input  logic         fe_wrsp_ready,
  output logic [7:0]   fe_wrsp_id,
  output logic         fe_wrsp_error,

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

  // data-path read returns
  input  logic         dp_rd_valid,
  input  logic [6:0]   dp_rd_tag,
  input  logic         dp_rd_beat,
  input  logic [255:0] dp_rd_data,

  // data-path write data
  output logic         dp_wd_valid,
  input  logic         dp_wd_ready,
  output logic [255:0] dp_wd_data,
  output logic         dp_wd_last,

  // registers, AXI4-Lite on the divided clock
  input  logic         s_axil_aresetn,
  output logic         s_axil_phase,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  // switched-supply control
  input  logic         pwr_off_req,
  output logic         pwr_off_ack,
  input  logic         pwr_on_good,

  // test
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
