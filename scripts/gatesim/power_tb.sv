// Power-down and power-up bench, four-state
`timescale 1ns/1ps

`ifndef PARTITION
`define PARTITION dut.u_check_cache
`endif

module power_tb;

  localparam real PERIOD_NS = 1.111;
  localparam real DRIVE_NS = 0.1;
  localparam [39:0] CHECK_BASE = 40'hE0_0000_0000;
  localparam integer RETURN_LATENCY = 24;
  localparam integer HOT_LINES = 8;
  localparam integer MAX_REPORTS = 20;

  // Ports of iecc
  reg          clk;
  reg          rst_n;
  reg          fe_req_valid;
  wire         fe_req_ready;
  reg          fe_req_write;
  reg  [39:0]  fe_req_addr;
  reg  [7:0]   fe_req_id;
  reg          fe_wd_valid;
  wire         fe_wd_ready;
  reg  [255:0] fe_wd_data;
  reg          fe_wd_last;
  wire         fe_rsp_valid;
  reg          fe_rsp_ready;
  wire [7:0]   fe_rsp_id;
  wire [6:0]   fe_rsp_handle;
  wire [255:0] fe_rsp_data;
  wire         fe_rsp_resend;
  wire         fe_sts_valid;
  wire [6:0]   fe_sts_handle;
  wire [1:0]   fe_sts_code;
  wire         fe_wrsp_valid;
  reg          fe_wrsp_ready;
  wire [7:0]   fe_wrsp_id;
  wire         fe_wrsp_error;
  wire         sch_rd_valid;
  reg          sch_rd_ready;
  wire [39:6]  sch_rd_addr;
  wire [6:0]   sch_rd_tag;
  wire         sch_wr_valid;
  reg          sch_wr_ready;
  wire [39:6]  sch_wr_addr;
  wire         sch_wr_check;
  wire [63:0]  sch_wr_word;
  wire [2:0]   sch_wr_lane;
  reg          dp_rd_valid;
  reg  [6:0]   dp_rd_tag;
  reg          dp_rd_beat;
  reg  [255:0] dp_rd_data;
  wire         dp_wd_valid;
  reg          dp_wd_ready;
  wire [255:0] dp_wd_data;
  wire         dp_wd_last;
  reg          s_axil_aresetn;
  wire         s_axil_phase;
  reg          s_axil_awvalid;
  wire         s_axil_awready;
  reg  [11:0]  s_axil_awaddr;
  reg          s_axil_wvalid;
  wire         s_axil_wready;
  reg  [31:0]  s_axil_wdata;
  reg  [3:0]   s_axil_wstrb;
  wire         s_axil_bvalid;
  reg          s_axil_bready;
  wire [1:0]   s_axil_bresp;
  reg          s_axil_arvalid;
  wire         s_axil_arready;
  reg  [11:0]  s_axil_araddr;
  wire         s_axil_rvalid;
  reg          s_axil_rready;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;
  reg          pwr_off_req;
  wire         pwr_off_ack;
  reg          pwr_on_good;
  reg          scan_clk;
  reg          scan_en;
  reg          test_mode;
  reg  [15:0]  scan_in;
  wire [15:0]  scan_out;

  iecc dut (
    .clk(clk), .rst_n(rst_n),
    .fe_req_valid(fe_req_valid), .fe_req_ready(fe_req_ready), .fe_req_write(fe_req_write),
    .fe_req_addr(fe_req_addr), .fe_req_id(fe_req_id),
    .fe_wd_valid(fe_wd_valid), .fe_wd_ready(fe_wd_ready), .fe_wd_data(fe_wd_data), .fe_wd_last(fe_wd_last),
    .fe_rsp_valid(fe_rsp_valid), .fe_rsp_ready(fe_rsp_ready), .fe_rsp_id(fe_rsp_id),
    .fe_rsp_handle(fe_rsp_handle), .fe_rsp_data(fe_rsp_data), .fe_rsp_resend(fe_rsp_resend),
    .fe_sts_valid(fe_sts_valid), .fe_sts_handle(fe_sts_handle), .fe_sts_code(fe_sts_code),
    .fe_wrsp_valid(fe_wrsp_valid), .fe_wrsp_ready(fe_wrsp_ready), .fe_wrsp_id(fe_wrsp_id),
    .fe_wrsp_error(fe_wrsp_error),
    .sch_rd_valid(sch_rd_valid), .sch_rd_ready(sch_rd_ready), .sch_rd_addr(sch_rd_addr), .sch_rd_tag(sch_rd_tag),
    .sch_wr_valid(sch_wr_valid), .sch_wr_ready(sch_wr_ready), .sch_wr_addr(sch_wr_addr),
    .sch_wr_check(sch_wr_check), .sch_wr_word(sch_wr_word), .sch_wr_lane(sch_wr_lane),
    .dp_rd_valid(dp_rd_valid), .dp_rd_tag(dp_rd_tag), .dp_rd_beat(dp_rd_beat), .dp_rd_data(dp_rd_data),
    .dp_wd_valid(dp_wd_valid), .dp_wd_ready(dp_wd_ready), .dp_wd_data(dp_wd_data), .dp_wd_last(dp_wd_last),
    .s_axil_aresetn(s_axil_aresetn), .s_axil_phase(s_axil_phase),
    .s_axil_awvalid(s_axil_awvalid), .s_axil_awready(s_axil_awready), .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid), .s_axil_wready(s_axil_wready), .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb), .s_axil_bvalid(s_axil_bvalid), .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp), .s_axil_arvalid(s_axil_arvalid), .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr), .s_axil_rvalid(s_axil_rvalid), .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata), .s_axil_rresp(s_axil_rresp),
    .pwr_off_req(pwr_off_req), .pwr_off_ack(pwr_off_ack), .pwr_on_good(pwr_on_good),
    .scan_clk(scan_clk), .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Run state
  integer cycle;
  integer errors;
  integer unknown_errors;
  integer unknown_reports;
  reg     monitor_on;
  reg     baseline_active;
  reg     partition_off;

  // Front-end requests
  reg  [39:0] request_addr [0:255];
  integer     request_head;
  integer     request_tail;
  reg  [39:0] read_addr [0:255];
  integer     read_beats [0:255];
  integer     reads_issued;
  integer     reads_done;
  integer     beats_checked;
  integer     status_due_cycle [0:127];
  reg  [7:0]  status_due_id [0:127];

  // Scheduler and data path
  reg  [39:6] return_addr [0:255];
  reg  [6:0]  return_tag [0:255];
  integer     return_due [0:255];
  integer     return_head;
  integer     return_tail;
  reg         second_beat;
  reg  [39:6] second_addr;
  reg  [6:0]  second_tag;
  integer     check_reads;
  integer     data_reads;

  // AXI4-Lite master
  reg         phase_previous;
  integer     last_axi_edge;
  reg         axi_busy;
  reg         axi_address_done;
  reg         axi_data_done;

  // Hsiao columns
  reg  [7:0]  columns [0:63];

  `include "power_monitor.svh"

  // ------------------------------------------------------------------
  // Data and check words

  function [63:0] data_word(input [39:6] block, input [2:0] word);
    data_word = ({27'd0, block, word} * 64'h9E3779B97F4A7C15) ^ 64'hD1B54A32D192ED03;
  endfunction

  function [7:0] check_byte(input [63:0] data);
    integer index;
    begin
      check_byte = 8'd0;
      for (index = 0; index < 64; index = index + 1)
        if (data[index])
          check_byte = check_byte ^ columns[index];
    end
  endfunction

  function [63:0] check_word(input [39:6] block);
    integer word;
    begin
      for (word = 0; word < 8; word = word + 1)
        check_word[8*word +: 8] = check_byte(data_word(block, word[2:0]));
    end
  endfunction

  function [255:0] data_beat(input [39:6] block, input beat);
    integer word;
    begin
      for (word = 0; word < 4; word = word + 1)
        data_beat[64*word +: 64] = data_word(block, {beat, word[1:0]});
    end
  endfunction

  // Lanes of a check line hold the check words of the eight blocks it covers
  function [255:0] check_beat(input [39:6] line, input beat);
    reg [39:0] offset;
    integer lane;
    begin
      offset = {line, 6'd0} - CHECK_BASE;
      for (lane = 0; lane < 4; lane = lane + 1)
        check_beat[64*lane +: 64] = check_word({offset[36:6], beat, lane[1:0]});
    end
  endfunction

  task fail(input string message);
    begin
      errors = errors + 1;
      if (errors <= MAX_REPORTS)
        $display("MISMATCH cycle %0d: %0s", cycle, message);
    end
  endtask

  // Stop at a fault that makes the later steps meaningless
  task abort(input string message);
    begin
      fail(message);
      report_unknowns();
      $display("SUMMARY stopped at cycle %0d: %0d mismatches, %0d unknown output samples", cycle, errors,
               unknown_errors);
      $display("POWER FAIL");
      $finish;
    end
  endtask

  // ------------------------------------------------------------------
  // Clock and cycle process: sample before each rising edge, drive just after it

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2) clk = 1'b1;
      #(PERIOD_NS / 2) clk = 1'b0;
    end
  end

  always @(negedge clk)
    if (monitor_on)
      check_outputs();

  always @(posedge clk) begin : cycle_process
    reg        next_req_valid;
    reg [39:0] next_req_addr;
    reg        next_rd_valid;
    reg [6:0]  next_rd_tag;
    reg        next_rd_beat;
    reg [255:0] next_rd_data;
    reg        axi_edge;
    integer    slot;
    cycle = cycle + 1;

    // Follow axi_clk through s_axil_phase
    if (rst_n && s_axil_phase !== phase_previous && s_axil_phase !== 1'bx)
      last_axi_edge = cycle - 1;
    phase_previous = s_axil_phase;
    axi_edge = last_axi_edge >= 0 && (cycle - last_axi_edge) % 2 == 0;

    // Take requests
    if (fe_req_valid && fe_req_ready === 1'b1) begin
      read_addr[reads_issued % 256] = fe_req_addr;
      read_beats[reads_issued % 256] = 0;
      reads_issued = reads_issued + 1;
      request_head = request_head + 1;
    end

    // Check responses against the memory
    if (fe_rsp_valid === 1'b1) begin
      slot = fe_rsp_id;
      if (fe_rsp_data !== data_beat(read_addr[slot][39:6], fe_rsp_handle[0]))
        fail($sformatf("read of 0x%010h beat %0d returned wrong data", read_addr[slot], fe_rsp_handle[0]));
      if (fe_rsp_resend !== 1'b0)
        fail("a beat was resent although no error was injected");
      status_due_cycle[fe_rsp_handle] = cycle + 2;
      status_due_id[fe_rsp_handle] = fe_rsp_id;
      beats_checked = beats_checked + 1;
    end
    if (fe_sts_valid === 1'b1) begin
      if (status_due_cycle[fe_sts_handle] != cycle)
        fail($sformatf("status for handle %0d without its transfer two cycles before", fe_sts_handle));
      else if (fe_sts_code !== 2'd0)
        fail($sformatf("status %b for handle %0d, expected CLEAN", fe_sts_code, fe_sts_handle));
      else begin
        slot = status_due_id[fe_sts_handle];
        read_beats[slot] = read_beats[slot] + 1;
        if (read_beats[slot] == 2)
          reads_done = reads_done + 1;
      end
    end

    // Take read commands
    if (sch_rd_valid === 1'b1) begin
      return_addr[return_tail % 256] = sch_rd_addr;
      return_tag[return_tail % 256] = sch_rd_tag;
      return_due[return_tail % 256] = cycle + RETURN_LATENCY;
      return_tail = return_tail + 1;
      if (sch_rd_tag[6])
        check_reads = check_reads + 1;
      else
        data_reads = data_reads + 1;
    end
    if (sch_wr_valid === 1'b1)
      fail("write command without a write request");
    if (dp_wd_valid === 1'b1)
      fail("write data without a write request");

    // AXI4-Lite handshakes at axi_clk edges
    if (axi_edge && axi_busy) begin
      if (s_axil_awvalid && s_axil_awready === 1'b1)
        axi_address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready === 1'b1)
        axi_data_done = 1'b1;
      if (axi_address_done && axi_data_done && s_axil_bvalid === 1'b1)
        axi_busy = 1'b0;
    end

    // Offer the next request
    next_req_valid = request_head < request_tail;
    next_req_addr = request_addr[request_head % 256];

    // Return two beats per command after its latency
    next_rd_valid = 1'b0;
    next_rd_tag = 7'd0;
    next_rd_beat = 1'b0;
    next_rd_data = 256'd0;
    if (second_beat) begin
      next_rd_valid = 1'b1;
      next_rd_tag = second_tag;
      next_rd_beat = 1'b1;
      next_rd_data = second_tag[6] ? check_beat(second_addr, 1'b1) : data_beat(second_addr, 1'b1);
      second_beat = 1'b0;
    end else if (return_head < return_tail && return_due[return_head % 256] <= cycle) begin
      second_addr = return_addr[return_head % 256];
      second_tag = return_tag[return_head % 256];
      second_beat = 1'b1;
      return_head = return_head + 1;
      next_rd_valid = 1'b1;
      next_rd_tag = second_tag;
      next_rd_data = second_tag[6] ? check_beat(second_addr, 1'b0) : data_beat(second_addr, 1'b0);
    end

    #(DRIVE_NS);
    fe_req_valid = next_req_valid;
    fe_req_addr = next_req_addr;
    fe_req_id = reads_issued[7:0];
    dp_rd_valid = next_rd_valid;
    dp_rd_tag = next_rd_tag;
    dp_rd_beat = next_rd_beat;
    dp_rd_data = next_rd_data;
    if (axi_address_done)
      s_axil_awvalid = 1'b0;
    if (axi_data_done)
      s_axil_wvalid = 1'b0;
  end

  // ------------------------------------------------------------------
  // Sequencing

  task step(input integer count);
    begin
      repeat (count) @(posedge clk);
      #(2 * DRIVE_NS);
    end
  endtask

  task register_write(input [11:0] address, input [31:0] data);
    integer start;
    begin
      s_axil_awaddr = address;
      s_axil_wdata = data;
      s_axil_wstrb = 4'hF;
      axi_address_done = 1'b0;
      axi_data_done = 1'b0;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      axi_busy = 1'b1;
      start = cycle;
      while (axi_busy && cycle - start < 200)
        step(1);
      if (axi_busy)
        abort($sformatf("register write of 0x%03h got no response", address));
      step(4);
    end
  endtask

  task read(input [39:0] address);
    begin
      request_addr[request_tail % 256] = address;
      request_tail = request_tail + 1;
    end
  endtask

  task wait_reads(input integer limit);
    integer start;
    begin
      start = cycle;
      while ((request_head < request_tail || reads_done < reads_issued) && cycle - start < limit)
        step(1);
      if (request_head < request_tail || reads_done < reads_issued)
        abort($sformatf("%0d of %0d reads incomplete after %0d cycles", reads_issued - reads_done, reads_issued,
                       limit));
      step(4);
    end
  endtask

  // Read each hot line once and count how many needed a check read
  task read_hot_lines(input [2:0] lane_offset, output integer misses);
    integer line;
    integer earlier_checks;
    begin
      misses = 0;
      for (line = 0; line < HOT_LINES; line = line + 1) begin
        earlier_checks = check_reads;
        read({24'h000F01, line[6:0], lane_offset[2:0], 6'd0});
        wait_reads(400);
        if (check_reads != earlier_checks)
          misses = misses + 1;
      end
    end
  endtask

  task wait_for_ack(input value, input integer limit);
    integer start;
    begin
      start = cycle;
      while (pwr_off_ack !== value && cycle - start < limit)
        step(1);
      if (pwr_off_ack !== value)
        abort($sformatf("pwr_off_ack did not reach %b within %0d cycles", value, limit));
    end
  endtask

  initial begin : run
    integer misses;
    integer index;
    integer position;
    integer value;
    integer off_cycles;

    // Build the code's columns: weight-3 bytes, then the first weight-5 bytes
    position = 0;
    for (index = 3; index <= 5; index = index + 2)
      for (value = 0; value < 256; value = value + 1)
        if ((value[0] + value[1] + value[2] + value[3] + value[4] + value[5] + value[6] + value[7]) == index &&
            position < 64) begin
          columns[position] = value[7:0];
          position = position + 1;
        end

    // Quiet inputs and reset
    cycle = 0;
    errors = 0;
    unknown_errors = 0;
    unknown_reports = 0;
    monitor_on = 1'b0;
    baseline_active = 1'b0;
    partition_off = 1'b0;
    request_head = 0;
    request_tail = 0;
    reads_issued = 0;
    reads_done = 0;
    beats_checked = 0;
    return_head = 0;
    return_tail = 0;
    second_beat = 1'b0;
    check_reads = 0;
    data_reads = 0;
    phase_previous = 1'b0;
    last_axi_edge = -1;
    axi_busy = 1'b0;
    axi_address_done = 1'b0;
    axi_data_done = 1'b0;
    for (index = 0; index < 128; index = index + 1)
      status_due_cycle[index] = -1;
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    fe_req_valid = 1'b0;
    fe_req_write = 1'b0;
    fe_req_addr = 40'd0;
    fe_req_id = 8'd0;
    fe_wd_valid = 1'b0;
    fe_wd_data = 256'd0;
    fe_wd_last = 1'b0;
    fe_rsp_ready = 1'b1;
    fe_wrsp_ready = 1'b1;
    sch_rd_ready = 1'b1;
    sch_wr_ready = 1'b1;
    dp_rd_valid = 1'b0;
    dp_rd_tag = 7'd0;
    dp_rd_beat = 1'b0;
    dp_rd_data = 256'd0;
    dp_wd_ready = 1'b1;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = 12'd0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = 32'd0;
    s_axil_wstrb = 4'd0;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 12'd0;
    s_axil_rready = 1'b1;
    pwr_off_req = 1'b0;
    pwr_on_good = 1'b1;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'd0;
    $display("STEP reset with VDD_SW on");
    step(10);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    step(30);
    monitor_on = 1'b1;

    // Enable ECC and the cache
    $display("STEP configure: check base 0x%010h, ECC and cache on (cycle %0d)", CHECK_BASE, cycle);
    register_write(12'h008, CHECK_BASE[31:0]);
    register_write(12'h00C, {24'd0, CHECK_BASE[39:32]});
    register_write(12'h000, 32'h3);

    // Fill the cache and show that it hits
    $display("STEP warm %0d check lines (cycle %0d)", HOT_LINES, cycle);
    read_hot_lines(3'd0, misses);
    if (misses != HOT_LINES)
      fail($sformatf("%0d of %0d first reads missed", misses, HOT_LINES));
    read_hot_lines(3'd1, misses);
    if (misses != 0)
      fail($sformatf("%0d of %0d reads of warm lines missed", misses, HOT_LINES));
    $display("STEP warm lines hit: %0d check reads, %0d data reads so far", check_reads, data_reads);

    // Power down under traffic
    $display("STEP pwr_off_req with reads in flight (cycle %0d)", cycle);
    for (index = 0; index < HOT_LINES; index = index + 1)
      read({24'h000F01, index[6:0], 3'd2, 6'd0});
    step(3);
    pwr_off_req = 1'b1;
    wait_for_ack(1'b1, 3000);
    wait_reads(2000);
    step(2);
    pwr_on_good = 1'b0;

    // Switch VDD_SW off: every partition output unknown
    $display("STEP VDD_SW off, every check_cache output forced to X (cycle %0d)", cycle);
    capture_baseline();
    baseline_active = 1'b1;
    partition_off = 1'b1;
    force_partition_outputs();
    off_cycles = cycle;

    // Reads while off miss and decode from their pending entries
    for (index = 0; index < HOT_LINES; index = index + 1)
      read({24'h000F01, index[6:0], 3'd3, 6'd0});
    wait_reads(2000);
    read_hot_lines(3'd4, misses);
    if (misses != HOT_LINES)
      fail($sformatf("only %0d of %0d reads missed while VDD_SW was off", misses, HOT_LINES));
    step(50);
    $display("STEP %0d cycles off, reads correct with the partition unknown", cycle - off_cycles);

    // Power up: supply back, outputs known again, partition reset by the sequence
    $display("STEP VDD_SW on, pwr_on_good and pwr_off_req low (cycle %0d)", cycle);
    release_partition_outputs();
    partition_off = 1'b0;
    pwr_on_good = 1'b1;
    step(5);
    pwr_off_req = 1'b0;
    wait_for_ack(1'b0, 200);
    step(4);

    // The cache starts empty and refills
    read_hot_lines(3'd5, misses);
    if (misses != HOT_LINES)
      fail($sformatf("%0d of %0d lines hit right after power-up", HOT_LINES - misses, HOT_LINES));
    read_hot_lines(3'd6, misses);
    if (misses != 0)
      fail($sformatf("%0d of %0d lines missed after the refill", misses, HOT_LINES));
    $display("STEP cache refilled: reads hit again (cycle %0d)", cycle);
    step(20);

    // Summarize
    report_unknowns();
    $display("SUMMARY %0d reads, %0d beats checked, %0d check reads, %0d data reads, %0d mismatches, %0d unknown output samples",
             reads_issued, beats_checked, check_reads, data_reads, errors, unknown_errors);
    if (errors == 0 && unknown_errors == 0)
      $display("POWER PASS");
    else
      $display("POWER FAIL");
    $finish;
  end

endmodule
