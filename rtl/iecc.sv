// CUTWORK-IECC top level
module iecc #(
  parameter int PENDING_ENTRIES = 16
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

  import iecc_pkg::*;

  // clocks
  logic clk_core;
  logic divided_clk;
  logic axi_clk;
  logic divider_phase;
  logic axi_phase;

  // resets
  logic core_reset_n;
  logic core_reset;
  logic axi_reset_n_async;
  logic axi_reset_n;
  logic axi_reset;
  logic phase_reset_n;

  // configuration and power
  logic        ecc_enable;
  logic        cache_enable;
  logic [39:6] check_base;
  logic        invalidate_request;
  logic        lookups_enabled;
  logic        clamp_pass;
  logic        partition_reset;
  logic        accept_enable;
  logic        status_cache_on;
  logic        status_power_off;
  logic        cache_usable;
  logic        lookups_allowed_for_writes;
  logic        drained;

  // partition outputs, before and after the clamps
  logic        cache_lookup_block;
  logic        cache_result_valid;
  logic        cache_result_hit;
  logic        cache_result_way;
  logic        cache_pin_query_valid;
  logic        cache_fill_ready;
  logic        cache_update_ready;
  logic        cache_update_written;
  logic        cache_idle;
  logic [1:0]  cache_scan_out;
  logic [31:0] cache_bank_check;
  logic        lookup_block;
  logic        result_valid;
  logic        result_hit;
  logic        result_way;
  logic        pin_query_valid;
  logic        fill_ready;
  logic        update_ready;
  logic        update_written;
  logic        idle;
  logic [1:0]  partition_scan_out;
  logic [31:0] bank_check;

  // partition inputs
  logic         lookup_valid;
  logic         lookup_write;
  logic [6:0]   lookup_set;
  logic [23:0]  lookup_tag;
  logic [1:0]   pin_query_ways;
  logic         fill_valid;
  logic         fill_beat;
  logic [6:0]   fill_set;
  logic [23:0]  fill_tag;
  logic [255:0] fill_data;
  logic         update_valid;
  logic [6:0]   update_set;
  logic         update_way;
  logic [2:0]   update_lane;
  logic [63:0]  update_word;
  logic         bank_read_valid;
  logic [2:0]   bank_read_lane;
  logic [7:0]   bank_read_row;
  logic         bank_read_beat;

  // mapper to sequencer
  logic         request_valid;
  logic         request_write;
  logic [39:6]  request_block;
  logic [39:6]  request_check_line;
  logic [7:0]   request_id;
  logic         request_refused;
  logic         request_ecc_off;
  logic         request_lookup;
  logic         request_stale;
  logic         compare_write;
  logic [39:6]  compare_block;
  logic         lookups_idle;
  logic [1:0]   slots_released;
  logic [1:0]   pending_released;
  logic         write_released;
  logic         beat_released;
  logic         write_beat_valid;
  logic [255:0] write_beat_data;
  logic [31:0]  write_beat_check;

  // return path
  logic [255:0] rd1_data;
  logic         dec_valid;
  logic [255:0] dec_data;
  logic [8:0]   dec_sideband;
  logic [31:0]  check_bits;
  logic         detect_valid;
  logic         detect_correctable;
  logic [8:0]   detect_sideband;
  logic         decode_valid;
  logic [255:0] decode_data;
  logic [3:0]   decode_correctable;
  logic [3:0]   decode_uncorrectable;
  logic [8:0]   decode_sideband;
  logic         alloc_valid;
  logic [5:0]   alloc_slot;
  logic [7:0]   alloc_id;
  logic         alloc_refused;
  logic         alloc_ecc_off;
  logic         retire_valid;
  logic [5:0]   retire_slot;
  logic         hold;
  logic         hold_next;

  // handshake outputs before the reset gates
  logic         ungated_fe_req_ready;
  logic         ungated_fe_wd_ready;
  logic         ungated_fe_rsp_valid;
  logic         ungated_fe_sts_valid;
  logic         ungated_fe_wrsp_valid;
  logic         ungated_sch_rd_valid;
  logic         ungated_sch_wr_valid;
  logic         ungated_dp_wd_valid;

  // error events
  logic         error_valid;
  logic         error_uncorrectable;
  logic [39:5]  error_address;
  logic [3:0]   error_word_mask;

  // Select the scan clock at the root of the core tree
  clock_mux u_core_clock_mux (
    .clk_functional(clk),
    .clk_test(scan_clk),
    .select_test(test_mode),
    .clk_out(clk_core)
  );

  // Synchronize the core reset
  synchronizer u_core_reset_sync (
    .clk(clk_core),
    .reset_n_async(rst_n),
    .test_mode(test_mode),
    .reset_n_sync(core_reset_n)
  );

  assign core_reset = ~core_reset_n;

  // Divide the core clock for AXI4-Lite
  clock_divider u_clock_divider (
    .clk(clk_core),
    .reset(core_reset),
    .divided_clk(divided_clk),
    .phase(divider_phase)
  );

  // Select the scan clock at the root of the AXI4-Lite tree.
  // It is taken from the core tree rather than the port, so that in shift both trees add the same insertion.
  clock_mux u_axi_clock_mux (
    .clk_functional(divided_clk),
    .clk_test(clk_core),
    .select_test(test_mode),
    .clk_out(axi_clk)
  );

  // Synchronize the AXI4-Lite reset.
  // The core reset is included because axi_clk stops while the divider is held in reset.
  assign axi_reset_n_async = s_axil_aresetn & rst_n;

  synchronizer u_axi_reset_sync (
    .clk(axi_clk),
    .reset_n_async(axi_reset_n_async),
    .test_mode(test_mode),
    .reset_n_sync(axi_reset_n)
  );

  assign axi_reset = ~axi_reset_n;

  // Synchronize the core reset alone for the phase output.
  // The phase keeps toggling through an AXI4-Lite reset, so that the master stays aligned.
  synchronizer u_phase_reset_sync (
    .clk(axi_clk),
    .reset_n_async(rst_n),
    .test_mode(test_mode),
    .reset_n_sync(phase_reset_n)
  );

  // Toggle the phase output at every axi_clk rising edge
  always_ff @(posedge axi_clk) begin
    if (!phase_reset_n) begin
      axi_phase <= 1'b0;
    end else begin
      axi_phase <= ~axi_phase;
    end
  end

  assign s_axil_phase = axi_phase;

  // Registers
  csr_axil u_csr_axil (
    .clk(clk_core),
    .axi_clk(axi_clk),
    .core_reset(core_reset),
    .axi_reset(axi_reset),
    .phase(divider_phase),
    .scan_en(scan_en),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .ecc_enable(ecc_enable),
    .cache_enable(cache_enable),
    .check_base(check_base),
    .invalidate_request(invalidate_request),
    .error_valid(error_valid),
    .error_uncorrectable(error_uncorrectable),
    .error_address(error_address),
    .error_word_mask(error_word_mask),
    .status_cache_on(status_cache_on),
    .status_power_off(status_power_off),
    .status_fill_busy(status_cache_on & ~idle)
  );

  // Switched-supply sequencer
  power_control u_power_control (
    .clk(clk_core),
    .core_reset(core_reset),
    .test_mode(test_mode),
    .pwr_off_req(pwr_off_req),
    .pwr_off_ack(pwr_off_ack),
    .pwr_on_good(pwr_on_good),
    .cache_idle(idle),
    .drained(drained),
    .lookups_enabled(lookups_enabled),
    .clamp_pass(clamp_pass),
    .partition_reset(partition_reset),
    .accept_enable(accept_enable),
    .status_cache_on(status_cache_on),
    .status_power_off(status_power_off)
  );

  assign cache_usable = ecc_enable & cache_enable & lookups_enabled;
  assign lookups_allowed_for_writes = ecc_enable & lookups_enabled;

  // Request mapper
  request_mapper #(
    .PENDING_ENTRIES(PENDING_ENTRIES)
  ) u_request_mapper (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .accept_enable(accept_enable),
    .ecc_enable(ecc_enable),
    .cache_usable(cache_usable),
    .lookups_allowed_for_writes(lookups_allowed_for_writes),
    .check_base(check_base),
    .hold(hold),
    .hold_next(hold_next),
    .fe_req_valid(fe_req_valid),
    .fe_req_ready(ungated_fe_req_ready),
    .fe_req_write(fe_req_write),
    .fe_req_addr(fe_req_addr[39:6]),
    .fe_req_id(fe_req_id),
    .fe_wd_valid(fe_wd_valid),
    .fe_wd_ready(ungated_fe_wd_ready),
    .fe_wd_data(fe_wd_data),
    .slots_released(slots_released),
    .pending_released(pending_released),
    .write_released(write_released),
    .beat_released(beat_released),
    .lookup_valid(lookup_valid),
    .lookup_write(lookup_write),
    .lookup_set(lookup_set),
    .lookup_tag(lookup_tag),
    .lookup_block(lookup_block),
    .compare_write(compare_write),
    .compare_block(compare_block),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_block(request_block),
    .request_check_line(request_check_line),
    .request_id(request_id),
    .request_refused(request_refused),
    .request_ecc_off(request_ecc_off),
    .request_lookup(request_lookup),
    .request_stale(request_stale),
    .write_beat_valid(write_beat_valid),
    .write_beat_data(write_beat_data),
    .lookups_idle(lookups_idle)
  );

  // Check-first sequencer
  check_sequencer #(
    .PENDING_ENTRIES(PENDING_ENTRIES)
  ) u_check_sequencer (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .cache_usable(cache_usable),
    .ecc_enable(ecc_enable),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_block(request_block),
    .request_check_line(request_check_line),
    .request_id(request_id),
    .request_refused(request_refused),
    .request_ecc_off(request_ecc_off),
    .request_lookup(request_lookup),
    .request_stale(request_stale),
    .compare_write(compare_write),
    .compare_block(compare_block),
    .lookups_idle(lookups_idle),
    .result_valid(result_valid),
    .result_hit(result_hit),
    .result_way(result_way),
    .slots_released(slots_released),
    .pending_released(pending_released),
    .write_released(write_released),
    .beat_released(beat_released),
    .write_beat_valid(write_beat_valid),
    .write_beat_data(write_beat_data),
    .write_beat_check(write_beat_check),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_id(alloc_id),
    .alloc_refused(alloc_refused),
    .alloc_ecc_off(alloc_ecc_off),
    .retire_valid(retire_valid),
    .retire_slot(retire_slot),
    .hold(hold),
    .rd1_data(rd1_data),
    .dp_rd_valid(dp_rd_valid),
    .dp_rd_tag(dp_rd_tag),
    .dp_rd_beat(dp_rd_beat),
    .check_bits(check_bits),
    .decode_valid(decode_valid),
    .decode_correctable(decode_correctable),
    .decode_uncorrectable(decode_uncorrectable),
    .decode_sideband(decode_sideband),
    .pin_query_valid(pin_query_valid),
    .pin_query_ways(pin_query_ways),
    .fill_ready(fill_ready),
    .fill_valid(fill_valid),
    .fill_beat(fill_beat),
    .fill_set(fill_set),
    .fill_tag(fill_tag),
    .fill_data(fill_data),
    .update_ready(update_ready),
    .update_valid(update_valid),
    .update_set(update_set),
    .update_way(update_way),
    .update_lane(update_lane),
    .update_word(update_word),
    .update_written(update_written),
    .bank_read_valid(bank_read_valid),
    .bank_read_lane(bank_read_lane),
    .bank_read_row(bank_read_row),
    .bank_read_beat(bank_read_beat),
    .bank_check(bank_check),
    .sch_rd_valid(ungated_sch_rd_valid),
    .sch_rd_ready(sch_rd_ready),
    .sch_rd_addr(sch_rd_addr),
    .sch_rd_tag(sch_rd_tag),
    .sch_wr_valid(ungated_sch_wr_valid),
    .sch_wr_ready(sch_wr_ready),
    .sch_wr_addr(sch_wr_addr),
    .sch_wr_check(sch_wr_check),
    .sch_wr_word(sch_wr_word),
    .sch_wr_lane(sch_wr_lane),
    .dp_wd_valid(ungated_dp_wd_valid),
    .dp_wd_ready(dp_wd_ready),
    .dp_wd_data(dp_wd_data),
    .dp_wd_last(dp_wd_last),
    .fe_wrsp_valid(ungated_fe_wrsp_valid),
    .fe_wrsp_ready(fe_wrsp_ready),
    .fe_wrsp_id(fe_wrsp_id),
    .fe_wrsp_error(fe_wrsp_error),
    .error_valid(error_valid),
    .error_uncorrectable(error_uncorrectable),
    .error_address(error_address),
    .error_word_mask(error_word_mask),
    .drained(drained)
  );

  // Codec
  ecc_codec #(
    .SIDEBAND_WIDTH(9)
  ) u_ecc_codec (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .write_data(write_beat_data),
    .write_check(write_beat_check),
    .decode_valid_in(dec_valid),
    .decode_data_in(dec_data),
    .decode_check_in(check_bits),
    .decode_sideband_in(dec_sideband),
    .decode_enable_in(~dec_sideband[7]),
    .decode_valid_out(decode_valid),
    .decode_data_out(decode_data),
    .decode_correctable(decode_correctable),
    .decode_uncorrectable(decode_uncorrectable),
    .decode_sideband_out(decode_sideband),
    .detect_valid(detect_valid),
    .detect_correctable(detect_correctable),
    .detect_sideband(detect_sideband)
  );

  // Reorder buffer
  reorder_buffer u_reorder_buffer (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .dp_rd_valid(dp_rd_valid),
    .dp_rd_tag(dp_rd_tag),
    .dp_rd_beat(dp_rd_beat),
    .dp_rd_data(dp_rd_data),
    .rd1_valid(),
    .rd1_tag(),
    .rd1_beat(),
    .rd1_data(rd1_data),
    .dec_valid(dec_valid),
    .dec_data(dec_data),
    .dec_sideband(dec_sideband),
    .detect_valid(detect_valid),
    .detect_correctable(detect_correctable),
    .detect_sideband(detect_sideband),
    .decode_valid(decode_valid),
    .decode_data(decode_data),
    .decode_correctable(decode_correctable),
    .decode_uncorrectable(decode_uncorrectable),
    .decode_sideband(decode_sideband),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_id(alloc_id),
    .alloc_refused(alloc_refused),
    .alloc_ecc_off(alloc_ecc_off),
    .retire_valid(retire_valid),
    .retire_slot(retire_slot),
    .hold(hold),
    .hold_next(hold_next),
    .fe_rsp_valid(ungated_fe_rsp_valid),
    .fe_rsp_ready(fe_rsp_ready),
    .fe_rsp_id(fe_rsp_id),
    .fe_rsp_handle(fe_rsp_handle),
    .fe_rsp_data(fe_rsp_data),
    .fe_rsp_resend(fe_rsp_resend),
    .fe_sts_valid(ungated_fe_sts_valid),
    .fe_sts_handle(fe_sts_handle),
    .fe_sts_code(fe_sts_code)
  );

  // Check-line cache partition on VDD_SW
  check_cache u_check_cache (
    .clk(clk_core),
    .reset(partition_reset),
    .lookup_valid(lookup_valid),
    .lookup_write(lookup_write),
    .lookup_set(lookup_set),
    .lookup_tag(lookup_tag),
    .lookup_block(cache_lookup_block),
    .result_valid(cache_result_valid),
    .result_hit(cache_result_hit),
    .result_way(cache_result_way),
    .pin_query_valid(cache_pin_query_valid),
    .pin_query_set(),
    .pin_query_ways(pin_query_ways),
    .fill_ready(cache_fill_ready),
    .fill_valid(fill_valid),
    .fill_beat(fill_beat),
    .fill_set(fill_set),
    .fill_tag(fill_tag),
    .fill_data(fill_data),
    .update_ready(cache_update_ready),
    .update_valid(update_valid),
    .update_set(update_set),
    .update_way(update_way),
    .update_lane(update_lane),
    .update_word(update_word),
    .update_written(cache_update_written),
    .bank_read_valid(bank_read_valid),
    .bank_read_lane(bank_read_lane),
    .bank_read_row(bank_read_row),
    .bank_read_beat(bank_read_beat),
    .bank_check(cache_bank_check),
    .invalidate(invalidate_request),
    .idle(cache_idle),
    .scan_en(scan_en),
    .scan_in(scan_in[15:14]),
    .scan_out(cache_scan_out)
  );

  // Clamp the partition's control outputs on the always-on side
  clamp #(
    .WIDTH(11)
  ) u_cache_clamp_control (
    .data_in({cache_lookup_block, cache_result_valid, cache_result_hit, cache_result_way,
              cache_pin_query_valid, cache_fill_ready, cache_update_ready,
              cache_update_written, cache_idle, cache_scan_out}),
    .pass(clamp_pass),
    .data_out({lookup_block, result_valid, result_hit, result_way,
               pin_query_valid, fill_ready, update_ready,
               update_written, idle, partition_scan_out})
  );

  // Clamp the partition's check bits on the always-on side
  clamp #(
    .WIDTH(32)
  ) u_cache_clamp_check (
    .data_in(cache_bank_check),
    .pass(clamp_pass),
    .data_out(bank_check)
  );

  // Quiet the clk-side handshakes in reset.
  // The synchronized reset asserts asynchronously, so these gates drop every ready and valid without waiting for an
  // edge. A port flop that misses its synchronous reset at the first edge then can't complete a handshake at the next.
  assign fe_req_ready = ungated_fe_req_ready & core_reset_n;
  assign fe_wd_ready = ungated_fe_wd_ready & core_reset_n;
  assign fe_rsp_valid = ungated_fe_rsp_valid & core_reset_n;
  assign fe_sts_valid = ungated_fe_sts_valid & core_reset_n;
  assign fe_wrsp_valid = ungated_fe_wrsp_valid & core_reset_n;
  assign sch_rd_valid = ungated_sch_rd_valid & core_reset_n;
  assign sch_wr_valid = ungated_sch_wr_valid & core_reset_n;
  assign dp_wd_valid = ungated_dp_wd_valid & core_reset_n;

  // Scan outputs are stitched by the flow; two chains end in the partition
  assign scan_out = {partition_scan_out, 14'd0};

endmodule
