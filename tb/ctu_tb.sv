// Coastline-CTU top-level testbench

`timescale 1ns/1ps

module ctu_tb;

  localparam int STEP_COUNT = 16384;
  localparam int UPDATE_WORDS = 16384;
  localparam int RESPONSE_COUNT = 1024;
  localparam int PACKET_WORDS = 37;
  localparam int SEND_TIMEOUT = 20000;
  localparam int SYNC_TIMEOUT = 20000;
  localparam int LATENCY_LIMIT = 340;
  localparam int MBIST_LIMIT = 10000;
  localparam int ERROR_LIMIT = 20;
  localparam logic [7:0] POLL_TAG = 8'hFE;

  localparam logic [7:0] OP_LIMIT = 8'h00;
  localparam logic [7:0] OP_SEND = 8'h01;
  localparam logic [7:0] OP_STROBE = 8'h02;
  localparam logic [7:0] OP_WAIT = 8'h03;
  localparam logic [7:0] OP_SYNC = 8'h04;
  localparam logic [7:0] OP_RESET = 8'h05;
  localparam logic [7:0] OP_OUT_MODE = 8'h06;
  localparam logic [7:0] OP_OUT_HOLD = 8'h07;
  localparam logic [7:0] OP_IN_MODE = 8'h08;
  localparam logic [7:0] OP_WAIT_OUT_WORDS = 8'h09;
  localparam logic [7:0] OP_POLL = 8'h0A;
  localparam logic [7:0] OP_MARK = 8'h0B;
  localparam logic [7:0] OP_CHECK_SINCE = 8'h0C;
  localparam logic [7:0] OP_FIG_MBIST = 8'h0D;
  localparam logic [7:0] OP_REPORT = 8'h0E;
  localparam logic [7:0] OP_TEST_MODE = 8'h0F;
  localparam logic [7:0] OP_RAM_NAME = 8'h10;
  localparam logic [7:0] OP_RAM_FAULT = 8'h11;
  localparam logic [7:0] OP_END = 8'hFF;

  localparam int WORD_VALID = 0;
  localparam int WORD_FIRST = 1;
  localparam int WORD_LAST = 2;
  localparam int WORD_SWEEP_END = 3;
  localparam int WORD_BURST = 4;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid;
  logic in_first;
  logic in_last;
  logic [127:0] in_data;
  wire in_ready;
  wire out_valid;
  wire out_first;
  wire out_last;
  wire [127:0] out_data;
  logic out_ready;
  logic sym_strobe;
  logic test_mode;
  logic scan_en;
  logic [31:0] scan_in;
  wire [31:0] scan_out;

  ctu dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_last(in_last),
    .in_data(in_data),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_last(out_last),
    .out_data(out_data),
    .out_ready(out_ready),
    .sym_strobe(sym_strobe),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // vectors
  logic [159:0] steps [STEP_COUNT];
  logic [159:0] updates [UPDATE_WORDS];
  logic [159:0] responses [RESPONSE_COUNT];

  string test_name;
  bit verbose;
  real period_ns;
  longint cycle;
  longint limit_cycles = 0;
  int errors = 0;
  int epoch = 0;
  bit armed = 1'b0;
  bit reset_busy;
  int fall_edges;
  int rise_edges;
  realtime edge_time;

  // driver settings
  int out_mode = 3;
  int out_percent;
  int out_hold = 0;
  int in_mode;
  int in_percent;

  // output checker
  bit in_packet;
  int packet_epoch;
  int packet_base;
  int packet_word;
  int update_next;
  int response_next;
  longint update_words;
  int update_packets;
  longint response_words;
  int abandoned;
  longint ready_low;

  // latency of every update, oldest first
  longint latency_start [$];
  int latency_epoch [$];
  longint latency_ready_low [$];

  // figures
  longint max_latency;
  longint max_interval;
  longint max_sweep;
  longint sweep_start;
  longint last_end_cycle;
  longint last_end_ready_low;
  int last_end_epoch;
  bit last_end_valid;
  realtime busy_start_ns;
  realtime busy_end_ns;

  // polling and marks
  bit poll_got;
  logic [31:0] poll_value;
  longint last_poll_cycle;
  longint mark [16];

  // macro instances that the program can fault
  string ram_names [32];

  function automatic string hex(input logic [127:0] word);
    return $sformatf("%032h", word);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $error("%s failed", test_name);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    if (errors >= ERROR_LIMIT) finish_run();
  endtask

  // clock; the driver and the checker act at the falling edge, where every port is stable
  initial begin
    clk = 1'b0;
    cycle = 0;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (!clk) begin
        cycle = cycle + 1;
        edge_time = $realtime;
      end
      clk = ~clk;
    end
  end

  // ports move only at clock edges
  always @(in_ready or out_valid) begin
    if (armed && $realtime > 0.0 && $realtime != edge_time)
      fail($sformatf("in_ready=%b out_valid=%b changed between clock edges at %0t", in_ready, out_valid,
                     $realtime));
  end

  // reset windows, counted in rising edges
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      fall_edges = fall_edges + 1;
      rise_edges = 0;
    end else begin
      fall_edges = 0;
      if (rise_edges < 10) rise_edges = rise_edges + 1;
    end
  end

  // In test mode the resets follow rst_n without the synchronizer, so the ports fall at the first
  // edge, and the time to rise is not specified.
  always @(negedge clk) begin
    if (rst_n === 1'b0 && fall_edges >= (test_mode ? 1 : 3)) begin
      if (in_ready !== 1'b0) fail($sformatf("in_ready=%b after edge %0d of reset", in_ready, fall_edges));
      if (out_valid !== 1'b0) fail($sformatf("out_valid=%b after edge %0d of reset", out_valid, fall_edges));
    end
    if (rst_n === 1'b1 && !test_mode && rise_edges <= 3 && in_ready !== 1'b0)
      fail($sformatf("in_ready=%b after edge %0d since reset", in_ready, rise_edges));
  end

  // watchdog
  always @(negedge clk) begin
    if (limit_cycles > 0 && cycle > limit_cycles) begin
      fail($sformatf("watchdog: no end after %0d cycles; next update %0d, next response %0d, %0d words of a packet",
                     limit_cycles, next_update(update_next) / PACKET_WORDS, next_response(response_next),
                     in_packet ? packet_word : 0));
      finish_run();
    end
  end

  // expected entries

  function automatic int update_epoch(input int index);
    return int'(updates[index][159:144]);
  endfunction

  function automatic bit update_valid(input int index);
    return index < UPDATE_WORDS && updates[index][136 + WORD_VALID] === 1'b1;
  endfunction

  function automatic bit response_valid(input int index);
    return index < RESPONSE_COUNT && responses[index][136] === 1'b1;
  endfunction

  function automatic int response_epoch(input int index);
    return int'(responses[index][159:144]);
  endfunction

  // the logic that sends now: while rst_n is low, the one from before the reset
  function automatic int sender_epoch();
    return rst_n === 1'b1 ? epoch : epoch - 1;
  endfunction

  // skip what a reset took away
  function automatic int next_update(input int index);
    while (update_valid(index) && update_epoch(index) < sender_epoch()) index += PACKET_WORDS;
    return index;
  endfunction

  function automatic int next_response(input int index);
    while (response_valid(index) && response_epoch(index) < sender_epoch()) index += 1;
    return index;
  endfunction

  // every update and response that the model gave so far has arrived, or was taken by a reset
  function automatic bit all_received(input int update_count, input int response_count, input bit responses_only);
    return (responses_only || !in_packet && next_update(update_next) >= update_count * PACKET_WORDS)
           && next_response(response_next) >= response_count;
  endfunction

  // output checker

  task automatic check_response(input logic [127:0] word, input bit last);
    logic [159:0] entry;
    logic [31:0] value;
    logic [31:0] mask;
    if (!last) fail($sformatf("read response without out_last: %s", hex(word)));
    if (word[15:8] !== 8'h00 || word[127:64] !== 64'h0) fail($sformatf("reserved bits set in response %s", hex(word)));
    value = word[63:32];
    if (word[31:24] == POLL_TAG) begin
      poll_value = value;
      poll_got = 1'b1;
      return;
    end
    response_next = next_response(response_next);
    if (!response_valid(response_next)) begin
      fail($sformatf("unexpected read response %s", hex(word)));
      return;
    end
    entry = responses[response_next];
    response_next++;
    mask = entry[95:64];
    if (word[23:16] !== entry[135:128] || word[31:24] !== entry[127:120])
      fail($sformatf("response %0d: address/tag %h/%h, expected %h/%h", response_next - 1, word[23:16], word[31:24],
                     entry[135:128], entry[127:120]));
    else if ((value & mask) < entry[63:32] || (value & mask) > entry[31:0])
      fail($sformatf("response %0d (address %h, tag %h): value %h under mask %h, expected %h to %h", response_next - 1,
                     word[23:16], word[31:24], value, mask, entry[63:32], entry[31:0]));
    response_words++;
  endtask

  task automatic end_update(input logic [7:0] flags);
    longint latency;
    while (latency_epoch.size() > 0 && latency_epoch[0] < packet_epoch) begin
      void'(latency_epoch.pop_front());
      void'(latency_start.pop_front());
      void'(latency_ready_low.pop_front());
    end
    if (latency_epoch.size() == 0 || latency_epoch[0] != packet_epoch) begin
      fail("update packet with no delta sent for it");
      return;
    end
    latency = cycle - latency_start[0];
    if (latency_ready_low[0] == ready_low) begin
      if (latency > LATENCY_LIMIT) fail($sformatf("latency %0d cycles with out_ready high", latency));
      if (latency > max_latency) max_latency = latency;
    end
    if (flags[WORD_BURST] && last_end_valid && last_end_epoch == packet_epoch && last_end_ready_low == ready_low
        && latency_start[0] < last_end_cycle && cycle - last_end_cycle > max_interval)
      max_interval = cycle - last_end_cycle;
    if (flags[WORD_SWEEP_END]) begin
      if (cycle - sweep_start > max_sweep) max_sweep = cycle - sweep_start;
      busy_end_ns = $realtime;
    end
    last_end_valid = 1'b1;
    last_end_cycle = cycle;
    last_end_epoch = packet_epoch;
    last_end_ready_low = ready_low;
    void'(latency_epoch.pop_front());
    void'(latency_start.pop_front());
    void'(latency_ready_low.pop_front());
  endtask

  task automatic out_word(input bit first, input bit last, input logic [127:0] word);
    logic [159:0] entry;
    if (first) begin
      if (in_packet) begin
        if (packet_epoch < sender_epoch()) abandoned++;
        else fail($sformatf("update packet cut after %0d words by out_first", packet_word));
        in_packet = 1'b0;
      end
      if (word[7:0] == 8'h84) begin
        check_response(word, last);
        return;
      end
      update_next = next_update(update_next);
      if (!update_valid(update_next)) begin
        fail($sformatf("unexpected packet %s", hex(word)));
        return;
      end
      in_packet = 1'b1;
      packet_base = update_next;
      packet_epoch = update_epoch(update_next);
      packet_word = 0;
      update_next += PACKET_WORDS;
    end else if (!in_packet) begin
      fail($sformatf("word outside a packet: %s", hex(word)));
      return;
    end
    entry = updates[packet_base + packet_word];
    if (word !== entry[127:0])
      fail($sformatf("update %0d word %0d: got %s expected %s", packet_base / PACKET_WORDS, packet_word, hex(word),
                     hex(entry[127:0])));
    if (last !== entry[136 + WORD_LAST])
      fail($sformatf("update %0d word %0d: out_last=%b", packet_base / PACKET_WORDS, packet_word, last));
    packet_word++;
    update_words++;
    if (entry[136 + WORD_LAST]) begin
      in_packet = 1'b0;
      update_packets++;
      end_update(updates[packet_base][143:136]);
    end
  endtask

  // out_ready for the coming edge, then the word that moves at it
  always @(negedge clk) begin
    logic ready;
    case (out_mode)
      1: ready = ($urandom % 100) < out_percent;
      2: ready = ~out_ready;
      3: ready = 1'b0;
      default: ready = 1'b1;
    endcase
    if (out_hold > 0) begin
      ready = 1'b0;
      out_hold = out_hold - 1;
    end
    out_ready = ready;
    if (!ready) ready_low = ready_low + 1;
    if (armed) begin
      if (out_valid === 1'b1 && out_ready) out_word(out_first, out_last, out_data);
      else if (out_valid !== 1'b0 && out_valid !== 1'b1) fail("out_valid unknown");
      if (in_ready !== 1'b0 && in_ready !== 1'b1) fail("in_ready unknown");
    end
  end

  // driver

  task automatic send(input logic [127:0] word, input logic [7:0] flags);
    longint start;
    longint moved;
    start = cycle;
    if (in_mode != 0) begin
      while (($urandom % 256) < in_percent) begin
        in_valid = 1'b0;
        @(negedge clk);
      end
    end
    in_valid = 1'b1;
    in_first = flags[0];
    in_last = flags[1];
    in_data = word;
    while (in_ready !== 1'b1) begin
      @(negedge clk);
      if (cycle - start > SEND_TIMEOUT) begin
        fail($sformatf("input word %s not taken", hex(word)));
        break;
      end
    end
    moved = cycle;
    @(negedge clk);
    in_valid = 1'b0;
    if (flags[2]) begin
      latency_start.push_back(moved);
      latency_epoch.push_back(epoch);
      latency_ready_low.push_back(ready_low);
    end
    if (flags[3]) begin
      sweep_start = moved;
      if (busy_start_ns == 0.0) busy_start_ns = $realtime;
    end
  endtask

  task automatic pulse_strobe();
    sym_strobe = 1'b1;
    @(negedge clk);
    sym_strobe = 1'b0;
  endtask

  task automatic strobe_later(input int delay);
    repeat (delay) @(negedge clk);
    pulse_strobe();
  endtask

  // rst_n falls and rises at one phase: at the falling clock edge, 20 ps before a rising edge or 20 ps after one
  task automatic do_reset(input int length, input int phase);
    real offset;
    case (phase)
      1: offset = period_ns / 2.0 - 0.02;
      2: offset = period_ns / 2.0 + 0.02;
      default: offset = 0.0;
    endcase
    reset_busy = 1'b1;
    if (offset > 0.0) #(offset);
    rst_n = 1'b0;
    epoch++;
    #(period_ns * length);
    rst_n = 1'b1;
    reset_busy = 1'b0;
  endtask

  task automatic reset_later(input int delay, input int length, input int phase);
    repeat (delay) @(negedge clk);
    do_reset(length, phase);
  endtask

  task automatic sync_outputs(input int idle, input int update_count, input int response_count,
                             input bit responses_only);
    longint start;
    start = cycle;
    while (!all_received(update_count, response_count, responses_only)) begin
      @(negedge clk);
      if (cycle - start > SYNC_TIMEOUT) begin
        fail($sformatf("outputs missing: %0d updates and %0d responses expected, next update %0d, next response %0d",
                       update_count, response_count, next_update(update_next) / PACKET_WORDS,
                       next_response(response_next)));
        return;
      end
    end
    repeat (idle) @(negedge clk);
  endtask

  task automatic poll(input logic [127:0] data, input int timeout);
    longint start;
    longint header_cycle;
    logic [127:0] word;
    start = cycle;
    word = 128'h04 | (128'(data[7:0]) << 16) | (128'(POLL_TAG) << 24);
    forever begin
      poll_got = 1'b0;
      send(word, 8'h03);
      header_cycle = cycle;
      while (!poll_got && cycle - start < timeout) @(negedge clk);
      if (poll_got && (poll_value & data[63:32]) == data[95:64]) begin
        last_poll_cycle = header_cycle;
        return;
      end
      if (cycle - start >= timeout) begin
        fail($sformatf("poll of register %h timed out, last value %h", data[7:0], poll_value));
        return;
      end
    end
  endtask

  // name chunks hold up to 16 characters, the first in the low byte
  task automatic add_ram_name(input int slot, input bit first, input logic [127:0] text);
    if (first) ram_names[slot] = "";
    for (int k = 0; k < 16; k++)
      if (text[8 * k +: 8] != 8'h00) ram_names[slot] = {ram_names[slot], $sformatf("%c", text[8 * k +: 8])};
  endtask

  // The macro models take the new list when their serial number steps. Both models get every
  // list, and each matches the entries against its own instance path.
  task automatic set_ram_faults(input logic [31:0] slots);
    string list;
    list = "";
    for (int slot = 0; slot < 32; slot++) begin
      if (!slots[slot]) continue;
      if (ram_names[slot].len() == 0) fail($sformatf("fault set %h names slot %0d, which has no name", slots, slot));
      list = list.len() == 0 ? ram_names[slot] : {list, ",", ram_names[slot]};
    end
    fakeram_256x128_faults::names = list;
    fakeram7_256x32_faults::names = list;
    fakeram_256x128_faults::serial++;
    fakeram7_256x32_faults::serial++;
    $display("%s: fault set %h at cycle %0d", test_name, slots, cycle);
  endtask

  task automatic report();
    $display("FIGURE update_cycles %0d", max_interval);
    $display("FIGURE latency_cycles %0d", max_latency);
    $display("FIGURE sweep_cycles %0d", max_sweep);
    $display("FIGURE busy_start_ns %0d", longint'(busy_start_ns));
    $display("FIGURE busy_end_ns %0d", longint'(busy_end_ns));
  endtask

  // program
  initial begin
    logic [159:0] entry;
    logic [7:0] code;
    logic [7:0] flags;
    int arg;
    logic [127:0] data;
    int reset_cycles;
    longint target;
    longint start;

    rst_n = 1'b0;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
    sym_strobe = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    errors = 0;
    epoch = 0;
    armed = 1'b0;
    reset_busy = 1'b0;
    fall_edges = 0;
    rise_edges = 5;
    edge_time = 0.0;
    out_mode = 3;
    out_percent = 100;
    out_hold = 0;
    in_mode = 0;
    in_percent = 0;
    in_packet = 1'b0;
    packet_epoch = 0;
    packet_base = 0;
    packet_word = 0;
    update_next = 0;
    response_next = 0;
    update_words = 0;
    update_packets = 0;
    response_words = 0;
    abandoned = 0;
    ready_low = 0;
    max_latency = 0;
    max_interval = 0;
    max_sweep = 0;
    sweep_start = 0;
    last_end_cycle = 0;
    last_end_ready_low = 0;
    last_end_epoch = 0;
    last_end_valid = 1'b0;
    busy_start_ns = 0.0;
    busy_end_ns = 0.0;
    poll_got = 1'b0;
    poll_value = '0;
    last_poll_cycle = 0;
    limit_cycles = 0;
    foreach (mark[i]) mark[i] = 0;
    foreach (ram_names[i]) ram_names[i] = "";
    foreach (steps[i]) steps[i] = '0;
    foreach (updates[i]) updates[i] = '0;
    foreach (responses[i]) responses[i] = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    verbose = $test$plusargs("verbose");
    $display("%s: reading tests/cases/%s.*", test_name, test_name);
    $readmemh({"tests/cases/", test_name, ".steps"}, steps);
    $readmemh({"tests/cases/", test_name, ".updates"}, updates);
    $readmemh({"tests/cases/", test_name, ".responses"}, responses);
    if (steps[0][159:152] !== OP_LIMIT || steps[0][63:0] == 0) begin
      fail("no program for this test");
      finish_run();
    end
    limit_cycles = longint'(steps[0][63:0]);
    reset_cycles = int'(steps[0][143:128]);

    // hold reset from time zero, then release mid-cycle
    out_mode = 0;
    #(period_ns * (reset_cycles + 0.25));
    rst_n = 1'b1;
    armed = 1'b1;
    @(negedge clk);
    $display("%s: out of reset at cycle %0d, watchdog at %0d", test_name, cycle, limit_cycles);

    for (int step = 1; step < STEP_COUNT; step++) begin
      entry = steps[step];
      code = entry[159:152];
      flags = entry[151:144];
      arg = int'(entry[143:128]);
      data = entry[127:0];
      if (verbose) $display("%s: cycle %0d step %0d operation %h flags %h arg %0d data %s", test_name, cycle, step, code,
                            flags, arg, hex(data));
      case (code)
        OP_SEND: send(data, flags);
        OP_STROBE: begin
          if (flags[0]) begin
            fork
              automatic int delay = arg;
              strobe_later(delay);
            join_none
          end else begin
            repeat (arg) @(negedge clk);
            pulse_strobe();
          end
        end
        OP_WAIT: repeat (arg) @(negedge clk);
        OP_SYNC: sync_outputs(arg, int'(data[31:0]), int'(data[63:32]), flags[0]);
        OP_RESET: begin
          while (reset_busy) @(negedge clk);
          if (flags[0]) begin
            fork
              automatic int delay = int'(data[15:0]);
              automatic int length = arg;
              automatic int phase = int'(flags[2:1]);
              reset_later(delay, length, phase);
            join_none
          end else begin
            repeat (int'(data[15:0])) @(negedge clk);
            do_reset(arg, int'(flags[2:1]));
            @(negedge clk);
          end
          $display("%s: reset at cycle %0d", test_name, cycle);
        end
        OP_OUT_MODE: begin
          out_mode = int'(flags);
          out_percent = arg * 100 / 256;
        end
        OP_OUT_HOLD: out_hold = arg;
        OP_IN_MODE: begin
          in_mode = int'(flags);
          in_percent = arg;
        end
        OP_WAIT_OUT_WORDS: begin
          target = update_words + arg;
          start = cycle;
          while (update_words < target) begin
            @(negedge clk);
            if (cycle - start > SYNC_TIMEOUT) begin
              fail($sformatf("waiting for %0d output words", arg));
              break;
            end
          end
        end
        OP_POLL: poll(data, arg * 64);
        OP_MARK: mark[flags[3:0]] = cycle;
        OP_CHECK_SINCE: begin
          target = cycle - mark[flags[3:0]];
          if (target < longint'(data[31:0]))
            fail($sformatf("only %0d cycles since mark %0d, expected at least %0d", target, flags[3:0], data[31:0]));
          if (data[63:32] != 0 && target > longint'(data[63:32]))
            fail($sformatf("%0d cycles since mark %0d, expected at most %0d", target, flags[3:0], data[63:32]));
        end
        OP_FIG_MBIST: begin
          target = last_poll_cycle - mark[flags[3:0]];
          $display("FIGURE mbist_cycles %0d", target);
          if (target > MBIST_LIMIT) fail($sformatf("MBIST took %0d cycles", target));
        end
        OP_REPORT: report();
        OP_TEST_MODE: begin
          test_mode = flags[0];
          $display("%s: test_mode=%b at cycle %0d", test_name, test_mode, cycle);
        end
        OP_RAM_NAME: add_ram_name(arg % 32, flags[0], data);
        OP_RAM_FAULT: set_ram_faults(data[31:0]);
        OP_END: break;
        default: fail($sformatf("unknown operation %h at %0d", code, step));
      endcase
      if (step % 500 == 0) $display("%s: step %0d at cycle %0d, %0d update words, %0d responses", test_name, step, cycle,
                                  update_words, response_words);
    end

    // everything expected has arrived, and nothing more comes
    sync_outputs(300, int'(data[31:0]), int'(data[63:32]), 1'b0);
    if (in_packet) fail("update packet left unfinished");
    $display("%s: %0d of %0d updates and %0d of %0d responses checked, the rest taken by resets (%0d cut short)",
             test_name, update_packets, data[31:0], response_words, data[63:32], abandoned);
    $display("%s: latency max %0d cycles, %0d cycles in all", test_name, max_latency, cycle);
    finish_run();
  end

endmodule
