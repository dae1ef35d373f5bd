// Inline-ECC top-level testbench
`timescale 1ns/1ps

module iecc_tb;

  // Status codes
  localparam logic [1:0] CODE_CLEAN = 2'd0;
  localparam logic [1:0] CODE_RECALL = 2'd1;
  localparam logic [1:0] CODE_POISON = 2'd2;
  localparam logic [1:0] CODE_REFUSED = 2'd3;

  // Register offsets
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_BASE_LO = 12'h008;
  localparam logic [11:0] REG_BASE_HI = 12'h00C;
  localparam logic [11:0] REG_CORRECTED = 12'h010;
  localparam logic [11:0] REG_UNCORRECTED = 12'h014;
  localparam logic [11:0] REG_LAST_LO = 12'h018;
  localparam logic [11:0] REG_LAST_HI = 12'h01C;
  localparam logic [11:0] REG_LAST_INFO = 12'h020;
  localparam logic [11:0] REG_ID = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h1ECC_0001;

  // Memory layout
  localparam logic [39:0] CHECK_BASE = 40'hE0_0000_0000;
  localparam int VECTOR_COUNT = 256;
  localparam int MAX_MISMATCHES = 20;

  // Top ports
  logic         clk;
  logic         rst_n;
  logic         fe_req_valid;
  logic         fe_req_ready;
  logic         fe_req_write;
  logic [39:0]  fe_req_addr;
  logic [7:0]   fe_req_id;
  logic         fe_wd_valid;
  logic         fe_wd_ready;
  logic [255:0] fe_wd_data;
  logic         fe_wd_last;
  logic         fe_rsp_valid;
  logic         fe_rsp_ready;
  logic [7:0]   fe_rsp_id;
  logic [6:0]   fe_rsp_handle;
  logic [255:0] fe_rsp_data;
  logic         fe_rsp_resend;
  logic         fe_sts_valid;
  logic [6:0]   fe_sts_handle;
  logic [1:0]   fe_sts_code;
  logic         fe_wrsp_valid;
  logic         fe_wrsp_ready;
  logic [7:0]   fe_wrsp_id;
  logic         fe_wrsp_error;
  logic         sch_rd_valid;
  logic         sch_rd_ready;
  logic [39:6]  sch_rd_addr;
  logic [6:0]   sch_rd_tag;
  logic         sch_wr_valid;
  logic         sch_wr_ready;
  logic [39:6]  sch_wr_addr;
  logic         sch_wr_check;
  logic [63:0]  sch_wr_word;
  logic [2:0]   sch_wr_lane;
  logic         dp_rd_valid;
  logic [6:0]   dp_rd_tag;
  logic         dp_rd_beat;
  logic [255:0] dp_rd_data;
  logic         dp_wd_valid;
  logic         dp_wd_ready;
  logic [255:0] dp_wd_data;
  logic         dp_wd_last;
  logic         s_axil_aresetn;
  logic         s_axil_phase;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         pwr_off_req;
  logic         pwr_off_ack;
  logic         pwr_on_good;
  logic         scan_clk;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  iecc dut (.*);

  // Run control
  string test_name;
  int seed;
  int max_cycles;
  int cycle;
  int mismatches;
  string first_mismatch;
  string phase_name;
  bit keep_going;
  int trace_from;
  int trace_to;
  bit finishing;
  real period_ns;
  real drive_delay_ns;
  real test_delay_ns;

  // Clocks
  initial begin : core_clock
    int period_ps;
    real high_ns;
    real low_ns;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    drive_delay_ns = period_ps / 10 / 1000.0;
    test_delay_ns = period_ps * 3 / 10 / 1000.0;
    clk = 1'b0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin : shift_clock
    scan_clk = 1'b0;
    forever #5.0 scan_clk = ~scan_clk;
  end

  // ------------------------------------------------------------------
  // Reporting

  function automatic void fail(string message);
    mismatches++;
    if (mismatches == 1)
      first_mismatch = $sformatf("cycle %0d, %s: %s", cycle, phase_name, message);
    if (mismatches <= MAX_MISMATCHES)
      $display("[%0d] MISMATCH (%s) %s", cycle, phase_name, message);
  endfunction

  function automatic void stop_with_failure();
    $display("BENCH FAIL: %0d mismatches in +test=%s; first at %s", mismatches, test_name, first_mismatch);
    $error("BENCH FAIL: %s", first_mismatch);
    $finish;
  endfunction

  function automatic void phase(string name);
    phase_name = name;
    $display("[%0d] %s: %s", cycle, test_name, name);
  endfunction

  // ------------------------------------------------------------------
  // Random numbers (own generator, so a seed repeats a run exactly)

  bit [63:0] random_state;

  function automatic bit [63:0] mix64(bit [63:0] value);
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    return value ^ (value >> 31);
  endfunction

  function automatic bit [63:0] random64();
    random_state = random_state + 64'h9E3779B97F4A7C15;
    return mix64(random_state);
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random64() % 64'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic bit [511:0] random_block();
    bit [511:0] value;
    /*verilator unroll_disable*/
    for (int word = 0; word < 8; word++)
      value[64*word +: 64] = random64();
    return value;
  endfunction

  // ------------------------------------------------------------------
  // Hsiao (72,64) code

  // Loops with constant bounds carry unroll_disable: Verilator would otherwise unroll them into every
  // inlined caller, and the bench would take many minutes to compile.

  bit [7:0] code_column [64];
  bit [63:0] code_row [8];
  int syndrome_bit [256];
  logic [223:0] vectors [VECTOR_COUNT];

  function automatic void build_code();
    int count;
    count = 0;
    /*verilator unroll_disable*/
    for (int value = 0; value < 256; value++)
      if ($countones(8'(value)) == 3) begin
        code_column[count] = 8'(value);
        count++;
      end
    for (int value = 0; value < 256 && count < 64; value++)
      if ($countones(8'(value)) == 5) begin
        code_column[count] = 8'(value);
        count++;
      end
    /*verilator unroll_disable*/
    for (int row = 0; row < 8; row++) begin
      code_row[row] = '0;
      /*verilator unroll_disable*/
      for (int column = 0; column < 64; column++)
        code_row[row][column] = code_column[column][row];
    end
    /*verilator unroll_disable*/
    for (int value = 0; value < 256; value++)
      syndrome_bit[value] = -1;
    /*verilator unroll_disable*/
    for (int column = 0; column < 64; column++)
      syndrome_bit[code_column[column]] = column;
  endfunction

  function automatic bit [7:0] encode_word(bit [63:0] data);
    bit [7:0] check;
    /*verilator unroll_disable*/
    for (int row = 0; row < 8; row++)
      check[row] = ^(data & code_row[row]);
    return check;
  endfunction

  // Classes: 0 clean, 1 data bit corrected, 2 check bit corrected, 3 uncorrectable
  function automatic void decode_word(input bit [63:0] data, input bit [7:0] check, output bit [7:0] syndrome,
                                      output int word_class, output bit [63:0] corrected);
    syndrome = check ^ encode_word(data);
    corrected = data;
    if (syndrome == 8'd0)
      word_class = 0;
    else if (syndrome_bit[syndrome] >= 0) begin
      word_class = 1;
      corrected[syndrome_bit[syndrome]] = ~data[syndrome_bit[syndrome]];
    end
    else if ($countones(syndrome) == 1)
      word_class = 2;
    else
      word_class = 3;
  endfunction

  function automatic bit [63:0] block_check(bit [511:0] data);
    bit [63:0] check;
    /*verilator unroll_disable*/
    for (int word = 0; word < 8; word++)
      check[8*word +: 8] = encode_word(data[64*word +: 64]);
    return check;
  endfunction

  function automatic void decode_beat(input bit [255:0] data, input bit [31:0] check, output bit [255:0] corrected,
                                     output bit [3:0] correctable, output bit [3:0] uncorrectable);
    bit [7:0] syndrome;
    int word_class;
    bit [63:0] word;
    correctable = '0;
    uncorrectable = '0;
    /*verilator unroll_disable*/
    for (int index = 0; index < 4; index++) begin
      decode_word(data[64*index +: 64], check[8*index +: 8], syndrome, word_class, word);
      corrected[64*index +: 64] = word;
      correctable[index] = (word_class == 1 || word_class == 2);
      uncorrectable[index] = (word_class == 3);
    end
  endfunction

  // Check the bench's codec against the reference model's vectors
  task automatic check_codec();
    string path;
    bit [63:0] data;
    bit [7:0] check;
    bit [63:0] received;
    bit [7:0] received_check;
    bit [63:0] expected_data;
    bit [7:0] expected_syndrome;
    bit [7:0] expected_class;
    bit [7:0] syndrome;
    int word_class;
    bit [63:0] corrected;
    path = "tests/cases/hsiao_vectors.hex";
    void'($value$plusargs("vectors=%s", path));
    /*verilator unroll_disable*/
    for (int index = 0; index < VECTOR_COUNT; index++)
      vectors[index] = '1;
    $readmemh(path, vectors);
    /*verilator unroll_disable*/
    for (int index = 0; index < VECTOR_COUNT; index++) begin
      {data, check, received, received_check, expected_data, expected_syndrome, expected_class} = vectors[index];
      if (expected_class > 8'd3) begin
        fail($sformatf("vector file %s has no valid entry %0d", path, index));
        stop_with_failure();
      end
      decode_word(received, received_check, syndrome, word_class, corrected);
      if (encode_word(data) != check || syndrome != expected_syndrome || word_class != int'(expected_class) ||
          corrected != expected_data) begin
        fail($sformatf("bench codec disagrees with vector %0d", index));
        stop_with_failure();
      end
    end
    $display("[%0d] codec: %0d reference vectors agree", cycle, VECTOR_COUNT);
  endtask

  // ------------------------------------------------------------------
  // Memory: what the DRAM holds (physical) and what front-end order implies (shadow)

  bit [511:0] physical_data [bit [33:0]];
  bit [511:0] physical_check [bit [33:0]];
  bit [7:0] physical_check_written [bit [33:0]];
  bit [39:0] physical_base;
  bit [39:0] kept_bases [$];
  bit [511:0] shadow_data [bit [33:0]];
  bit [63:0] shadow_check [bit [33:0]];

  function automatic bit [511:0] default_data(bit [33:0] block);
    bit [511:0] value;
    /*verilator unroll_disable*/
    for (int word = 0; word < 8; word++)
      value[64*word +: 64] = mix64({27'd0, block, 3'(word)} ^ 64'h5EED_1ECC_0000_0000);
    return value;
  endfunction

  function automatic bit [33:0] line_of(bit [33:0] block, bit [39:0] base);
    return base[39:6] + 34'(block[33:3]);
  endfunction

  function automatic bit [511:0] memory_data(bit [33:0] block);
    if (physical_data.exists(block))
      return physical_data[block];
    return default_data(block);
  endfunction

  function automatic bit in_region(bit [33:0] line, bit [39:0] base);
    bit [33:0] offset;
    offset = line - base[39:6];
    return offset[33:31] == 3'd0;
  endfunction

  // Find the region of a check line: the current one, else one kept from an earlier base
  function automatic bit [39:0] region_of(bit [33:0] line);
    if (in_region(line, physical_base))
      return physical_base;
    foreach (kept_bases[index])
      if (in_region(line, kept_bases[index]))
        return kept_bases[index];
    return physical_base;
  endfunction

  // Unwritten check lanes hold the check word of their block's current data
  function automatic bit [63:0] memory_lane(bit [33:0] line, int lane);
    bit [33:0] offset;
    if (physical_check_written.exists(line) && physical_check_written[line][lane])
      return physical_check[line][64*lane +: 64];
    offset = line - region_of(line)[39:6];
    return block_check(memory_data({offset[30:0], 3'(lane)}));
  endfunction

  function automatic bit [511:0] memory_line(bit [33:0] line);
    bit [511:0] value;
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 8; lane++)
      value[64*lane +: 64] = memory_lane(line, lane);
    return value;
  endfunction

  function automatic void memory_write_lane(bit [33:0] line, int lane, bit [63:0] word);
    if (!physical_check_written.exists(line)) begin
      physical_check_written[line] = '0;
      physical_check[line] = '0;
    end
    physical_check[line][64*lane +: 64] = word;
    physical_check_written[line][lane] = 1'b1;
  endfunction

  function automatic bit [511:0] shadow_data_of(bit [33:0] block);
    if (shadow_data.exists(block))
      return shadow_data[block];
    return default_data(block);
  endfunction

  function automatic bit [63:0] shadow_check_of(bit [33:0] block);
    if (shadow_check.exists(block))
      return shadow_check[block];
    return block_check(shadow_data_of(block));
  endfunction

  // Make front-end order match the DRAM after a reset discarded commands
  function automatic void shadow_from_memory();
    bit [33:0] offset;
    shadow_data = physical_data;
    shadow_check.delete();
    foreach (physical_check_written[line]) begin
      offset = line - physical_base[39:6];
      /*verilator unroll_disable*/
      for (int lane = 0; lane < 8; lane++)
        if (physical_check_written[line][lane] && in_region(line, physical_base))
          shadow_check[{offset[30:0], 3'(lane)}] = physical_check[line][64*lane +: 64];
    end
  endfunction

  // Software initializes the check region for a new base
  function automatic void memory_rebase(bit [39:0] base);
    if (base == physical_base)
      return;
    physical_base = base;
    kept_bases.delete();
    physical_check.delete();
    physical_check_written.delete();
    shadow_check.delete();
  endfunction

  // Move the base under traffic: the new region is initialized, and the old one keeps its words for the
  // requests accepted before the change
  function automatic void memory_rebase_live(bit [39:0] base);
    bit [33:0] lines [$];
    if (base == physical_base)
      return;
    foreach (kept_bases[index])
      if (kept_bases[index] == base) begin
        kept_bases.delete(index);
        break;
      end
    kept_bases.push_front(physical_base);
    physical_base = base;
    foreach (physical_check_written[line])
      if (in_region(line, base))
        lines.push_back(line);
    foreach (lines[index]) begin
      physical_check.delete(lines[index]);
      physical_check_written.delete(lines[index]);
    end
    shadow_check.delete();
  endfunction

  // Store a check word of a block in the region of one base, as the front end will see it there
  function automatic void seed_lane(bit [33:0] block, bit [39:0] base, bit [63:0] word);
    memory_write_lane(line_of(block, base), int'(block[2:0]), word);
    if (base == physical_base)
      shadow_check[block] = word;
  endfunction

  // ------------------------------------------------------------------
  // Front-end records

  typedef struct {
    bit write;
    bit [39:0] addr;
    bit [33:0] block;
    bit [7:0] id;
    bit accepted;
    bit refused;
    bit ecc_off;
    bit [511:0] data;
    bit [63:0] check;
    bit [33:0] line;
    int slot;
    int first_sent;
    int finals;
    bit commands_done;
    bit done;
    bit dropped;
    int accept_cycle;
    int command_cycle;
    bit [6:0] read_tag;
    bit [15:0] codes [2];
    int code_count [2];
  } record_t;

  record_t records [int];
  int request_queue [$];
  int next_seq;
  int id_queue [256][$];
  int slot_seq [64];
  bit handle_sent [128];
  bit handle_final [128];
  int write_queue [$];
  int write_command_queue [$];
  int write_command_stage;
  int block_reads [bit [33:0]][$];
  int block_writes [bit [33:0]][$];
  int line_reads [bit [33:0]][$];
  int line_writes [bit [33:0]][$];
  int block_busy [bit [33:0]];
  int read_map [64];
  bit [255:0] write_beat_queue [$];
  bit write_last_queue [$];
  int open_reads;
  int accepted_requests;
  int completed_reads;
  int completed_writes;

  // Configuration as the bench programmed it
  bit config_ecc;
  bit config_cache;
  bit [39:0] config_base;

  // Expected error registers
  int expected_corrected;
  int expected_uncorrected;
  bit [39:0] expected_last_addr;
  bit [31:0] expected_last_info;

  // Transfers awaiting their status, by cycle modulo 4
  bit transfer_valid [4];
  int transfer_cycle [4];
  bit [6:0] transfer_handle [4];
  bit [7:0] transfer_id [4];
  bit [255:0] transfer_data [4];
  int transfer_seq [4];
  bit transfer_first [4];

  // ------------------------------------------------------------------
  // Scheduler and data-path model

  typedef struct {
    bit read;
    bit check;
    bit [33:0] addr;
    bit [6:0] tag;
    int ready_cycle;
    bit data_ok;
    bit [511:0] data;
    bit [63:0] word;
    bit [2:0] lane;
    int seq;
  } command_t;

  command_t commands [int];
  int next_command;
  int address_order [bit [33:0]][$];
  int pending_returns [$];
  bit tag_busy [128];
  int data_write_queue [$];
  int data_write_beat;
  bit return_second;
  bit [255:0] return_second_data;
  bit [6:0] return_second_tag;
  int return_next_cycle;
  int check_reads_by_line [bit [33:0]];
  int check_returns_by_line [bit [33:0]][$];
  int check_read_count;
  int data_read_count;
  int dp_cycle [128];
  bit dp_seen [128];

  // Knobs
  int latency_min;
  int latency_max;
  int check_latency_min;
  int check_latency_max;
  int sch_rd_ready_percent;
  int sch_wr_ready_percent;
  int dp_wd_ready_percent;
  int rsp_ready_percent;
  int wrsp_ready_percent;
  int request_gap_percent;
  int write_data_gap_percent;
  int return_idle_percent;
  int axi_ready_percent;
  bit return_hold;
  bit return_oldest_first;
  int return_gap;
  int rsp_block_from;
  int rsp_block_until;
  int sch_wr_block_until;
  int sch_rd_block_until;
  bit request_pause;
  bit stray_beats;
  int idle_tag;
  bit [33:0] late_check_line;
  int late_check_latency;

  // Measurements
  bit latency_measure;
  int worst_beat_latency;
  int worst_flag_latency;
  int latency_samples;
  int count_read_beats;
  int count_write_beats;
  int read_beat_cycle;
  int write_beat_cycle;
  int read_window_beats;
  int read_window_cycle;
  int write_window_beats;
  int write_window_cycle;
  int read_window_limit;
  int write_window_limit;
  bit trace_on;
  bit trace_ready [$];
  bit trace_offer [$];
  bit trace_data_beat [$];
  bit rsp_was_stalled;
  int last_progress;
  bit port_watch;
  int port_low_cycles [$];
  int last_check_read_cycle;
  bit [6:0] last_check_tag;

  // Reset and power tracking
  bit ack_previous;
  bit ready_after_reset;
  bit power_down_requested;
  bit reset_release_power_on;
  int reset_low_cycles;
  bit outputs_trusted;
  int since_reset_release;

  // Stability of offered outputs
  bit stall_rsp;
  bit [7:0] stall_rsp_id;
  bit [6:0] stall_rsp_handle;
  bit [255:0] stall_rsp_data;
  bit stall_rsp_resend;
  bit stall_wrsp;
  bit [8:0] stall_wrsp_value;
  bit stall_rd;
  bit [40:0] stall_rd_value;
  bit stall_wr;
  bit [101:0] stall_wr_value;
  bit stall_wd;
  bit [256:0] stall_wd_value;

  // AXI4-Lite master
  bit axi_op_pending;
  bit axi_op_write;
  bit [11:0] axi_op_addr;
  bit [31:0] axi_op_data;
  bit [3:0] axi_op_strb;
  bit [31:0] axi_op_rdata;
  bit axi_op_aborted;
  int axi_op_start;
  int axi_ar_cycle;
  bit idle_waiting;
  bit idle_seen;
  int idle_deadline;
  int queue_limit;
  bit queue_below;
  int queue_deadline;
  int axi_state;
  bit axi_aw_done;
  bit axi_w_done;
  bit phase_previous;
  bit phase_known;
  int last_axi_edge;
  int axi_release_cycles;
  int phase_resync_cycle;
  int axi_reset_edges;

  // Next input values, applied just after each rising edge
  logic next_fe_req_valid;
  logic next_fe_req_write;
  logic [39:0] next_fe_req_addr;
  logic [7:0] next_fe_req_id;
  logic next_fe_wd_valid;
  logic [255:0] next_fe_wd_data;
  logic next_fe_wd_last;
  logic next_fe_rsp_ready;
  logic next_fe_wrsp_ready;
  logic next_sch_rd_ready;
  logic next_sch_wr_ready;
  logic next_dp_rd_valid;
  logic [6:0] next_dp_rd_tag;
  logic next_dp_rd_beat;
  logic [255:0] next_dp_rd_data;
  logic next_dp_wd_ready;
  logic next_awvalid;
  logic [11:0] next_awaddr;
  logic next_wvalid;
  logic [31:0] next_wdata;
  logic [3:0] next_wstrb;
  logic next_bready;
  logic next_arvalid;
  logic [11:0] next_araddr;
  logic next_rready;

  // ------------------------------------------------------------------
  // Bench state reset

  function automatic void clear_knobs();
    latency_min = 20;
    latency_max = 40;
    check_latency_min = 20;
    check_latency_max = 40;
    sch_rd_ready_percent = 100;
    sch_wr_ready_percent = 100;
    dp_wd_ready_percent = 100;
    rsp_ready_percent = 100;
    wrsp_ready_percent = 100;
    request_gap_percent = 0;
    write_data_gap_percent = 0;
    return_idle_percent = 0;
    axi_ready_percent = 100;
    return_hold = 1'b0;
    return_oldest_first = 1'b0;
    return_gap = 0;
    rsp_block_from = 0;
    rsp_block_until = 0;
    sch_wr_block_until = 0;
    sch_rd_block_until = 0;
    request_pause = 1'b0;
    stray_beats = 1'b0;
    idle_tag = -1;
    late_check_latency = 0;
  endfunction

  // Forget everything that rst_n discards, on both sides of the ports
  function automatic void flush_for_reset();
    foreach (records[seq])
      if (records[seq].accepted && !records[seq].done) begin
        records[seq].done = 1'b1;
        records[seq].dropped = 1'b1;
        block_busy[records[seq].block]--;
      end
    /*verilator unroll_disable*/
    for (int id = 0; id < 256; id++)
      id_queue[id].delete();
    /*verilator unroll_disable*/
    for (int slot = 0; slot < 64; slot++) begin
      slot_seq[slot] = -1;
      read_map[slot] = -1;
    end
    /*verilator unroll_disable*/
    for (int handle = 0; handle < 128; handle++) begin
      handle_sent[handle] = 1'b0;
      handle_final[handle] = 1'b0;
      tag_busy[handle] = 1'b0;
      dp_seen[handle] = 1'b0;
    end
    /*verilator unroll_disable*/
    for (int index = 0; index < 4; index++)
      transfer_valid[index] = 1'b0;
    write_queue.delete();
    write_command_queue.delete();
    write_command_stage = 0;
    block_reads.delete();
    block_writes.delete();
    line_reads.delete();
    line_writes.delete();
    write_beat_queue.delete();
    write_last_queue.delete();
    open_reads = 0;
    commands.delete();
    address_order.delete();
    pending_returns.delete();
    data_write_queue.delete();
    data_write_beat = 0;
    return_second = 1'b0;
    stall_rsp = 1'b0;
    stall_wrsp = 1'b0;
    stall_rd = 1'b0;
    stall_wr = 1'b0;
    stall_wd = 1'b0;
    if (axi_state != 0 || axi_op_pending) begin
      axi_op_aborted = 1'b1;
      axi_op_pending = 1'b0;
      axi_state = 0;
    end
    next_awvalid = 1'b0;
    next_wvalid = 1'b0;
    next_arvalid = 1'b0;
    next_bready = 1'b0;
    next_rready = 1'b0;
    shadow_from_memory();
    config_ecc = 1'b0;
    config_cache = 1'b0;
    config_base = '0;
    expected_corrected = 0;
    expected_uncorrected = 0;
    expected_last_addr = '0;
    expected_last_info = '0;
  endfunction

  function automatic void init_bench();
    cycle = 0;
    mismatches = 0;
    first_mismatch = "";
    phase_name = "start";
    finishing = 1'b0;
    next_seq = 0;
    next_command = 0;
    accepted_requests = 0;
    completed_reads = 0;
    completed_writes = 0;
    physical_base = CHECK_BASE;
    check_read_count = 0;
    data_read_count = 0;
    latency_measure = 1'b0;
    worst_beat_latency = 0;
    worst_flag_latency = 0;
    latency_samples = 0;
    count_read_beats = 0;
    count_write_beats = 0;
    read_beat_cycle = 0;
    write_beat_cycle = 0;
    read_window_beats = 0;
    read_window_cycle = 0;
    write_window_beats = 0;
    write_window_cycle = 0;
    read_window_limit = 0;
    write_window_limit = 0;
    trace_on = 1'b0;
    port_watch = 1'b0;
    last_check_read_cycle = 0;
    last_check_tag = '0;
    last_progress = 0;
    reset_low_cycles = 0;
    ack_previous = 1'b0;
    ready_after_reset = 1'b1;
    reset_release_power_on = 1'b1;
    power_down_requested = 1'b0;
    outputs_trusted = 1'b0;
    since_reset_release = 0;
    return_next_cycle = 0;
    axi_op_pending = 1'b0;
    axi_op_aborted = 1'b0;
    axi_op_start = 0;
    idle_waiting = 1'b0;
    idle_seen = 1'b0;
    idle_deadline = 0;
    queue_limit = 0;
    queue_below = 1'b0;
    queue_deadline = 0;
    axi_state = 0;
    phase_known = 1'b0;
    phase_previous = 1'b0;
    last_axi_edge = -10;
    axi_release_cycles = 0;
    phase_resync_cycle = 0;
    axi_reset_edges = 0;
    /*verilator unroll_disable*/
    for (int handle = 0; handle < 128; handle++)
      dp_cycle[handle] = 0;
    clear_knobs();
    flush_for_reset();
    next_fe_req_valid = 1'b0;
    next_fe_req_write = 1'b0;
    next_fe_req_addr = '0;
    next_fe_req_id = '0;
    next_fe_wd_valid = 1'b0;
    next_fe_wd_data = '0;
    next_fe_wd_last = 1'b0;
    next_fe_rsp_ready = 1'b0;
    next_fe_wrsp_ready = 1'b0;
    next_sch_rd_ready = 1'b0;
    next_sch_wr_ready = 1'b0;
    next_dp_rd_valid = 1'b0;
    next_dp_rd_tag = '0;
    next_dp_rd_beat = 1'b0;
    next_dp_rd_data = '0;
    next_dp_wd_ready = 1'b0;
    next_awvalid = 1'b0;
    next_awaddr = '0;
    next_wvalid = 1'b0;
    next_wdata = '0;
    next_wstrb = '0;
    next_bready = 1'b0;
    next_arvalid = 1'b0;
    next_araddr = '0;
    next_rready = 1'b0;
    apply_inputs();
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    pwr_off_req = 1'b0;
    pwr_on_good = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  endfunction

  function automatic void apply_inputs();
    fe_req_valid = next_fe_req_valid;
    fe_req_write = next_fe_req_write;
    fe_req_addr = next_fe_req_addr;
    fe_req_id = next_fe_req_id;
    fe_wd_valid = next_fe_wd_valid;
    fe_wd_data = next_fe_wd_data;
    fe_wd_last = next_fe_wd_last;
    fe_rsp_ready = next_fe_rsp_ready;
    fe_wrsp_ready = next_fe_wrsp_ready;
    sch_rd_ready = next_sch_rd_ready;
    sch_wr_ready = next_sch_wr_ready;
    dp_rd_valid = next_dp_rd_valid;
    dp_rd_tag = next_dp_rd_tag;
    dp_rd_beat = next_dp_rd_beat;
    dp_rd_data = next_dp_rd_data;
    dp_wd_ready = next_dp_wd_ready;
    s_axil_awvalid = next_awvalid;
    s_axil_awaddr = next_awaddr;
    s_axil_wvalid = next_wvalid;
    s_axil_wdata = next_wdata;
    s_axil_wstrb = next_wstrb;
    s_axil_bready = next_bready;
    s_axil_arvalid = next_arvalid;
    s_axil_araddr = next_araddr;
    s_axil_rready = next_rready;
  endfunction

  // Drive inputs a tenth of a period after each rising edge
  always @(posedge clk) begin
    cycle = cycle + 1;
    #(drive_delay_ns);
    apply_inputs();
  end

  // ------------------------------------------------------------------
  // Queues and requests

  function automatic void remove_block_write(bit [33:0] block, int value);
    for (int index = 0; index < block_writes[block].size(); index++)
      if (block_writes[block][index] == value) begin
        block_writes[block].delete(index);
        return;
      end
  endfunction

  function automatic void remove_line_entry(bit write, bit [33:0] line, int value);
    if (write) begin
      for (int index = 0; index < line_writes[line].size(); index++)
        if (line_writes[line][index] == value) begin
          line_writes[line].delete(index);
          return;
        end
    end
    else begin
      for (int index = 0; index < line_reads[line].size(); index++)
        if (line_reads[line][index] == value) begin
          line_reads[line].delete(index);
          return;
        end
    end
  endfunction

  function automatic int push_request(bit write, bit [39:0] addr, bit [7:0] id, bit [511:0] data);
    record_t record;
    int seq;
    seq = next_seq;
    next_seq++;
    record = '{default: '0};
    record.write = write;
    record.addr = addr;
    record.block = addr[39:6];
    record.id = id;
    record.data = data;
    record.slot = -1;
    records[seq] = record;
    request_queue.push_back(seq);
    if (!block_busy.exists(addr[39:6]))
      block_busy[addr[39:6]] = 0;
    block_busy[addr[39:6]]++;
    return seq;
  endfunction

  // ------------------------------------------------------------------
  // Expected outcome of one beat of a read

  function automatic void beat_expectation(input int seq, input int beat, output bit [1:0] code,
                                           output bit [255:0] final_data, output bit [255:0] raw_data,
                                           output bit [3:0] correctable, output bit [3:0] uncorrectable);
    raw_data = records[seq].data[256*beat +: 256];
    correctable = '0;
    uncorrectable = '0;
    if (records[seq].refused) begin
      code = CODE_REFUSED;
      final_data = '0;
      raw_data = '0;
    end
    else if (records[seq].ecc_off) begin
      code = CODE_CLEAN;
      final_data = raw_data;
    end
    else begin
      decode_beat(raw_data, records[seq].check[32*beat +: 32], final_data, correctable, uncorrectable);
      code = (uncorrectable != 0) ? CODE_POISON : CODE_CLEAN;
    end
  endfunction

  // ------------------------------------------------------------------
  // Front-end monitors

  function automatic void on_request_accepted();
    int seq;
    bit [33:0] block;
    if (request_queue.size() == 0) begin
      fail("fe_req accepted with nothing offered");
      return;
    end
    seq = request_queue.pop_front();
    block = records[seq].block;
    records[seq].accepted = 1'b1;
    records[seq].accept_cycle = cycle;
    records[seq].refused = config_ecc && (block >= config_base[39:6]);
    records[seq].ecc_off = !config_ecc;
    records[seq].line = line_of(block, config_base);
    accepted_requests++;
    last_progress = cycle;
    if (records[seq].write) begin
      write_beat_queue.push_back(records[seq].data[255:0]);
      write_last_queue.push_back(1'b0);
      write_beat_queue.push_back(records[seq].data[511:256]);
      write_last_queue.push_back(1'b1);
      write_queue.push_back(seq);
      if (!records[seq].refused) begin
        write_command_queue.push_back(seq);
        block_writes[block].push_back(seq);
        if (!records[seq].ecc_off)
          line_writes[records[seq].line].push_back(seq);
        // A write with ECC off leaves the block's check word as it was
        if (records[seq].ecc_off)
          shadow_check[block] = shadow_check_of(block);
        shadow_data[block] = records[seq].data;
        if (!records[seq].ecc_off)
          shadow_check[block] = block_check(records[seq].data);
      end
    end
    else begin
      records[seq].data = shadow_data_of(block);
      records[seq].check = shadow_check_of(block);
      id_queue[records[seq].id].push_back(seq);
      open_reads++;
      if (!records[seq].refused) begin
        block_reads[block].push_back(seq);
        if (!records[seq].ecc_off)
          line_reads[records[seq].line].push_back(seq);
      end
    end
  endfunction

  function automatic void on_response_transfer();
    int slot;
    int beat;
    int seq;
    int index;
    bit found;
    slot = int'(fe_rsp_handle[6:1]);
    beat = int'(fe_rsp_handle[0]);
    seq = -1;
    last_progress = cycle;
    if (handle_final[fe_rsp_handle])
      fail($sformatf("handle %0d sent again after its final status", fe_rsp_handle));
    if (!fe_rsp_resend) begin
      if (handle_sent[fe_rsp_handle])
        fail($sformatf("handle %0d sent a second time without fe_rsp_resend", fe_rsp_handle));
      found = 1'b0;
      foreach (id_queue[fe_rsp_id][position])
        if (!found && records[id_queue[fe_rsp_id][position]].first_sent < 2) begin
          seq = id_queue[fe_rsp_id][position];
          found = 1'b1;
        end
      if (!found)
        fail($sformatf("response for ID %0d, handle %0d, with no open read of that ID", fe_rsp_id, fe_rsp_handle));
      else if (records[seq].first_sent != beat)
        fail($sformatf("ID %0d: first transfer of beat %0d where beat %0d of the read at 0x%0h was due",
                       fe_rsp_id, beat, records[seq].first_sent, records[seq].addr));
      else if (beat == 0) begin
        if (slot_seq[slot] != -1)
          fail($sformatf("slot %0d given to a new read while still in use", slot));
        slot_seq[slot] = seq;
        records[seq].slot = slot;
        records[seq].first_sent = 1;
      end
      else if (records[seq].slot != slot)
        fail($sformatf("beat 1 of the read at 0x%0h came with slot %0d, beat 0 with slot %0d",
                       records[seq].addr, slot, records[seq].slot));
      else
        records[seq].first_sent = 2;
    end
    else begin
      if (!handle_sent[fe_rsp_handle])
        fail($sformatf("fe_rsp_resend on handle %0d that was never sent", fe_rsp_handle));
      seq = slot_seq[slot];
      if (seq < 0)
        fail($sformatf("resend on handle %0d with no read bound to it", fe_rsp_handle));
      else if (records[seq].id != fe_rsp_id)
        fail($sformatf("resend on handle %0d with ID %0d, read has ID %0d", fe_rsp_handle, fe_rsp_id,
                       records[seq].id));
    end
    index = cycle & 3;
    transfer_valid[index] = 1'b1;
    transfer_cycle[index] = cycle;
    transfer_handle[index] = fe_rsp_handle;
    transfer_id[index] = fe_rsp_id;
    transfer_data[index] = fe_rsp_data;
    transfer_seq[index] = seq;
    transfer_first[index] = !handle_sent[fe_rsp_handle];
    if (!handle_sent[fe_rsp_handle]) begin
      count_read_beats++;
      read_beat_cycle = cycle;
      if (count_read_beats <= read_window_limit) begin
        read_window_beats = count_read_beats - 1;
        read_window_cycle = cycle;
      end
      if (latency_measure && dp_seen[fe_rsp_handle]) begin
        latency_samples++;
        if (cycle - dp_cycle[fe_rsp_handle] > worst_beat_latency)
          worst_beat_latency = cycle - dp_cycle[fe_rsp_handle];
        if (cycle - dp_cycle[fe_rsp_handle] != 3)
          fail($sformatf("uncontended hit: handle %0d offered on fe_rsp %0d cycles after dp_rd, not 3", fe_rsp_handle,
                         cycle - dp_cycle[fe_rsp_handle]));
      end
    end
    handle_sent[fe_rsp_handle] = 1'b1;
  endfunction

  function automatic void retire_read(int seq);
    int slot;
    slot = records[seq].slot;
    void'(id_queue[records[seq].id].pop_front());
    slot_seq[slot] = -1;
    /*verilator unroll_disable*/
    for (int beat = 0; beat < 2; beat++) begin
      handle_sent[{6'(slot), 1'(beat)}] = 1'b0;
      handle_final[{6'(slot), 1'(beat)}] = 1'b0;
      dp_seen[{6'(slot), 1'(beat)}] = 1'b0;
    end
    records[seq].done = 1'b1;
    block_busy[records[seq].block]--;
    open_reads--;
    completed_reads++;
  endfunction

  function automatic void on_status(int index);
    int seq;
    int beat;
    bit [1:0] code;
    bit [255:0] final_data;
    bit [255:0] raw_data;
    bit [3:0] correctable;
    bit [3:0] uncorrectable;
    bit [255:0] data;
    seq = transfer_seq[index];
    if (seq < 0)
      return;
    beat = int'(transfer_handle[index][0]);
    data = transfer_data[index];
    records[seq].codes[beat] = {records[seq].codes[beat][13:0], fe_sts_code};
    records[seq].code_count[beat]++;
    if (latency_measure && transfer_first[index] && dp_seen[transfer_handle[index]]) begin
      if (cycle - dp_cycle[transfer_handle[index]] > worst_flag_latency)
        worst_flag_latency = cycle - dp_cycle[transfer_handle[index]];
      if (cycle - dp_cycle[transfer_handle[index]] != 5)
        fail($sformatf("uncontended hit: status of handle %0d %0d cycles after dp_rd, not 5", transfer_handle[index],
                       cycle - dp_cycle[transfer_handle[index]]));
    end
    beat_expectation(seq, beat, code, final_data, raw_data, correctable, uncorrectable);
    if (fe_sts_code == CODE_RECALL) begin
      if (data != raw_data && data != final_data)
        fail($sformatf("recalled beat %0d of the read at 0x%0h carried neither the raw nor the decoded data",
                       beat, records[seq].addr));
      return;
    end
    if (id_queue[transfer_id[index]].size() == 0 || id_queue[transfer_id[index]][0] != seq ||
        records[seq].finals != beat) begin
      fail($sformatf("final status for beat %0d of the read at 0x%0h (ID %0d) out of per-ID order",
                     beat, records[seq].addr, records[seq].id));
      return;
    end
    if (fe_sts_code != code)
      fail($sformatf("beat %0d of the read at 0x%0h: final status %0d, expected %0d", beat, records[seq].addr,
                     fe_sts_code, code));
    else if (code == CODE_POISON) begin
      /*verilator unroll_disable*/
      for (int word = 0; word < 4; word++)
        if (data[64*word +: 64] != raw_data[64*word +: 64] &&
            !(correctable[word] && data[64*word +: 64] == final_data[64*word +: 64]))
          fail($sformatf("poisoned beat %0d of the read at 0x%0h: word %0d is neither stored nor corrected data",
                         beat, records[seq].addr, word));
    end
    else if (data != final_data)
      fail($sformatf("beat %0d of the read at 0x%0h (status %0d): data %h, expected %h", beat, records[seq].addr,
                     fe_sts_code, data, final_data));
    handle_final[transfer_handle[index]] = 1'b1;
    records[seq].finals++;
    if (records[seq].finals == 2)
      retire_read(seq);
  endfunction

  function automatic void on_write_response();
    int seq;
    last_progress = cycle;
    if (write_queue.size() == 0) begin
      fail($sformatf("write response for ID %0d with no open write", fe_wrsp_id));
      return;
    end
    seq = write_queue.pop_front();
    if (fe_wrsp_id != records[seq].id)
      fail($sformatf("write response ID %0d, expected %0d (write to 0x%0h)", fe_wrsp_id, records[seq].id,
                     records[seq].addr));
    if (fe_wrsp_error != records[seq].refused)
      fail($sformatf("write response to 0x%0h: error %0d, expected %0d", records[seq].addr, fe_wrsp_error,
                     records[seq].refused));
    if (!records[seq].refused && !records[seq].commands_done)
      fail($sformatf("write response to 0x%0h before both of its commands were accepted", records[seq].addr));
    records[seq].done = 1'b1;
    block_busy[records[seq].block]--;
    completed_writes++;
  endfunction

  // ------------------------------------------------------------------
  // Scheduler monitors

  function automatic int new_command(bit read, bit check, bit [33:0] addr, bit [6:0] tag, int seq);
    command_t command;
    int id;
    id = next_command;
    next_command++;
    command = '{default: '0};
    command.read = read;
    command.check = check;
    command.addr = addr;
    command.tag = tag;
    command.seq = seq;
    commands[id] = command;
    address_order[addr].push_back(id);
    return id;
  endfunction

  // Complete writes at the head of an address's order
  function automatic void advance(bit [33:0] addr);
    int id;
    while (address_order.exists(addr) && address_order[addr].size() > 0) begin
      id = address_order[addr][0];
      if (commands[id].read || (!commands[id].check && !commands[id].data_ok))
        break;
      if (commands[id].check)
        memory_write_lane(addr, int'(commands[id].lane), commands[id].word);
      else begin
        if (records[commands[id].seq].ecc_off)
          memory_write_lane(line_of(addr, physical_base), int'(addr[2:0]),
                            memory_lane(line_of(addr, physical_base), int'(addr[2:0])));
        physical_data[addr] = commands[id].data;
      end
      void'(address_order[addr].pop_front());
      commands.delete(id);
    end
    if (address_order.exists(addr) && address_order[addr].size() == 0)
      address_order.delete(addr);
  endfunction

  // Find a waiting read with ECC of one line index, under whatever base it was accepted
  function automatic int read_of_index(bit [30:0] index);
    foreach (line_reads[line])
      foreach (line_reads[line][position])
        if (records[line_reads[line][position]].block[33:3] == index)
          return line_reads[line][position];
    return -1;
  endfunction

  function automatic void on_read_command();
    bit [33:0] addr;
    bit [33:0] offset;
    int seq;
    int id;
    int latency;
    addr = sch_rd_addr;
    last_progress = cycle;
    if (tag_busy[sch_rd_tag])
      fail($sformatf("sch_rd tag 0x%0h reused while its return is outstanding", sch_rd_tag));
    if (!sch_rd_tag[6]) begin
      data_read_count++;
      if (!block_reads.exists(addr) || block_reads[addr].size() == 0) begin
        fail($sformatf("data read of 0x%0h with no read of that block waiting", {addr, 6'd0}));
        seq = -1;
      end
      else begin
        seq = block_reads[addr][0];
        if (block_writes.exists(addr))
          for (int position = 0; position < block_writes[addr].size(); position++)
            if (block_writes[addr][position] < seq)
              fail($sformatf("rule 2: data read of 0x%0h before an older write had both commands accepted",
                             {addr, 6'd0}));
        void'(block_reads[addr].pop_front());
        records[seq].command_cycle = cycle;
        records[seq].read_tag = sch_rd_tag;
        if (!records[seq].ecc_off)
          remove_line_entry(1'b0, records[seq].line, seq);
      end
      read_map[sch_rd_tag[5:0]] = seq;
      latency = random_range(latency_min, latency_max);
    end
    else begin
      check_read_count++;
      last_check_read_cycle = cycle;
      last_check_tag = sch_rd_tag;
      if (!check_reads_by_line.exists(addr))
        check_reads_by_line[addr] = 0;
      check_reads_by_line[addr]++;
      offset = addr - config_base[39:6];
      if (line_reads.exists(addr) && line_reads[addr].size() > 0) begin
        if (line_writes.exists(addr) && line_writes[addr].size() > 0 && line_writes[addr][0] < line_reads[addr][0])
          fail($sformatf("rule 3: check read of line 0x%0h before an older write's check command", {addr, 6'd0}));
      end
      else if (addr < config_base[39:6])
        fail($sformatf("check read of 0x%0h outside the check region", {addr, 6'd0}));
      else begin
        seq = read_of_index(offset[30:0]);
        if (seq >= 0)
          fail($sformatf("check read of line 0x%0h for the read of 0x%0h, %s 0x%0h", {addr, 6'd0}, records[seq].addr,
                         "whose check line under the base at its acceptance is", {records[seq].line, 6'd0}));
        else
          fail($sformatf("check read of line 0x%0h with no read of that line waiting", {addr, 6'd0}));
      end
      seq = -1;
      latency = random_range(check_latency_min, check_latency_max);
      if (late_check_latency > 0 && addr == late_check_line)
        latency = late_check_latency;
    end
    id = new_command(1'b1, sch_rd_tag[6], addr, sch_rd_tag, seq);
    commands[id].ready_cycle = cycle + latency;
    pending_returns.push_back(id);
    tag_busy[sch_rd_tag] = 1'b1;
  endfunction

  function automatic void complete_write_commands(int seq);
    void'(write_command_queue.pop_front());
    records[seq].commands_done = 1'b1;
    records[seq].command_cycle = cycle;
    remove_block_write(records[seq].block, seq);
    if (!records[seq].ecc_off)
      remove_line_entry(1'b1, records[seq].line, seq);
  endfunction

  function automatic void on_write_command();
    int seq;
    int id;
    bit [33:0] block;
    last_progress = cycle;
    if (write_command_queue.size() == 0) begin
      fail($sformatf("sch_wr command (check %0d, 0x%0h) with no write waiting", sch_wr_check, {sch_wr_addr, 6'd0}));
      return;
    end
    seq = write_command_queue[0];
    block = records[seq].block;
    if (write_command_stage == 0) begin
      if (sch_wr_check || sch_wr_addr != block) begin
        fail($sformatf("expected the data command of the write to 0x%0h, got check %0d at 0x%0h",
                       records[seq].addr, sch_wr_check, {sch_wr_addr, 6'd0}));
        return;
      end
      if (block_reads.exists(block))
        for (int position = 0; position < block_reads[block].size(); position++)
          if (block_reads[block][position] < seq)
            fail($sformatf("rule 1: write to 0x%0h sent before an older read of it had its data read accepted",
                           records[seq].addr));
      id = new_command(1'b0, 1'b0, block, '0, seq);
      data_write_queue.push_back(id);
      if (records[seq].ecc_off)
        complete_write_commands(seq);
      else
        write_command_stage = 1;
    end
    else begin
      if (!sch_wr_check || sch_wr_addr != records[seq].line || sch_wr_lane != block[2:0] ||
          sch_wr_word != block_check(records[seq].data)) begin
        fail({$sformatf("check command of the write to 0x%0h: check %0d addr 0x%0h lane %0d word %h, ",
                        records[seq].addr, sch_wr_check, {sch_wr_addr, 6'd0}, sch_wr_lane, sch_wr_word),
              $sformatf("expected line 0x%0h lane %0d word %h", {records[seq].line, 6'd0}, block[2:0],
                        block_check(records[seq].data))});
        return;
      end
      id = new_command(1'b0, 1'b1, records[seq].line, '0, seq);
      commands[id].lane = block[2:0];
      commands[id].word = sch_wr_word;
      advance(records[seq].line);
      complete_write_commands(seq);
      write_command_stage = 0;
    end
  endfunction

  function automatic void on_write_beat();
    int id;
    int seq;
    id = data_write_queue[0];
    seq = commands[id].seq;
    if (dp_wd_data != records[seq].data[256*data_write_beat +: 256] || dp_wd_last != (data_write_beat == 1))
      fail($sformatf("dp_wd beat %0d of the write to 0x%0h: data or last wrong", data_write_beat,
                     records[seq].addr));
    commands[id].data[256*data_write_beat +: 256] = dp_wd_data;
    if (data_write_beat == 1) begin
      commands[id].data_ok = 1'b1;
      void'(data_write_queue.pop_front());
      data_write_beat = 0;
      advance(commands[id].addr);
    end
    else
      data_write_beat = 1;
  endfunction

  // Track the decode order for the error registers
  function automatic void note_decoded_beat(bit [6:0] tag, bit beat, bit [255:0] data);
    int seq;
    bit [255:0] corrected;
    bit [3:0] correctable;
    bit [3:0] uncorrectable;
    bit [39:0] address;
    seq = read_map[tag[5:0]];
    if (seq < 0)
      return;
    if (data != records[seq].data[256*beat +: 256])
      fail($sformatf("data read of 0x%0h was ordered against a different write than front-end order implies",
                     records[seq].addr));
    if (records[seq].ecc_off || records[seq].refused)
      return;
    decode_beat(data, records[seq].check[32*beat +: 32], corrected, correctable, uncorrectable);
    address = {records[seq].block, beat, 5'd0};
    if (uncorrectable != 0) begin
      expected_uncorrected++;
      expected_last_addr = address;
      expected_last_info = {24'd0, correctable | uncorrectable, 2'b00, 1'b1, 1'b1};
    end
    else if (correctable != 0) begin
      expected_corrected++;
      expected_last_addr = address;
      expected_last_info = {24'd0, correctable, 2'b00, 1'b0, 1'b1};
    end
  endfunction

  // Choose the next dp_rd beat
  function automatic void drive_returns();
    int eligible [$];
    int pick;
    int id;
    bit [511:0] data;
    next_dp_rd_valid = 1'b0;
    next_dp_rd_data = '0;

    // Put a chosen tag on the idle pins, where it carries no meaning
    if (idle_tag >= 0) begin
      next_dp_rd_tag = 7'(idle_tag);
      next_dp_rd_beat = 1'b0;
    end
    if (return_second) begin
      next_dp_rd_valid = 1'b1;
      next_dp_rd_tag = return_second_tag;
      next_dp_rd_beat = 1'b1;
      next_dp_rd_data = return_second_data;
      return_second = 1'b0;
      tag_busy[return_second_tag] = 1'b0;
      return_next_cycle = cycle + 2 + return_gap;
      if (!return_second_tag[6]) begin
        dp_cycle[{return_second_tag[5:0], 1'b1}] = cycle + 1;
        dp_seen[{return_second_tag[5:0], 1'b1}] = 1'b1;
        note_decoded_beat(return_second_tag, 1'b1, return_second_data);
      end
      return;
    end
    if (return_hold || cycle + 1 < return_next_cycle || chance(return_idle_percent))
      return;
    foreach (pending_returns[position]) begin
      id = pending_returns[position];
      if (commands[id].ready_cycle <= cycle + 1 && address_order[commands[id].addr][0] == id)
        eligible.push_back(position);
    end
    if (eligible.size() == 0)
      return;
    pick = return_oldest_first ? eligible[0] : eligible[random_below(eligible.size())];
    id = pending_returns[pick];
    pending_returns.delete(pick);
    data = commands[id].check ? memory_line(commands[id].addr) : memory_data(commands[id].addr);
    next_dp_rd_valid = 1'b1;
    next_dp_rd_tag = commands[id].tag;
    next_dp_rd_beat = 1'b0;
    next_dp_rd_data = data[255:0];
    return_second = 1'b1;
    return_second_tag = commands[id].tag;
    return_second_data = data[511:256];
    if (commands[id].tag[6])
      check_returns_by_line[commands[id].addr].push_back(cycle + 1);
    if (!commands[id].tag[6]) begin
      dp_cycle[{commands[id].tag[5:0], 1'b0}] = cycle + 1;
      dp_seen[{commands[id].tag[5:0], 1'b0}] = 1'b1;
      note_decoded_beat(commands[id].tag, 1'b0, data[255:0]);
    end
    void'(address_order[commands[id].addr].pop_front());
    advance(commands[id].addr);
    commands.delete(id);
  endfunction

  // ------------------------------------------------------------------
  // AXI4-Lite master, stepping only at axi_clk edges; like rst_n, s_axil_aresetn is judged from its second edge on

  function automatic void axi_step();
    bit aw_fire;
    bit w_fire;
    bit ar_fire;
    if (!s_axil_aresetn) begin
      if (axi_reset_edges >= 1 && (s_axil_awready || s_axil_wready || s_axil_arready))
        fail($sformatf("AXI4-Lite ready (aw %0d w %0d ar %0d) at axi_clk edge %0d of s_axil_aresetn", s_axil_awready,
                       s_axil_wready, s_axil_arready, axi_reset_edges + 1));
      if (axi_reset_edges >= 1 && (s_axil_bvalid || s_axil_rvalid))
        fail("AXI4-Lite response valid while s_axil_aresetn is asserted");
      axi_reset_edges++;
      if (axi_state != 0) begin
        axi_op_aborted = 1'b1;
        axi_op_pending = 1'b0;
        axi_state = 0;
      end
      next_awvalid = 1'b0;
      next_wvalid = 1'b0;
      next_arvalid = 1'b0;
      next_bready = 1'b0;
      next_rready = 1'b0;
      return;
    end
    axi_reset_edges = 0;
    if (s_axil_bvalid && axi_state != 2)
      fail("s_axil_bvalid with no write outstanding");
    if (s_axil_rvalid && axi_state != 4)
      fail("s_axil_rvalid with no read outstanding");
    aw_fire = s_axil_awvalid && s_axil_awready;
    w_fire = s_axil_wvalid && s_axil_wready;
    ar_fire = s_axil_arvalid && s_axil_arready;
    case (axi_state)
      0: begin
        if (axi_op_pending && !axi_op_write) begin
          next_arvalid = 1'b1;
          next_araddr = axi_op_addr;
          axi_state = 3;
        end
        else if (axi_op_pending) begin
          next_awvalid = 1'b1;
          next_awaddr = axi_op_addr;
          next_wvalid = 1'b1;
          next_wdata = axi_op_data;
          next_wstrb = axi_op_strb;
          axi_aw_done = 1'b0;
          axi_w_done = 1'b0;
          axi_state = 1;
        end
      end
      1: begin
        if (aw_fire) begin
          axi_aw_done = 1'b1;
          next_awvalid = 1'b0;
        end
        if (w_fire) begin
          axi_w_done = 1'b1;
          next_wvalid = 1'b0;
        end
        if (axi_aw_done && axi_w_done) begin
          axi_state = 2;
          next_bready = chance(axi_ready_percent);
        end
      end
      2: begin
        if (s_axil_bvalid && s_axil_bready) begin
          if (s_axil_bresp != 2'b00)
            fail($sformatf("AXI write to 0x%0h: BRESP %0d", axi_op_addr, s_axil_bresp));
          next_bready = 1'b0;
          axi_op_pending = 1'b0;
          axi_state = 0;
        end
        else
          next_bready = chance(axi_ready_percent);
      end
      3: begin
        if (ar_fire) begin
          axi_ar_cycle = cycle;
          next_arvalid = 1'b0;
          axi_state = 4;
          next_rready = chance(axi_ready_percent);
        end
      end
      default: begin
        if (s_axil_rvalid && s_axil_rready) begin
          if (s_axil_rresp != 2'b00)
            fail($sformatf("AXI read of 0x%0h: RRESP %0d", axi_op_addr, s_axil_rresp));
          axi_op_rdata = s_axil_rdata;
          next_rready = 1'b0;
          axi_op_pending = 1'b0;
          axi_state = 0;
        end
        else
          next_rready = chance(axi_ready_percent);
      end
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Per-cycle monitor, at the falling edge: inputs and outputs are settled for the next rising edge

  function automatic void check_stable_outputs();
    if (stall_rsp && (!fe_rsp_valid || fe_rsp_id != stall_rsp_id || fe_rsp_handle != stall_rsp_handle ||
                      fe_rsp_data != stall_rsp_data || fe_rsp_resend != stall_rsp_resend))
      fail("fe_rsp changed or withdrew an offered beat before it was accepted");
    if (stall_wrsp && (!fe_wrsp_valid || {fe_wrsp_id, fe_wrsp_error} != stall_wrsp_value))
      fail("fe_wrsp changed or withdrew before it was accepted");
    if (stall_rd && (!sch_rd_valid || {sch_rd_addr, sch_rd_tag} != stall_rd_value))
      fail("sch_rd changed or withdrew before it was accepted");
    if (stall_wr && (!sch_wr_valid || {sch_wr_addr, sch_wr_check, sch_wr_word, sch_wr_lane} != stall_wr_value))
      fail("sch_wr changed or withdrew before it was accepted");
    if (stall_wd && (!dp_wd_valid || {dp_wd_data, dp_wd_last} != stall_wd_value))
      fail("dp_wd changed or withdrew before it was accepted");
    stall_rsp = fe_rsp_valid && !fe_rsp_ready;
    stall_rsp_id = fe_rsp_id;
    stall_rsp_handle = fe_rsp_handle;
    stall_rsp_data = fe_rsp_data;
    stall_rsp_resend = fe_rsp_resend;
    stall_wrsp = fe_wrsp_valid && !fe_wrsp_ready;
    stall_wrsp_value = {fe_wrsp_id, fe_wrsp_error};
    stall_rd = sch_rd_valid && !sch_rd_ready;
    stall_rd_value = {sch_rd_addr, sch_rd_tag};
    stall_wr = sch_wr_valid && !sch_wr_ready;
    stall_wr_value = {sch_wr_addr, sch_wr_check, sch_wr_word, sch_wr_lane};
    stall_wd = dp_wd_valid && !dp_wd_ready;
    stall_wd_value = {dp_wd_data, dp_wd_last};
  endfunction

  // Follow axi_clk through s_axil_phase; its edges keep their parity while s_axil_aresetn is asserted
  function automatic void track_phase();
    if (!rst_n || !outputs_trusted) begin
      phase_known = 1'b0;
      last_axi_edge = -10;
      return;
    end
    if (1'b1) begin
      if (phase_known && s_axil_phase != phase_previous) begin
        if (last_axi_edge == cycle - 1)
          fail("s_axil_phase toggled in two consecutive cycles");
        last_axi_edge = cycle;
      end
      if (!phase_known)
        phase_resync_cycle = cycle;
      if (phase_known && since_reset_release > 24 && cycle - phase_resync_cycle > 8 && cycle - last_axi_edge > 2)
        fail("s_axil_phase stopped toggling");
      phase_previous = s_axil_phase;
      phase_known = 1'b1;
    end
    else
      phase_known = 1'b0;
    if (last_axi_edge >= 0 && (cycle - last_axi_edge) % 2 == 1)
      axi_step();
  endfunction

  function automatic void drive_front_end();
    int seq;
    bit holding;
    holding = fe_req_valid && !fe_req_ready;
    if (!holding) begin
      next_fe_req_valid = 1'b0;
      if (request_queue.size() > 0 && !request_pause && !chance(request_gap_percent)) begin
        seq = request_queue[0];
        next_fe_req_valid = 1'b1;
        next_fe_req_write = records[seq].write;
        next_fe_req_addr = records[seq].addr;
        next_fe_req_id = records[seq].id;
      end
    end
    holding = fe_wd_valid && !fe_wd_ready;
    if (!holding) begin
      next_fe_wd_valid = 1'b0;
      if (write_beat_queue.size() > 0 && !chance(write_data_gap_percent)) begin
        next_fe_wd_valid = 1'b1;
        next_fe_wd_data = write_beat_queue[0];
        next_fe_wd_last = write_last_queue[0];
      end
    end
    next_fe_rsp_ready = !(cycle + 1 >= rsp_block_from && cycle + 1 < rsp_block_until) && chance(rsp_ready_percent);
    next_fe_wrsp_ready = chance(wrsp_ready_percent);
    next_sch_rd_ready = cycle + 1 >= sch_rd_block_until && chance(sch_rd_ready_percent);
    next_sch_wr_ready = cycle + 1 >= sch_wr_block_until && chance(sch_wr_ready_percent);
    next_dp_wd_ready = chance(dp_wd_ready_percent);
  endfunction

  function automatic void monitor();
    int index;
    if (finishing)
      return;
    if (!rst_n) begin
      reset_low_cycles++;
      since_reset_release = 0;
      if (reset_low_cycles == 1)
        flush_for_reset();
      if (reset_low_cycles >= 3)
        outputs_trusted = 1'b1;
      // The synchronized reset asserts at the first edge; a transfer there is abandoned
      if (outputs_trusted && reset_low_cycles >= 2) begin
        if (fe_req_ready || fe_wd_ready)
          fail($sformatf("fe_req_ready %0d, fe_wd_ready %0d at edge %0d of rst_n", fe_req_ready, fe_wd_ready,
                         reset_low_cycles));
        if (fe_rsp_valid || fe_sts_valid || fe_wrsp_valid || sch_rd_valid || sch_wr_valid || dp_wd_valid)
          fail($sformatf("a valid output is asserted at edge %0d of rst_n", reset_low_cycles));
        if (!pwr_off_ack)
          fail($sformatf("pwr_off_ack is 0 at edge %0d of rst_n", reset_low_cycles));
      end
      ack_previous = pwr_off_ack;
      ready_after_reset = 1'b0;
      reset_release_power_on = pwr_on_good && !pwr_off_req;
      phase_known = 1'b0;
      drive_front_end();
      next_fe_wd_valid = 1'b0;
      next_dp_rd_valid = stray_beats && reset_low_cycles >= 2;
      next_dp_rd_tag = 7'(random_below(128));
      next_dp_rd_beat = 1'(reset_low_cycles);
      next_dp_rd_data = {random64(), random64(), random64(), random64()};
      return_second = 1'b0;
      return;
    end
    reset_low_cycles = 0;
    since_reset_release++;
    if (!outputs_trusted)
      return;

    // Check that fe_req_ready returns in time after rst_n
    if (fe_req_ready)
      ready_after_reset = 1'b1;
    if (!ready_after_reset && since_reset_release == (reset_release_power_on ? 24 : 8))
      fail($sformatf("fe_req_ready still 0 %0d cycles after rst_n rose", since_reset_release));

    // Check handshake stability
    rsp_was_stalled = stall_rsp;
    check_stable_outputs();

    // Take front-end handshakes
    if (fe_wd_ready && write_beat_queue.size() == 0)
      fail("fe_wd_ready is 1 while no accepted write waits for beats");
    if (fe_req_valid && fe_req_ready)
      on_request_accepted();
    if (fe_wd_valid && fe_wd_ready) begin
      void'(write_beat_queue.pop_front());
      void'(write_last_queue.pop_front());
      count_write_beats++;
      write_beat_cycle = cycle;
      if (count_write_beats <= write_window_limit) begin
        write_window_beats = count_write_beats - 1;
        write_window_cycle = cycle;
      end
    end

    // Match statuses to transfers two cycles back
    index = (cycle + 2) & 3;
    if (fe_sts_valid) begin
      if (!transfer_valid[index] || transfer_cycle[index] != cycle - 2)
        fail($sformatf("fe_sts for handle %0d with no fe_rsp transfer two cycles earlier", fe_sts_handle));
      else if (fe_sts_handle != transfer_handle[index])
        fail($sformatf("fe_sts handle %0d, transfer two cycles earlier had handle %0d", fe_sts_handle,
                       transfer_handle[index]));
      else
        on_status(index);
    end
    else if (transfer_valid[index] && transfer_cycle[index] == cycle - 2)
      fail($sformatf("no fe_sts two cycles after the transfer of handle %0d", transfer_handle[index]));
    transfer_valid[index] = 1'b0;
    transfer_valid[cycle & 3] = 1'b0;
    if (fe_rsp_valid && fe_rsp_ready)
      on_response_transfer();
    if (fe_wrsp_valid && fe_wrsp_ready)
      on_write_response();

    // Take scheduler handshakes; write beats first, so a beat offered with its own command is caught
    if (dp_wd_valid && data_write_queue.size() == 0)
      fail("dp_wd offers a beat with no data command accepted");
    else if (dp_wd_valid && dp_wd_ready)
      on_write_beat();
    if (sch_rd_valid && sch_rd_ready)
      on_read_command();
    if (sch_wr_valid && sch_wr_ready)
      on_write_command();

    // Check the power handshake
    if (pwr_off_req)
      power_down_requested = 1'b1;
    if (pwr_off_ack && !ack_previous && !power_down_requested && since_reset_release > 2)
      fail("pwr_off_ack rose without pwr_off_req");
    if (!pwr_off_ack && ack_previous)
      power_down_requested = pwr_off_req;
    if (!pwr_off_ack && ack_previous && (pwr_off_req || !pwr_on_good))
      fail("pwr_off_ack fell while pwr_off_req is 1 or pwr_on_good is 0");
    ack_previous = pwr_off_ack;

    if (port_watch && !fe_req_ready)
      port_low_cycles.push_back(cycle);

    if (trace_on) begin
      trace_ready.push_back(fe_req_ready);
      trace_offer.push_back(fe_rsp_valid && !rsp_was_stalled);
      trace_data_beat.push_back(dp_rd_valid && !dp_rd_tag[6]);
    end

    drive_front_end();
    drive_returns();
  endfunction

  // Print the ports cycle by cycle with +trace_from=N +trace_to=M
  function automatic void trace_ports();
    if (cycle < trace_from || cycle > trace_to)
      return;
    $write("[%0d] rst_n %0d aresetn %0d phase %0d | req v%0d r%0d w%0d a%h id%0d | wd v%0d r%0d | ", cycle, rst_n,
           s_axil_aresetn, s_axil_phase, fe_req_valid, fe_req_ready, fe_req_write, fe_req_addr, fe_req_id, fe_wd_valid,
           fe_wd_ready);
    $write("rsp v%0d r%0d h%0d rs%0d | sts v%0d h%0d c%0d | wrsp v%0d r%0d | ", fe_rsp_valid, fe_rsp_ready,
           fe_rsp_handle, fe_rsp_resend, fe_sts_valid, fe_sts_handle, fe_sts_code, fe_wrsp_valid, fe_wrsp_ready);
    $write("rd v%0d r%0d t%h a%h | wr v%0d r%0d c%0d a%h | dprd v%0d t%h b%0d | dpwd v%0d r%0d | ", sch_rd_valid,
           sch_rd_ready, sch_rd_tag, sch_rd_addr, sch_wr_valid, sch_wr_ready, sch_wr_check, sch_wr_addr, dp_rd_valid,
           dp_rd_tag, dp_rd_beat, dp_wd_valid, dp_wd_ready);
    $display("aw %0d%0d w %0d%0d b %0d%0d ar %0d%0d r %0d%0d | pwr %0d%0d ack%0d", s_axil_awvalid, s_axil_awready,
             s_axil_wvalid, s_axil_wready, s_axil_bvalid, s_axil_bready, s_axil_arvalid, s_axil_arready, s_axil_rvalid,
             s_axil_rready, pwr_off_req, pwr_on_good, pwr_off_ack);
  endfunction

  always @(negedge clk) begin
    trace_ports();
    track_phase();
    monitor();
    check_waits();
    if (cycle > max_cycles && !finishing) begin
      fail($sformatf("watchdog: %0d cycles exceeded", max_cycles));
      stop_with_failure();
    end
    if (mismatches > 0 && !keep_going && !finishing)
      stop_with_failure();
    if (mismatches >= MAX_MISMATCHES && !finishing)
      stop_with_failure();
  end

  // ------------------------------------------------------------------
  // Test-thread tasks, acting three tenths of a period after a rising edge

  task automatic step(int count = 1);
    repeat (count) @(posedge clk);
    #(test_delay_ns);
  endtask

  function automatic bit bench_idle();
    return request_queue.size() == 0 && write_beat_queue.size() == 0 && open_reads == 0 && write_queue.size() == 0 &&
           pending_returns.size() == 0 && data_write_queue.size() == 0 && !return_second && commands.num() == 0;
  endfunction

  task automatic wait_idle(int timeout = 30000);
    idle_deadline = cycle + timeout;
    idle_seen = 1'b0;
    idle_waiting = 1'b1;
    wait (idle_seen);
    idle_waiting = 1'b0;
    step();
  endtask

  task automatic wait_queue_below(int limit);
    queue_limit = limit;
    queue_deadline = cycle + 20000;
    queue_below = 1'b0;
    wait (queue_below);
    queue_limit = 0;
    step();
  endtask

  // Watch the test thread's waits from the monitor
  function automatic void check_waits();
    if (idle_waiting && !idle_seen) begin
      if (bench_idle())
        idle_seen = 1'b1;
      else if (cycle > idle_deadline) begin
        fail($sformatf("traffic did not drain: %0d queued, %0d reads and %0d writes open, %0d returns, %0d beats due",
                       request_queue.size(), open_reads, write_queue.size(), pending_returns.size(),
                       data_write_queue.size()));
        stop_with_failure();
      end
    end
    if (queue_limit > 0 && !queue_below) begin
      if (request_queue.size() < queue_limit)
        queue_below = 1'b1;
      else if (cycle > queue_deadline) begin
        fail("front-end requests not accepted for 20000 cycles");
        stop_with_failure();
      end
    end
    if (axi_op_pending && cycle - axi_op_start > 400) begin
      fail($sformatf("AXI4-Lite %s of 0x%0h did not complete", axi_op_write ? "write" : "read", axi_op_addr));
      stop_with_failure();
    end
  endfunction

  function automatic bit [39:0] line_address(bit [23:0] tag, bit [6:0] set, bit [2:0] lane);
    return {tag, set, lane, 6'd0};
  endfunction

  function automatic int read_request(bit [39:0] addr, bit [7:0] id);
    return push_request(1'b0, addr, id, '0);
  endfunction

  function automatic int write_request(bit [39:0] addr, bit [7:0] id);
    return push_request(1'b1, addr, id, random_block());
  endfunction

  task automatic axi_access(bit write, bit [11:0] addr, bit [31:0] data, bit [3:0] strobes, output bit [31:0] rdata,
                            output bit aborted);
    axi_op_write = write;
    axi_op_addr = addr;
    axi_op_data = data;
    axi_op_strb = strobes;
    axi_op_aborted = 1'b0;
    axi_op_start = cycle;
    axi_op_pending = 1'b1;
    wait (!axi_op_pending);
    step();
    rdata = axi_op_rdata;
    aborted = axi_op_aborted;
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    bit [31:0] unused;
    bit aborted;
    axi_access(1'b1, addr, data, 4'hF, unused, aborted);
    if (aborted)
      fail($sformatf("AXI4-Lite write of 0x%0h aborted by a reset", addr));
  endtask

  task automatic reg_write_strobes(bit [11:0] addr, bit [31:0] data, bit [3:0] strobes);
    bit [31:0] unused;
    bit aborted;
    axi_access(1'b1, addr, data, strobes, unused, aborted);
    if (aborted)
      fail($sformatf("AXI4-Lite write of 0x%0h aborted by a reset", addr));
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    bit aborted;
    axi_access(1'b0, addr, '0, 4'hF, data, aborted);
    if (aborted)
      fail($sformatf("AXI4-Lite read of 0x%0h aborted by a reset", addr));
  endtask

  task automatic reg_expect(bit [11:0] addr, bit [31:0] expected, string name);
    bit [31:0] value;
    reg_read(addr, value);
    if (value !== expected)
      fail($sformatf("register %s (0x%03h) reads 0x%08h, expected 0x%08h", name, addr, value, expected));
  endtask

  // Change configuration only while the front end is idle, so every request sees one setting
  task automatic configure(bit ecc, bit cache);
    wait_idle();
    reg_write(REG_CTRL, {30'd0, cache, ecc});
    step(4);
    config_ecc = ecc;
    config_cache = cache;
  endtask

  // Change CTRL under traffic: requests already accepted keep their mode
  task automatic configure_live(bit ecc, bit cache);
    request_pause = 1'b1;
    step();
    while (fe_req_valid)
      step();
    reg_write(REG_CTRL, {30'd0, cache, ecc});
    config_ecc = ecc;
    config_cache = cache;
    request_pause = 1'b0;
  endtask

  task automatic program_base(bit [39:0] base);
    wait_idle();
    reg_write(REG_BASE_LO, {base[31:6], 6'd0});
    reg_write(REG_BASE_HI, {24'd0, base[39:32]});
    step(4);
    if (!config_ecc) begin
      config_base = {base[39:6], 6'd0};
      memory_rebase(config_base);
    end
  endtask

  // Move CHECK_BASE under traffic, while ecc_enable is 0: requests accepted before keep the old region
  task automatic program_base_live(bit [39:0] base);
    if (config_ecc)
      fail("bench error: CHECK_BASE moved while ecc_enable is 1");
    request_pause = 1'b1;
    step();
    while (fe_req_valid)
      step();
    reg_write(REG_BASE_LO, {base[31:6], 6'd0});
    reg_write(REG_BASE_HI, {24'd0, base[39:32]});
    config_base = {base[39:6], 6'd0};
    memory_rebase_live(config_base);
    request_pause = 1'b0;
  endtask

  task automatic check_error_registers(string where);
    phase_name = where;
    reg_expect(REG_CORRECTED, expected_corrected, "CORRECTED_COUNT");
    reg_expect(REG_UNCORRECTED, expected_uncorrected, "UNCORRECTED_COUNT");
    reg_expect(REG_LAST_LO, {expected_last_addr[31:5], 5'd0}, "LAST_ERROR_ADDR_LO");
    reg_expect(REG_LAST_HI, {24'd0, expected_last_addr[39:32]}, "LAST_ERROR_ADDR_HI");
    reg_expect(REG_LAST_INFO, expected_last_info, "LAST_ERROR_INFO");
  endtask

  task automatic start_reset();
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    step(8);
    s_axil_aresetn = 1'b1;
    rst_n = 1'b1;
    step(40);
  endtask

  // Reset the block between parts of one run, so each part starts as a fresh run does
  task automatic reset_between_parts(string what);
    wait_idle();
    clear_knobs();
    phase(what);
    start_reset();
    program_base(CHECK_BASE);
  endtask

  // Flip stored bits of an idle block: data bits 0..511, or check bits of its lane with in_check
  function automatic void inject(bit [33:0] block, int first, int second, bit in_check);
    bit [63:0] word;
    bit [33:0] line;
    if (block_busy.exists(block) && block_busy[block] != 0)
      fail($sformatf("bench error: injection into busy block 0x%0h", {block, 6'd0}));
    line = line_of(block, physical_base);
    word = shadow_check_of(block);
    if (in_check) begin
      word[first] = ~word[first];
      if (second >= 0)
        word[second] = ~word[second];
    end
    shadow_check[block] = word;
    memory_write_lane(line, int'(block[2:0]), word);
    if (!in_check) begin
      shadow_data[block] = shadow_data_of(block);
      physical_data[block] = memory_data(block);
      shadow_data[block][first] = ~shadow_data[block][first];
      physical_data[block][first] = ~physical_data[block][first];
      if (second >= 0) begin
        shadow_data[block][second] = ~shadow_data[block][second];
        physical_data[block][second] = ~physical_data[block][second];
      end
    end
  endfunction

  function automatic bit block_quiet(bit [33:0] block);
    return (!block_busy.exists(block) || block_busy[block] == 0) && !address_order.exists(block) &&
           !address_order.exists(line_of(block, physical_base));
  endfunction

  // Make check lines resident; a pass with no check read proves every line hit
  task automatic warm_lines(bit [39:0] lines [$]);
    int earlier [$];
    int misses;
    bit [33:0] line;
    /*verilator unroll_disable*/
    for (int pass = 0; pass < 6; pass++) begin
      earlier.delete();
      foreach (lines[index]) begin
        line = line_of(lines[index][39:6], config_base);
        earlier.push_back(check_reads_by_line.exists(line) ? check_reads_by_line[line] : 0);
        void'(read_request(lines[index], 8'(index)));
        step(12);
      end
      wait_idle();
      step(40);
      misses = 0;
      foreach (lines[index]) begin
        line = line_of(lines[index][39:6], config_base);
        if (check_reads_by_line[line] != earlier[index])
          misses++;
      end
      if (misses == 0)
        return;
    end
    fail($sformatf("%0d of %0d check lines never became resident", misses, lines.size()));
  endtask

  function automatic int check_reads_of(bit [39:0] addr);
    bit [33:0] line;
    line = line_of(addr[39:6], config_base);
    return check_reads_by_line.exists(line) ? check_reads_by_line[line] : 0;
  endfunction

  // ------------------------------------------------------------------
  // Directed cache checks: requests spaced so that every fill finds the fill unit idle and nothing pins its set

  localparam int SPACING = 16;

  // Offer a request right behind the one now on fe_req
  function automatic int request_next(bit write, bit [39:0] addr, bit [7:0] id);
    int seq;
    seq = push_request(write, addr, id, write ? random_block() : '0);
    void'(request_queue.pop_back());
    request_queue.insert(request_queue.size() > 0 ? 1 : 0, seq);
    return seq;
  endfunction

  // Read each address SPACING cycles apart and check which lines hit (no check read) and which miss (one)
  task automatic spaced_reads(bit [39:0] addresses [$], bit hits [$], string what);
    int earlier_checks [$];
    int sent;
    int saved [4];
    saved = '{latency_min, latency_max, check_latency_min, check_latency_max};
    latency_min = 12;
    latency_max = 12;
    check_latency_min = 12;
    check_latency_max = 12;
    foreach (addresses[index])
      earlier_checks.push_back(check_reads_of(addresses[index]));
    foreach (addresses[index]) begin
      void'(read_request(addresses[index], 8'(index % 16)));
      step(SPACING);
    end
    wait_idle();
    step(30);
    {latency_min, latency_max, check_latency_min, check_latency_max} = {saved[0], saved[1], saved[2], saved[3]};
    foreach (addresses[index]) begin
      sent = check_reads_of(addresses[index]) - earlier_checks[index];
      if (sent != (hits[index] ? 0 : 1))
        fail($sformatf("%s: read of 0x%0h (set %0d) sent %0d check reads, expected a %s", what, addresses[index],
                       addresses[index][15:9], sent, hits[index] ? "hit" : "miss"));
    end
  endtask

  // Read one address alone and check its hit or miss
  task automatic probe(bit [39:0] addr, bit hit, string what);
    bit [39:0] addresses [$];
    bit hits [$];
    addresses = '{addr};
    hits = '{hit};
    spaced_reads(addresses, hits, what);
  endtask

  // Empty the cache by clearing ecc_enable
  task automatic invalidate_cache();
    configure(1'b0, 1'b1);
    configure(1'b1, 1'b1);
  endtask

  // Install two lines in every set and check the victim choice by LRU, set by set
  // Round 1 reuses round 0's tags, so a valid bit that outlived the invalidation shows as a hit.
  task automatic replacement_all_sets();
    bit [39:0] addresses [$];
    bit hits [$];
    bit [39:0] line_a;
    bit [39:0] line_b;
    bit [39:0] line_c;
    bit touch_b;
    latency_min = 12;
    latency_max = 12;
    check_latency_min = 12;
    check_latency_max = 12;
    /*verilator unroll_disable*/
    for (int round = 0; round < 2; round++) begin
      phase($sformatf("replacement in every set, round %0d", round));
      invalidate_cache();
      /*verilator unroll_disable*/
      for (int step_index = 0; step_index < 7; step_index++) begin
        addresses.delete();
        hits.delete();
        /*verilator unroll_disable*/
        for (int set = 0; set < 128; set++) begin
          line_a = line_address(24'h7A1001, 7'(set), 3'(step_index));
          line_b = line_address(24'h7A1002, 7'(set), 3'(step_index));
          line_c = line_address(24'h7A1003, 7'(set), 3'(step_index));
          touch_b = 1'(set) ^ 1'(round);
          case (step_index)
            0: begin addresses.push_back(line_a); hits.push_back(1'b0); end
            1: begin addresses.push_back(line_b); hits.push_back(1'b0); end
            2: begin addresses.push_back(touch_b ? line_b : line_a); hits.push_back(1'b1); end
            3: begin addresses.push_back(line_c); hits.push_back(1'b0); end
            4: begin addresses.push_back(line_c); hits.push_back(1'b1); end
            5: begin addresses.push_back(touch_b ? line_b : line_a); hits.push_back(1'b1); end
            default: begin addresses.push_back(touch_b ? line_a : line_b); hits.push_back(1'b0); end
          endcase
        end

        // Shift round 1 by one cycle, so a fault that depends on cycle parity shows in one of the rounds
        if (step_index == 3)
          step(1 + round);
        spaced_reads(addresses, hits, $sformatf("round %0d step %0d", round, step_index));
      end
    end
    latency_min = 20;
    latency_max = 40;
    check_latency_min = 20;
    check_latency_max = 40;
  endtask

  // Miss on a line while a stream of read hits in other sets looks up every cycle
  // The install must still take the tag port: after 8 cycles of waiting for its tag read and again for its tag
  // write, each time with fe_req_ready low for one cycle. action: 0 none, 1 read the victim after the tag read,
  // 2 write the missing line after the tag read (abort), 3 read the victim and write another line of the set,
  // 4 read STATUS during the install, 5 and 6 write the missing line or another line of the set at accept_offset
  // cycles from the check line's return.
  task automatic install_under_lookups(bit [6:0] set, bit [23:0] missing_tag, bit [23:0] victim_tag,
                                       bit [23:0] other_tag, int action, int accept_offset, int stream_set,
                                       output int victim_seq);
    bit [39:0] line_c;
    bit [39:0] line_victim;
    bit [39:0] line_other;
    bit [39:0] addr;
    int return_cycle;
    int start;
    int first_low;
    int victim_checks;
    bit [31:0] status;
    int status_from;
    int status_to;
    bit inserted;
    line_c = line_address(missing_tag, set, 3'd2);
    line_victim = line_address(victim_tag, set, 3'd5);
    line_other = line_address(other_tag, set, 3'd6);
    victim_seq = -1;
    check_latency_min = 20;
    check_latency_max = 20;
    latency_min = 16;
    latency_max = 16;
    start = check_read_count;
    void'(read_request(line_c, 8'd20));
    while (check_read_count == start) begin
      if (request_queue.size() == 0 && open_reads == 0) begin
        fail($sformatf("set %0d: the read of 0x%0h sent no check read", set, line_c));
        return;
      end
      step();
    end
    return_cycle = last_check_read_cycle + 20;

    // Start the stream of hits eight cycles ahead of the check line
    while (cycle < return_cycle - 9)
      step();
    port_low_cycles.delete();
    port_watch = 1'b1;
    /*verilator unroll_disable*/
    for (int index = 0; index < 36; index++) begin
      addr = line_address(24'h7A1002, 7'(stream_set + index % 4), 3'(index % 8));
      void'(read_request(addr, 8'(24 + index % 8)));
    end
    inserted = 1'b0;
    first_low = -1;
    victim_checks = check_reads_of(line_victim);
    while (request_queue.size() > 0) begin
      if (first_low < 0 && port_low_cycles.size() > 0)
        first_low = port_low_cycles[0];
      if (!inserted && first_low >= 0 && action >= 1 && action <= 3) begin
        if (action == 3)
          void'(request_next(1'b1, line_other, 8'd22));
        if (action == 2)
          void'(request_next(1'b1, line_c | 40'h40, 8'd22));
        if (action == 1 || action == 3)
          victim_seq = request_next(1'b0, line_victim, 8'd21);
        inserted = 1'b1;
      end
      if (!inserted && action >= 5 && cycle == return_cycle + accept_offset - 1) begin
        void'(request_next(1'b1, action == 5 ? line_c | 40'h40 : line_other, 8'd22));
        inserted = 1'b1;
      end
      if (!inserted && action == 4 && cycle >= return_cycle + 1) begin
        inserted = 1'b1;
        reg_read(REG_STATUS, status);
        status_from = axi_ar_cycle;
        status_to = cycle;
        continue;
      end
      step();
    end
    step(12);
    port_watch = 1'b0;

    // Check the two one-cycle stalls of the tag port
    if (action == 0 || action == 1 || action == 3 || action == 4) begin
      if (port_low_cycles.size() != 2 || port_low_cycles[1] == port_low_cycles[0] + 1)
        fail($sformatf("set %0d: fe_req_ready low in %0d cycles (%s) during an install under lookups, expected two single cycles",
                       set, port_low_cycles.size(), relative(port_low_cycles, return_cycle)));
      else if (port_low_cycles[0] > return_cycle + 14 || port_low_cycles[1] > port_low_cycles[0] + 20)
        fail($sformatf("set %0d: tag port taken late, fe_req_ready low in cycles%s after the check line", set,
                       relative(port_low_cycles, return_cycle)));
    end
    // STATUS is sampled between its address transfer and its data, here inside the install
    if (action == 4) begin
      if (status_from < return_cycle + 3 || port_low_cycles.size() < 2 || status_to > port_low_cycles[1])
        fail($sformatf("set %0d: bench timing, STATUS read in cycles %0d to %0d not inside the install", set,
                       status_from - return_cycle, status_to - return_cycle));
      else if (status[2:0] != 3'b101)
        fail($sformatf("set %0d: STATUS reads 0x%0h while a fill installs, expected fill_busy and cache_on", set,
                       status));
    end
    if (action == 2 && port_low_cycles.size() != 1)
      fail($sformatf("set %0d: fe_req_ready low in %0d cycles (%s) for an install aborted after its tag read",
                     set, port_low_cycles.size(), relative(port_low_cycles, return_cycle)));
    wait_idle();
    step(30);
    if ((action == 1 || action == 3) && check_reads_of(line_victim) == victim_checks)
      fail($sformatf("set %0d: read of the victim 0x%0h hit after the install had chosen it", set, line_victim));
    check_latency_min = 20;
    check_latency_max = 40;
    latency_min = 20;
    latency_max = 40;
  endtask

  // Set up lines A (way 0) and B (way 1, most recently used) in a range of sets
  task automatic install_pairs(int first_set, int count);
    bit [39:0] addresses [$];
    bit hits [$];
    /*verilator unroll_disable*/
    for (int tag = 1; tag <= 2; tag++) begin
      addresses.delete();
      hits.delete();
      /*verilator unroll_disable*/
      for (int set = first_set; set < first_set + count; set++) begin
        addresses.push_back(line_address(24'h7A1000 + 24'(tag), 7'(set), 3'd0));
        hits.push_back(1'b0);
      end
      spaced_reads(addresses, hits, $sformatf("install of tag %0d", tag));
    end
  endtask

  // Make the stream's lines resident
  task automatic install_stream_lines(int stream_set);
    /*verilator unroll_disable*/
    for (int set = stream_set; set < stream_set + 4; set++) begin
      void'(read_request(line_address(24'h7A1002, 7'(set), 3'd1), 8'd1));
      step(SPACING);
    end
    wait_idle();
    step(30);
  endtask

  // Installs racing lookups, in every set
  task automatic installs_under_lookups();
    bit [39:0] addresses [$];
    bit hits [$];
    bit [6:0] set;
    int action;
    int victim_seq;
    int stream_set;
    phase("installs under a lookup every cycle, in every set");
    invalidate_cache();
    install_pairs(0, 128);
    /*verilator unroll_disable*/
    for (int index = 0; index < 128; index++) begin
      set = 7'(index);
      stream_set = index < 64 ? 64 : 0;
      if (index == 64)
        install_stream_lines(0);
      action = (index % 4 == 0) ? 1 : (index % 4 == 2) ? 3 : 2;
      install_under_lookups(set, 24'h7A1003, 24'h7A1001, 24'h7A1004 + 24'(index), action, 0, stream_set, victim_seq);

      // An aborted install leaves its way invalid; otherwise the missing line is resident
      if (action == 2) begin
        addresses = '{line_address(24'h7A1002, set, 3'd3), line_address(24'h7A1001, set, 3'd3),
                      line_address(24'h7A1003, set, 3'd3)};
        hits = '{1'b1, 1'b0, 1'b0};
        spaced_reads(addresses, hits, $sformatf("set %0d after an install aborted by a write to its line", set));
      end
      else
        probe(line_address(24'h7A1003, set, 3'd4), 1'b1, $sformatf("set %0d after an install under lookups", set));
    end

    // A write lookup at the fill's first cycles: to the line itself it stops the install, to another line it doesn't
    phase("write lookups around the fill's arrival");
    invalidate_cache();
    install_pairs(96, 32);
    /*verilator unroll_disable*/
    for (int index = 0; index < 20; index++) begin
      set = 7'(108 + index);
      if (index < 4)
        install_under_lookups(set, 24'h7A1003, 24'h7A1001, 24'h7A1005, 4, 0, 96, victim_seq);
      else begin
        install_under_lookups(set, 24'h7A1003, 24'h7A1001, 24'h7A1005, 5 + index % 2, (index - 4) / 2 - 4, 96,
                              victim_seq);
        probe(line_address(24'h7A1003, set, 3'd4), index % 2 == 1,
              $sformatf("set %0d after a write to %s line %0d cycles from the fill", set,
                        index % 2 == 1 ? "another" : "the missing", (index - 4) / 2 - 4));
      end
    end

    // A read hit on the LRU way just before the victim is chosen pins it
    phase("read hits on the LRU way around the victim choice");
    /*verilator unroll_disable*/
    for (int index = 0; index < 12; index++) begin
      int return_cycle;
      int start;
      set = 7'(96 + index);
      check_latency_min = 20;
      check_latency_max = 20;
      latency_min = 20;
      latency_max = 20;
      start = check_read_count;
      void'(read_request(line_address(24'h7A1003, set, 3'd2), 8'd20));
      while (check_read_count == start)
        step();
      return_cycle = last_check_read_cycle + 20;
      while (cycle < return_cycle + index - 5)
        step();
      void'(read_request(line_address(24'h7A1001, set, 3'(index % 8)), 8'd21));
      wait_idle();
      step(20);
    end
    check_latency_min = 20;
    check_latency_max = 40;
    latency_min = 20;
    latency_max = 40;
  endtask

  // Write-through words to one bank while the return path reads it every cycle, mixed with fills
  task automatic bank_write_pressure();
    bit [39:0] addr;
    bit [39:0] written [$];
    bit [2:0] lane;
    phase("write-through words and fills while return reads keep one bank busy");
    latency_min = 24;
    latency_max = 24;
    check_latency_min = 10;
    check_latency_max = 30;
    /*verilator unroll_disable*/
    for (int round = 0; round < 8; round++) begin
      lane = 3'(round);
      written.delete();
      /*verilator unroll_disable*/
      for (int index = 0; index < 48; index++) begin
        addr = hot_lines[random_below(hot_lines.size() / 2)];
        addr[8:6] = lane;
        if (index % 3 == 1) begin
          addr = hot_lines[hot_lines.size() / 2 + (round * 16 + index) % (hot_lines.size() / 2)];
          addr[8:6] = lane;
          void'(write_request(addr, 8'(index % 8)));
          written.push_back(addr);
        end
        else if (index % 8 == 5)
          void'(read_request(random_cold_address(), 8'(index % 8)));
        else
          void'(read_request(addr, 8'(index % 8)));
      end
      wait_idle();
      foreach (written[index])
        void'(read_request(written[index], 8'(index % 8)));
      wait_idle();
    end

    // Expect the partition idle and installing again
    // A fill that meets a write-through word still waiting for its bank must queue behind it. A fill lost there
    // never finishes its install, so fill_busy stays 1 and no later line is installed.
    wait_status(32'h7, 32'h1, "fill_busy = 0 with the partition on and no traffic");
    addr = random_cold_address();
    probe(addr, 1'b0, "cold line after the bank write pressure");
    probe(addr ^ 40'h40, 1'b1, "same line once its fill is installed");
    latency_min = 20;
    latency_max = 40;
    check_latency_min = 20;
    check_latency_max = 40;
  endtask

  // Every one of the 64 slots in use, with returns out of order and fe_rsp stalls between beats
  task automatic all_slots_out_of_order();
    bit [39:0] addr;
    int start;
    /*verilator unroll_disable*/
    for (int round = 0; round < 6; round++) begin
      phase($sformatf("all 64 slots in use, returns out of order, round %0d", round));
      clear_knobs();
      latency_min = 10;
      latency_max = 10;
      return_hold = 1'b1;
      rsp_ready_percent = (round % 2 == 0) ? 100 : 60;
      /*verilator unroll_disable*/
      for (int index = 0; index < 64; index++)
        void'(read_request(random_hot_address(), 8'(index % (2 + round))));
      start = cycle;
      while (pending_returns.size() < 64 || request_queue.size() > 0) begin
        if (cycle - start > 3000) begin
          fail("the 64 reads of the slot round were not all issued");
          stop_with_failure();
        end
        step();
      end
      return_hold = 1'b0;
      wait_idle();
    end
    clear_knobs();
  endtask

  // Expect a read's status sequence per beat: codes packed two bits each, oldest first
  task automatic expect_codes(int seq, int beat, bit [15:0] codes, int count, string what);
    if (!records[seq].done || records[seq].dropped)
      fail($sformatf("%s: read at 0x%0h did not complete", what, records[seq].addr));
    else if (records[seq].code_count[beat] != count ||
             (records[seq].codes[beat] & 16'((1 << (2 * count)) - 1)) != codes)
      fail($sformatf("%s: beat %0d statuses 0x%0h (%0d transfers), expected 0x%0h (%0d)", what, beat,
                     records[seq].codes[beat], records[seq].code_count[beat], codes, count));
  endtask

  // ------------------------------------------------------------------
  // Traffic generator

  bit [39:0] hot_lines [$];

  function automatic bit [39:0] random_cold_address();
    bit [63:0] value;
    value = random64();
    value[39:36] = 4'(random_below(14));
    return {value[39:6], 6'd0};
  endfunction

  function automatic bit [39:0] random_hot_address();
    bit [39:0] addr;
    addr = hot_lines[random_below(hot_lines.size())];
    addr[8:6] = 3'(random_below(8));
    return addr;
  endfunction

  // Mix of reads and writes: hot lines, cold lines and the check region
  task automatic random_traffic(int count, int write_percent, int hot_percent, int refused_percent, int id_count,
                                int inject_percent);
    bit [39:0] addr;
    bit [33:0] block;
    for (int index = 0; index < count; index++) begin
      if (config_ecc && chance(refused_percent))
        begin
          bit [511:0] noise;
          noise = random_block();
          addr = config_base + {12'd0, noise[27:6], 6'd0};
        end
      else if (hot_lines.size() > 0 && chance(hot_percent))
        addr = random_hot_address();
      else
        addr = random_cold_address();
      if (hot_lines.size() > 0 && chance(inject_percent)) begin
        block = random_hot_address()[39:6];
        if (block_quiet(block)) begin
          if (chance(60))
            inject(block, random_below(512), -1, 1'b0);
          else begin
            int first;
            first = random_below(512);
            inject(block, first, (first & ~63) + ((first + 1 + random_below(63)) & 63), 1'b0);
          end
        end
      end
      if (chance(write_percent))
        void'(write_request(addr, 8'(random_below(id_count))));
      else
        void'(read_request(addr, 8'(random_below(id_count))));
      if (request_queue.size() > 48)
        wait_queue_below(24);
    end
  endtask

  function automatic void random_backpressure(int low);
    sch_rd_ready_percent = random_range(low, 100);
    sch_wr_ready_percent = random_range(low, 100);
    dp_wd_ready_percent = random_range(low, 100);
    rsp_ready_percent = random_range(low, 100);
    wrsp_ready_percent = random_range(low, 100);
    request_gap_percent = random_range(0, 30);
    write_data_gap_percent = random_range(0, 30);
    return_idle_percent = random_range(0, 30);
    axi_ready_percent = random_range(40, 100);
  endfunction

  function automatic void build_hot_lines(bit [23:0] first_tag, int sets, int ways, int first_set);
    hot_lines.delete();
    for (int way = 0; way < ways; way++)
      for (int set = 0; set < sets; set++)
        hot_lines.push_back(line_address(first_tag + 24'(way * 16'h111), 7'(first_set + set), 3'd0));
  endfunction

  // ------------------------------------------------------------------
  // +test=stream

  task automatic test_stream();
    int reads;
    int read_start_cycle;
    int read_start_beats;
    int write_start_cycle;
    int write_start_beats;
    real read_rate;
    real write_rate;
    bit [39:0] addr;
    reads = 2000;
    phase("warm 128 check lines over both ways of 64 sets");
    configure(1'b1, 1'b1);
    build_hot_lines(24'h000321, 64, 2, 0);
    warm_lines(hot_lines);

    // Alternate reads (lanes 0..3) and writes (lanes 4..7) so no block is both read and written
    phase("cache-resident reads and writes at full rate");
    latency_min = 24;
    latency_max = 24;
    for (int index = 0; index < reads; index++) begin
      addr = random_hot_address();
      addr[8] = 1'b0;
      void'(read_request(addr, 8'(random_below(8))));
      addr = random_hot_address();
      addr[8] = 1'b1;
      void'(write_request(addr, 8'(random_below(8))));
    end

    // Measure each port between its own 600th and 3400th beat of the stream
    read_window_limit = count_read_beats + 2 * reads - 600;
    write_window_limit = count_write_beats + 2 * reads - 600;
    while (count_read_beats < read_window_limit - 2 * reads + 1200 ||
           count_write_beats < write_window_limit - 2 * reads + 1200)
      step();
    read_start_cycle = read_beat_cycle;
    read_start_beats = count_read_beats - 1;
    write_start_cycle = write_beat_cycle;
    write_start_beats = count_write_beats - 1;
    while (count_read_beats < read_window_limit || count_write_beats < write_window_limit)
      step();
    read_rate = real'(read_window_beats - read_start_beats) / real'(read_window_cycle - read_start_cycle);
    write_rate = real'(write_window_beats - write_start_beats) / real'(write_window_cycle - write_start_cycle);
    wait_idle();
    latency_min = 20;
    latency_max = 40;
    $display("FIGURE read_beats_per_cycle %0.3f", read_rate);
    $display("FIGURE write_beats_per_cycle %0.3f", write_rate);
    check_error_registers("stream error registers");
    bank_write_pressure();
  endtask

  // ------------------------------------------------------------------
  // +test=latency

  task automatic test_latency();
    int seq;
    phase("warm 16 check lines");
    configure(1'b1, 1'b1);
    build_hot_lines(24'h000777, 8, 2, 40);
    warm_lines(hot_lines);
    phase("single uncontended hits");
    latency_measure = 1'b1;
    /*verilator unroll_disable*/
    for (int index = 0; index < 64; index++) begin
      seq = read_request(random_hot_address(), 8'(index));
      wait_idle();
      step(random_below(6));
    end
    phase("pairs of uncontended hits on different IDs");
    /*verilator unroll_disable*/
    for (int index = 0; index < 16; index++) begin
      latency_min = 30;
      latency_max = 30;
      void'(read_request(random_hot_address(), 8'd1));
      step(random_range(3, 6));
      void'(read_request(random_hot_address(), 8'd2));
      wait_idle();
    end
    latency_measure = 1'b0;
    if (latency_samples < 100)
      fail($sformatf("only %0d latency samples", latency_samples));
    $display("FIGURE read_beat_latency %0d", worst_beat_latency);
    $display("FIGURE read_flag_latency %0d", worst_flag_latency);
  endtask

  // ------------------------------------------------------------------
  // +test=errors

  int worst_hold;

  // Run reads twice with identical timing, clean and then with errors; compare fe_req_ready
  // first_failing: the data beat (in return order) that opens the window, or -1 to skip the cycle checks
  task automatic error_case(string name, bit [39:0] addresses [$], int flips [$], bit in_check, int gap,
                            int stall_offset, int first_failing, bit single_window, output int seqs [$]);
    bit clean_trace [$];
    int low_cycles [$];
    int failing;
    int data_beats;
    int run_seqs [$];
    int start;
    int run;
    int low_run;
    int longest;
    phase(name);
    for (run = 0; run < 2; run++) begin
      if (run == 1)
        for (int index = 0; index + 2 < flips.size(); index += 3)
          inject(addresses[flips[index]][39:6], flips[index + 1], flips[index + 2], in_check);
      return_hold = 1'b1;
      return_oldest_first = 1'b1;
      return_gap = gap;
      latency_min = 24;
      latency_max = 24;
      run_seqs.delete();
      foreach (addresses[index]) begin
        run_seqs.push_back(read_request(addresses[index], 8'(index + 1)));
        step(1);
      end
      start = cycle;
      while (pending_returns.size() < addresses.size() || cycle - start < 30) begin
        if (cycle - start > 2000) begin
          fail("data reads of the error case were not issued");
          stop_with_failure();
        end
        step();
      end
      trace_ready.delete();
      trace_offer.delete();
      trace_data_beat.delete();
      trace_on = 1'b1;
      if (stall_offset > 0) begin
        rsp_block_from = cycle + stall_offset;
        rsp_block_until = cycle + stall_offset + 8;
      end
      return_hold = 1'b0;
      step(64);
      trace_on = 1'b0;
      wait_idle();
      rsp_block_from = 0;
      rsp_block_until = 0;
      if (run == 0)
        clean_trace = trace_ready;
    end
    longest = 0;
    low_run = 0;
    low_cycles.delete();
    foreach (trace_ready[index]) begin
      if (!trace_ready[index] && index < clean_trace.size() && clean_trace[index]) begin
        low_run++;
        low_cycles.push_back(index);
      end
      else
        low_run = 0;
      if (low_run > longest)
        longest = low_run;
    end
    if (longest > worst_hold)
      worst_hold = longest;
    $display("[%0d]   fe_req_ready held low %0d cycles by the error", cycle, longest);

    // Check the hold in the failing beat's cycle 5 and no new beat in its cycle 6
    if (first_failing == -2 && low_cycles.size() != 0)
      fail("fe_req_ready fell for an uncorrectable beat outside any window");
    if (first_failing >= 0) begin
      failing = -1;
      data_beats = 0;
      foreach (trace_data_beat[index])
        if (trace_data_beat[index]) begin
          if (data_beats == first_failing)
            failing = index;
          data_beats++;
        end
      if (failing < 0 || failing + 6 >= trace_ready.size())
        fail("failing beat not found in the error trace");
      else begin
        if (trace_ready[failing + 5] || !clean_trace[failing + 5])
          fail("fe_req_ready is not 0 in cycle 5 of the failing raw beat");
        if (trace_offer[failing + 6])
          fail("a beat is newly offered on fe_rsp in cycle 6 of the failing raw beat");
        if (single_window && (low_cycles.size() != 1))
          fail($sformatf("fe_req_ready low in %0d cycles for one correctable raw beat", low_cycles.size()));
        $display("[%0d]   fe_req_ready low in cycles%s relative to the failing beat's cycle 0", cycle,
                 relative(low_cycles, failing));
      end
    end
    seqs = run_seqs;
    return_gap = 0;
    return_oldest_first = 1'b0;
    latency_min = 20;
    latency_max = 40;
  endtask

  function automatic string relative(int values [$], int origin);
    string text;
    text = "";
    foreach (values[index])
      text = {text, $sformatf(" %0d", values[index] - origin)};
    return text;
  endfunction

  // Flip one data bit in each of the eight words of a block, the same bit in all, for every bit position; then one
  // check bit in each of the eight check bytes, for every check bit. Each decoder's column match and check-bit match
  // is used alone, and a single flipped bit must be corrected wherever it lies.
  task automatic single_bits_every_position();
    bit [39:0] addr;
    phase("single-bit errors at every data and check bit position of every word");
    /*verilator unroll_disable*/
    for (int position = 0; position < 64; position++) begin
      addr = line_address(24'h000E02, 7'(16 + position / 8), 3'(position % 8));
      /*verilator unroll_disable*/
      for (int word = 0; word < 8; word += 2)
        inject(addr[39:6], 64 * word + position, 64 * (word + 1) + position, 1'b0);
      void'(read_request(addr, 8'(position % 16)));
    end
    wait_idle();

    // Cold lines, so the check bytes come from DRAM as injected
    /*verilator unroll_disable*/
    for (int position = 0; position < 8; position++) begin
      addr = line_address(24'h000E03, 7'(16 + position), 3'(position));
      /*verilator unroll_disable*/
      for (int word = 0; word < 8; word += 2)
        inject(addr[39:6], 8 * word + position, 8 * (word + 1) + position, 1'b1);
      void'(read_request(addr, 8'(position)));
    end
    wait_idle();
    check_error_registers("single-bit error registers");
  endtask

  task automatic test_errors();
    bit [39:0] addresses [$];
    int flips [$];
    int seqs [$];
    int base_line;
    bit [39:0] addr;
    worst_hold = 0;
    phase("warm check lines");
    configure(1'b1, 1'b1);
    build_hot_lines(24'h000E01, 32, 1, 16);
    warm_lines(hot_lines);
    base_line = 0;

    // One correctable beat: raw beat 0 and beat 1 recalled, both resent
    addresses = '{line_address(24'h000E01, 7'd16, 3'd1)};
    flips = '{0, 2 * 64 + 17, -1};
    error_case("single correctable beat", addresses, flips, 1'b0, 0, 0, 0, 1'b1, seqs);
    expect_codes(seqs[0], 0, {CODE_RECALL, CODE_CLEAN}, 2, "single correctable beat");
    expect_codes(seqs[0], 1, {CODE_RECALL, CODE_CLEAN}, 2, "single correctable beat");
    check_error_registers("single correctable beat registers");

    // Both beats correctable: the second detection lies inside the open window
    addresses = '{line_address(24'h000E01, 7'd17, 3'd2)};
    flips = '{0, 0 * 64 + 5, -1, 0, 256 + 3 * 64 + 60, -1};
    error_case("both beats correctable", addresses, flips, 1'b0, 0, 0, 0, 1'b0, seqs);
    expect_codes(seqs[0], 0, {CODE_RECALL, CODE_CLEAN}, 2, "both beats correctable");
    expect_codes(seqs[0], 1, {CODE_RECALL, CODE_CLEAN}, 2, "both beats correctable");
    check_error_registers("both beats registers");

    // Beat 1 alone
    addresses = '{line_address(24'h000E01, 7'd18, 3'd7)};
    flips = '{0, 256 + 1 * 64 + 63, -1};
    error_case("beat 1 correctable", addresses, flips, 1'b0, 0, 0, 1, 1'b1, seqs);
    expect_codes(seqs[0], 0, {14'd0, CODE_CLEAN}, 1, "beat 1 correctable");
    expect_codes(seqs[0], 1, {CODE_RECALL, CODE_CLEAN}, 2, "beat 1 correctable");
    check_error_registers("beat 1 registers");

    // Uncorrectable beats
    addresses = '{line_address(24'h000E01, 7'd19, 3'd0)};
    flips = '{0, 256 + 2 * 64 + 3, 256 + 2 * 64 + 44};
    error_case("uncorrectable beat 1", addresses, flips, 1'b0, 0, 0, -2, 1'b0, seqs);
    expect_codes(seqs[0], 0, {14'd0, CODE_CLEAN}, 1, "uncorrectable beat 1");
    expect_codes(seqs[0], 1, {14'd0, CODE_POISON}, 1, "uncorrectable beat 1");
    check_error_registers("uncorrectable registers");
    addresses = '{line_address(24'h000E01, 7'd20, 3'd3)};
    flips = '{0, 1 * 64 + 0, 1 * 64 + 1};
    error_case("uncorrectable beat 0", addresses, flips, 1'b0, 0, 0, -2, 1'b0, seqs);
    expect_codes(seqs[0], 0, {14'd0, CODE_POISON}, 1, "uncorrectable beat 0");
    expect_codes(seqs[0], 1, {14'd0, CODE_CLEAN}, 1, "uncorrectable beat 0");

    // Uncorrectable beat inside the recall window of a correctable one
    addresses = '{line_address(24'h000E01, 7'd21, 3'd4)};
    flips = '{0, 3 * 64 + 9, -1, 0, 256 + 0 * 64 + 10, 256 + 0 * 64 + 11};
    error_case("uncorrectable beat inside a recall window", addresses, flips, 1'b0, 0, 0, 0, 1'b1, seqs);
    expect_codes(seqs[0], 0, {CODE_RECALL, CODE_CLEAN}, 2, "uncorrectable beat inside a recall window");
    expect_codes(seqs[0], 1, {CODE_RECALL, CODE_POISON}, 2, "uncorrectable beat inside a recall window");
    check_error_registers("window registers");

    // Raw beat stalled in the output register when its error is detected
    addresses = '{line_address(24'h000E01, 7'd22, 3'd5)};
    flips = '{0, 0 * 64 + 31, -1};
    error_case("raw beat stalled by fe_rsp_ready", addresses, flips, 1'b0, 0, 4, 0, 1'b1, seqs);
    if (records[seqs[0]].codes[0] >> (2 * (records[seqs[0]].code_count[0] - 1)) != 16'(CODE_RECALL))
      fail("stalled raw beat with a correctable error: first status is not RECALL");

    // Consecutive reads, the second returning during the first one's window or resend
    /*verilator unroll_disable*/
    for (int gap = 0; gap < 9; gap++) begin
      addresses = '{line_address(24'h000E01, 7'(23 + gap), 3'd1), line_address(24'h000E01, 7'(23 + gap), 3'd5)};
      flips = '{0, 64 + gap, -1, 1, 256 + 64 + gap, -1};
      if (gap % 3 == 2)
        flips = '{0, 64 + gap, -1, 1, 64 + gap, 64 + gap + 20};
      error_case($sformatf("consecutive reads with errors, return gap %0d", gap), addresses, flips, 1'b0, gap,
                 0, 0, 1'b0, seqs);
    end
    addresses = '{line_address(24'h000E01, 7'd32, 3'd0), line_address(24'h000E01, 7'd32, 3'd1)};
    flips = '{0, 10, -1, 1, 20, -1};
    error_case("consecutive reads of one ID", addresses, flips, 1'b0, 0, 0, 0, 1'b0, seqs);
    check_error_registers("consecutive reads registers");

    // Check-bit error, taken from the check read with the cache off
    configure(1'b1, 1'b0);
    addresses = '{line_address(24'h000E01, 7'd40, 3'd6)};
    flips = '{0, 8 * 2 + 5, -1};
    error_case("check-bit error on a miss", addresses, flips, 1'b1, 0, 0, 0, 1'b1, seqs);
    expect_codes(seqs[0], 0, {CODE_RECALL, CODE_CLEAN}, 2, "check-bit error");
    addresses = '{line_address(24'h000E01, 7'd41, 3'd6)};
    flips = '{0, 256 + 2 * 64 + 7, -1};
    error_case("correctable beat on a miss", addresses, flips, 1'b0, 0, 0, 1, 1'b1, seqs);
    expect_codes(seqs[0], 1, {CODE_RECALL, CODE_CLEAN}, 2, "correctable beat on a miss");
    check_error_registers("miss registers");
    configure(1'b1, 1'b1);

    // Rewrite the check-bit block so the cache and DRAM agree again
    void'(write_request(line_address(24'h000E01, 7'd40, 3'd6), 8'd9));
    wait_idle();

    // ECC off: stored errors pass as clean raw data and count nothing
    configure(1'b0, 1'b0);
    addresses = '{line_address(24'h000E01, 7'd19, 3'd0)};
    phase("reads with ECC off");
    void'(read_request(addresses[0], 8'd3));
    wait_idle();
    check_error_registers("ECC off registers");
    configure(1'b1, 1'b1);

    // Many errors under random response backpressure
    phase("errors under random fe_rsp backpressure");
    build_hot_lines(24'h000E01, 32, 1, 16);
    rsp_ready_percent = 60;
    random_traffic(1500, 0, 100, 0, 6, 25);
    wait_idle();
    rsp_ready_percent = 100;
    check_error_registers("random error registers");
    single_bits_every_position();

    // Clear the registers
    phase("error registers clear on write");
    reg_write(REG_CORRECTED, 32'h1);
    reg_write(REG_UNCORRECTED, 32'hFFFF_FFFF);
    reg_write(REG_LAST_INFO, 32'h0);
    expected_corrected = 0;
    expected_uncorrected = 0;
    expected_last_info = 0;
    reg_expect(REG_CORRECTED, 0, "CORRECTED_COUNT");
    reg_expect(REG_UNCORRECTED, 0, "UNCORRECTED_COUNT");
    reg_expect(REG_LAST_INFO, 0, "LAST_ERROR_INFO");
    $display("FIGURE error_hold_cycles %0d", worst_hold);
  endtask

  // ------------------------------------------------------------------
  // +test=workload

  // Write lookups around the fill's arrival again, with address bit 35 clear in the missing line. The write goes to
  // the missing line, or to the line of the set whose address differs from it only in bit 35, which must not stop
  // the install.
  task automatic fills_against_writes_one_bit_apart();
    bit [6:0] set;
    int victim_seq;
    phase("write lookups around the fill's arrival, lines one address bit apart");
    invalidate_cache();
    install_pairs(96, 32);
    /*verilator unroll_disable*/
    for (int index = 0; index < 16; index++) begin
      set = 7'(108 + index);
      install_under_lookups(set, 24'h721003, 24'h7A1001, 24'h7A1003, 5 + index % 2, index / 2 - 4, 96, victim_seq);
      probe(line_address(24'h721003, set, 3'd4), index % 2 == 1,
            $sformatf("set %0d after a write to %s %0d cycles from the fill", set,
                      index % 2 == 1 ? "the line one address bit apart" : "the missing line", index / 2 - 4));
    end
  endtask

  // Misses accepted back to back, with no other read command waiting. sch_rd is held only while no read command
  // is eligible, so their check reads leave without waiting for a return.
  task automatic back_to_back_misses();
    int first;
    int start;
    int accepted;
    int seqs [$];
    int leave [$];
    phase("check reads of misses accepted back to back");
    wait_idle();
    step(40);
    check_latency_min = 100;
    check_latency_max = 100;
    first = check_read_count;
    /*verilator unroll_disable*/
    for (int index = 0; index < 8; index++)
      seqs.push_back(read_request(line_address(24'h5C0100 + 24'(index), 7'(9 * index), 3'(index)), 8'(index)));
    start = cycle;
    while (check_read_count - first < 8 && cycle - start < 90) begin
      if (check_read_count - first > leave.size())
        leave.push_back(last_check_read_cycle);
      step();
    end
    if (check_read_count - first > leave.size())
      leave.push_back(last_check_read_cycle);
    accepted = records[seqs[0]].accept_cycle;
    $display("[%0d]   check reads leave in cycles%s after the first miss was accepted", cycle,
             relative(leave, accepted));

    // Hold the k-th check read to the k-th acceptance plus the first one's latency, with two cycles of slack
    if (leave.size() < 8)
      fail($sformatf("only %0d of 8 check reads of misses accepted back to back left within 90 cycles",
                     leave.size()));
    else
      foreach (leave[index])
        if (leave[index] > records[seqs[index]].accept_cycle + (leave[0] - accepted) + 2) begin
          fail($sformatf("check read %0d of misses accepted back to back left %0d cycles after its miss, not %0d",
                         index, leave[index] - records[seqs[index]].accept_cycle, leave[0] - accepted));
          break;
        end
    wait_idle();
    check_latency_min = 20;
    check_latency_max = 40;
  endtask

  task automatic test_workload();
    int reads;
    int start_cycle;
    int start_read_beats;
    int window_start;
    int window_end;
    int first_check_reads;
    int ecc_reads;
    real rate;
    bit [39:0] addr;
    reads = 1500;
    configure(1'b1, 1'b1);
    phase("random reads, every check line missed, with full-rate writes");
    first_check_reads = check_read_count;
    window_start = accepted_requests + 300;
    window_end = accepted_requests + 2 * reads - 300;
    for (int index = 0; index < reads; index++) begin
      addr = random64();
      void'(read_request({4'(random_below(6)), addr[35:6], 6'd0}, 8'(random_below(16))));
      addr = random64();
      void'(write_request({4'(6 + random_below(6)), addr[35:6], 6'd0}, 8'(random_below(16))));
    end
    while (accepted_requests < window_start)
      step();
    start_cycle = cycle;
    start_read_beats = count_read_beats;
    while (accepted_requests < window_end)
      step();
    rate = real'(count_read_beats - start_read_beats) / real'(cycle - start_cycle);
    wait_idle();
    ecc_reads = reads;
    if (check_read_count - first_check_reads != ecc_reads)
      fail($sformatf("%0d check reads for %0d reads of distinct lines", check_read_count - first_check_reads,
                     ecc_reads));
    $display("FIGURE random_read_beats_per_cycle %0.3f", rate);
    installs_under_lookups();
    fills_against_writes_one_bit_apart();
    back_to_back_misses();
  endtask

  // ------------------------------------------------------------------
  // +test=hazards

  // Write hit W and a read R of its block, once with a check tag on the idle dp_rd pins and once with the data tag of
  // an outstanding hit read H. The tag means nothing while dp_rd_valid is 0, so R's data read must follow W's commands
  // after the same number of cycles. L, the last beat returned, leaves its lane on the bank address, the lane of W.
  task automatic idle_tag_case(bit outstanding, output int delay, output bit held_early);
    bit [39:0] held;
    bit [39:0] last;
    bit [39:0] written;
    int held_seq;
    int last_seq;
    int write_seq;
    int read_seq;
    held = line_address(24'h000A01, 7'd64, 3'd0);
    last = line_address(24'h000A01, 7'd65, 3'd5);
    written = line_address(24'h000A01, 7'd66, 3'd5);
    idle_tag = 7'h7F;
    latency_min = 160;
    latency_max = 160;
    held_seq = read_request(held, 8'd1);
    while (records[held_seq].command_cycle == 0)
      step();
    if (outstanding)
      idle_tag = int'(records[held_seq].read_tag);
    latency_min = 20;
    latency_max = 20;
    last_seq = read_request(last, 8'd2);
    while (!records[last_seq].done)
      step();
    step(8);
    write_seq = write_request(written, 8'd3);
    read_seq = read_request(written, 8'd4);
    while (records[read_seq].command_cycle == 0)
      step();
    delay = records[read_seq].command_cycle - records[write_seq].command_cycle;
    held_early = records[held_seq].done;
    wait_idle();
    idle_tag = -1;
    latency_min = 20;
    latency_max = 40;
  endtask

  task automatic write_hit_with_idle_tags();
    bit [39:0] lines [$];
    int delays [2];
    bit held_early [2];
    phase("write hit and read of its block with a stale tag on the idle dp_rd pins");
    lines = '{line_address(24'h000A01, 7'd64, 3'd0), line_address(24'h000A01, 7'd65, 3'd0),
              line_address(24'h000A01, 7'd66, 3'd0)};
    warm_lines(lines);
    /*verilator unroll_disable*/
    for (int run = 0; run < 2; run++)
      idle_tag_case(run == 1, delays[run], held_early[run]);
    $display("[%0d]   data read %0d cycles after the write's commands, %0d with a held read's tag on idle dp_rd",
             cycle, delays[0], delays[1]);
    if (delays[1] != delays[0])
      fail($sformatf("a data tag on dp_rd with dp_rd_valid 0 moved a read behind a write hit from %0d to %0d cycles",
                     delays[0], delays[1]));
    else if (held_early[0] || held_early[1])
      fail("bench timing: the held read completed before the read behind the write was sent");
  endtask

  // Reads past a held read
  localparam bit [39:0] OVERTAKE_X = 40'h00_1212_1840;
  localparam bit [39:0] OVERTAKE_Y = 40'h00_4040_5040;

  // Wait for a read's data read; the delay counts from its acceptance, or is -1 after limit cycles
  task automatic data_read_delay(int seq, int limit, output int delay);
    while (!records[seq].accepted)
      step();
    while (records[seq].command_cycle == 0 && cycle - records[seq].accept_cycle < limit)
      step();
    delay = (records[seq].command_cycle == 0) ? -1 : records[seq].command_cycle - records[seq].accept_cycle;
  endtask

  // Time a read of Y's line alone
  task automatic lone_read_delay(output int delay);
    int seq;
    seq = read_request(OVERTAKE_Y, 8'd4);
    data_read_delay(seq, 400, delay);
    wait_idle();
    $display("[%0d]   a read of 0x%0h alone sends its data read %0d cycles after its acceptance", cycle, OVERTAKE_Y,
             delay);
  endtask

  // Reads of X held by rule 2, each followed by a read of Y's line, which only reads of X may hold up. The write to X
  // waits for its withheld fe_wd beats, or, with late_return, its bank word waits for the decode of an older read of X
  // whose DRAM return is late. One pair keeps the spacing of the reported case, more pairs come back to back.
  task automatic held_read_case(string what, bit late_return, int pairs, int alone);
    int first_seq;
    int write_seq;
    int held_seqs [$];
    int other_seqs [$];
    bit [39:0] other;
    int delay;
    int worst;
    phase(what);
    if (late_return) begin
      latency_min = 400;
      latency_max = 400;
      first_seq = read_request(OVERTAKE_X, 8'd1);
      while (records[first_seq].command_cycle == 0)
        step();
      latency_min = 20;
      latency_max = 20;
      write_seq = write_request(OVERTAKE_X, 8'd2);
      while (!records[write_seq].accepted)
        step();
      step();
    end
    else begin
      write_data_gap_percent = 100;
      write_seq = write_request(OVERTAKE_X, 8'd2);
      while (!records[write_seq].accepted)
        step();
      step(8);
    end
    /*verilator unroll_disable*/
    for (int index = 0; index < pairs; index++) begin
      other = OVERTAKE_Y;
      other[8:6] = OVERTAKE_Y[8:6] + 3'(index);
      held_seqs.push_back(read_request(OVERTAKE_X, 8'd3));
      if (pairs == 1)
        step();
      other_seqs.push_back(read_request(other, 8'(4 + index)));
    end

    // Time every read of Y's line
    worst = 0;
    foreach (other_seqs[index]) begin
      data_read_delay(other_seqs[index], 400, delay);
      if (delay < 0) begin
        fail($sformatf("the read of 0x%0h sent no data read within 400 cycles of its acceptance",
                       records[other_seqs[index]].addr));
        break;
      end
      if (delay > worst)
        worst = delay;
    end
    if (delay >= 0) begin
      $display("[%0d]   reads of the line of 0x%0h (%0d) send their data reads at most %0d cycles after acceptance",
               cycle, OVERTAKE_Y, pairs, worst);
      if (worst > alone + 4)
        fail($sformatf("a read of the line of 0x%0h sent its data read %0d cycles after its acceptance, %0d alone",
                       OVERTAKE_Y, worst, alone));
    end
    foreach (held_seqs[index])
      if (records[held_seqs[index]].command_cycle != 0 && !late_return)
        fail($sformatf("bench timing: the read of 0x%0h left while the write's beats were withheld", OVERTAKE_X));
    if (late_return && records[first_seq].done)
      fail("bench timing: the late read returned before the reads of the other line were sent");
    write_data_gap_percent = 0;
    wait_idle();
  endtask

  task automatic reads_past_held_reads();
    bit [39:0] lines [$];
    int alone;
    configure(1'b1, 1'b1);
    phase("install the check lines of both blocks");
    lines = '{OVERTAKE_X, OVERTAKE_Y};
    warm_lines(lines);
    lone_read_delay(alone);
    held_read_case("hit of another line behind a read held by a write whose beats are withheld", 1'b0, 1, alone);
    held_read_case("hit of another line behind a read held by a write hit waiting for a late return", 1'b1, 1, alone);
    held_read_case("hits of another line between reads held by a write whose beats are withheld", 1'b0, 6, alone);
    held_read_case("hits of another line between reads held behind a late return", 1'b1, 6, alone);
    configure(1'b0, 1'b0);
    phase("time a read with ECC disabled");
    lone_read_delay(alone);
    held_read_case("read of another line behind a held read, ECC disabled", 1'b0, 1, alone);
    held_read_case("reads of another line between held reads, ECC disabled", 1'b0, 6, alone);
  endtask

  // Writes to a missing line before its check line returns
  localparam int PENDING_ENTRIES = 16;
  localparam int FILL_LATENCY = 30;
  localparam int FIRST_OFFSET = -7;
  localparam int OFFSETS = 7;

  // A read misses line L, and W, a write to another block of L, is accepted -offset cycles before cycle 0 of L's
  // check line. The leader has seen W, so the line must not be installed, and a read of W's block then misses and
  // decodes against W's check word. Reads of a filler line, whose check line returns late, are accepted just ahead
  // of L and take the lowest pending entries, so that L's leader lands in entry number fillers. With fewer than two
  // fillers it may land in the other of entries 0 and 1.
  task automatic write_before_fill_case(int iteration, int fillers, int offset, int delay, output int leader);
    bit [39:0] filler;
    bit [39:0] missing;
    bit [39:0] written;
    bit [33:0] line;
    int earlier;
    int return_cycle;
    int write_seq;
    filler = line_address(24'h00F200 + 24'(iteration), 7'(iteration % 32), 3'd0);
    missing = line_address(24'h00F100 + 24'(iteration), 7'(32 + iteration % 32), 3'd1);
    written = missing;
    written[8:6] = 3'd6;
    late_check_line = line_of(filler[39:6], config_base);
    late_check_latency = 80;
    check_latency_min = FILL_LATENCY;
    check_latency_max = FILL_LATENCY;
    latency_min = 12;
    latency_max = 12;
    step(delay);

    // Fill the lower entries, then miss on L
    earlier = check_reads_of(missing);
    /*verilator unroll_disable*/
    for (int index = 0; index < fillers; index++)
      void'(read_request(filler | (40'(index % 8) << 6), 8'd1));
    void'(read_request(missing, 8'd2));
    while (check_reads_of(missing) == earlier)
      step();
    leader = int'(last_check_tag[5:0]);
    return_cycle = last_check_read_cycle + FILL_LATENCY;

    // Write W before the return
    while (cycle < return_cycle + offset - 1)
      step();
    write_seq = request_next(1'b1, written, 8'd3);
    while (!records[write_seq].accepted)
      step();
    if (records[write_seq].accept_cycle != return_cycle + offset)
      fail($sformatf("bench timing: the write to 0x%0h was accepted in cycle %0d of its line's return, not %0d",
                     written, records[write_seq].accept_cycle - return_cycle, offset));

    // Read W's block once an install would have finished
    while (cycle < return_cycle + 30)
      step();
    line = line_of(missing[39:6], config_base);
    if (check_returns_by_line[line][check_returns_by_line[line].size() - 1] != return_cycle)
      fail($sformatf("bench timing: the check line of 0x%0h returned in cycle %0d, not %0d", missing,
                     check_returns_by_line[line][check_returns_by_line[line].size() - 1], return_cycle));
    check_latency_min = 12;
    check_latency_max = 12;
    earlier = check_reads_of(written);
    void'(read_request(written, 8'd4));
    wait_idle();
    if (check_reads_of(written) == earlier)
      fail($sformatf("the read of 0x%0h hit its line, installed for leader %0d although a write to it was %s",
                     written, leader, $sformatf("accepted %0d cycles before the line returned", -offset)));
    late_check_latency = 0;
    check_latency_min = 20;
    check_latency_max = 40;
    latency_min = 20;
    latency_max = 40;
  endtask

  // Try every write timing with the leader in every entry but the last, which the write needs free. A case whose
  // leader missed its entry is repeated one or two cycles later.
  task automatic writes_before_fill_returns();
    bit covered [PENDING_ENTRIES][OFFSETS];
    int leader;
    int iteration;
    int gaps;
    phase("writes to a missing line before its check line returns");
    iteration = 0;
    /*verilator unroll_disable*/
    for (int fillers = 0; fillers < PENDING_ENTRIES - 1; fillers++) begin
      /*verilator unroll_disable*/
      for (int offset = 0; offset < OFFSETS; offset++) begin
        /*verilator unroll_disable*/
        for (int delay = 0; delay < 3 && !covered[fillers][offset]; delay++) begin
          write_before_fill_case(iteration, fillers, FIRST_OFFSET + offset, delay, leader);
          iteration++;
          if (leader < PENDING_ENTRIES)
            covered[leader][offset] = 1'b1;
        end
      end
    end
    gaps = 0;
    foreach (covered[entry, offset])
      if (entry < PENDING_ENTRIES - 1 && !covered[entry][offset])
        gaps++;
    if (gaps > 0)
      fail($sformatf("bench timing: %0d pairs of leader entry and write timing were not reached", gaps));
    else
      $display("[%0d]   %0d cases: leaders in entries 0 to %0d, writes accepted %0d to %0d cycles before the return",
               cycle, iteration, PENDING_ENTRIES - 2, -FIRST_OFFSET, -(FIRST_OFFSET + OFFSETS - 1));
  endtask

  task automatic test_hazards();
    bit [39:0] addr;
    bit [39:0] other;
    bit [39:0] line_a;
    bit [39:0] line_b;
    bit [39:0] line_n;
    int seq;
    int earlier;
    int start_cycle;
    int start_write_beats;
    real rate;
    bit [39:0] lines [$];
    configure(1'b1, 1'b1);
    build_hot_lines(24'h000A01, 16, 2, 64);
    warm_lines(hot_lines);

    // R1: write then read of one block while sch_wr is backed up, hit and miss
    phase("R1 write then read under sch_wr backpressure");
    /*verilator unroll_disable*/
    for (int index = 0; index < 24; index++) begin
      sch_wr_ready_percent = 15 + random_below(30);
      addr = (index % 2 == 0) ? random_hot_address() : random_cold_address();
      if (index % 3 == 0) begin
        void'(write_request(random_hot_address() ^ 40'h40, 8'd7));
        void'(write_request(random_cold_address(), 8'd7));
      end
      void'(write_request(addr, 8'd5));
      void'(read_request(addr, 8'd6));
      wait_idle();
    end
    sch_wr_ready_percent = 100;

    // Write then read of a hit block while return reads keep its bank busy
    phase("write then read of a hit block behind busy bank reads");
    for (int index = 0; index < 16; index++) begin
      addr = random_hot_address();
      for (int other_line = 0; other_line < 12; other_line++) begin
        other = hot_lines[random_below(hot_lines.size())];
        other[8:6] = addr[8:6];
        if (other[39:9] != addr[39:9])
          void'(read_request(other, 8'(other_line)));
      end
      void'(write_request(addr, 8'd13));
      void'(read_request(addr, 8'd14));
      for (int other_line = 0; other_line < 8; other_line++) begin
        other = hot_lines[random_below(hot_lines.size())];
        other[8:6] = addr[8:6];
        if (other[39:9] != addr[39:9])
          void'(read_request(other, 8'(other_line)));
      end
      void'(read_request(addr, 8'd15));
      wait_idle();
    end

    // Two reads of a block miss and a write to it follows while both lookups are in flight
    phase("read, read, write of one block back to back on a cold line");
    for (int index = 0; index < 12; index++) begin
      addr = random_cold_address();
      check_latency_min = 5;
      check_latency_max = 15;
      sch_wr_block_until = cycle + 20 + index;
      void'(read_request(addr, 8'd1));
      void'(read_request(addr, 8'd2));
      void'(write_request(addr, 8'd3));
      void'(read_request(addr, 8'd4));
      wait_idle();
      check_latency_min = 20;
      check_latency_max = 40;
      step(30);
      void'(read_request(addr, 8'd5));
      wait_idle();
      step(30);
      void'(read_request(addr, 8'd6));
      wait_idle();
    end

    // R2: write into a line whose fill is outstanding, older and younger than the read that started it
    phase("R2 write into a line with its fill outstanding");
    /*verilator unroll_disable*/
    for (int index = 0; index < 16; index++) begin
      check_latency_min = 60;
      check_latency_max = 80;
      addr = random_cold_address();
      other = addr;
      other[8:6] = addr[8:6] + 3'(1 + random_below(7));
      if (index % 2 == 0) begin
        void'(read_request(addr, 8'd1));
        step(random_range(1, 12));
        void'(write_request(other, 8'd2));
      end
      else begin
        sch_wr_block_until = cycle + 30;
        void'(write_request(other, 8'd2));
        void'(read_request(addr, 8'd1));
      end
      wait_idle();
      check_latency_min = 20;
      check_latency_max = 40;
      void'(read_request(other, 8'd3));
      wait_idle();
      step(40);
      void'(read_request(other, 8'd3));
      void'(read_request(addr, 8'd4));
      wait_idle();
    end

    // A read after a write to its block must not merge into the older check read
    phase("read after an intervening write does not merge into an older check read");
    /*verilator unroll_disable*/
    for (int index = 0; index < 12; index++) begin
      check_latency_min = 50;
      check_latency_max = 60;
      addr = random_cold_address();
      other = addr;
      if (index % 2 == 1)
        other[8:6] = addr[8:6] + 3'(1 + random_below(7));
      earlier = check_reads_of(addr);
      void'(read_request(addr, 8'd1));
      step(random_range(1, 6));
      void'(write_request(other, 8'd2));
      step(random_range(1, 6));
      seq = read_request(other, 8'd3);
      wait_idle();

      // A lookup before the fill returned must miss and must not join the older check read
      if (check_reads_of(addr) - earlier < 2 &&
          records[seq].accept_cycle < check_returns_by_line[line_of(addr[39:6], config_base)][earlier])
        fail("a read behind a write to its line merged into the older check read");
    end
    check_latency_min = 20;
    check_latency_max = 40;
    writes_before_fill_returns();

    // R3: fill into a set whose other way is pinned while a write hit is in flight
    phase("R3 fill into a set with a pinned way and a write hit in flight");
    /*verilator unroll_disable*/
    for (int index = 0; index < 12; index++) begin
      line_a = line_address(24'h00B001, 7'(96 + index), 3'd0);
      line_b = line_address(24'h00B002, 7'(96 + index), 3'd0);
      line_n = line_address(24'h00B003 + 24'(index), 7'(96 + index), 3'd0);
      lines = '{line_a, line_b};
      warm_lines(lines);
      latency_min = 90;
      latency_max = 100;
      void'(read_request(line_a | 40'h40, 8'd1));
      if (index % 2 == 1)
        void'(read_request(line_b | 40'h80, 8'd2));
      step(4);
      latency_min = 20;
      latency_max = 20;
      check_latency_min = 10 + index;
      check_latency_max = 10 + index;
      void'(read_request(line_n | 40'hC0, 8'd3));
      step(index % 6);
      void'(write_request(line_b | 40'h80, 8'd4));
      void'(write_request(line_a | 40'h100, 8'd4));
      wait_idle();
      check_latency_min = 20;
      check_latency_max = 40;
      latency_min = 20;
      latency_max = 40;
      void'(read_request(line_b | 40'h80, 8'd5));
      void'(read_request(line_a | 40'h100, 8'd5));
      void'(read_request(line_a | 40'h40, 8'd5));
      void'(read_request(line_n | 40'hC0, 8'd5));
      wait_idle();
    end

    // Victim choice: a read hit makes its way the most recently used, a write hit does not
    phase("victim choice by LRU");
    for (int index = 0; index < 8; index++) begin
      line_a = line_address(24'h00D100 + 24'(index), 7'(114 + index), 3'd0);
      line_b = line_address(24'h00D200 + 24'(index), 7'(114 + index), 3'd0);
      line_n = line_address(24'h00D300 + 24'(index), 7'(114 + index), 3'd0);
      lines = '{line_a, line_b};
      warm_lines(lines);
      if (index % 2 == 0) begin
        void'(read_request(line_a | 40'h40, 8'd1));
        void'(write_request(line_b | 40'h40, 8'd1));
      end
      else begin
        void'(read_request(line_b | 40'h40, 8'd1));
        void'(write_request(line_a | 40'h40, 8'd1));
      end
      wait_idle();
      void'(read_request(line_n, 8'd2));
      wait_idle();
      step(40);
      earlier = check_read_count;
      void'(read_request((index % 2 == 0) ? line_a : line_b, 8'd3));
      wait_idle();
      if (check_read_count != earlier)
        fail("the fill evicted the most recently read line");
      void'(read_request((index % 2 == 0) ? line_b : line_a, 8'd3));
      wait_idle();
      if (check_read_count == earlier)
        fail("the least recently read line survived a fill into its set");
    end

    // Installs racing lookups of the line they evict
    phase("installs racing lookups of the evicted line");
    build_hot_lines(24'h00C001, 4, 5, 110);
    check_latency_min = 8;
    check_latency_max = 30;
    latency_min = 8;
    latency_max = 30;
    random_traffic(900, 40, 100, 0, 8, 0);
    wait_idle();
    latency_min = 20;
    latency_max = 40;
    check_latency_min = 20;
    check_latency_max = 40;

    // R5: read then write of the same blocks, sustained
    phase("R5 read then write of the same blocks");
    build_hot_lines(24'h000A01, 16, 2, 64);
    /*verilator unroll_disable*/
    for (int index = 0; index < 600; index++) begin
      addr = hot_lines[index % hot_lines.size()];
      addr[8:6] = 3'(index / hot_lines.size());
      void'(read_request(addr, 8'(index % 8)));
      void'(write_request(addr, 8'(index % 8)));
    end
    step(100);
    start_cycle = cycle;
    start_write_beats = count_write_beats;
    while (request_queue.size() > 100)
      step();
    rate = real'(count_write_beats - start_write_beats) / real'(cycle - start_cycle);
    wait_idle();
    $display("FIGURE read_then_write_beats_per_cycle %0.3f", rate);
    write_hit_with_idle_tags();

    // Reads of other blocks past a read held by rule 2
    reset_between_parts("rst_n before the reads past held reads");
    reads_past_held_reads();
  endtask

  // ------------------------------------------------------------------
  // +test=resets

  task automatic test_resets();
    bit [39:0] written [$];
    bit [39:0] addr;
    bit [31:0] value;
    int seq;
    int first_writes;
    int start;
    int missing;
    configure(1'b1, 1'b1);
    build_hot_lines(24'h000D01, 16, 2, 0);
    warm_lines(hot_lines);

    // Write hits while reads keep the banks busy, then rst_n as the last write response returns
    phase("rst_n alone while write-through words are queued");
    written.delete();
    /*verilator unroll_disable*/
    for (int index = 0; index < 24; index++) begin
      addr = hot_lines[index];
      addr[8:6] = 3'(index % 8);
      void'(read_request(addr ^ 40'h40, 8'(index % 4)));
      void'(write_request(addr, 8'd9));
      written.push_back(addr);
    end
    first_writes = completed_writes;
    start = cycle;
    while (completed_writes < first_writes + 24 || data_write_queue.size() > 0) begin
      if (cycle - start > 5000) begin
        fail("writes before the reset did not complete");
        stop_with_failure();
      end
      step();
    end
    void'(read_request(hot_lines[30], 8'd1));
    void'(write_request(hot_lines[31] | 40'h40, 8'd2));
    step(3);

    // The data path may still return old beats while rst_n is asserted; the block drops them
    stray_beats = 1'b1;
    rst_n = 1'b0;
    step(1);
    void'(read_request(hot_lines[5] | 40'h1C0, 8'd3));
    step(9);
    stray_beats = 1'b0;
    rst_n = 1'b1;

    // An access in the first cycle after the reset: the read above is offered throughout
    phase("accesses in the first cycles after rst_n");
    reg_expect(REG_STATUS, 32'h2, "STATUS right after rst_n");
    reg_expect(REG_CTRL, 32'h0, "CTRL after rst_n");
    reg_expect(REG_BASE_LO, 32'h0, "CHECK_BASE_LO after rst_n");
    wait_idle();
    program_base(CHECK_BASE);
    configure(1'b1, 1'b1);

    // Every line is gone after rst_n, and the written blocks read back as the DRAM holds them
    phase("reads of the written blocks after rst_n");
    missing = 0;
    foreach (written[index]) begin
      start = check_reads_of(written[index]);
      void'(read_request(written[index], 8'd4));
      wait_idle();
      if (check_reads_of(written[index]) == start)
        missing++;
    end
    if (missing > 0)
      fail($sformatf("%0d reads hit a check line that survived rst_n", missing));

    // rst_n in the middle of random traffic
    phase("rst_n alone in random traffic");
    random_backpressure(50);
    random_traffic(150, 40, 70, 5, 8, 0);
    step(20);
    rst_n = 1'b0;
    step(6);
    rst_n = 1'b1;
    clear_knobs();
    step(2);
    wait_idle();
    program_base(CHECK_BASE);
    configure(1'b1, 1'b1);
    random_traffic(200, 40, 70, 5, 8, 0);
    wait_idle();

    // s_axil_aresetn alone while an AXI read is in flight and traffic runs
    phase("s_axil_aresetn alone in mid-traffic");
    random_traffic(100, 40, 70, 5, 8, 0);
    axi_ready_percent = 0;
    axi_op_write = 1'b0;
    axi_op_addr = REG_BASE_HI;
    axi_op_aborted = 1'b0;
    axi_op_start = cycle;
    axi_op_pending = 1'b1;
    while (axi_state != 4 && axi_op_pending)
      step();
    s_axil_aresetn = 1'b0;
    step(7);
    axi_ready_percent = 100;
    axi_op_write = 1'b0;
    axi_op_addr = REG_BASE_LO;
    axi_op_aborted = 1'b0;
    axi_op_start = cycle;
    axi_op_pending = 1'b1;
    s_axil_aresetn = 1'b1;
    start = cycle;
    axi_ar_cycle = 0;
    while (axi_op_pending) begin
      if (cycle - start > 400) begin
        fail("AXI read after s_axil_aresetn did not complete");
        stop_with_failure();
      end
      step();
    end
    if (axi_op_rdata != {CHECK_BASE[31:6], 6'd0})
      fail($sformatf("CHECK_BASE_LO after s_axil_aresetn reads 0x%08h", axi_op_rdata));
    if (axi_ar_cycle - start > 10)
      fail($sformatf("read address taken %0d cycles after s_axil_aresetn rose", axi_ar_cycle - start));
    random_traffic(100, 40, 70, 5, 8, 0);
    wait_idle();
    reg_expect(REG_CTRL, 32'h3, "CTRL after s_axil_aresetn");
    reg_expect(REG_BASE_HI, {24'd0, CHECK_BASE[39:32]}, "CHECK_BASE_HI after s_axil_aresetn");
    check_error_registers("error registers after s_axil_aresetn");
  endtask

  // ------------------------------------------------------------------
  // +test=power

  task automatic wait_status(bit [31:0] mask, bit [31:0] value, string what);
    bit [31:0] status;
    int start;
    start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if ((status & mask) == value)
        break;
      if (cycle - start > 3000) begin
        fail($sformatf("STATUS never showed %s (reads 0x%0h)", what, status));
        stop_with_failure();
      end
    end
  endtask

  task automatic test_power();
    int earlier [$];
    int start;
    int misses;
    int hits;
    configure(1'b1, 1'b1);
    build_hot_lines(24'h000F01, 8, 2, 32);
    warm_lines(hot_lines);

    // Power down under traffic
    phase("VDD_SW off under traffic");
    random_traffic(120, 30, 80, 0, 8, 0);
    pwr_off_req = 1'b1;
    start = cycle;
    while (!pwr_off_ack) begin
      if (cycle - start > 3000) begin
        fail("pwr_off_ack never rose");
        stop_with_failure();
      end
      step();
    end
    step(5);
    pwr_on_good = 1'b0;
    wait_status(32'h7, 32'h2, "cache_on = 0, power_off = 1 and fill_busy = 0");
    phase("reads and writes while VDD_SW is off");
    random_traffic(300, 30, 80, 0, 8, 5);
    wait_idle();

    // rst_n while the partition is off
    phase("rst_n while VDD_SW is off");
    rst_n = 1'b0;
    step(6);
    rst_n = 1'b1;
    step(30);
    program_base(CHECK_BASE);
    configure(1'b1, 1'b1);
    random_traffic(100, 30, 80, 0, 8, 0);
    wait_idle();

    // Power up and refill
    phase("VDD_SW on, cache refills");
    pwr_off_req = 1'b0;
    step(10);
    pwr_on_good = 1'b1;
    wait_status(32'h3, 32'h1, "cache_on = 1 and power_off = 0");
    wait_idle();
    misses = 0;
    foreach (hot_lines[index]) begin
      start = check_reads_of(hot_lines[index]);
      void'(read_request(hot_lines[index] | 40'h80, 8'd1));
      wait_idle();
      step(30);
      if (check_reads_of(hot_lines[index]) != start)
        misses++;
    end
    if (misses != hot_lines.size())
      fail($sformatf("%0d of %0d lines hit right after power-up", hot_lines.size() - misses, hot_lines.size()));
    hits = 0;
    foreach (hot_lines[index]) begin
      start = check_reads_of(hot_lines[index]);
      void'(read_request(hot_lines[index] | 40'hC0, 8'd1));
      wait_idle();
      if (check_reads_of(hot_lines[index]) == start)
        hits++;
    end
    if (hits != hot_lines.size())
      fail($sformatf("only %0d of %0d lines refilled after power-up", hits, hot_lines.size()));

    // No traffic: fe_req_ready stays 1 through a power cycle
    phase("quiet power cycle");
    trace_ready.delete();
    trace_on = 1'b1;
    pwr_off_req = 1'b1;
    while (!pwr_off_ack)
      step();
    pwr_on_good = 1'b0;
    step(20);
    pwr_on_good = 1'b1;
    step(5);
    pwr_off_req = 1'b0;
    while (pwr_off_ack)
      step();
    step(10);
    trace_on = 1'b0;
    foreach (trace_ready[index])
      if (!trace_ready[index]) begin
        fail("fe_req_ready fell during a power cycle without traffic");
        break;
      end
    wait_status(32'h7, 32'h1, "cache_on after the quiet power cycle");

    // pwr_off_req falls before pwr_off_ack: power-down completes, power-up follows
    phase("pwr_off_req withdrawn before pwr_off_ack");
    latency_min = 150;
    latency_max = 150;
    void'(read_request(hot_lines[0] | 40'h40, 8'd1));
    step(6);
    latency_min = 20;
    latency_max = 40;
    pwr_off_req = 1'b1;
    step(8);
    if (pwr_off_ack)
      fail("pwr_off_ack rose while a hit was still pinned");
    pwr_off_req = 1'b0;
    start = cycle;
    while (!pwr_off_ack && cycle - start < 2000)
      step();
    if (!pwr_off_ack)
      fail("power-down did not complete after pwr_off_req was withdrawn");
    while (pwr_off_ack && cycle - start < 2000)
      step();
    wait_status(32'h7, 32'h1, "cache_on after the withdrawn power-down");
    wait_idle();

    // pwr_off_req rises again during power-up: back to off
    phase("pwr_off_req during power-up");
    pwr_off_req = 1'b1;
    while (!pwr_off_ack)
      step();
    pwr_on_good = 1'b0;
    step(10);
    pwr_on_good = 1'b1;
    pwr_off_req = 1'b0;
    step(3);
    pwr_off_req = 1'b1;
    step(40);
    if (!pwr_off_ack)
      fail("pwr_off_ack fell although pwr_off_req rose during the power-up");
    wait_status(32'h7, 32'h2, "power_off after pwr_off_req returned during power-up");
    void'(read_request(hot_lines[1] | 40'h40, 8'd1));
    wait_idle();
    pwr_off_req = 1'b0;
    wait_status(32'h7, 32'h1, "cache_on after the interrupted power-up");

    // Power cycle in the middle of traffic once more
    phase("second power cycle in traffic");
    random_traffic(100, 30, 80, 0, 8, 0);
    pwr_off_req = 1'b1;
    random_traffic(100, 30, 80, 0, 8, 0);
    while (!pwr_off_ack)
      step();
    pwr_on_good = 1'b0;
    random_traffic(100, 30, 80, 0, 8, 0);
    pwr_off_req = 1'b0;
    step(3);
    pwr_on_good = 1'b1;
    random_traffic(100, 30, 80, 0, 8, 0);
    wait_status(32'h3, 32'h1, "cache_on = 1 after the second power-up");
    wait_idle();
  endtask

  // ------------------------------------------------------------------
  // +test=registers

  // CHECK_BASE changes under traffic
  localparam bit [39:0] REBASE_FIRST = 40'hC0_0000_0000;
  localparam bit [39:0] REBASE_SECOND = 40'h90_0000_0000;

  function automatic int check_reads_at(bit [39:0] addr, bit [39:0] base);
    bit [33:0] line;
    line = line_of(addr[39:6], base);
    return check_reads_by_line.exists(line) ? check_reads_by_line[line] : 0;
  endfunction

  // Give a block an uncorrectable check word in one region, so a decode against that region shows
  function automatic void seed_bad_word(bit [39:0] addr, bit [39:0] base);
    seed_lane(addr[39:6], base, block_check(memory_data(addr[39:6])) ^ 64'h3);
  endfunction

  task automatic wait_check_read(bit [39:0] addr, bit [39:0] base, int earlier);
    int start;
    start = cycle;
    while (check_reads_at(addr, base) == earlier) begin
      if (cycle - start > 400) begin
        fail($sformatf("the read of 0x%0h sent no check read", addr));
        stop_with_failure();
      end
      step();
    end
  endtask

  task automatic base_change_under_traffic();
    bit [39:0] write_addr;
    bit [39:0] read_addr;
    bit [39:0] leader_addr;
    bit [39:0] merged_addr;
    int read_seq;
    int merged_seq;
    int first_reads;
    int second_reads;
    configure(1'b0, 1'b0);
    program_base(REBASE_FIRST);
    configure(1'b1, 1'b0);

    // A read held by rule 3 behind a write whose beats are withheld, across CTRL=0, a new base and CTRL=1
    phase("check read held by rule 3 across a CHECK_BASE change");
    write_addr = 40'h00_1100_0080;
    read_addr = 40'h00_1100_0140;
    first_reads = check_reads_at(read_addr, REBASE_FIRST);
    second_reads = check_reads_at(read_addr, REBASE_SECOND);
    write_data_gap_percent = 100;
    void'(write_request(write_addr, 8'd1));
    read_seq = read_request(read_addr, 8'd2);
    while (!records[read_seq].accepted)
      step();
    step(10);
    configure_live(1'b0, 1'b0);
    program_base_live(REBASE_SECOND);
    seed_bad_word(read_addr, REBASE_SECOND);
    configure_live(1'b1, 1'b0);
    $display("[%0d]   CHECK_BASE now 0x%0h, ecc_enable 1; the write's beats follow", cycle, REBASE_SECOND);
    write_data_gap_percent = 0;
    wait_idle();
    if (check_reads_at(read_addr, REBASE_FIRST) != first_reads + 1 ||
        check_reads_at(read_addr, REBASE_SECOND) != second_reads)
      fail($sformatf("the read of 0x%0h sent %0d check reads of 0x%0h and %0d of 0x%0h, expected one of the first",
                     read_addr, check_reads_at(read_addr, REBASE_FIRST) - first_reads,
                     {line_of(read_addr[39:6], REBASE_FIRST), 6'd0},
                     check_reads_at(read_addr, REBASE_SECOND) - second_reads,
                     {line_of(read_addr[39:6], REBASE_SECOND), 6'd0}));

    // A miss accepted under the new base must not merge into a check read sent under the old one
    phase("miss merging across a CHECK_BASE change");
    leader_addr = 40'h00_2200_0040;
    merged_addr = 40'h00_2200_0180;
    first_reads = check_reads_at(merged_addr, REBASE_FIRST);
    second_reads = check_reads_at(leader_addr, REBASE_SECOND);
    return_hold = 1'b1;
    void'(read_request(leader_addr, 8'd3));
    wait_check_read(leader_addr, REBASE_SECOND, second_reads);
    configure_live(1'b0, 1'b0);
    program_base_live(REBASE_FIRST);
    seed_bad_word(merged_addr, REBASE_FIRST);
    configure_live(1'b1, 1'b0);
    merged_seq = read_request(merged_addr, 8'd4);
    while (!records[merged_seq].accepted)
      step();
    step(30);
    $display("[%0d]   read of 0x%0h accepted under CHECK_BASE 0x%0h with the check read of 0x%0h outstanding",
             cycle, merged_addr, REBASE_FIRST, leader_addr);
    return_hold = 1'b0;
    wait_idle();
    if (check_reads_at(merged_addr, REBASE_FIRST) != first_reads + 1)
      fail($sformatf("the read of 0x%0h sent no check read of 0x%0h and merged into the one of 0x%0h", merged_addr,
                     {line_of(merged_addr[39:6], REBASE_FIRST), 6'd0}, {line_of(leader_addr[39:6], REBASE_SECOND),
                     6'd0}));
  endtask

  // Fills across a re-enable
  localparam bit [39:0] REENABLE_BASE = 40'h90_0000_0000;

  // A miss whose check line returns after CTRL=2 and CTRL=3, with CHECK_BASE moved between them when move is set.
  // The fill must be dropped, so a read of another block of the line misses.
  task automatic late_fill_case(bit [39:0] leader_addr, bit [39:0] probe_addr, bit move);
    int earlier;
    phase(move ? "fill returning after CTRL=2, a CHECK_BASE change and CTRL=3" :
                 "fill returning after CTRL=2 and CTRL=3");
    earlier = check_reads_of(leader_addr);
    return_hold = 1'b1;
    void'(read_request(leader_addr, 8'd1));
    wait_check_read(leader_addr, config_base, earlier);
    configure_live(1'b0, 1'b1);
    if (move) begin
      program_base_live(REENABLE_BASE);
      seed_bad_word(probe_addr, REENABLE_BASE);
    end
    configure_live(1'b1, 1'b1);
    step(10);
    $display("[%0d]   CTRL = 3, the check line of 0x%0h returns now", cycle, leader_addr);
    return_hold = 1'b0;
    wait_idle();
    step(30);
    probe(probe_addr, 1'b0, move ? "another block of the line, after the fill from the old region" :
                                   "another block of the line, after its late fill");
  endtask

  task automatic late_fills_across_reenable();
    configure(1'b1, 1'b1);
    late_fill_case(line_address(24'h003B01, 7'd5, 3'd1), line_address(24'h003B01, 7'd5, 3'd6), 1'b0);
    late_fill_case(line_address(24'h003B02, 7'd6, 3'd2), line_address(24'h003B02, 7'd6, 3'd0), 1'b1);
  endtask

  task automatic test_registers();
    int seq;
    int earlier;
    bit [39:0] base;
    phase("reset values");
    reg_expect(REG_CTRL, 32'h0, "CTRL");
    reg_expect(REG_STATUS, 32'h1, "STATUS");
    reg_expect(REG_BASE_LO, 32'h0, "CHECK_BASE_LO");
    reg_expect(REG_BASE_HI, 32'h0, "CHECK_BASE_HI");
    reg_expect(REG_CORRECTED, 32'h0, "CORRECTED_COUNT");
    reg_expect(REG_UNCORRECTED, 32'h0, "UNCORRECTED_COUNT");
    reg_expect(REG_LAST_LO, 32'h0, "LAST_ERROR_ADDR_LO");
    reg_expect(REG_LAST_HI, 32'h0, "LAST_ERROR_ADDR_HI");
    reg_expect(REG_LAST_INFO, 32'h0, "LAST_ERROR_INFO");
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(12'h028, 32'h0, "unmapped 0x028");
    reg_expect(12'h800, 32'h0, "unmapped 0x800");
    reg_expect(12'hFFC, 32'h0, "unmapped 0xFFC");

    phase("read and write");
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    reg_expect(REG_CTRL, 32'h2, "CTRL");
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_CTRL, 32'h0, "CTRL");
    reg_write(REG_BASE_LO, 32'hFFFF_FFFF);
    reg_write(REG_BASE_HI, 32'hFFFF_FFFF);
    reg_expect(REG_BASE_LO, 32'hFFFF_FFC0, "CHECK_BASE_LO");
    reg_expect(REG_BASE_HI, 32'h0000_00FF, "CHECK_BASE_HI");
    reg_write(REG_BASE_LO, 32'h1234_5678);
    reg_write(REG_BASE_HI, 32'h0000_00A5);
    reg_expect(REG_BASE_LO, 32'h1234_5640, "CHECK_BASE_LO");
    reg_expect(REG_BASE_HI, 32'h0000_00A5, "CHECK_BASE_HI");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h1, "STATUS after a write");
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_CORRECTED, 32'hFFFF_FFFF);
    reg_write(REG_UNCORRECTED, 32'hFFFF_FFFF);
    reg_write(REG_LAST_LO, 32'hFFFF_FFFF);
    reg_write(REG_LAST_HI, 32'hFFFF_FFFF);
    reg_write(REG_LAST_INFO, 32'hFFFF_FFFF);
    reg_write(12'h02C, 32'hFFFF_FFFF);
    reg_write(12'hFFC, 32'hFFFF_FFFF);
    check_error_registers("error registers after writes");
    reg_expect(REG_CTRL, 32'h0, "CTRL after unmapped writes");

    // Byte strobes and the two ignored address bits
    phase("byte strobes and address bits 1 and 0");
    reg_write_strobes(REG_CTRL, 32'h3, 4'h0);
    reg_expect(REG_CTRL, 32'h0, "CTRL after a write without strobes");
    reg_write_strobes(REG_CTRL | 12'h3, 32'h2, 4'h1);
    reg_expect(REG_CTRL | 12'h2, 32'h2, "CTRL through address bits 1 and 0");
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_BASE_LO, 32'h0);
    reg_write_strobes(REG_BASE_LO, 32'hA5C3_9F7F, 4'b0110);
    reg_expect(REG_BASE_LO, 32'h00C3_9F00, "CHECK_BASE_LO after a two-byte write");
    reg_write_strobes(REG_BASE_HI, 32'h0000_0077, 4'b1110);
    reg_expect(REG_BASE_HI, 32'hA5, "CHECK_BASE_HI after a write to its unused bytes");
    reg_write_strobes(REG_BASE_HI, 32'h0000_0077, 4'b0001);
    reg_expect(REG_BASE_HI, 32'h77, "CHECK_BASE_HI after a write to byte 0");
    reg_expect(REG_ID | 12'h1, ID_VALUE, "ID through address bit 0");

    // Check base is ignored while ECC is on
    phase("CHECK_BASE write while ECC is on");
    program_base(CHECK_BASE);
    configure(1'b1, 1'b1);
    reg_write(REG_BASE_LO, 32'h0000_0040);
    reg_write(REG_BASE_HI, 32'h0000_0001);
    reg_expect(REG_BASE_LO, {CHECK_BASE[31:6], 6'd0}, "CHECK_BASE_LO");
    reg_expect(REG_BASE_HI, {24'd0, CHECK_BASE[39:32]}, "CHECK_BASE_HI");

    // Refusal at the check-region boundary, for reads and writes, in per-ID order
    phase("check-region refusal");
    earlier = data_read_count;
    void'(read_request(CHECK_BASE - 40'h40, 8'd5));
    void'(read_request(CHECK_BASE, 8'd5));
    void'(read_request(CHECK_BASE - 40'h40 + 40'h3F, 8'd5));
    void'(read_request(CHECK_BASE + 40'h123_4540, 8'd5));
    void'(read_request(40'hFF_FFFF_FFC0, 8'd6));
    void'(write_request(CHECK_BASE, 8'd5));
    void'(write_request(CHECK_BASE + 40'h7_FFC0, 8'd5));
    void'(write_request(CHECK_BASE - 40'h40, 8'd5));
    void'(read_request(CHECK_BASE - 40'h40, 8'd5));
    wait_idle();
    if (data_read_count - earlier != 3)
      fail($sformatf("%0d data reads for 3 reads outside the check region", data_read_count - earlier));

    // A lower base moves the boundary
    phase("refusal with a second base");
    configure(1'b0, 1'b0);
    base = 40'h40_0000_0000;
    program_base(base);
    configure(1'b1, 1'b0);
    void'(read_request(base - 40'h40, 8'd7));
    void'(read_request(base, 8'd7));
    void'(write_request(base + 40'h40, 8'd7));
    void'(write_request(base - 40'h80, 8'd7));
    void'(read_request(base - 40'h80, 8'd7));
    wait_idle();

    // ECC off: no refusal, and no check traffic
    phase("no refusal with ECC off");
    configure(1'b0, 1'b0);
    earlier = check_read_count;
    void'(read_request(base + 40'h1000, 8'd8));
    void'(read_request(base - 40'h1000, 8'd8));
    void'(write_request(base - 40'h2000, 8'd8));
    wait_idle();
    if (check_read_count != earlier)
      fail("check reads with ECC off");
    check_error_registers("error registers at the end");
    configure(1'b0, 1'b0);
    program_base(CHECK_BASE);

    // Lines stay valid and written-through while cache_enable is 0, and ECC off empties the cache
    phase("cache across enable changes");
    configure(1'b1, 1'b1);
    build_hot_lines(24'h000C0C, 4, 2, 90);
    warm_lines(hot_lines);
    configure(1'b1, 1'b0);
    earlier = check_read_count;
    foreach (hot_lines[index]) begin
      void'(write_request(hot_lines[index] | 40'h80, 8'd1));
      void'(read_request(hot_lines[index] | 40'h40, 8'd2));
    end
    wait_idle();
    if (check_read_count - earlier != hot_lines.size())
      fail($sformatf("%0d check reads for %0d reads with cache_enable 0", check_read_count - earlier,
                     hot_lines.size()));
    configure(1'b1, 1'b1);
    earlier = check_read_count;
    foreach (hot_lines[index])
      void'(read_request(hot_lines[index] | 40'h80, 8'd3));
    wait_idle();
    if (check_read_count != earlier)
      fail($sformatf("%0d of %0d lines missed after cache_enable returned to 1", check_read_count - earlier,
                     hot_lines.size()));
    configure(1'b0, 1'b1);
    configure(1'b1, 1'b1);
    earlier = check_read_count;
    foreach (hot_lines[index]) begin
      void'(read_request(hot_lines[index] | 40'hC0, 8'd4));
      wait_idle();
    end
    if (check_read_count - earlier != hot_lines.size())
      fail($sformatf("%0d of %0d lines hit after ECC was disabled and enabled", hot_lines.size() -
                     (check_read_count - earlier), hot_lines.size()));
    configure(1'b0, 1'b0);
    replacement_all_sets();
    configure(1'b0, 1'b0);

    // Configuration changes under traffic, each from reset
    reset_between_parts("rst_n before CHECK_BASE changes under traffic");
    base_change_under_traffic();
    reset_between_parts("rst_n before late fills across a re-enable");
    late_fills_across_reenable();
  endtask

  // ------------------------------------------------------------------
  // +test=backpressure

  task automatic test_backpressure();
    configure(1'b1, 1'b1);
    build_hot_lines(24'h000B0B, 16, 2, 0);
    warm_lines(hot_lines);
    all_slots_out_of_order();
    /*verilator unroll_disable*/
    for (int round = 0; round < 12; round++) begin
      phase($sformatf("random ready on every channel, round %0d", round));
      random_backpressure(20);
      random_traffic(300, 40, 70, 5, 16, 8);
      wait_idle();
    end
    clear_knobs();
    check_error_registers("error registers after backpressure");
  endtask

  // ------------------------------------------------------------------
  // +test=random

  task automatic test_random();
    int choice;
    bit ecc;
    bit cache;
    bit [31:0] value;
    configure(1'b1, 1'b1);
    build_hot_lines(24'(random64()), 8 + random_below(24), 2, random_below(64));
    warm_lines(hot_lines);
    /*verilator unroll_disable*/
    for (int round = 0; round < 30; round++) begin
      choice = random_below(10);
      random_backpressure(random_range(10, 90));
      latency_min = random_range(1, 30);
      latency_max = latency_min + random_range(0, 60);
      check_latency_min = random_range(1, 30);
      check_latency_max = check_latency_min + random_range(0, 60);
      case (choice)
        0: begin
          phase("configuration change");
          ecc = chance(75);
          cache = chance(75);
          configure(1'b0, 1'b0);
          configure(ecc, cache);
          random_traffic(150, 40, 70, 5, 16, 5);
        end
        1: begin
          phase("rst_n in traffic");
          random_traffic(120, 40, 70, 5, 16, 5);
          step(random_range(0, 60));
          rst_n = 1'b0;
          step(random_range(2, 12));
          rst_n = 1'b1;
          clear_knobs();
          step(2);
          wait_idle();
          program_base(CHECK_BASE);
          configure(1'b1, 1'b1);
        end
        2: begin
          phase("s_axil_aresetn in traffic");
          random_traffic(120, 40, 70, 5, 16, 5);
          s_axil_aresetn = 1'b0;
          step(random_range(2, 10));
          s_axil_aresetn = 1'b1;
          random_traffic(60, 40, 70, 5, 16, 5);
        end
        3: begin
          phase("power cycle in traffic");
          random_traffic(80, 40, 70, 5, 16, 5);
          pwr_off_req = 1'b1;
          random_traffic(80, 40, 70, 5, 16, 5);
          while (!pwr_off_ack)
            step();
          pwr_on_good = 1'b0;
          random_traffic(80, 40, 70, 5, 16, 5);
          pwr_off_req = 1'b0;
          step(random_range(1, 20));
          pwr_on_good = 1'b1;
          random_traffic(80, 40, 70, 5, 16, 5);
          wait_status(32'h3, 32'h1, "cache_on after the power cycle");
        end
        5: begin
          phase("enable changes under traffic");
          random_traffic(100, 40, 70, 5, 16, 5);
          configure_live(chance(60), chance(60));
          random_traffic(100, 40, 70, 5, 16, 5);
          configure_live(1'b1, chance(70));
          random_traffic(60, 40, 70, 5, 16, 5);
        end
        4: begin
          phase("idle checks of the error registers");
          wait_idle();
          check_error_registers("random error registers");
        end
        default: begin
          phase("random traffic");
          random_traffic(250, random_range(10, 70), random_range(30, 100), 5, random_range(1, 32), 6);
        end
      endcase
    end
    wait_idle();
    clear_knobs();
    check_error_registers("random final error registers");
  endtask

  // ------------------------------------------------------------------
  // One process per test keeps each test's code apart

  event start_test;
  bit test_finished = 1'b0;

  initial begin : run_stream
    @(start_test);
    if (test_name == "stream") begin
      test_stream();
      test_finished = 1'b1;
    end
  end

  initial begin : run_latency
    @(start_test);
    if (test_name == "latency") begin
      test_latency();
      test_finished = 1'b1;
    end
  end

  initial begin : run_errors
    @(start_test);
    if (test_name == "errors") begin
      test_errors();
      test_finished = 1'b1;
    end
  end

  initial begin : run_workload
    @(start_test);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin : run_hazards
    @(start_test);
    if (test_name == "hazards") begin
      test_hazards();
      test_finished = 1'b1;
    end
  end

  initial begin : run_resets
    @(start_test);
    if (test_name == "resets") begin
      test_resets();
      test_finished = 1'b1;
    end
  end

  initial begin : run_power
    @(start_test);
    if (test_name == "power") begin
      test_power();
      test_finished = 1'b1;
    end
  end

  initial begin : run_registers
    @(start_test);
    if (test_name == "registers") begin
      test_registers();
      test_finished = 1'b1;
    end
  end

  initial begin : run_backpressure
    @(start_test);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_finished = 1'b1;
    end
  end

  initial begin : run_random
    @(start_test);
    if (test_name == "random") begin
      test_random();
      test_finished = 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Main sequence

  initial begin : main
    init_bench();
    keep_going = $test$plusargs("keep_going");
    trace_from = -1;
    trace_to = -2;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    test_name = "stream";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = mix64(64'(seed) ^ 64'h1ECC);
    max_cycles = 200000;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    build_code();
    check_codec();
    $display("[0] +test=%s +seed=%0d", test_name, seed);
    start_reset();
    if (test_name != "registers")
      program_base(CHECK_BASE);
    if (!(test_name inside {"stream", "latency", "errors", "workload", "hazards", "resets", "power", "registers",
                            "backpressure", "random"})) begin
      fail($sformatf("unknown test %s", test_name));
      stop_with_failure();
    end
    -> start_test;
    wait (test_finished);
    wait_idle();
    step(20);
    if (mismatches > 0)
      stop_with_failure();
    finishing = 1'b1;
    $display("[%0d] %0d requests, %0d reads and %0d writes completed, %0d check reads", cycle, accepted_requests,
             completed_reads, completed_writes, check_read_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
