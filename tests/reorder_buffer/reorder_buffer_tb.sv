// Reorder buffer unit testbench
module reorder_buffer_tb;

  import iecc_pkg::*;

  localparam int NONE = 0;
  localparam int CORRECTABLE = 1;
  localparam int UNCORRECTABLE = 2;

  logic         clk;
  logic         reset;
  logic         scan_en;
  logic         dp_rd_valid;
  logic [6:0]   dp_rd_tag;
  logic         dp_rd_beat;
  logic [255:0] dp_rd_data;
  logic         rd1_valid;
  logic [6:0]   rd1_tag;
  logic         rd1_beat;
  logic [255:0] rd1_data;
  logic         dec_valid;
  logic [255:0] dec_data;
  logic [8:0]   dec_sideband;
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
  logic         fe_rsp_valid;
  logic         fe_rsp_ready;
  logic [7:0]   fe_rsp_id;
  logic [6:0]   fe_rsp_handle;
  logic [255:0] fe_rsp_data;
  logic         fe_rsp_resend;
  logic         fe_sts_valid;
  logic [6:0]   fe_sts_handle;
  logic [1:0]   fe_sts_code;

  typedef struct {
    logic [6:0]   handle;
    logic [7:0]   id;
    logic [255:0] data;
    longint       at;
  } transfer_t;

  longint       cycle;
  int           errors;
  bit           trace;
  int           checks;

  logic [255:0] good_data [128];
  logic [255:0] sent_data [128];
  int           kind [128];
  longint       return_cycle [128];
  bit           expect_bypass [128];
  int           transfers [128];
  bit           final_seen [128];
  bit           slot_open [64];
  bit           slot_refused [64];
  bit           slot_ecc_off [64];
  logic [7:0]   slot_id [64];
  longint       slot_alloc_cycle [64];
  int           id_order [256][$];
  transfer_t    pending [$];
  int           returned_at [longint];
  bit           stall_at [longint];
  bit           stall_all;
  bit           reset_before;

  int           hold_count;
  longint       last_hold;
  int           recall_count;
  int           transfer_count;
  longint       first_transfer;
  longint       last_transfer;
  bit           offered_stalled;
  logic [6:0]   offered_handle;
  logic [7:0]   offered_id;
  logic [255:0] offered_data;
  logic         offered_resend;

  logic         syndrome_valid;
  logic [8:0]   syndrome_sideband;
  logic [255:0] syndrome_data;
  int           syndrome_kind;

  reorder_buffer dut (.*);

  // Run the clock
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  function automatic logic [255:0] random_beat();
    for (int word = 0; word < 8; word++) begin
      random_beat[32*word +: 32] = $urandom;
    end
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("reorder unit: ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // Model the codec: syndromes in cycle 4, corrected beat in cycle 5.
  // It flags errors on ECC-disabled beats as well, which the unit must ignore.
  assign syndrome_kind = kind[syndrome_sideband[6:0]];
  assign detect_valid = syndrome_valid;
  assign detect_correctable = syndrome_valid && syndrome_kind == CORRECTABLE;
  assign detect_sideband = syndrome_sideband;

  always @(posedge clk) begin
    syndrome_sideband <= dec_sideband;
    syndrome_data <= dec_data;
    decode_sideband <= syndrome_sideband;
    decode_data <= (syndrome_kind == CORRECTABLE && !syndrome_sideband[7]) ? good_data[syndrome_sideband[6:0]] : syndrome_data;
    if (reset) begin
      syndrome_valid <= 1'b0;
      decode_valid <= 1'b0;
      decode_correctable <= '0;
      decode_uncorrectable <= '0;
    end else begin
      syndrome_valid <= dec_valid;
      decode_valid <= syndrome_valid;
      decode_correctable <= (syndrome_valid && syndrome_kind == CORRECTABLE) ? 4'b0010 : 4'b0000;
      decode_uncorrectable <= (syndrome_valid && syndrome_kind == UNCORRECTABLE) ? 4'b0001 : 4'b0000;
    end
  end

  // Drive the ready
  always @(negedge clk) begin
    fe_rsp_ready <= !(stall_all || stall_at.exists(cycle));
  end

  // Judge a status against its transfer
  function automatic void judge(transfer_t transfer, logic [1:0] code);
    logic [6:0]   handle;
    logic [5:0]   slot;
    logic [1:0]   expected;
    logic [255:0] expected_data;

    handle = transfer.handle;
    slot = handle[6:1];
    if (code == STATUS_RECALL) begin
      recall_count++;
      if (slot_ecc_off[slot]) begin
        fail($sformatf("ECC-disabled handle %0d recalled", handle));
      end
      if (final_seen[handle]) begin
        fail($sformatf("handle %0d recalled after its final status", handle));
      end
      return;
    end
    if (final_seen[handle]) begin
      fail($sformatf("handle %0d got a second final status", handle));
    end
    final_seen[handle] = 1'b1;
    if (slot_refused[slot]) begin
      expected = STATUS_REFUSED;
      expected_data = '0;
    end else if (!slot_ecc_off[slot] && kind[handle] == UNCORRECTABLE) begin
      expected = STATUS_POISON;
      expected_data = sent_data[handle];
    end else begin
      expected = STATUS_CLEAN;
      expected_data = good_data[handle];
    end
    checks++;
    if (code != expected) begin
      fail($sformatf("handle %0d status %0d, expected %0d", handle, code, expected));
    end
    if (transfer.data != expected_data) begin
      fail($sformatf("handle %0d final data differs", handle));
    end
    if (id_order[transfer.id].size() == 0 || id_order[transfer.id][0] != int'(handle)) begin
      fail($sformatf("handle %0d of ID %0d out of order", handle, transfer.id));
    end else begin
      void'(id_order[transfer.id].pop_front());
    end
  endfunction

  // Check every cycle
  always @(posedge clk) begin
    if (reset) begin
      offered_stalled = 1'b0;
      if (reset_before && (fe_rsp_valid || fe_sts_valid || retire_valid || hold)) begin
        fail("output active during reset");
      end
    end else begin
      if (dp_rd_valid && !dp_rd_tag[6]) begin
        returned_at[cycle] = int'({dp_rd_tag[5:0], dp_rd_beat});
        return_cycle[{dp_rd_tag[5:0], dp_rd_beat}] = cycle;
      end

      if (trace) begin
        if (alloc_valid) $display("trace %0d alloc slot %0d id %0d refused %0d ecc_off %0d", cycle, alloc_slot, alloc_id, alloc_refused, alloc_ecc_off);
        if (dp_rd_valid) $display("trace %0d return tag %0h beat %0d kind %0d", cycle, dp_rd_tag, dp_rd_beat, kind[{dp_rd_tag[5:0], dp_rd_beat}]);
        if (fe_rsp_valid) $display("trace %0d offer %0d id %0d resend %0d ready %0d", cycle, fe_rsp_handle, fe_rsp_id, fe_rsp_resend, fe_rsp_ready);
        if (fe_sts_valid) $display("trace %0d status %0d code %0d", cycle, fe_sts_handle, fe_sts_code);
        if (retire_valid) $display("trace %0d retire %0d", cycle, retire_slot);
        if (hold) $display("trace %0d hold", cycle);
      end

      if (offered_stalled) begin
        checks++;
        if (!fe_rsp_valid || fe_rsp_handle != offered_handle || fe_rsp_id != offered_id || fe_rsp_data != offered_data || fe_rsp_resend != offered_resend) begin
          fail("offered beat changed before acceptance");
        end
      end

      if (fe_rsp_valid && fe_rsp_ready) begin
        transfer_t transfer;
        logic [6:0] handle;

        handle = fe_rsp_handle;
        checks++;
        if (!slot_open[handle[6:1]]) begin
          fail($sformatf("transfer of handle %0d of a closed slot", handle));
        end
        if (fe_rsp_id != slot_id[handle[6:1]]) begin
          fail($sformatf("handle %0d carries ID %0d", handle, fe_rsp_id));
        end
        if (fe_rsp_resend != (transfers[handle] > 0)) begin
          fail($sformatf("handle %0d resend flag %0d after %0d transfers", handle, fe_rsp_resend, transfers[handle]));
        end
        if (transfers[handle] == 0 && expect_bypass[handle] && cycle - return_cycle[handle] != 3) begin
          fail($sformatf("handle %0d left %0d cycles after its return", handle, cycle - return_cycle[handle]));
        end
        transfers[handle]++;
        transfer.handle = handle;
        transfer.id = fe_rsp_id;
        transfer.data = fe_rsp_data;
        transfer.at = cycle;
        pending.push_back(transfer);
        if (transfer_count == 0) begin
          first_transfer = cycle;
        end
        transfer_count++;
        last_transfer = cycle;
      end

      if (pending.size() > 0 && pending[0].at == cycle - 2) begin
        checks++;
        if (!fe_sts_valid || fe_sts_handle != pending[0].handle) begin
          fail($sformatf("no status for handle %0d two cycles after its transfer", pending[0].handle));
        end else begin
          judge(pending[0], fe_sts_code);
        end
        void'(pending.pop_front());
      end else if (fe_sts_valid) begin
        fail("status without a transfer");
      end

      if (retire_valid) begin
        checks++;
        if (!slot_open[retire_slot] || !final_seen[{retire_slot, 1'b0}] || !final_seen[{retire_slot, 1'b1}]) begin
          fail($sformatf("slot %0d retired early", retire_slot));
        end
        slot_open[retire_slot] = 1'b0;
      end

      if (hold) begin
        hold_count++;
        checks++;
        if (last_hold == cycle - 1) begin
          fail("hold longer than one cycle");
        end
        if (!returned_at.exists(cycle - 5) || kind[returned_at[cycle - 5]] != CORRECTABLE) begin
          fail("hold without a correctable beat five cycles earlier");
        end
        last_hold = cycle;
      end

      offered_stalled = fe_rsp_valid && !fe_rsp_ready;
      offered_handle = fe_rsp_handle;
      offered_id = fe_rsp_id;
      offered_data = fe_rsp_data;
      offered_resend = fe_rsp_resend;
    end
    reset_before = reset;
    cycle++;
  end

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic allocate(int slot, int id, bit refused = 1'b0, bit ecc_off = 1'b0);
    present_allocation(slot, id, refused, ecc_off);
    @(negedge clk);
    alloc_valid = 1'b0;
  endtask

  function automatic void present_allocation(int slot, int id, bit refused, bit ecc_off);
    if (slot_open[slot]) begin
      fail($sformatf("test allocates open slot %0d", slot));
    end
    slot_open[slot] = 1'b1;
    slot_refused[slot] = refused;
    slot_ecc_off[slot] = ecc_off;
    slot_id[slot] = 8'(id);
    slot_alloc_cycle[slot] = cycle;
    for (int beat = 0; beat < 2; beat++) begin
      logic [6:0] handle;

      handle = 7'({slot, beat[0]});
      final_seen[handle] = 1'b0;
      transfers[handle] = 0;
      expect_bypass[handle] = 1'b0;
      kind[handle] = NONE;
      good_data[handle] = refused ? '0 : random_beat();
      sent_data[handle] = good_data[handle];
      id_order[id].push_back(int'(handle));
    end
    alloc_valid = 1'b1;
    alloc_slot = 6'(slot);
    alloc_id = 8'(id);
    alloc_refused = refused;
    alloc_ecc_off = ecc_off;
  endfunction

  // Present one beat on the data path; ECC-disabled beats keep their data
  task automatic drive_beat(int slot, int beat, int error_kind, bit bypass_expected);
    logic [6:0]   handle;
    logic [255:0] data;

    handle = 7'({slot, beat[0]});
    kind[handle] = error_kind;
    expect_bypass[handle] = bypass_expected;
    data = good_data[handle];
    if (!slot_ecc_off[slot] && error_kind == CORRECTABLE) begin
      data[64*(handle%4) + handle%64] = ~data[64*(handle%4) + handle%64];
    end
    if (!slot_ecc_off[slot] && error_kind == UNCORRECTABLE) begin
      data[3:2] = ~data[3:2];
    end
    sent_data[handle] = data;
    dp_rd_valid = 1'b1;
    dp_rd_tag = {1'b0, 6'(slot)};
    dp_rd_beat = beat[0];
    dp_rd_data = data;
  endtask

  task automatic return_read(int slot, int kind0 = NONE, int kind1 = NONE, bit bypass_expected = 1'b0);
    drive_beat(slot, 0, kind0, bypass_expected);
    @(negedge clk);
    drive_beat(slot, 1, kind1, bypass_expected);
    @(negedge clk);
    dp_rd_valid = 1'b0;
  endtask

  task automatic wait_quiet(string name);
    int waited;

    waited = 0;
    while (waited < 3000) begin
      bit busy;

      busy = pending.size() > 0 || fe_rsp_valid;
      for (int slot = 0; slot < 64; slot++) begin
        busy = busy || slot_open[slot];
      end
      if (!busy) begin
        break;
      end
      @(negedge clk);
      waited++;
    end
    if (waited >= 3000) begin
      fail($sformatf("%s did not finish", name));
    end
    for (int id = 0; id < 256; id++) begin
      if (id_order[id].size() != 0) begin
        fail($sformatf("%s left ID %0d with %0d beats undelivered", name, id, id_order[id].size()));
        id_order[id].delete();
      end
    end
  endtask

  // Drop the scoreboard's view of the traffic cut off by a reset
  task automatic forget_traffic();
    pending.delete();
    for (int slot = 0; slot < 64; slot++) begin
      slot_open[slot] = 1'b0;
    end
    for (int id = 0; id < 256; id++) begin
      id_order[id].delete();
    end
    offered_stalled = 1'b0;
    transfer_count = 0;
  endtask

  task automatic begin_test(string name);
    $display("reorder unit: %s", name);
    hold_count = 0;
    recall_count = 0;
    transfer_count = 0;
  endtask

  task automatic expect_count(string what, int actual, int expected);
    checks++;
    if (actual != expected) begin
      fail($sformatf("%s is %0d, expected %0d", what, actual, expected));
    end
  endtask

  // Exercise the unit
  initial begin
    errors = 0;
    checks = 0;
    trace = $test$plusargs("trace");
    cycle = 0;
    last_hold = -10;
    stall_all = 1'b0;
    offered_stalled = 1'b0;
    scan_en = 1'b0;
    reset = 1'b1;
    dp_rd_valid = 1'b0;
    dp_rd_tag = '0;
    dp_rd_beat = 1'b0;
    dp_rd_data = '0;
    alloc_valid = 1'b0;
    alloc_slot = '0;
    alloc_id = '0;
    alloc_refused = 1'b0;
    alloc_ecc_off = 1'b0;
    for (int handle = 0; handle < 128; handle++) begin
      kind[handle] = NONE;
      good_data[handle] = '0;
    end
    idle(4);
    reset = 1'b0;
    idle(2);

    begin_test("bypass latency");
    allocate(0, 1);
    idle(4);

    // Send a check-line beat first, which the unit passes to rd1 only
    dp_rd_valid = 1'b1;
    dp_rd_tag = 7'h40;
    dp_rd_data = random_beat();
    @(negedge clk);
    return_read(0, NONE, NONE, 1'b1);
    wait_quiet("bypass latency");
    expect_count("transfers", transfer_count, 2);

    begin_test("per-ID order with out-of-order returns");
    allocate(1, 7);
    allocate(2, 7);
    allocate(3, 8);
    allocate(4, 7);
    idle(4);

    // Return the youngest reads of ID 7 first
    return_read(4);
    return_read(2);
    return_read(3, NONE, NONE, 1'b1);
    idle(3);
    return_read(1, NONE, NONE, 1'b1);
    wait_quiet("per-ID order");
    expect_count("transfers", transfer_count, 8);

    begin_test("stall of an offered beat");
    allocate(5, 1);
    allocate(6, 2);
    allocate(7, 1);
    idle(4);
    stall_all = 1'b1;
    return_read(5);
    return_read(6);
    return_read(7);
    idle(12);
    stall_all = 1'b0;
    wait_quiet("stall");
    expect_count("transfers", transfer_count, 6);
    expect_count("span of drained transfers", int'(last_transfer - first_transfer), 5);

    begin_test("recall with two beats in the window");
    allocate(8, 3);
    allocate(9, 3);
    allocate(10, 4);
    idle(4);
    // Fail both beats of slot 8; the second detection falls inside the window
    return_read(8, CORRECTABLE, CORRECTABLE, 1'b1);
    return_read(10);
    return_read(9);
    wait_quiet("recall window");
    expect_count("holds", hold_count, 1);
    expect_count("recalls", recall_count, 3);

    begin_test("uncorrectable beat in the window");
    allocate(12, 5);
    allocate(13, 5);
    allocate(14, 6);
    idle(4);
    return_read(12, CORRECTABLE, UNCORRECTABLE, 1'b1);
    return_read(13);
    idle(6);
    return_read(14, UNCORRECTABLE, NONE, 1'b1);
    wait_quiet("uncorrectable in window");
    expect_count("holds", hold_count, 1);
    expect_count("recalls", recall_count, 3);

    begin_test("stalled raw beat with a correctable error");
    allocate(16, 9);
    allocate(17, 9);
    allocate(18, 10);
    idle(4);
    stall_all = 1'b1;
    return_read(16, CORRECTABLE, NONE);
    return_read(17);
    return_read(18);
    idle(10);
    stall_all = 1'b0;
    wait_quiet("stalled raw beat");
    expect_count("holds", hold_count, 1);
    expect_count("recalls", recall_count, 1);

    begin_test("raw beat stalled for one cycle with a correctable error");
    allocate(19, 11);
    idle(4);
    // Stall the output register in the cycle the beat arrives there
    stall_at[cycle + 3] = 1'b1;
    return_read(19, CORRECTABLE, NONE);
    wait_quiet("one-cycle stall");
    expect_count("holds", hold_count, 1);
    expect_count("recalls", recall_count, 1);

    begin_test("refused slots");
    allocate(20, 12);
    allocate(21, 12, 1'b1);
    allocate(22, 13, 1'b1);

    // Slot 22 leaves at once; slot 21 waits for slot 20 of its ID
    idle(12);
    return_read(20);
    wait_quiet("refused");
    expect_count("transfers", transfer_count, 6);

    begin_test("ECC-disabled slot");
    allocate(24, 14, 1'b0, 1'b1);
    allocate(25, 14);
    idle(4);
    return_read(24, CORRECTABLE, UNCORRECTABLE, 1'b1);
    return_read(25, CORRECTABLE, NONE, 1'b1);
    wait_quiet("ECC-disabled");
    expect_count("holds", hold_count, 1);

    begin_test("reset in mid-traffic");
    allocate(26, 15);
    allocate(27, 15);
    allocate(28, 16);
    idle(4);
    stall_all = 1'b1;
    return_read(26, CORRECTABLE, NONE);
    return_read(28);
    // Reset while beats are offered, stored and in the return pipeline
    drive_beat(27, 0, NONE, 1'b0);
    reset = 1'b1;
    @(negedge clk);
    dp_rd_valid = 1'b0;
    idle(2);
    forget_traffic();
    reset = 1'b0;
    stall_all = 1'b0;

    // Allocate in the first cycle after the reset
    allocate(26, 15);
    idle(4);
    return_read(26, NONE, NONE, 1'b1);
    wait_quiet("reset");
    expect_count("transfers after reset", transfer_count, 2);

    begin_test("sustained bypass stream");
    for (int slot = 0; slot < 32; slot++) begin
      allocate(slot, 100 + slot);
    end
    idle(4);
    for (int slot = 0; slot < 32; slot++) begin
      return_read(slot, NONE, NONE, 1'b1);
    end
    wait_quiet("bypass stream");
    expect_count("span of 64 transfers", int'(last_transfer - first_transfer), 63);

    begin_test("all slots absorbed under a stall, one ID");
    for (int slot = 0; slot < 64; slot++) begin
      allocate(slot, 50);
    end
    idle(4);
    stall_all = 1'b1;
    for (int slot = 0; slot < 64; slot++) begin
      return_read(slot);
    end
    idle(8);
    stall_all = 1'b0;
    wait_quiet("absorb, one ID");
    expect_count("span of 128 transfers", int'(last_transfer - first_transfer), 127);

    begin_test("all slots absorbed under a stall, returns out of order");
    for (int slot = 0; slot < 64; slot++) begin
      allocate(slot, slot % 3);
    end
    idle(4);
    stall_all = 1'b1;
    for (int step = 0; step < 64; step++) begin
      return_read((step * 37) % 64);
    end
    idle(8);
    stall_all = 1'b0;
    wait_quiet("absorb, out of order");
    expect_count("span of 128 transfers", int'(last_transfer - first_transfer), 127);

    begin_test("random traffic with errors and stalls");
    begin
      int returned [64];
      bit pending_beat;
      int pending_slot;
      int pending_kind;
      int steps;

      pending_beat = 1'b0;
      pending_slot = 0;
      pending_kind = NONE;
      for (int slot = 0; slot < 64; slot++) begin
        returned[slot] = 1;
      end
      if (!$value$plusargs("steps=%d", steps)) begin
        steps = 4000;
      end
      for (int step = 0; step < steps; step++) begin
        int pick;
        int error_roll;

        stall_all = ($urandom % 100) < (step % 1500 < 750 ? 5 : 35);
        alloc_valid = 1'b0;
        dp_rd_valid = 1'b0;

        // Allocate a free slot now and then
        pick = $urandom % 64;
        if (step < steps - 200 && !slot_open[pick] && returned[pick] == 1 && ($urandom % 100) < 80) begin
          present_allocation(pick, $urandom % 6, ($urandom % 100) < 5, ($urandom % 100) < 5);
          returned[pick] = slot_refused[pick] ? 1 : 0;
        end

        // Return the second beat, or start a random read
        if (pending_beat) begin
          drive_beat(pending_slot, 1, pending_kind, 1'b0);
          pending_beat = 1'b0;
        end else begin
          int waiting [$];

          waiting.delete();
          for (int slot = 0; slot < 64; slot++) begin
            if (slot_open[slot] && returned[slot] == 0 && cycle - slot_alloc_cycle[slot] > 4) begin
              waiting.push_back(slot);
            end
          end
          if (waiting.size() > 0 && ($urandom % 100) < (step % 2000 < 1000 ? 85 : 30)) begin
            pick = waiting[$urandom % waiting.size()];
            error_roll = $urandom % 100;
            drive_beat(pick, 0, error_roll < 8 ? CORRECTABLE : error_roll < 12 ? UNCORRECTABLE : NONE, 1'b0);
            error_roll = $urandom % 100;
            pending_kind = error_roll < 8 ? CORRECTABLE : error_roll < 12 ? UNCORRECTABLE : NONE;
            pending_slot = pick;
            pending_beat = 1'b1;
            returned[pick] = 1;
          end
        end
        @(negedge clk);
      end
      alloc_valid = 1'b0;
      if (pending_beat) begin
        drive_beat(pending_slot, 1, pending_kind, 1'b0);
        @(negedge clk);
      end
      dp_rd_valid = 1'b0;
      stall_all = 1'b0;
      idle(4);

      // Return every read still outstanding
      for (int slot = 0; slot < 64; slot++) begin
        if (slot_open[slot] && returned[slot] == 0) begin
          return_read(slot);
        end
      end
      wait_quiet("random traffic");
      $display("reorder unit: random traffic made %0d transfers, %0d recalls, %0d holds", transfer_count, recall_count, hold_count);
    end

    idle(4);
    if (errors == 0) begin
      $display("reorder unit: %0d checks", checks);
      $display("reorder unit: PASS");
    end else begin
      $display("reorder unit: %0d errors in %0d checks", errors, checks);
      $display("reorder unit: FAIL");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #2000000;
    $display("reorder unit: FAIL (timeout)");
    $finish;
  end

endmodule
