// Check sequencer unit testbench

module check_sequencer_tb;

  localparam logic [39:6] CHECK_BASE = 34'h2_0000_0000;
  localparam logic [39:6] MOVED_BASE = 34'h3_0000_0000;
  localparam int RETURN_LATENCY = 12;

  logic         clk;
  logic         reset;
  logic         scan_en;
  logic         accept_enable;
  logic         ecc_enable;
  logic         cache_usable;
  logic         lookups_allowed_for_writes;
  logic [39:6]  check_base;
  logic         hold;
  logic         detect_valid;
  logic         detect_correctable;
  logic         detect_bypassed;
  logic         fe_req_valid;
  logic         fe_req_ready;
  logic         fe_req_write;
  logic [39:0]  fe_req_addr;
  logic [7:0]   fe_req_id;
  logic         fe_wd_valid;
  logic         fe_wd_ready;
  logic [255:0] fe_wd_data;
  logic [1:0]   slots_released;
  logic [1:0]   pending_released;
  logic         write_released;
  logic         beat_released;
  logic         lookup_valid;
  logic         lookup_write;
  logic [6:0]   lookup_set;
  logic [23:0]  lookup_tag;
  logic         lookup_block;
  logic         compare_write;
  logic [39:6]  compare_block;
  logic         request_valid;
  logic         request_write;
  logic [39:6]  request_block;
  logic [39:6]  request_check_line;
  logic [7:0]   request_id;
  logic         request_refused;
  logic         request_ecc_off;
  logic         request_lookup;
  logic         request_stale;
  logic         write_beat_valid;
  logic [255:0] write_beat_data;
  logic [31:0]  write_beat_check;
  logic         lookups_idle;
  logic         result_valid;
  logic         result_hit;
  logic         result_way;
  logic         alloc_valid;
  logic [5:0]   alloc_slot;
  logic [7:0]   alloc_id;
  logic         alloc_refused;
  logic         alloc_ecc_off;
  logic         retire_valid;
  logic [5:0]   retire_slot;
  logic         rd1_valid;
  logic [6:0]   rd1_tag;
  logic         rd1_beat;
  logic [255:0] rd1_data;
  logic [31:0]  check_bits;
  logic         decode_valid;
  logic [3:0]   decode_correctable;
  logic [3:0]   decode_uncorrectable;
  logic [8:0]   decode_sideband;
  logic         pin_query_valid;
  logic [6:0]   pin_query_set;
  logic [1:0]   pin_query_ways;
  logic         fill_ready;
  logic         fill_valid;
  logic         fill_beat;
  logic [6:0]   fill_set;
  logic [23:0]  fill_tag;
  logic [255:0] fill_data;
  logic         update_ready;
  logic         update_valid;
  logic [6:0]   update_set;
  logic         update_way;
  logic [2:0]   update_lane;
  logic [63:0]  update_word;
  logic         update_written;
  logic         bank_read_valid;
  logic [2:0]   bank_read_lane;
  logic [7:0]   bank_read_row;
  logic         bank_read_beat;
  logic [31:0]  bank_check;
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
  logic         fe_wrsp_valid;
  logic         fe_wrsp_ready;
  logic [7:0]   fe_wrsp_id;
  logic         fe_wrsp_error;
  logic         error_valid;
  logic         error_uncorrectable;
  logic [39:5]  error_address;
  logic [3:0]   error_word_mask;
  logic         drained;

  int     errors;
  longint cycle;
  logic   stress;

  // Units under test, wired as in the top level
  request_mapper mapper (
    .clk                        (clk),
    .reset                      (reset),
    .scan_en                    (scan_en),
    .accept_enable              (accept_enable),
    .ecc_enable                 (ecc_enable),
    .cache_usable               (cache_usable),
    .lookups_allowed_for_writes (lookups_allowed_for_writes),
    .check_base                 (check_base),
    .hold                       (hold),
    .hold_next                  (detect_valid & detect_correctable & detect_bypassed),
    .fe_req_valid               (fe_req_valid),
    .fe_req_ready               (fe_req_ready),
    .fe_req_write               (fe_req_write),
    .fe_req_addr                (fe_req_addr[39:6]),
    .fe_req_id                  (fe_req_id),
    .fe_wd_valid                (fe_wd_valid),
    .fe_wd_ready                (fe_wd_ready),
    .fe_wd_data                 (fe_wd_data),
    .slots_released             (slots_released),
    .pending_released           (pending_released),
    .write_released             (write_released),
    .beat_released              (beat_released),
    .lookup_valid               (lookup_valid),
    .lookup_write               (lookup_write),
    .lookup_set                 (lookup_set),
    .lookup_tag                 (lookup_tag),
    .lookup_block               (lookup_block),
    .compare_write              (compare_write),
    .compare_block              (compare_block),
    .request_valid              (request_valid),
    .request_write              (request_write),
    .request_block              (request_block),
    .request_check_line         (request_check_line),
    .request_id                 (request_id),
    .request_refused            (request_refused),
    .request_ecc_off            (request_ecc_off),
    .request_lookup             (request_lookup),
    .request_stale              (request_stale),
    .write_beat_valid           (write_beat_valid),
    .write_beat_data            (write_beat_data),
    .lookups_idle               (lookups_idle)
  );

  check_sequencer sequencer (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .cache_usable         (cache_usable),
    .ecc_enable           (ecc_enable),
    .request_valid        (request_valid),
    .request_write        (request_write),
    .request_block        (request_block),
    .request_check_line   (request_check_line),
    .request_id           (request_id),
    .request_refused      (request_refused),
    .request_ecc_off      (request_ecc_off),
    .request_lookup       (request_lookup),
    .request_stale        (request_stale),
    .compare_write        (compare_write),
    .compare_block        (compare_block),
    .lookups_idle         (lookups_idle),
    .result_valid         (result_valid),
    .result_hit           (result_hit),
    .result_way           (result_way),
    .slots_released       (slots_released),
    .pending_released     (pending_released),
    .write_released       (write_released),
    .beat_released        (beat_released),
    .write_beat_valid     (write_beat_valid),
    .write_beat_data      (write_beat_data),
    .write_beat_check     (write_beat_check),
    .alloc_valid          (alloc_valid),
    .alloc_slot           (alloc_slot),
    .alloc_id             (alloc_id),
    .alloc_refused        (alloc_refused),
    .alloc_ecc_off        (alloc_ecc_off),
    .retire_valid         (retire_valid),
    .retire_slot          (retire_slot),
    .hold                 (hold),
    .rd1_data             (rd1_data),
    .dp_rd_valid          (dp_rd_valid),
    .dp_rd_tag            (dp_rd_tag),
    .dp_rd_beat           (dp_rd_beat),
    .check_bits           (check_bits),
    .decode_valid         (decode_valid),
    .decode_correctable   (decode_correctable),
    .decode_uncorrectable (decode_uncorrectable),
    .decode_sideband      (decode_sideband),
    .pin_query_valid      (pin_query_valid),
    .pin_query_ways       (pin_query_ways),
    .fill_ready           (fill_ready),
    .fill_valid           (fill_valid),
    .fill_beat            (fill_beat),
    .fill_set             (fill_set),
    .fill_tag             (fill_tag),
    .fill_data            (fill_data),
    .update_ready         (update_ready),
    .update_valid         (update_valid),
    .update_set           (update_set),
    .update_way           (update_way),
    .update_lane          (update_lane),
    .update_word          (update_word),
    .update_written       (update_written),
    .bank_read_valid      (bank_read_valid),
    .bank_read_lane       (bank_read_lane),
    .bank_read_row        (bank_read_row),
    .bank_read_beat       (bank_read_beat),
    .bank_check           (bank_check),
    .sch_rd_valid         (sch_rd_valid),
    .sch_rd_ready         (sch_rd_ready),
    .sch_rd_addr          (sch_rd_addr),
    .sch_rd_tag           (sch_rd_tag),
    .sch_wr_valid         (sch_wr_valid),
    .sch_wr_ready         (sch_wr_ready),
    .sch_wr_addr          (sch_wr_addr),
    .sch_wr_check         (sch_wr_check),
    .sch_wr_word          (sch_wr_word),
    .sch_wr_lane          (sch_wr_lane),
    .dp_wd_valid          (dp_wd_valid),
    .dp_wd_ready          (dp_wd_ready),
    .dp_wd_data           (dp_wd_data),
    .dp_wd_last           (dp_wd_last),
    .fe_wrsp_valid        (fe_wrsp_valid),
    .fe_wrsp_ready        (fe_wrsp_ready),
    .fe_wrsp_id           (fe_wrsp_id),
    .fe_wrsp_error        (fe_wrsp_error),
    .error_valid          (error_valid),
    .error_uncorrectable  (error_uncorrectable),
    .error_address        (error_address),
    .error_word_mask      (error_word_mask),
    .drained              (drained)
  );

  // Run the clock
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Report a failed check
  function automatic void fail(string message);
    $display("check_sequencer unit: ERROR cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  // Stand-in check code: one byte per 64-bit word, each byte a rotated fold of the word
  function automatic logic [7:0] fold(logic [63:0] word);
    logic [7:0] result;
    result = 8'h5A;
    for (int index = 0; index < 8; index++) begin
      result = {result[6:0], result[7]} ^ word[8*index +: 8];
    end
    return result;
  endfunction

  function automatic logic [31:0] beat_check(logic [255:0] beat);
    logic [31:0] result;
    for (int word = 0; word < 4; word++) begin
      result[8*word +: 8] = fold(beat[64*word +: 64]);
    end
    return result;
  endfunction

  function automatic logic [63:0] block_check(logic [511:0] data);
    return {beat_check(data[511:256]), beat_check(data[255:0])};
  endfunction

  assign write_beat_check = beat_check(write_beat_data);

  // Initial memory contents
  function automatic logic [511:0] initial_data(logic [39:6] block);
    logic [511:0] data;
    for (int word = 0; word < 8; word++) begin
      data[64*word +: 64] = {block, 30'(word * 977 + 5)} ^ 64'h0F1E_2D3C_4B5A_6978;
    end
    return data;
  endfunction

  // Memory behind the scheduler, check words kept by check-line address and lane
  logic [511:0] memory_data [logic [39:6]];
  logic [63:0]  memory_check [logic [42:6]];
  logic [39:6]  bases [$];

  function automatic logic [511:0] read_data(logic [39:6] block);
    if (memory_data.exists(block)) begin
      return memory_data[block];
    end
    return initial_data(block);
  endfunction

  function automatic logic [39:6] check_line_of(logic [39:6] block);
    return check_base + {3'b000, block[39:9]};
  endfunction

  // Find the block of a check lane within the region of whichever base covers it
  function automatic logic [39:6] block_of_lane(logic [39:6] line, logic [2:0] lane);
    logic [33:0] region;
    region = line - CHECK_BASE;
    foreach (bases[index]) begin
      if (34'(line - bases[index]) < 34'h0_8000_0000) begin
        region = line - bases[index];
      end
    end
    return {region[30:0], lane};
  endfunction

  // Unwritten check words hold the initial data's check bytes
  function automatic logic [63:0] check_word(logic [39:6] line, logic [2:0] lane);
    if (memory_check.exists({line, lane})) begin
      return memory_check[{line, lane}];
    end
    return block_check(initial_data(block_of_lane(line, lane)));
  endfunction

  // Reference model of the front end's view
  logic [511:0] reference [logic [39:6]];

  function automatic logic [511:0] reference_data(logic [39:6] block);
    if (reference.exists(block)) begin
      return reference[block];
    end
    return initial_data(block);
  endfunction

  // Front-end driver
  typedef struct {
    logic         write;
    logic [39:0]  addr;
    logic [7:0]   id;
    logic [511:0] data;
  } request_t;

  typedef struct {
    logic [39:6]  block;
    logic [511:0] data;
    logic         refused;
  } expected_t;

  request_t     request_queue [$];
  logic [255:0] beat_queue [$];
  expected_t    read_queue [$];
  logic [7:0]   write_response_queue [$];
  logic         beats_stalled;

  task automatic send(logic write, logic [39:0] addr, logic [511:0] data = '0);
    request_t request;
    request.write = write;
    request.addr = addr;
    request.id = 8'(request_queue.size() + 1);
    request.data = data;
    request_queue.push_back(request);
    if (write) begin
      beat_queue.push_back(data[255:0]);
      beat_queue.push_back(data[511:256]);
    end
  endtask

  always @(posedge clk) begin
    if (reset) begin
      fe_req_valid <= 1'b0;
    end else begin
      if (fe_req_valid && fe_req_ready) begin
        if (fe_req_write) begin
          if (!(ecc_enable && fe_req_addr[39:6] >= check_base)) begin
            reference[fe_req_addr[39:6]] = request_queue[0].data;
          end
          write_response_queue.push_back(fe_req_id);
        end else begin
          read_queue.push_back('{fe_req_addr[39:6], reference_data(fe_req_addr[39:6]), ecc_enable && fe_req_addr[39:6] >= check_base});
        end
        void'(request_queue.pop_front());
      end
      fe_req_valid <= request_queue.size() != 0;
      if (request_queue.size() != 0) begin
        fe_req_write <= request_queue[0].write;
        fe_req_addr <= request_queue[0].addr;
        fe_req_id <= request_queue[0].id;
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      fe_wd_valid <= 1'b0;
    end else begin
      if (fe_wd_valid && fe_wd_ready) begin
        void'(beat_queue.pop_front());
      end
      fe_wd_valid <= beat_queue.size() != 0 && !beats_stalled;
      if (beat_queue.size() != 0) begin
        fe_wd_data <= beat_queue[0];
      end
    end
  end

  // Check write responses in order
  int write_responses;

  always @(posedge clk) begin
    if (!reset && fe_wrsp_valid && fe_wrsp_ready) begin
      if (write_response_queue.size() == 0) begin
        fail("write response without a write");
      end else begin
        if (fe_wrsp_id != write_response_queue[0]) begin
          fail($sformatf("write response id %0d, expected %0d", fe_wrsp_id, write_response_queue[0]));
        end
        void'(write_response_queue.pop_front());
      end
      write_responses++;
    end
  end

  // Scheduler model: commands execute in acceptance order; a data write waits for its beats
  typedef struct {
    logic         read;
    logic         check;
    logic [39:6]  addr;
    logic [6:0]   tag;
    logic [63:0]  word;
    logic [2:0]   lane;
  } command_t;

  typedef struct {
    longint       due;
    logic [6:0]   tag;
    logic [511:0] data;
  } return_t;

  command_t     command_queue [$];
  logic [255:0] wd_queue [$];
  return_t      return_queue [$];
  command_t     command_log [$];
  longint       command_cycle [$];
  int           sch_rd_hold;
  int           sch_wr_hold;
  int           return_delay;
  logic [39:6]  slow_block;
  int           slow_delay;
  logic         return_busy;
  return_t      return_current;

  always @(posedge clk) begin
    if (reset) begin
      sch_rd_ready <= 1'b0;
      sch_wr_ready <= 1'b0;
      dp_wd_ready <= 1'b0;
      fe_wrsp_ready <= 1'b0;
    end else begin
      if (sch_wr_valid && sch_wr_ready) begin
        command_queue.push_back('{1'b0, sch_wr_check, sch_wr_addr, 7'd0, sch_wr_word, sch_wr_lane});
        command_log.push_back('{1'b0, sch_wr_check, sch_wr_addr, 7'd0, sch_wr_word, sch_wr_lane});
        command_cycle.push_back(cycle);
      end
      if (sch_rd_valid && sch_rd_ready) begin
        command_queue.push_back('{1'b1, sch_rd_tag[6], sch_rd_addr, sch_rd_tag, 64'd0, 3'd0});
        command_log.push_back('{1'b1, sch_rd_tag[6], sch_rd_addr, sch_rd_tag, 64'd0, 3'd0});
        command_cycle.push_back(cycle);
      end
      if (dp_wd_valid && dp_wd_ready) begin
        wd_queue.push_back(dp_wd_data);
        if (dp_wd_last != (wd_queue.size() % 2 == 0)) begin
          fail("dp_wd_last out of step");
        end
      end
      sch_rd_ready <= sch_rd_hold == 0 && (!stress || $urandom_range(0, 3) != 0);
      sch_wr_ready <= sch_wr_hold == 0 && (!stress || $urandom_range(0, 3) != 0);
      dp_wd_ready <= !stress || $urandom_range(0, 3) != 0;
      fe_wrsp_ready <= !stress || $urandom_range(0, 3) != 0;
      if (sch_rd_hold > 0) begin
        sch_rd_hold--;
      end
      if (sch_wr_hold > 0) begin
        sch_wr_hold--;
      end
    end
  end

  // Execute commands in order
  always @(posedge clk) begin
    while (command_queue.size() != 0) begin
      command_t command;
      command = command_queue[0];
      if (command.read && !command.check) begin
        return_queue.push_back('{cycle + RETURN_LATENCY + return_delay + (command.addr == slow_block ? slow_delay : 0)
                                 + (stress ? $urandom_range(0, 24) : 0), command.tag, read_data(command.addr)});
      end else if (command.read) begin
        logic [511:0] line;
        for (int lane = 0; lane < 8; lane++) begin
          line[64*lane +: 64] = check_word(command.addr, 3'(lane));
        end
        return_queue.push_back('{cycle + RETURN_LATENCY + return_delay + (stress ? $urandom_range(0, 24) : 0), command.tag, line});
      end else if (command.check) begin
        memory_check[{command.addr, command.lane}] = command.word;
      end else begin
        if (wd_queue.size() < 2) begin
          break;
        end
        memory_data[command.addr] = {wd_queue[1], wd_queue[0]};
        void'(wd_queue.pop_front());
        void'(wd_queue.pop_front());
      end
      void'(command_queue.pop_front());
    end
  end

  // Return both beats of a read on consecutive cycles, oldest due first
  always @(posedge clk) begin
    if (reset) begin
      dp_rd_valid <= 1'b0;
      return_busy <= 1'b0;
    end else if (return_busy) begin
      dp_rd_valid <= 1'b1;
      dp_rd_tag <= return_current.tag;
      dp_rd_beat <= 1'b1;
      dp_rd_data <= return_current.data[511:256];
      return_busy <= 1'b0;
    end else begin
      int pick;
      pick = -1;
      for (int index = 0; index < return_queue.size(); index++) begin
        if (return_queue[index].due <= cycle && (pick < 0 || return_queue[index].due < return_queue[pick].due)) begin
          pick = index;
        end
      end
      if (pick >= 0) begin
        return_current = return_queue[pick];
        return_queue.delete(pick);
        dp_rd_valid <= 1'b1;
        dp_rd_tag <= return_current.tag;
        dp_rd_beat <= 1'b0;
        dp_rd_data <= return_current.data[255:0];
        return_busy <= 1'b1;
      end else begin
        dp_rd_valid <= 1'b0;
      end
    end
  end

  // Reorder buffer stand-in: return input register, decode timing and retire
  typedef struct {
    logic         valid;
    logic [5:0]   slot;
    logic         beat;
    logic [255:0] data;
    logic         ecc_off;
  } decode_stage_t;

  expected_t     slot_expected [64];
  logic [63:0]   slot_open;
  logic [1:0]    slot_decoded [64];
  logic          slot_ecc_off [64];
  decode_stage_t cycle2;
  decode_stage_t cycle3;
  decode_stage_t cycle4;
  int            reads_done;
  int            data_beats;
  int            refused_done;
  logic [5:0]    retire_queue [$];
  logic [6:0]    inject_slot_beat;
  logic          inject_armed;

  always @(posedge clk) begin
    if (reset) begin
      rd1_valid <= 1'b0;
    end else begin
      rd1_valid <= dp_rd_valid;
      rd1_tag <= dp_rd_tag;
      rd1_beat <= dp_rd_beat;
      rd1_data <= dp_rd_data;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      slot_open <= '0;
      cycle2.valid <= 1'b0;
      cycle3.valid <= 1'b0;
      cycle4.valid <= 1'b0;
      decode_valid <= 1'b0;
      retire_valid <= 1'b0;
    end else begin
      // Record each allocation against the next read in request order
      if (alloc_valid) begin
        if (read_queue.size() == 0) begin
          fail("slot allocated without a read");
        end else begin
          if (slot_open[alloc_slot]) begin
            fail($sformatf("slot %0d allocated while open", alloc_slot));
          end
          slot_expected[alloc_slot] = read_queue[0];
          if (alloc_refused != read_queue[0].refused) begin
            fail("refusal flag differs");
          end
          void'(read_queue.pop_front());
          slot_open[alloc_slot] <= 1'b1;
          slot_decoded[alloc_slot] = 2'b00;
          slot_ecc_off[alloc_slot] = alloc_ecc_off;
          if (alloc_refused) begin
            retire_queue.push_back(alloc_slot);
            refused_done++;
          end
        end
      end

      // Check each data beat against the front end's view
      cycle2.valid <= 1'b0;
      if (rd1_valid && !rd1_tag[6]) begin
        logic [511:0] expected;
        expected = slot_expected[rd1_tag[5:0]].data;
        if (!slot_open[rd1_tag[5:0]]) begin
          fail($sformatf("data beat for closed slot %0d", rd1_tag[5:0]));
        end
        if (rd1_data != (rd1_beat ? expected[511:256] : expected[255:0])) begin
          fail($sformatf("slot %0d beat %0d data is not the front end's latest write", rd1_tag[5:0], rd1_beat));
        end
        cycle2 <= '{1'b1, rd1_tag[5:0], rd1_beat, rd1_data, slot_ecc_off[rd1_tag[5:0]]};
        data_beats++;
      end

      // Check the registered check bits in cycle 3
      cycle3 <= cycle2;
      if (cycle3.valid && !cycle3.ecc_off && check_bits != beat_check(cycle3.data)) begin
        fail($sformatf("slot %0d beat %0d check bits %h, expected %h", cycle3.slot, cycle3.beat, check_bits, beat_check(cycle3.data)));
      end

      // Present the decode event in cycle 5
      cycle4 <= cycle3;
      decode_valid <= cycle4.valid;
      decode_sideband <= {1'b1, cycle4.ecc_off, cycle4.slot, cycle4.beat};
      decode_correctable <= (inject_armed && cycle4.valid && inject_slot_beat == {cycle4.slot, cycle4.beat}) ? 4'b0100 : 4'b0000;
      decode_uncorrectable <= 4'b0000;
      if (inject_armed && cycle4.valid && inject_slot_beat == {cycle4.slot, cycle4.beat}) begin
        inject_armed = 1'b0;
      end
      if (cycle4.valid) begin
        slot_decoded[cycle4.slot][cycle4.beat] = 1'b1;
        if (slot_decoded[cycle4.slot] == 2'b11) begin
          retire_queue.push_back(cycle4.slot);
          reads_done++;
        end
      end

      // Retire one slot per cycle
      retire_valid <= 1'b0;
      if (retire_queue.size() != 0 && (!hold || stress)) begin
        retire_valid <= 1'b1;
        retire_slot <= retire_queue[0];
        slot_open[retire_queue[0]] <= 1'b0;
        void'(retire_queue.pop_front());
      end
    end
  end

  // Check-line cache stand-in
  logic [23:0]  cache_tag [128][2];
  logic         cache_valid [128][2];
  logic [511:0] cache_line [128][2];
  logic         stage_valid;
  logic         stage_hit;
  logic         stage_way;
  logic         fill_busy;
  int           fill_step;
  logic [6:0]   install_set;
  logic [23:0]  install_tag;
  logic [511:0] install_line;
  int           fills_received;
  int           fills_installed;
  int           fill_ready_hold;
  logic         partition_stuck;
  logic         install_abort;
  logic [1:0]   recent_history [5][128];
  logic         write_lookup_seen;
  logic [6:0]   write_lookup_set;
  logic [23:0]  write_lookup_tag;
  logic         install_waiting;
  logic         install_way;

  // Bank write queue of the stand-in: words reach the line in push order after a random delay
  typedef struct {
    longint      due;
    logic [6:0]  set;
    logic        way;
    logic [2:0]  lane;
    logic [63:0] word;
  } bank_word_t;

  bank_word_t   bank_queue [$];
  int           word_delay_min;
  int           word_delay_max;
  longint       word_due_last;
  int           words_pushed;
  int           words_written;
  longint       word_written_cycle;
  bank_word_t   word_written_last;

  task automatic preload(logic [39:6] block, logic way);
    logic [6:0]   set;
    logic [511:0] line;
    set = block[15:9];
    for (int lane = 0; lane < 8; lane++) begin
      line[64*lane +: 64] = check_word(check_line_of(block), 3'(lane));
    end
    cache_tag[set][way] = block[39:16];
    cache_valid[set][way] = 1'b1;
    cache_line[set][way] = line;
  endtask

  always @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      result_valid <= 1'b0;
      result_hit <= 1'b0;
      fill_busy = 1'b0;
      fill_ready <= 1'b0;
      pin_query_valid <= 1'b0;
      write_lookup_seen <= 1'b0;
      install_waiting = 1'b0;
      update_written <= 1'b0;
      bank_queue.delete();
      word_due_last = 0;
    end else begin
      // Keep the ways hit by lookups of the last five cycles, which the sequencer's answer does not cover yet
      for (int age = 4; age > 0; age--) begin
        recent_history[age] = recent_history[age - 1];
      end
      for (int set = 0; set < 128; set++) begin
        recent_history[0][set] = 2'b00;
      end
      for (int way = 0; way < 2; way++) begin
        if (lookup_valid && cache_valid[lookup_set][way] && cache_tag[lookup_set][way] == lookup_tag) begin
          recent_history[0][lookup_set][way] = 1'b1;
        end
      end

      // Look up in cycle L, present the result in L+2
      stage_valid <= lookup_valid;
      stage_hit <= 1'b0;
      stage_way <= 1'b0;
      for (int way = 0; way < 2; way++) begin
        if (lookup_valid && cache_valid[lookup_set][way] && cache_tag[lookup_set][way] == lookup_tag) begin
          stage_hit <= 1'b1;
          stage_way <= 1'(way);
        end
      end
      result_valid <= stage_valid;
      result_hit <= stage_valid & stage_hit;
      result_way <= stage_way;

      write_lookup_seen <= lookup_valid & lookup_write;
      write_lookup_set <= lookup_set;
      write_lookup_tag <= lookup_tag;

      // Keep drained low while a word waits for its bank write
      if (drained && bank_queue.size() != 0) begin
        fail("drained while a write-through word is not yet written");
      end

      // Read a bank word in cycle 1, present it in cycle 2
      if (bank_read_valid) begin
        bank_check <= cache_line[bank_read_row[6:0]][bank_read_row[7]][64*bank_read_lane + 32*bank_read_beat +: 32];
      end

      // Write the oldest due word after this cycle's bank read, and report it one cycle later
      update_written <= 1'b0;
      if (bank_queue.size() != 0 && bank_queue[0].due <= cycle) begin
        word_written_last = bank_queue.pop_front();
        cache_line[word_written_last.set][word_written_last.way][64*word_written_last.lane +: 64] = word_written_last.word;
        update_written <= 1'b1;
        word_written_cycle = cycle + 1;
        words_written++;
      end

      // Queue write-through words
      if (update_valid) begin
        longint due;
        if (!update_ready) begin
          fail("update sent while update_ready is low");
        end
        due = cycle + 1 + $urandom_range(word_delay_min, word_delay_max);
        if (due < word_due_last) begin
          due = word_due_last;
        end
        word_due_last = due;
        bank_queue.push_back('{due, update_set, update_way, update_lane, update_word});
        words_pushed++;
      end

      // Take a fill: beat 0, beat 1, pin query, then victim choice.
      // A write lookup of the line from the cycle before beat 0 on aborts the install, as in the partition.
      // The victim is invalidated at once, and the line is written only after the words queued ahead of it.
      if (fill_valid && !fill_beat && fill_ready) begin
        fill_busy = 1'b1;
        fill_step = 0;
        install_set = fill_set;
        install_tag = fill_tag;
        install_line[255:0] = fill_data;
        install_abort = (write_lookup_seen && write_lookup_set == fill_set && write_lookup_tag == fill_tag)
                      || (lookup_valid && lookup_write && lookup_set == fill_set && lookup_tag == fill_tag);
        fills_received++;
      end else if (fill_busy) begin
        if (lookup_valid && lookup_write && lookup_set == install_set && lookup_tag == install_tag) begin
          install_abort = 1'b1;
        end
        fill_step++;
        if (fill_step == 1) begin
          if (!(fill_valid && fill_beat)) begin
            fail("fill beat 1 missing");
          end
          install_line[511:256] = fill_data;
          pin_query_valid <= 1'b1;
          pin_query_set <= install_set;
        end else if (fill_step == 2) begin
          pin_query_valid <= 1'b0;
        end else if (fill_step == 3) begin
          logic duplicate;
          logic [1:0] free;
          duplicate = (cache_valid[install_set][0] && cache_tag[install_set][0] == install_tag)
                    || (cache_valid[install_set][1] && cache_tag[install_set][1] == install_tag);
          free = ~pin_query_ways & ~recent_history[0][install_set] & ~recent_history[1][install_set] & ~recent_history[2][install_set]
               & ~recent_history[3][install_set] & ~recent_history[4][install_set];
          if (!duplicate && free != 2'b00 && !install_abort) begin
            install_way = free[0] ? (cache_valid[install_set][0] && free[1] && !cache_valid[install_set][1]) : 1'b1;
            cache_valid[install_set][install_way] = 1'b0;
            install_waiting = 1'b1;
          end
        end
        if (fill_step >= 3 && !(install_waiting && bank_queue.size() != 0)) begin
          if (install_waiting && !install_abort) begin
            cache_tag[install_set][install_way] = install_tag;
            cache_valid[install_set][install_way] = 1'b1;
            cache_line[install_set][install_way] = install_line;
            fills_installed++;
          end
          install_waiting = 1'b0;
          fill_busy = 1'b0;
        end
      end else if (fill_valid) begin
        fail("fill beat without an accepted beat 0");
      end
      fill_ready <= !fill_busy && !partition_stuck && fill_ready_hold == 0;
      if (fill_ready_hold > 0) begin
        fill_ready_hold--;
      end
    end
  end

  // Step whole cycles, then change inputs clear of the clock edge
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // Under stress, raise holds (with the codec's early detection a cycle ahead), tag-port blocks and partition stalls
  int   hold_spacing;
  logic lookups_held;

  always @(posedge clk) begin
    if (reset || !stress) begin
      hold_spacing <= 0;
      if (!reset && !stress) begin
        detect_valid <= 1'b0;
        detect_correctable <= 1'b0;
        detect_bypassed <= 1'b0;
        hold <= 1'b0;
        lookup_block <= lookups_held;
      end
    end else begin
      hold <= detect_valid & detect_correctable & detect_bypassed;
      if (hold_spacing == 0 && $urandom_range(0, 40) == 0) begin
        detect_valid <= 1'b1;
        detect_correctable <= 1'b1;
        detect_bypassed <= 1'b1;
        hold_spacing <= 4;
      end else begin
        detect_valid <= 1'b0;
        detect_correctable <= 1'b0;
        detect_bypassed <= 1'b0;
        if (hold_spacing > 0) begin
          hold_spacing <= hold_spacing - 1;
        end
      end
      lookup_block <= $urandom_range(0, 30) == 0;
      if ($urandom_range(0, 150) == 0) begin
        cache_usable <= ~cache_usable;
      end
      update_ready <= $urandom_range(0, 4) != 0;
      if ($urandom_range(0, 30) == 0) begin
        fill_ready_hold <= 3;
      end
    end
  end

  // Disable ECC, invalidating the cache stand-in as the partition does, optionally move the base, and enable ECC again
  task automatic cycle_ecc(logic [39:6] base, logic cache_on);
    ecc_enable = 1'b0;
    cache_usable = 1'b0;
    lookups_allowed_for_writes = 1'b0;
    for (int set = 0; set < 128; set++) begin
      cache_valid[set][0] = 1'b0;
      cache_valid[set][1] = 1'b0;
    end
    if (fill_busy) begin
      install_abort = 1'b1;
    end
    wait_cycles(6);
    check_base = base;
    bases.push_back(base);
    wait_cycles(6);
    ecc_enable = 1'b1;
    cache_usable = cache_on;
    lookups_allowed_for_writes = 1'b1;
  endtask

  // Wait for the units to finish all traffic
  task automatic settle(int limit = 2000);
    int count;
    count = 0;
    while ((request_queue.size() != 0 || beat_queue.size() != 0 || read_queue.size() != 0 || slot_open != '0
            || write_response_queue.size() != 0 || return_queue.size() != 0 || return_busy || command_queue.size() != 0
            || !drained || fill_busy || retire_queue.size() != 0) && count < limit) begin
      wait_cycles(1);
      count++;
    end
    wait_cycles(4);
    if (count >= limit) begin
      fail("traffic did not drain");
    end
  endtask

  // Print the command stream with +trace
  always @(posedge clk) begin
    if (!reset && $test$plusargs("trace")) begin
      if (sch_rd_valid && sch_rd_ready) begin
        $display("%0d sch_rd addr %h tag %h", cycle, sch_rd_addr, sch_rd_tag);
      end
      if (sch_wr_valid && sch_wr_ready) begin
        $display("%0d sch_wr addr %h check %0d lane %0d word %h", cycle, sch_wr_addr, sch_wr_check, sch_wr_lane, sch_wr_word);
      end
      if (alloc_valid) begin
        $display("%0d alloc slot %0d", cycle, alloc_slot);
      end
      if (request_valid) begin
        $display("%0d dispatch write %0d block %h lookup %0d hit %0d way %0d", cycle, request_write, request_block, request_lookup, result_hit, result_way);
      end
      if (fill_valid) begin
        $display("%0d fill beat %0d set %h tag %h", cycle, fill_beat, fill_set, fill_tag);
      end
      if (bank_read_valid) begin
        $display("%0d bank read row %h lane %0d beat %0d", cycle, bank_read_row, bank_read_lane, bank_read_beat);
      end
      if (update_valid) begin
        $display("%0d update set %h way %0d lane %0d", cycle, update_set, update_way, update_lane);
      end
      if (rd1_valid) begin
        $display("%0d rd1 tag %h beat %0d", cycle, rd1_tag, rd1_beat);
      end
    end
  end

  // Find logged commands
  function automatic int find_command(logic read, logic check, logic [39:6] addr, int from = 0);
    for (int index = from; index < command_log.size(); index++) begin
      if (command_log[index].read == read && command_log[index].check == check && command_log[index].addr == addr) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic int count_commands(logic read, logic check, logic [39:6] addr, int from = 0);
    int count;
    count = 0;
    for (int index = from; index < command_log.size(); index++) begin
      if (command_log[index].read == read && command_log[index].check == check && command_log[index].addr == addr) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic logic [39:0] address(logic [30:0] line, logic [2:0] lane);
    return {line, lane, 6'd0};
  endfunction

  // Record fills sent by the sequencer
  int fill_beats_sent;

  always @(posedge clk) begin
    if (!reset && fill_valid) begin
      fill_beats_sent++;
    end
  end

  // Watch errors
  int         error_events;
  logic [39:5] last_error_address;
  logic [3:0]  last_error_mask;

  always @(posedge clk) begin
    if (!reset && error_valid) begin
      error_events++;
      last_error_address = error_address;
      last_error_mask = error_word_mask;
    end
  end

  // Tests
  initial begin
    int mark;
    int fills_before;
    int index;
    logic [511:0] data;
    logic [1:0] ways;
    int mixed_requests;

    errors = 0;
    cycle = 0;
    stress = 1'b0;
    reset = 1'b1;
    scan_en = 1'b0;
    accept_enable = 1'b0;
    ecc_enable = 1'b1;
    cache_usable = 1'b1;
    lookups_allowed_for_writes = 1'b1;
    check_base = CHECK_BASE;
    hold = 1'b0;
    detect_valid = 1'b0;
    detect_correctable = 1'b0;
    detect_bypassed = 1'b0;
    lookup_block = 1'b0;
    lookups_held = 1'b0;
    bases.push_back(CHECK_BASE);
    update_ready = 1'b1;
    word_delay_min = 0;
    word_delay_max = 3;
    words_pushed = 0;
    words_written = 0;
    beats_stalled = 1'b0;
    sch_rd_hold = 0;
    sch_wr_hold = 0;
    return_delay = 0;
    slow_block = '1;
    slow_delay = 0;
    fill_ready_hold = 0;
    partition_stuck = 1'b0;
    inject_armed = 1'b0;
    for (int set = 0; set < 128; set++) begin
      cache_valid[set][0] = 1'b0;
      cache_valid[set][1] = 1'b0;
      for (int age = 0; age < 5; age++) begin
        recent_history[age][set] = 2'b00;
      end
    end
    wait_cycles(5);
    reset <= 1'b0;
    wait_cycles(3);
    if (fe_req_ready || fe_wd_ready) begin
      fail("ready raised before accept_enable");
    end
    accept_enable <= 1'b1;
    wait_cycles(2);

    // Hit read: no check read, one data read, bank word used
    $display("check_sequencer unit: hit read");
    preload(34'h0_0000_1000, 1'b0);
    mark = command_log.size();
    send(1'b0, 40'h00_0004_0000);
    settle();
    if (count_commands(1'b1, 1'b1, check_line_of(34'h0_0000_1000), mark) != 0) begin
      fail("hit read sent a check read");
    end
    if (count_commands(1'b1, 1'b0, 34'h0_0000_1000, mark) != 1) begin
      fail("hit read did not send exactly one data read");
    end

    // Miss read: check read ahead of the data read, fill sent and installed
    $display("check_sequencer unit: miss read");
    mark = command_log.size();
    fills_before = fills_installed;
    send(1'b0, address(31'h0000_0100, 3'd5));
    settle();
    index = find_command(1'b1, 1'b1, check_line_of(34'h0_0000_0805), mark);
    if (index < 0 || find_command(1'b1, 1'b0, 34'h0_0000_0805, mark) < index) begin
      fail("miss read: data read not behind its check read");
    end
    if (fills_installed != fills_before + 1) begin
      fail("miss read: fill not installed");
    end

    // Two merged misses: one check read for both
    $display("check_sequencer unit: merged misses");
    mark = command_log.size();
    return_delay = 20;
    send(1'b0, address(31'h0000_0300, 3'd1));
    send(1'b0, address(31'h0000_0300, 3'd6));
    settle();
    return_delay = 0;
    if (count_commands(1'b1, 1'b1, check_line_of({31'h0000_0300, 3'd0}), mark) != 1) begin
      fail("merged misses: expected exactly one check read");
    end
    if (count_commands(1'b1, 1'b0, {31'h0000_0300, 3'd1}, mark) != 1 || count_commands(1'b1, 1'b0, {31'h0000_0300, 3'd6}, mark) != 1) begin
      fail("merged misses: data reads missing");
    end

    // R1: write then read of one block under sch_wr backpressure, hit and miss
    $display("check_sequencer unit: write then read under backpressure");
    for (int hit = 0; hit < 2; hit++) begin
      logic [39:6] block;
      block = hit ? 34'h0_0000_3002 : 34'h0_0000_5003;
      if (hit) begin
        preload(block, 1'b1);
      end
      mark = command_log.size();
      data = {16{$urandom()}};
      sch_wr_hold = 40;
      send(1'b1, {block, 6'd0}, data);
      send(1'b0, {block, 6'd0});
      settle();
      index = find_command(1'b1, 1'b0, block, mark);
      if (index < find_command(1'b0, 1'b0, block, mark) || index < find_command(1'b0, 1'b1, check_line_of(block), mark)) begin
        fail("R1: read accepted ahead of the older write");
      end
    end

    // Rule 2: a read behind a write hit waits until the partition has written the word into its bank
    $display("check_sequencer unit: read behind a write hit held in the partition");
    word_delay_min = 40;
    word_delay_max = 300;
    for (int trial = 0; trial < 6; trial++) begin
      logic [39:6]  block;
      longint       push_cycle;
      int           written_before;
      block = {24'h000031, 7'(trial + 8), 3'(trial)};
      preload(block, 1'(trial));
      mark = command_log.size();
      written_before = words_written;
      data = {16{$urandom()}};
      send(1'b1, {block, 6'd0}, data);
      send(1'b0, {block, 6'd0});
      if (trial >= 3) begin
        send(1'b0, {block[39:9], 3'(trial + 1), 6'd0});
      end
      push_cycle = 0;
      while (push_cycle == 0) begin
        wait_cycles(1);
        if (words_pushed > written_before) begin
          push_cycle = cycle;
        end
      end
      settle(1000);
      for (int count = 0; count < 400 && words_written == written_before; count++) begin
        wait_cycles(1);
      end
      index = find_command(1'b1, 1'b0, block, mark);
      if (words_written != written_before + 1 || word_written_last.set != block[15:9] || word_written_last.lane != block[8:6]) begin
        fail("held write hit: its word was not pushed and written once");
      end else if (index < 0) begin
        fail("held write hit: no data read of the younger read");
      end else if (command_cycle[index] <= word_written_cycle) begin
        fail($sformatf("held write hit: data read accepted in cycle %0d, word written pulse in cycle %0d",
                       command_cycle[index], word_written_cycle));
      end
      if (trial >= 3 && find_command(1'b1, 1'b0, {block[39:9], 3'(trial + 1)}, mark) < 0) begin
        fail("held write hit: read of another block of the line missing");
      end
    end
    word_delay_min = 0;
    word_delay_max = 3;

    // Rule 2 holds only reads of the written block: hits and ECC-off reads of other blocks are sent past it
    $display("check_sequencer unit: reads past a read held by late write beats");
    for (int ecc_off = 0; ecc_off < 2; ecc_off++) begin
      logic [39:6] held;
      logic [39:6] neighbour;
      logic [39:6] other;
      string       mode;
      mode = "on";
      if (ecc_off) begin
        mode = "off";
      end
      held = ecc_off ? 34'h0_0002_1000 : 34'h0_0002_3002;
      neighbour = {held[39:9], 3'd5};
      other = ecc_off ? 34'h0_0002_5001 : 34'h0_0002_7001;
      ecc_enable = !ecc_off;
      cache_usable = !ecc_off;
      if (!ecc_off) begin
        preload(held, 1'b0);
        preload(other, 1'b1);
      end
      mark = command_log.size();
      beats_stalled = 1'b1;
      send(1'b1, {held, 6'd0}, {16{$urandom()}});
      send(1'b0, {held, 6'd0});
      send(1'b0, {other, 6'd0});
      send(1'b0, {neighbour, 6'd0});
      wait_cycles(100);
      if (find_command(1'b1, 1'b0, held, mark) >= 0) begin
        fail("late write beats: read sent ahead of the older write to its block");
      end
      if (find_command(1'b1, 1'b0, other, mark) < 0) begin
        fail($sformatf("late write beats, ECC %s: read of another line held behind the read of the written block", mode));
      end
      if (find_command(1'b1, 1'b0, neighbour, mark) < 0) begin
        fail($sformatf("late write beats, ECC %s: read of another block of the line held behind the read of the written block",
                       mode));
      end
      beats_stalled = 1'b0;
      settle();
      ecc_enable = 1'b1;
      cache_usable = 1'b1;
    end

    // A slow return of X holds a write hit's word to X (rule 1) and a younger read of X (rule 2), and nothing else
    $display("check_sequencer unit: reads past a read held by a slow return");
    begin
      logic [39:6] slow;
      logic [39:6] written;
      logic [39:6] other;
      slow = 34'h0_0002_9083;
      written = 34'h0_0002_B104;
      other = 34'h0_0002_D186;
      preload(slow, 1'b0);
      preload(written, 1'b1);
      preload(other, 1'b0);
      slow_block = slow;
      slow_delay = 300;
      mark = command_log.size();
      send(1'b0, {slow, 6'd0});
      send(1'b1, {slow, 6'd0}, {16{$urandom()}});
      send(1'b0, {slow, 6'd0});
      send(1'b1, {written, 6'd0}, {16{$urandom()}});
      send(1'b0, {written, 6'd0});
      send(1'b0, {other, 6'd0});
      wait_cycles(150);
      if (count_commands(1'b1, 1'b0, slow, mark) != 1) begin
        fail("slow return: read of X sent ahead of the write hit's word to X");
      end
      if (find_command(1'b1, 1'b0, other, mark) < 0) begin
        fail("slow return: read of an unwritten block held behind the read of X");
      end
      if (find_command(1'b1, 1'b0, written, mark) < 0) begin
        fail("slow return: read behind a write hit to another block held until the return of X");
      end
      settle();
      slow_block = '1;
      slow_delay = 0;
    end

    // Words of write hits to one block reach the bank in request order, wherever the write entries wrap
    $display("check_sequencer unit: write hits of one block released together");
    for (int trial = 0; trial < 8; trial++) begin
      logic [39:6] block;
      block = {24'h000033, 7'(trial + 16), 3'(trial)};
      preload(block, 1'(trial));
      slow_block = block;
      slow_delay = 60;
      send(1'b0, {block, 6'd0});
      send(1'b1, {block, 6'd0}, {16{$urandom()}});
      send(1'b1, {block, 6'd0}, {16{$urandom()}});
      send(1'b1, {24'h000035, 7'(trial + 16), 3'(trial), 6'd0}, {16{$urandom()}});
      settle();
      slow_block = '1;
      slow_delay = 0;
      send(1'b0, {block, 6'd0});
      settle();
    end

    // R2: a write into a line whose fill is outstanding; the fill is not installed
    $display("check_sequencer unit: write into a line with its fill outstanding");
    mark = command_log.size();
    fills_before = fills_installed;
    return_delay = 30;
    data = {16{$urandom()}};
    send(1'b0, address(31'h0000_0700, 3'd0));
    wait_cycles(12);
    send(1'b1, address(31'h0000_0700, 3'd4), data);
    settle();
    return_delay = 0;
    if (fills_installed != fills_before) begin
      fail("R2: fill installed after a write to its line");
    end
    send(1'b0, address(31'h0000_0700, 3'd4));
    send(1'b0, address(31'h0000_0700, 3'd0));
    settle();

    // Rule 1: read then write of one block; the write waits for the read's data read
    $display("check_sequencer unit: read then write of one block");
    for (int hit = 0; hit < 2; hit++) begin
      logic [39:6] block;
      block = hit ? 34'h0_0000_6007 : 34'h0_0000_7007;
      if (hit) begin
        preload(block, 1'b0);
      end
      mark = command_log.size();
      data = {16{$urandom()}};
      sch_rd_hold = 30;
      return_delay = 10;
      send(1'b0, {block, 6'd0});
      send(1'b1, {block, 6'd0}, data);
      settle();
      return_delay = 0;
      index = find_command(1'b0, 1'b0, block, mark);
      if (index < 0 || index < find_command(1'b1, 1'b0, block, mark)) begin
        fail("rule 1: write accepted ahead of the older read");
      end
    end
    send(1'b0, {34'h0_0000_6007, 6'd0});
    send(1'b0, {34'h0_0000_7007, 6'd0});
    settle();

    // Fill drop: partition busy at beat 0, and cache not usable
    $display("check_sequencer unit: fill send and drop");
    mark = fill_beats_sent;
    partition_stuck = 1'b1;
    send(1'b0, address(31'h0000_0900, 3'd2));
    settle();
    partition_stuck = 1'b0;
    if (fill_beats_sent != mark) begin
      fail("fill sent while fill_ready was low");
    end
    cache_usable = 1'b0;
    send(1'b0, address(31'h0000_0A00, 3'd2));
    settle();
    cache_usable = 1'b1;
    if (fill_beats_sent != mark) begin
      fail("fill sent while the cache was not usable");
    end
    send(1'b0, address(31'h0000_0B00, 3'd2));
    settle();
    if (fill_beats_sent != mark + 2) begin
      fail("fill not sent as two beats");
    end

    // Pin answers: a read hit pins its way until decoded, a write hit until its word is pushed.
    // The sequencer compares against its own copy of the last fill's set, so the set is forced there.
    $display("check_sequencer unit: pin answers");
    preload(34'h0_0001_2003, 1'b1);
    return_delay = 30;
    send(1'b0, {34'h0_0001_2003, 6'd0});
    wait_cycles(12);
    force pin_query_valid = 1'b1;
    force sequencer.pin_set = 7'(34'h0_0001_2003 >> 3);
    wait_cycles(1);
    wait_cycles(1);
    ways = pin_query_ways;
    release pin_query_valid;
    release sequencer.pin_set;
    if (ways != 2'b10) begin
      fail($sformatf("pin for a read hit: ways %b, expected 10", ways));
    end
    settle();
    force pin_query_valid = 1'b1;
    force sequencer.pin_set = 7'(34'h0_0001_2003 >> 3);
    wait_cycles(1);
    wait_cycles(1);
    ways = pin_query_ways;
    release pin_query_valid;
    release sequencer.pin_set;
    if (ways != 2'b00) begin
      fail("pin held after decode");
    end
    return_delay = 0;
    update_ready = 1'b0;
    preload(34'h0_0001_4001, 1'b0);
    send(1'b1, {34'h0_0001_4001, 6'd0}, {16{$urandom()}});
    wait_cycles(20);
    force pin_query_valid = 1'b1;
    force sequencer.pin_set = 7'(34'h0_0001_4001 >> 3);
    wait_cycles(1);
    wait_cycles(1);
    ways = pin_query_ways;
    release pin_query_valid;
    release sequencer.pin_set;
    if (ways != 2'b01) begin
      fail($sformatf("pin for a write hit: ways %b, expected 01", ways));
    end
    update_ready = 1'b1;
    settle();
    send(1'b0, {34'h0_0001_4001, 6'd0});
    settle();

    // Error event with the beat address
    $display("check_sequencer unit: error event");
    mark = error_events;
    send(1'b0, address(31'h0000_0C00, 3'd3));
    fork
      begin
        wait (alloc_valid);
        inject_slot_beat = {alloc_slot, 1'b1};
        inject_armed = 1'b1;
      end
    join_none
    settle();
    if (error_events != mark + 1 || last_error_address != {31'h0000_0C00, 3'd3, 1'b1} || last_error_mask != 4'b0100) begin
      fail("error event missing or wrong");
    end

    // Refused read and write
    $display("check_sequencer unit: refusal");
    send(1'b0, {CHECK_BASE + 34'd8, 6'd0});
    send(1'b1, {CHECK_BASE + 34'd9, 6'd0}, {16{$urandom()}});
    settle();

    // A check read held by rule 3 across ECC disable and a base change goes to the line under the base at acceptance
    $display("check_sequencer unit: check read held across a base change");
    cache_usable = 1'b0;
    mark = command_log.size();
    beats_stalled = 1'b1;
    send(1'b1, address(31'h0000_0D00, 3'd2), {16{$urandom()}});
    send(1'b0, address(31'h0000_0D00, 3'd5));
    wait_cycles(20);
    cycle_ecc(MOVED_BASE, 1'b0);
    beats_stalled = 1'b0;
    settle();
    if (count_commands(1'b0, 1'b1, CHECK_BASE + 34'h0_0000_0D00, mark) != 1) begin
      fail("base change: write's check command not at the line under the base at acceptance");
    end
    if (count_commands(1'b1, 1'b1, CHECK_BASE + 34'h0_0000_0D00, mark) != 1
        || count_commands(1'b1, 1'b1, MOVED_BASE + 34'h0_0000_0D00, mark) != 0) begin
      fail("base change: read's check read not at the line under the base at acceptance");
    end
    cycle_ecc(CHECK_BASE, 1'b1);

    // A fill of a read accepted before ECC was disabled is dropped, with the base kept and with it moved
    $display("check_sequencer unit: fill across ECC disable");
    for (int moved = 0; moved < 2; moved++) begin
      logic [30:0] line;
      line = 31'h0000_0E00 + 31'(moved);
      mark = command_log.size();
      fills_before = fills_installed;
      index = fill_beats_sent;
      return_delay = 60;
      send(1'b0, address(line, 3'd1));
      while (find_command(1'b1, 1'b1, check_line_of({line, 3'd0}), mark) < 0) begin
        wait_cycles(1);
      end
      cycle_ecc(moved ? MOVED_BASE : CHECK_BASE, 1'b1);
      return_delay = 0;
      settle();
      if (fill_beats_sent != index || fills_installed != fills_before) begin
        fail($sformatf("fill across ECC disable (base moved %0d): fill of the older read sent", moved));
      end
      mark = command_log.size();
      send(1'b0, address(line, 3'd4));
      settle();
      if (count_commands(1'b1, 1'b1, check_line_of({line, 3'd0}), mark) != 1) begin
        fail($sformatf("fill across ECC disable (base moved %0d): younger read did not miss", moved));
      end
      cycle_ecc(CHECK_BASE, 1'b1);
    end

    // Requests held in the mapper across a base change keep their mapping and do not look up.
    // The line is placed in the cache stand-in under the new base, as an install after the change would.
    $display("check_sequencer unit: requests held in the mapper across a base change");
    mark = command_log.size();
    index = words_pushed;
    fills_before = fill_beats_sent;
    lookups_held = 1'b1;
    send(1'b1, address(31'h0000_0F00, 3'd3), {16{$urandom()}});
    send(1'b0, address(31'h0000_0F00, 3'd6));
    wait_cycles(10);
    cycle_ecc(MOVED_BASE, 1'b1);
    preload({31'h0000_0F00, 3'd0}, 1'b0);
    wait_cycles(5);
    lookups_held = 1'b0;
    settle();
    if (count_commands(1'b0, 1'b1, CHECK_BASE + 34'h0_0000_0F00, mark) != 1) begin
      fail("held in the mapper: write's check command not at the line under the base at acceptance");
    end
    if (count_commands(1'b1, 1'b1, CHECK_BASE + 34'h0_0000_0F00, mark) != 1) begin
      fail("held in the mapper: read did not send its check read to the line under the base at acceptance");
    end
    if (words_pushed != index) begin
      fail("held in the mapper: write looked up a line installed after ECC was disabled");
    end
    if (fill_beats_sent != fills_before) begin
      fail("held in the mapper: fill of the older read sent");
    end

    // A read accepted under a new base never merges with a leader of the old one
    $display("check_sequencer unit: no merge across a base change");
    cycle_ecc(CHECK_BASE, 1'b0);
    mark = command_log.size();
    return_delay = 60;
    send(1'b0, address(31'h0000_1100, 3'd2));
    while (find_command(1'b1, 1'b1, CHECK_BASE + 34'h0_0000_1100, mark) < 0) begin
      wait_cycles(1);
    end
    cycle_ecc(MOVED_BASE, 1'b0);
    send(1'b0, address(31'h0000_1100, 3'd7));
    return_delay = 0;
    settle();
    if (count_commands(1'b1, 1'b1, MOVED_BASE + 34'h0_0000_1100, mark) != 1) begin
      fail("merge across a base change: the younger read sent no check read under its own base");
    end
    cycle_ecc(CHECK_BASE, 1'b1);

    // Mixed traffic
    $display("check_sequencer unit: mixed traffic");
    if (!$value$plusargs("mixed=%d", mixed_requests)) begin
      mixed_requests = 300;
    end
    stress = 1'b1;
    word_delay_max = 40;
    for (int request = 0; request < mixed_requests; request++) begin
      logic [39:6] block;
      block = {24'(24'h40 + $urandom_range(0, 5)), 7'($urandom_range(0, 3)), 3'($urandom_range(0, 7))};
      if ($urandom_range(0, 2) == 0) begin
        send(1'b1, {block, 6'd0}, {16{$urandom()}});
      end else begin
        send(1'b0, {block, 6'd0});
      end
      if (request % 50 == 0) begin
        sch_wr_hold = 15;
        sch_rd_hold = 10;
      end
    end
    settle(40 * mixed_requests + 2000);
    stress = 1'b0;
    word_delay_max = 3;
    cache_usable = 1'b1;
    update_ready = 1'b1;
    wait_cycles(5);
    if (words_written != words_pushed) begin
      fail($sformatf("%0d write-through words pushed, %0d written", words_pushed, words_written));
    end

    $display("check_sequencer unit: %0d data beats, %0d reads, %0d refused, %0d write responses, %0d fills installed, %0d words written",
             data_beats, reads_done, refused_done, write_responses, fills_installed, words_written);
    if (errors == 0) begin
      $display("check_sequencer unit: PASS");
    end else begin
      $display("check_sequencer unit: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2000000;
    $display("check_sequencer unit: FAIL (timeout)");
    $finish;
  end

endmodule
