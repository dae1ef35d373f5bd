// Check cache unit testbench

module check_cache_tb;

  logic         clk;
  logic         reset;
  logic         lookup_valid;
  logic         lookup_write;
  logic [6:0]   lookup_set;
  logic [23:0]  lookup_tag;
  logic         lookup_block;
  logic         result_valid;
  logic         result_hit;
  logic         result_way;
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
  logic         invalidate;
  logic         idle;
  logic         scan_en;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;

  int errors;
  int checks;
  longint cycle;

  check_cache dut (.*);

  // Run the clock
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Answer pin queries one cycle later, as the sequencer does
  logic [6:0] pinned_set;
  logic [1:0] pinned_ways;
  int         pin_queries;

  always @(posedge clk) begin
    if (pin_query_valid && pin_query_set == pinned_set) begin
      pin_query_ways <= pinned_ways;
    end else begin
      pin_query_ways <= 2'b00;
    end
    if (pin_query_valid) begin
      pin_queries <= pin_queries + 1;
    end
  end

  // Check result timing against presented lookups
  logic [1:0] lookup_history;
  logic       block_seen;
  int         block_pulses;

  always @(posedge clk) begin
    if (reset) begin
      lookup_history <= 2'b00;
    end else begin
      lookup_history <= {lookup_history[0], lookup_valid};
      if (result_valid !== lookup_history[1]) begin
        $display("ERROR cycle %0d: result_valid %b, expected %b from the lookup two cycles earlier", cycle, result_valid, lookup_history[1]);
        errors <= errors + 1;
      end
      if (lookup_valid && lookup_block) begin
        $display("ERROR cycle %0d: testbench presented a lookup while blocked", cycle);
        errors <= errors + 1;
      end
      if (lookup_block && block_seen) begin
        $display("ERROR cycle %0d: lookup_block high for two cycles", cycle);
        errors <= errors + 1;
      end
      if (update_valid && !update_ready) begin
        $display("ERROR cycle %0d: testbench pushed an update without update_ready", cycle);
        errors <= errors + 1;
      end
    end
    block_seen <= lookup_block;
    if (lookup_block) begin
      block_pulses <= block_pulses + 1;
    end
  end

  // Follow each pushed word to its bank write and expect its written pulse one cycle later
  typedef struct {
    logic [7:0]  row;
    logic [2:0]  lane;
    logic [63:0] word;
  } queued_word_t;

  queued_word_t queued_words [$];
  logic         pulse_due;
  int           words_pushed;
  int           words_written;
  longint       last_pulse;

  always @(posedge clk) begin
    if (reset) begin
      queued_words.delete();
      pulse_due <= 1'b0;
      if (update_written !== 1'b0) begin
        $display("ERROR cycle %0d: update_written high in reset", cycle);
        errors <= errors + 1;
      end
    end else begin
      if (update_written !== pulse_due) begin
        $display("ERROR cycle %0d: update_written %b, expected %b", cycle, update_written, pulse_due);
        errors <= errors + 1;
      end
      if (update_written === 1'b1) begin
        words_written <= words_written + 1;
        last_pulse <= cycle;
      end
      pulse_due <= 1'b0;
      if (queued_words.size() != 0) begin
        queued_word_t oldest;
        oldest = queued_words[0];
        if (dut.bank_write[oldest.lane] && dut.write_row == oldest.row && dut.write_data[64*oldest.lane +: 64] == oldest.word) begin
          pulse_due <= 1'b1;
          void'(queued_words.pop_front());
        end
      end
      if (update_valid && update_ready) begin
        queued_words.push_back('{{update_way, update_set}, update_lane, update_word});
        words_pushed <= words_pushed + 1;
      end
    end
  end

  task automatic expect_pulses(input int pushed, input int written, input string name);
    check(words_pushed == pushed && words_written == written,
          $sformatf("%s: %0d words pushed and %0d written pulses, expected %0d and %0d", name, words_pushed, words_written, pushed, written));
  endtask

  // Stop a hung test
  initial begin
    #2_000_000;
    $display("ERROR: timeout");
    $display("check_cache unit: FAIL (timeout)");
    $fatal(1);
  end

  task automatic check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic ticks(input int count);
    repeat (count) tick();
  endtask

  function automatic logic [511:0] make_line(input int seed);
    logic [511:0] line;
    for (int lane = 0; lane < 8; lane++) begin
      line[64*lane +: 64] = {32'(seed * 97 + lane * 13 + 1), 32'(seed ^ (lane << 20) ^ 32'h5a5a_0000)};
    end
    return line;
  endfunction

  task automatic clear_inputs();
    lookup_valid = 1'b0;
    lookup_write = 1'b0;
    lookup_set = 7'd0;
    lookup_tag = 24'd0;
    fill_valid = 1'b0;
    fill_beat = 1'b0;
    fill_set = 7'd0;
    fill_tag = 24'd0;
    fill_data = '0;
    update_valid = 1'b0;
    update_set = 7'd0;
    update_way = 1'b0;
    update_lane = 3'd0;
    update_word = 64'd0;
    bank_read_valid = 1'b0;
    bank_read_lane = 3'd0;
    bank_read_row = 8'd0;
    bank_read_beat = 1'b0;
    invalidate = 1'b0;
  endtask

  task automatic do_reset(input int length);
    reset = 1'b1;
    ticks(length);
    reset = 1'b0;
  endtask

  // Present one lookup and wait for its result
  task automatic lookup(input logic write, input logic [6:0] set, input logic [23:0] tag, output logic hit, output logic way);
    while (lookup_block) begin
      tick();
    end
    lookup_valid = 1'b1;
    lookup_write = write;
    lookup_set = set;
    lookup_tag = tag;
    tick();
    lookup_valid = 1'b0;
    tick();
    check(result_valid === 1'b1, "result_valid missing at L+2");
    hit = result_hit;
    way = result_way;
  endtask

  task automatic expect_hit(input logic [6:0] set, input logic [23:0] tag, input logic way, input string name);
    logic hit;
    logic hit_way;
    lookup(1'b0, set, tag, hit, hit_way);
    check(hit === 1'b1, $sformatf("%s: expected hit", name));
    check(hit_way === way, $sformatf("%s: expected way %0d, got %0d", name, way, hit_way));
  endtask

  task automatic expect_miss(input logic [6:0] set, input logic [23:0] tag, input string name);
    logic hit;
    logic hit_way;
    lookup(1'b0, set, tag, hit, hit_way);
    check(hit === 1'b0, $sformatf("%s: expected miss", name));
  endtask

  // Send both beats of a fill once fill_ready is high
  task automatic fill_start(input logic [6:0] set, input logic [23:0] tag, input logic [511:0] line);
    int wait_cycles;
    wait_cycles = 0;
    while (!fill_ready) begin
      tick();
      wait_cycles++;
      if (wait_cycles > 200) begin
        check(1'b0, "fill_ready never rose");
        return;
      end
    end
    fill_valid = 1'b1;
    fill_beat = 1'b0;
    fill_set = set;
    fill_tag = tag;
    fill_data = line[255:0];
    tick();
    fill_beat = 1'b1;
    fill_data = line[511:256];
    tick();
    fill_valid = 1'b0;
  endtask

  task automatic wait_idle(input string name);
    int wait_cycles;
    wait_cycles = 0;
    while (!idle) begin
      tick();
      wait_cycles++;
      if (wait_cycles > 200) begin
        check(1'b0, $sformatf("%s: idle never rose", name));
        return;
      end
    end
  endtask

  task automatic wait_state(input logic [2:0] state);
    int wait_cycles;
    wait_cycles = 0;
    while (dut.fill_unit.state != state) begin
      tick();
      wait_cycles++;
      if (wait_cycles > 200) begin
        check(1'b0, $sformatf("fill unit never reached state %0d", state));
        return;
      end
    end
  endtask

  task automatic fill(input logic [6:0] set, input logic [23:0] tag, input logic [511:0] line);
    fill_start(set, tag, line);
    ticks(2);
    wait_idle("fill");
  endtask

  // Read one bank half through the return path
  task automatic bank_read(input logic way, input logic [6:0] set, input logic [2:0] lane, input logic beat, output logic [31:0] value);
    bank_read_valid = 1'b1;
    bank_read_lane = lane;
    bank_read_row = {way, set};
    bank_read_beat = beat;
    tick();
    bank_read_valid = 1'b0;
    value = bank_check;
  endtask

  task automatic expect_line(input logic way, input logic [6:0] set, input logic [511:0] line, input string name);
    logic [31:0] value;
    for (int lane = 0; lane < 8; lane++) begin
      for (int beat = 0; beat < 2; beat++) begin
        bank_read(way, set, 3'(lane), 1'(beat), value);
        check(value === line[64*lane + 32*beat +: 32], $sformatf("%s: lane %0d beat %0d read %h, expected %h", name, lane, beat, value, line[64*lane + 32*beat +: 32]));
      end
      tick();
    end
  endtask

  task automatic expect_word(input logic way, input logic [6:0] set, input logic [2:0] lane, input logic [63:0] word, input string name);
    logic [31:0] low;
    logic [31:0] high;
    bank_read(way, set, lane, 1'b0, low);
    bank_read(way, set, lane, 1'b1, high);
    check({high, low} === word, $sformatf("%s: lane %0d read %h, expected %h", name, lane, {high, low}, word));
  endtask

  task automatic push_update(input logic way, input logic [6:0] set, input logic [2:0] lane, input logic [63:0] word);
    while (!update_ready) begin
      tick();
    end
    update_valid = 1'b1;
    update_way = way;
    update_set = set;
    update_lane = lane;
    update_word = word;
    tick();
    update_valid = 1'b0;
  endtask

  // Make one way of a set LRU with a read hit on the other
  task automatic make_lru(input logic [6:0] set, input logic [23:0] other_tag, input logic other_way);
    expect_hit(set, other_tag, other_way, "make_lru");
  endtask

  localparam logic [6:0] SET_A = 7'd5;
  localparam logic [23:0] TAG_A = 24'h0000a1;
  localparam logic [23:0] TAG_B = 24'h0000b2;
  localparam logic [23:0] TAG_C = 24'h0000c3;
  localparam logic [23:0] TAG_D = 24'h0000d4;
  localparam logic [23:0] TAG_E = 24'h0000e5;
  localparam logic [23:0] TAG_F = 24'h0000f6;
  localparam logic [23:0] TAG_G = 24'h000107;
  localparam logic [23:0] TAG_H = 24'h123456;

  logic [511:0] line_a;
  logic [511:0] line_b;
  logic [511:0] line_c;
  logic [511:0] line_d;
  logic [511:0] line_f;
  logic [511:0] line_g;
  logic         hit;
  logic         way;
  int           accepted;
  logic [31:0]  value;
  logic [31:0]  expected_check;
  longint       fill_cycle;
  longint       first_block;
  int           mark_pushed;
  int           mark_written;

  initial begin
    errors = 0;
    checks = 0;
    cycle = 0;
    pin_queries = 0;
    block_pulses = 0;
    words_pushed = 0;
    words_written = 0;
    last_pulse = 0;
    pinned_set = 7'd0;
    pinned_ways = 2'b00;
    scan_en = 1'b0;
    scan_in = 2'b00;
    line_a = make_line(1);
    line_b = make_line(2);
    line_c = make_line(3);
    line_d = make_line(4);
    line_f = make_line(6);
    line_g = make_line(7);
    clear_inputs();

    // Reset
    $display("test reset");
    do_reset(4);
    check(fill_ready === 1'b0 && update_ready === 1'b0, "ready high in the first cycle after reset");
    tick();
    check(fill_ready === 1'b1, "fill_ready low after reset");
    check(update_ready === 1'b1, "update_ready low after reset");
    check(idle === 1'b1, "idle low after reset");
    check(lookup_block === 1'b0, "lookup_block high after reset");
    check(scan_out === 2'b00, "scan_out not tied low");

    // Lookup miss on an empty cache
    $display("test lookup miss");
    expect_miss(SET_A, TAG_A, "empty cache");

    // Fill into the first invalid way
    $display("test fill");
    fill(SET_A, TAG_A, line_a);
    expect_hit(SET_A, TAG_A, 1'b0, "line A after fill");
    expect_line(1'b0, SET_A, line_a, "line A banks");
    fill(SET_A, TAG_B, line_b);
    expect_hit(SET_A, TAG_B, 1'b1, "line B in the second invalid way");
    expect_line(1'b1, SET_A, line_b, "line B banks");

    // Drop a duplicate fill
    $display("test duplicate fill");
    fill(SET_A, TAG_A, line_c);
    expect_hit(SET_A, TAG_A, 1'b0, "line A after duplicate");
    expect_hit(SET_A, TAG_B, 1'b1, "line B after duplicate");
    expect_line(1'b0, SET_A, line_a, "line A banks after duplicate");

    // Replace the LRU way
    $display("test LRU victim");
    make_lru(SET_A, TAG_A, 1'b0);
    fill(SET_A, TAG_C, line_c);
    expect_hit(SET_A, TAG_C, 1'b1, "line C replaces LRU line B");
    expect_miss(SET_A, TAG_B, "line B evicted");
    expect_hit(SET_A, TAG_A, 1'b0, "line A kept");
    expect_line(1'b1, SET_A, line_c, "line C banks");

    $display("test victim invalid while the new line drains");
    fill(7'd70, TAG_A, line_a);
    fill(7'd70, TAG_B, line_b);
    make_lru(7'd70, TAG_A, 1'b0);
    bank_read_valid = 1'b1;
    bank_read_lane = 3'd1;
    bank_read_row = 8'd0;
    fill_start(7'd70, TAG_C, line_c);
    wait_state(dut.fill_unit.DRAIN);
    expect_miss(7'd70, TAG_B, "victim line B while its replacement drains");
    expect_hit(7'd70, TAG_A, 1'b0, "line A while B's replacement drains");
    expect_miss(7'd70, TAG_C, "line C before its tag write");
    bank_read_valid = 1'b0;
    wait_idle("victim drain");
    expect_hit(7'd70, TAG_C, 1'b1, "line C after its tag write");

    // Skip a way pinned by the sequencer
    $display("test victim with sequencer pins");
    make_lru(SET_A, TAG_C, 1'b1);
    pinned_set = SET_A;
    pinned_ways = 2'b01;
    fill(SET_A, TAG_D, line_d);
    pinned_ways = 2'b00;
    check(pin_queries > 0, "no pin query seen");
    expect_hit(SET_A, TAG_A, 1'b0, "pinned LRU line A kept");
    expect_hit(SET_A, TAG_D, 1'b1, "line D takes the unpinned way");
    expect_miss(SET_A, TAG_C, "line C evicted");

    // Drop a fill when both ways are pinned
    $display("test both ways pinned");
    make_lru(SET_A, TAG_D, 1'b1);
    pinned_ways = 2'b11;
    fill(SET_A, TAG_E, make_line(5));
    pinned_ways = 2'b00;
    expect_miss(SET_A, TAG_E, "line E dropped");
    expect_hit(SET_A, TAG_A, 1'b0, "line A kept with both pinned");
    expect_hit(SET_A, TAG_D, 1'b1, "line D kept with both pinned");

    // Skip a way hit by a lookup still in the result stage
    // A write hit on A in beat 0's cycle reaches its result flop as the victim is chosen; a write hit leaves LRU on A.
    $display("test victim with a hit in the result stage");
    make_lru(SET_A, TAG_D, 1'b1);
    fork
      fill_start(SET_A, TAG_F, line_f);
      begin
        lookup_valid = 1'b1;
        lookup_write = 1'b1;
        lookup_set = SET_A;
        lookup_tag = TAG_A;
        tick();
        lookup_valid = 1'b0;
        lookup_write = 1'b0;
      end
    join
    wait_idle("result-stage pin");
    expect_hit(SET_A, TAG_A, 1'b0, "line A hit in flight kept");
    expect_hit(SET_A, TAG_F, 1'b1, "line F replaces D");
    expect_line(1'b1, SET_A, line_f, "line F banks");

    // Skip a way hit by a lookup one stage past its result
    $display("test victim with a hit in the retired stage");
    make_lru(SET_A, TAG_F, 1'b1);
    lookup_valid = 1'b1;
    lookup_write = 1'b1;
    lookup_set = SET_A;
    lookup_tag = TAG_A;
    tick();
    lookup_valid = 1'b0;
    lookup_write = 1'b0;
    fill(SET_A, TAG_G, line_g);
    expect_hit(SET_A, TAG_A, 1'b0, "line A hit one stage earlier kept");
    expect_hit(SET_A, TAG_G, 1'b1, "line G replaces F");

    // Abort an install on a matching write lookup
    $display("test abort while reading the tag row");
    fork
      fill_start(7'd9, TAG_H, make_line(8));
      begin
        tick();
        lookup(1'b1, 7'd9, TAG_H, hit, way);
      end
    join
    check(hit === 1'b0, "write lookup of the installing line hit");
    wait_idle("abort in read");
    expect_miss(7'd9, TAG_H, "install aborted while reading the tag row");

    $display("test abort before the push");
    fill_start(7'd9, TAG_H, make_line(8));
    check(dut.fill_unit.state == dut.fill_unit.CHOOSE, "fill not choosing its victim two cycles after beat 0");
    lookup(1'b1, 7'd9, TAG_H, hit, way);
    wait_idle("abort before push");
    expect_miss(7'd9, TAG_H, "install aborted before the push");

    $display("test abort while the line drains");
    bank_read_valid = 1'b1;
    bank_read_lane = 3'd3;
    bank_read_row = 8'd0;
    bank_read_beat = 1'b0;
    fill_start(7'd9, TAG_H, make_line(8));
    wait_state(dut.fill_unit.DRAIN);
    ticks(3);
    check(dut.fill_unit.state == dut.fill_unit.DRAIN, "fill left DRAIN while its bank was read");
    lookup(1'b1, 7'd9, TAG_H, hit, way);
    bank_read_valid = 1'b0;
    wait_idle("abort in drain");
    expect_miss(7'd9, TAG_H, "install aborted while draining");

    $display("test abort while waiting to write the tag row");
    bank_read_valid = 1'b1;
    fill_start(7'd9, TAG_H, make_line(8));
    wait_state(dut.fill_unit.DRAIN);
    lookup_valid = 1'b1;
    lookup_write = 1'b0;
    lookup_set = 7'd10;
    lookup_tag = 24'd0;
    bank_read_valid = 1'b0;
    wait_state(dut.fill_unit.WRITE_TAG);
    lookup_write = 1'b1;
    lookup_set = 7'd9;
    lookup_tag = TAG_H;
    tick();
    lookup_write = 1'b0;
    lookup_set = 7'd10;
    lookup_tag = 24'd0;
    while (!idle) begin
      if (lookup_block) begin
        lookup_valid = 1'b0;
      end else begin
        lookup_valid = 1'b1;
      end
      tick();
    end
    lookup_valid = 1'b0;
    ticks(2);
    expect_miss(7'd9, TAG_H, "install aborted while waiting for the tag port");
    $display("test abort in the tag write cycle");
    bank_read_valid = 1'b1;
    bank_read_row = 8'd0;
    fill_start(7'd9, TAG_H, make_line(8));
    wait_state(dut.fill_unit.DRAIN);
    lookup_valid = 1'b1;
    lookup_write = 1'b0;
    lookup_set = 7'd10;
    lookup_tag = 24'd0;
    bank_read_valid = 1'b0;
    wait_state(dut.fill_unit.WRITE_TAG);
    lookup_write = 1'b1;
    lookup_set = 7'd9;
    lookup_tag = TAG_H;
    tick();
    lookup_valid = 1'b0;
    lookup_write = 1'b0;
    #1;
    check(dut.fill_unit.port_grant === 1'b1, "tag write not granted right after the write lookup");
    wait_idle("abort in tag write");
    ticks(2);
    expect_miss(7'd9, TAG_H, "install aborted in the tag write cycle");

    fill(7'd9, TAG_H, make_line(8));
    expect_hit(7'd9, TAG_H, 1'b0, "line H installs without a write");

    // Take the tag port after eight blocked cycles
    $display("test lookup_block");
    block_pulses = 0;
    first_block = 0;
    fork
      begin
        fill_cycle = cycle;
        fill_start(7'd11, TAG_A, line_a);
      end
      begin
        tick();
        while (!idle) begin
          if (lookup_block) begin
            lookup_valid = 1'b0;
            if (first_block == 0) begin
              first_block = cycle;
            end
          end else begin
            lookup_valid = 1'b1;
            lookup_write = 1'b0;
            lookup_set = 7'd12;
            lookup_tag = 24'd0;
          end
          tick();
        end
        lookup_valid = 1'b0;
      end
    join
    ticks(2);
    check(block_pulses == 2, $sformatf("expected two lookup_block pulses, saw %0d", block_pulses));
    check(first_block - fill_cycle == 9, $sformatf("tag read blocked %0d cycles after beat 0, expected 9", first_block - fill_cycle));
    expect_hit(7'd11, TAG_A, 1'b0, "line installed under continuous lookups");

    // Leave LRU alone on a write hit
    $display("test write hit keeps LRU");
    fill(7'd50, TAG_B, line_b);
    fill(7'd50, TAG_C, line_c);
    make_lru(7'd50, TAG_C, 1'b1);
    lookup(1'b1, 7'd50, TAG_B, hit, way);
    check(hit === 1'b1 && way === 1'b0, "write lookup of line B missed");
    fill(7'd50, TAG_D, line_d);
    expect_hit(7'd50, TAG_D, 1'b0, "line D replaces LRU line B after its write hit");
    expect_hit(7'd50, TAG_C, 1'b1, "MRU line C kept");

    // Write a word through to a hit line
    $display("test write-through update");
    fill_cycle = cycle;
    push_update(1'b0, SET_A, 3'd2, 64'h0123_4567_89ab_cdef);
    wait_idle("update");
    tick();
    expect_pulses(1, 1, "write-through update");
    check(last_pulse - fill_cycle == 2, $sformatf("written pulse %0d cycles after the push, expected 2", last_pulse - fill_cycle));
    expect_word(1'b0, SET_A, 3'd2, 64'h0123_4567_89ab_cdef, "updated word");
    expect_word(1'b0, SET_A, 3'd3, line_a[64*3 +: 64], "neighbour word");

    // Hold a bank with return reads
    $display("test bank read collision");
    accepted = 0;
    expected_check = 32'd0;
    for (int step = 0; step < 16; step++) begin
      bank_read_valid = 1'b1;
      bank_read_lane = 3'd4;
      bank_read_row = {step[0], SET_A};
      bank_read_beat = step[1];
      if (update_ready) begin
        update_valid = 1'b1;
        update_way = 1'b0;
        update_set = 7'd11;
        update_lane = 3'd4;
        update_word = 64'(accepted + 1) << 40 | 64'h55;
        accepted++;
      end
      tick();
      update_valid = 1'b0;
      expected_check = step[0] ? line_g[64*4 + 32*step[1] +: 32] : line_a[64*4 + 32*step[1] +: 32];
      check(bank_check === expected_check, $sformatf("return read %0d lost to a queued write: %h, expected %h", step, bank_check, expected_check));
    end
    check(accepted == 3, $sformatf("update_ready fell after %0d pushes, expected 3", accepted));
    check(idle === 1'b0, "queue drained while its bank was read");
    bank_read_lane = 3'd5;
    bank_read_row = {1'b1, SET_A};
    tick();
    bank_read_valid = 1'b0;
    wait_idle("collision");
    check(update_ready === 1'b1, "update_ready low after drain");
    expect_word(1'b0, 7'd11, 3'd4, 64'(3) << 40 | 64'h55, "last queued word wins");
    expect_word(1'b0, SET_A, 3'd4, line_a[64*4 +: 64], "read row of way 0 kept");
    expect_word(1'b1, SET_A, 3'd4, line_g[64*4 +: 64], "read row of way 1 kept");

    // Hold a word behind return reads of its bank for many cycles
    $display("test written pulse of a held word");
    mark_pushed = words_pushed;
    mark_written = words_written;
    bank_read_valid = 1'b1;
    bank_read_lane = 3'd2;
    bank_read_row = {1'b1, SET_A};
    bank_read_beat = 1'b0;
    push_update(1'b0, SET_A, 3'd2, 64'h7777_0000_0000_0002);
    for (int step = 0; step < 200; step++) begin
      bank_read_beat = step[0];
      tick();
      check(update_written === 1'b0, "written pulse while the word's bank is read");
    end
    check(words_written == mark_written && idle === 1'b0, "word left the queue while its bank was read");
    bank_read_valid = 1'b0;
    tick();
    check(update_written === 1'b1, "no written pulse in the cycle after the bank was freed");
    tick();
    check(update_written === 1'b0, "written pulse longer than one cycle");
    check(words_pushed == mark_pushed + 1 && words_written == mark_written + 1, "held word: one push, one pulse");
    expect_word(1'b0, SET_A, 3'd2, 64'h7777_0000_0000_0002, "held word");

    // Hold three words, then a fill and a word, and count the pulses
    $display("test written pulses in push order");
    mark_pushed = words_pushed;
    mark_written = words_written;
    bank_read_valid = 1'b1;
    bank_read_lane = 3'd6;
    bank_read_row = 8'd0;
    push_update(1'b0, 7'd44, 3'd6, 64'h6666_0000_0000_0044);
    push_update(1'b0, 7'd44, 3'd1, 64'h1111_0000_0000_0044);
    push_update(1'b0, 7'd45, 3'd6, 64'h6666_0000_0000_0045);
    ticks(50);
    check(words_written == mark_written, "pulse for a word queued behind a held word");
    bank_read_valid = 1'b0;
    fill_start(7'd63, TAG_E, make_line(12));
    wait_state(dut.fill_unit.PUSH);
    push_update(1'b0, 7'd46, 3'd0, 64'h0000_0000_0000_0046);
    wait_idle("pulses in order");
    ticks(2);
    check(words_pushed == mark_pushed + 4 && words_written == mark_written + 4,
          $sformatf("%0d pulses for %0d words around a fill", words_written - mark_written, words_pushed - mark_pushed));
    expect_line(1'b0, 7'd63, make_line(12), "fill between held words banks");

    // Write other banks past a held one
    $display("test per-bank progress");
    bank_read_valid = 1'b1;
    bank_read_lane = 3'd4;
    push_update(1'b0, SET_A, 3'd6, 64'hfeed_0000_0000_0006);
    ticks(3);
    check(idle === 1'b1, "word for a free bank waited behind return reads of another bank");
    bank_read_valid = 1'b0;
    expect_word(1'b0, SET_A, 3'd6, 64'hfeed_0000_0000_0006, "word beside a held bank");

    // Queue a word behind a fill in order
    $display("test word behind a queued fill");
    bank_read_valid = 1'b1;
    bank_read_lane = 3'd0;
    bank_read_row = 8'd0;
    fill_start(7'd20, TAG_B, line_b);
    wait_state(dut.fill_unit.DRAIN);
    push_update(1'b0, SET_A, 3'd1, 64'hbeef_0000_0000_0001);
    ticks(4);
    check(dut.write_queue.count == 3'd2, "word left the queue ahead of the held fill");
    bank_read_valid = 1'b0;
    expect_word(1'b0, SET_A, 3'd1, line_a[64*1 +: 64], "word overtook the fill");
    wait_idle("word behind fill");
    expect_word(1'b0, SET_A, 3'd1, 64'hbeef_0000_0000_0001, "word after the fill");
    expect_hit(7'd20, TAG_B, 1'b0, "fill ahead of the word");
    expect_line(1'b0, 7'd20, line_b, "fill ahead of the word banks");

    // Push a fill and a word in the same cycle
    $display("test fill and word pushed together");
    fill_start(7'd60, TAG_E, make_line(9));
    wait_state(dut.fill_unit.PUSH);
    check(dut.fill_unit.push_fill === 1'b1, "fill not pushing in its PUSH cycle");
    push_update(1'b0, 7'd41, 3'd5, 64'h5555_0000_0000_0041);
    wait_idle("fill and word together");
    expect_hit(7'd60, TAG_E, 1'b0, "fill pushed with a word");
    expect_line(1'b0, 7'd60, make_line(9), "fill pushed with a word banks");
    expect_word(1'b0, 7'd41, 3'd5, 64'h5555_0000_0000_0041, "word pushed with a fill");

    $display("test fill and word pushed together behind a held head");
    bank_read_valid = 1'b1;
    bank_read_lane = 3'd3;
    bank_read_row = 8'd0;
    push_update(1'b0, 7'd42, 3'd3, 64'h3333_0000_0000_0042);
    fill_start(7'd61, TAG_E, make_line(10));
    wait_state(dut.fill_unit.PUSH);
    push_update(1'b0, 7'd42, 3'd6, 64'h6666_0000_0000_0042);
    ticks(3);
    bank_read_valid = 1'b0;
    wait_idle("pushes behind a held head");
    expect_hit(7'd61, TAG_E, 1'b0, "fill pushed with a word behind a held head");
    expect_line(1'b0, 7'd61, make_line(10), "fill behind a held head banks");
    expect_word(1'b0, 7'd42, 3'd3, 64'h3333_0000_0000_0042, "held head word");
    expect_word(1'b0, 7'd42, 3'd6, 64'h6666_0000_0000_0042, "word pushed with a fill behind a held head");

    $display("test fill pushed as the head leaves");
    bank_read_valid = 1'b1;
    bank_read_lane = 3'd4;
    bank_read_row = 8'd0;
    push_update(1'b0, 7'd43, 3'd4, 64'h4444_0000_0000_0043);
    push_update(1'b0, 7'd43, 3'd5, 64'h5555_0000_0000_0043);
    fill_start(7'd62, TAG_E, make_line(11));
    wait_state(dut.fill_unit.PUSH);
    bank_read_valid = 1'b0;
    wait_idle("fill pushed as the head leaves");
    expect_hit(7'd62, TAG_E, 1'b0, "fill pushed as the head leaves");
    expect_line(1'b0, 7'd62, make_line(11), "fill pushed as the head leaves banks");
    expect_word(1'b0, 7'd43, 3'd4, 64'h4444_0000_0000_0043, "head word before the fill");
    expect_word(1'b0, 7'd43, 3'd5, 64'h5555_0000_0000_0043, "ring word before the fill");

    // Invalidate
    $display("test invalidate");
    invalidate = 1'b1;
    tick();
    invalidate = 1'b0;
    expect_miss(SET_A, TAG_A, "line A after invalidate");
    expect_miss(7'd20, TAG_B, "line B after invalidate");
    fill(SET_A, TAG_A, line_a);
    expect_hit(SET_A, TAG_A, 1'b0, "fill after invalidate");

    $display("test invalidate during a fill");
    bank_read_valid = 1'b1;
    bank_read_lane = 3'd2;
    bank_read_row = 8'd0;
    fill_start(7'd30, TAG_C, line_c);
    wait_state(dut.fill_unit.DRAIN);
    invalidate = 1'b1;
    tick();
    invalidate = 1'b0;
    bank_read_valid = 1'b0;
    wait_idle("invalidate during fill");
    expect_miss(7'd30, TAG_C, "fill aborted by invalidate");
    expect_miss(SET_A, TAG_A, "line A after second invalidate");

    // Reset in mid-traffic
    $display("test reset in mid-traffic");
    fill(SET_A, TAG_A, line_a);
    push_update(1'b1, 7'd40, 3'd7, 64'd5);
    wait_idle("word before reset");
    bank_read_valid = 1'b1;
    bank_read_lane = 3'd7;
    bank_read_row = 8'd0;
    push_update(1'b1, 7'd40, 3'd7, 64'd7);
    fill_start(7'd41, TAG_D, line_d);
    ticks(2);
    check(idle === 1'b0, "busy before reset");
    do_reset(2);
    bank_read_valid = 1'b0;
    check(result_valid === 1'b0, "result_valid after reset");
    lookup_valid = 1'b1;
    lookup_write = 1'b0;
    lookup_set = SET_A;
    lookup_tag = TAG_A;
    tick();
    lookup_valid = 1'b0;
    check(idle === 1'b1, "queue and fill unit not cleared by reset");
    tick();
    check(result_valid === 1'b1 && result_hit === 1'b0, "lookup in the first cycle after reset");
    expect_miss(7'd41, TAG_D, "fill in flight at reset");
    expect_word(1'b1, 7'd40, 3'd7, 64'd5, "word queued at reset discarded");
    fill(7'd41, TAG_D, line_d);
    expect_hit(7'd41, TAG_D, 1'b0, "fill after reset");
    expect_line(1'b0, 7'd41, line_d, "fill after reset banks");
    check(words_written == words_pushed - 1, $sformatf("%0d written pulses for %0d words, one discarded by reset", words_written, words_pushed));

    // Report
    ticks(4);
    if (errors == 0) begin
      $display("check_cache unit: PASS (%0d checks)", checks);
      $finish;
    end else begin
      $display("check_cache unit: FAIL (%0d errors in %0d checks)", errors, checks);
      $fatal(1);
    end
  end

endmodule
