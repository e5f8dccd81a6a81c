module lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] COEF = 8'h01;
  localparam logic [7:0] OFFSET = 8'h02;
  localparam logic [7:0] COMMIT = 8'h03;
  localparam logic [7:0] BANK = 8'h04;

  localparam logic [31:0] LMS_ENABLE = 32'h1;
  localparam logic [31:0] AUTO_COMMIT = 32'h2;
  localparam logic [31:0] MAIN_HOLD = 32'h100;

  // ports
  // set at declaration, so that four-state simulators see no falling edge at time zero
  logic         clk_tx = 1'b0;
  logic         rst_n;
  logic [99:0]  host_sym;
  logic         reg_valid;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_data;
  logic         rpt_valid;
  logic [6:0]   rpt_stamp;
  logic         rpt_pos;
  logic         rpt_sign;
  logic         edge_west;
  logic         edge_east;
  logic         scan_en;
  logic         test_mode;
  logic [3:0]   scan_in;
  logic [103:0] west_sym_in;
  logic [103:0] east_sym_in;
  wire  [3:0]   scan_out;
  wire  [349:0] dac_code;
  wire  [103:0] west_sym_out;
  wire  [103:0] east_sym_out;
  wire  [3:0]   model_scan_out;
  wire  [349:0] model_dac_code;
  wire  [103:0] model_west_sym_out;
  wire  [103:0] model_east_sym_out;

  txffe_lane dut (
    .clk_tx       (clk_tx),
    .rst_n        (rst_n),
    .host_sym     (host_sym),
    .reg_valid    (reg_valid),
    .reg_addr     (reg_addr),
    .reg_data     (reg_data),
    .rpt_valid    (rpt_valid),
    .rpt_stamp    (rpt_stamp),
    .rpt_pos      (rpt_pos),
    .rpt_sign     (rpt_sign),
    .edge_west    (edge_west),
    .edge_east    (edge_east),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .dac_code     (dac_code),
    .west_sym_in  (west_sym_in),
    .west_sym_out (west_sym_out),
    .east_sym_in  (east_sym_in),
    .east_sym_out (east_sym_out)
  );

  txffe_lane_model reference (
    .clk_tx       (clk_tx),
    .rst_n        (rst_n),
    .host_sym     (host_sym),
    .reg_valid    (reg_valid),
    .reg_addr     (reg_addr),
    .reg_data     (reg_data),
    .rpt_valid    (rpt_valid),
    .rpt_stamp    (rpt_stamp),
    .rpt_pos      (rpt_pos),
    .rpt_sign     (rpt_sign),
    .edge_west    (edge_west),
    .edge_east    (edge_east),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (model_scan_out),
    .dac_code     (model_dac_code),
    .west_sym_in  (west_sym_in),
    .west_sym_out (model_west_sym_out),
    .east_sym_in  (east_sym_in),
    .east_sym_out (model_east_sym_out)
  );

  // run state
  string       test;
  int          seed;
  real         period_ns;
  int          cycle;
  int          e0;
  int          errors;
  int          printed;
  bit          codes_known;
  longint      checked_codes;
  longint      known_cycles;

  // traffic state
  longint unsigned rng;
  bit          host_random;
  logic [99:0] host_fixed;
  bit          pin_samples;
  logic [1:0]  pin_level;
  int          hold_force;
  bit          main_untouched;
  bit          quiet;
  bit          west_tied;
  bit          east_tied;
  logic [99:0] west_word;
  logic [99:0] east_word;
  logic [99:0] host_log [1024];
  logic [99:0] west_log [1024];
  logic [99:0] east_log [1024];

  // Test loops add this runtime zero to their bounds. Verilator unrolls constant loops, and the
  // unrolled test sequence took over an hour to compile.
  int          unrolled;

  // integer set for the directed checks
  int          golden [8];
  int          golden_west;
  int          golden_east;

  // random numbers
  function automatic int unsigned random32();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[63:32];
  endfunction

  function automatic int below(int n);
    return int'(random32() % n);
  endfunction

  function automatic logic [99:0] random_word();
    logic [127:0] bits;
    bits = {random32(), random32(), random32(), random32()};
    return bits[99:0];
  endfunction

  // messages
  function automatic string signed_text(int value);
    return (value < 0) ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  function automatic string where_now();
    if (codes_known)
      return $sformatf("[%s] cycle %0d (e0%s)", test, cycle, signed_text(cycle - e0));
    return $sformatf("[%s] cycle %0d", test, cycle);
  endfunction

  task automatic fail(string message);
    errors++;
    if (printed < 40)
      $display("ERROR %s: %s", where_now(), message);
    else if (printed == 40)
      $display("ERROR further messages suppressed");
    printed++;
  endtask

  task automatic note(string message);
    $display("NOTE [%s] cycle %0d: %s", test, cycle, message);
  endtask

  // symbols and formats
  function automatic int symbol(logic [1:0] bits);
    return 2 * int'(bits) - 3;
  endfunction

  function automatic int offset_value(int code);
    if (code == 1)
      return 1;
    if (code == 3)
      return -1;
    return 0;
  endfunction

  function automatic logic [1:0] offset_code(int value);
    if (value > 0)
      return 2'b01;
    if (value < 0)
      return 2'b11;
    return 2'b00;
  endfunction

  function automatic logic [103:0] exchange(logic [99:0] word);
    return {word[99:98], word[1:0], word};
  endfunction

  function automatic logic [31:0] coef_data(int slot, int fixed);
    logic [11:0] value;
    value = fixed[11:0];
    return {10'b0, value[5:0], 2'b0, value[11:6], 5'b0, slot[2:0]};
  endfunction

  function automatic logic [31:0] offset_data(int west, int east);
    return {28'b0, offset_code(east), offset_code(west)};
  endfunction

  function automatic int stamp_of(int word_cycle);
    return (word_cycle - e0) & 127;
  endfunction

  // checks against the model, every cycle
  task automatic check_outputs();
    int wrong;
    int first;
    if (cycle >= 1) begin
      if (west_sym_out !== model_west_sym_out)
        fail($sformatf("west_sym_out expected %h seen %h", model_west_sym_out, west_sym_out));
      if (east_sym_out !== model_east_sym_out)
        fail($sformatf("east_sym_out expected %h seen %h", model_east_sym_out, east_sym_out));
    end
    if (!codes_known)
      return;
    known_cycles++;
    if ($isunknown(dac_code))
      fail("dac_code has unknown bits");
    wrong = 0;
    first = -1;
    for (int n = 0; n < 50; n++) begin
      if (dac_code[7*n +: 7] !== model_dac_code[7*n +: 7]) begin
        wrong++;
        if (first < 0)
          first = n;
      end
    end
    checked_codes += 50;
    if (wrong > 0)
      fail($sformatf("dac_code differs from the model in %0d codes, first code %0d expected %0d seen %0d",
                     wrong, first, model_dac_code[7*first +: 7], dac_code[7*first +: 7]));
  endtask

  // every cycle: log the words just presented, pass the edge, check, set defaults
  event cycle_start;

  always @(negedge clk_tx) begin
    logic [127:0] junk;
    host_log[cycle & 1023] = host_sym;
    west_log[cycle & 1023] = west_word;
    east_log[cycle & 1023] = east_word;
    if (!rst_n)
      codes_known = 1'b1;
    cycle++;
    check_outputs();

    west_sym_in = exchange(west_word);
    east_sym_in = exchange(east_word);
    junk = {random32(), random32(), random32(), random32()};
    reg_valid = 1'b0;
    rpt_valid = 1'b0;
    if (quiet) begin
      reg_addr = '0;
      reg_data = '0;
      rpt_stamp = '0;
      rpt_pos = 1'b0;
      rpt_sign = 1'b0;
    end else begin
      reg_addr = junk[7:0];
      reg_data = junk[39:8];
      rpt_stamp = junk[46:40];
      rpt_pos = junk[47];
      rpt_sign = junk[48];
    end
    host_sym = host_random ? random_word() : host_fixed;
    west_word = west_tied ? '0 : random_word();
    east_word = east_tied ? '0 : random_word();
    if (pin_samples) begin
      for (int i = 9; i <= 14; i++) begin
        host_sym[2*i +: 2] = pin_level;
        host_sym[2*(i + 25) +: 2] = pin_level;
      end
      for (int i = 11; i <= 13; i++) begin
        west_word[2*i +: 2] = pin_level;
        west_word[2*(i + 25) +: 2] = pin_level;
        east_word[2*i +: 2] = pin_level;
        east_word[2*(i + 25) +: 2] = pin_level;
      end
    end
    if (traffic_left > 0 || traffic_reset_left > 0)
      traffic_cycle();
    -> cycle_start;
  end

  task automatic next_cycle();
    @(cycle_start);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      next_cycle();
  endtask

  task automatic write_reg(logic [7:0] address, logic [31:0] data);
    reg_valid = 1'b1;
    reg_addr = address;
    reg_data = data;
  endtask

  task automatic write_next(logic [7:0] address, logic [31:0] data);
    write_reg(address, data);
    next_cycle();
  endtask

  task automatic send_report(int stamp, bit position, bit sign);
    rpt_valid = 1'b1;
    rpt_stamp = stamp[6:0];
    rpt_pos = position;
    rpt_sign = sign;
  endtask

  task automatic do_reset(int length);
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
    e0 = cycle;
  endtask

  // writes the integer set c0..c3, c5..c7 with zero fractions, then the offsets
  task automatic write_integers(int c0, int c1, int c2, int c3, int c5, int c6, int c7, int west, int east);
    write_next(COEF, coef_data(0, c0 * 64));
    write_next(COEF, coef_data(1, c1 * 64));
    write_next(COEF, coef_data(2, c2 * 64));
    write_next(COEF, coef_data(3, c3 * 64));
    write_next(COEF, coef_data(5, c5 * 64));
    write_next(COEF, coef_data(6, c6 * 64));
    write_next(COEF, coef_data(7, c7 * 64));
    write_next(OFFSET, offset_data(west, east));
  endtask

  task automatic set_golden(int c0, int c1, int c2, int c3, int c5, int c6, int c7, int west, int east);
    golden[0] = c0;
    golden[1] = c1;
    golden[2] = c2;
    golden[3] = c3;
    golden[4] = 0;
    golden[5] = c5;
    golden[6] = c6;
    golden[7] = c7;
    golden_west = west;
    golden_east = east;
  endtask

  // directed expectation, computed from the logged words and not from the model
  function automatic int own_at(int word_cycle, int i);
    if (i < 0)
      return symbol(host_log[(word_cycle - 1) & 1023][2*(50 + i) +: 2]);
    if (i > 49)
      return symbol(host_log[(word_cycle + 1) & 1023][2*(i - 50) +: 2]);
    return symbol(host_log[word_cycle & 1023][2*i +: 2]);
  endfunction

  function automatic int west_at(int word_cycle, int i);
    if (i < 0)
      return symbol(west_log[(word_cycle - 1) & 1023][99:98]);
    if (i > 49)
      return symbol(west_log[(word_cycle + 1) & 1023][1:0]);
    return symbol(west_log[word_cycle & 1023][2*i +: 2]);
  endfunction

  function automatic int east_at(int word_cycle, int i);
    if (i < 0)
      return symbol(east_log[(word_cycle - 1) & 1023][99:98]);
    if (i > 49)
      return symbol(east_log[(word_cycle + 1) & 1023][1:0]);
    return symbol(east_log[word_cycle & 1023][2*i +: 2]);
  endfunction

  function automatic int golden_code(int word_cycle, int n);
    int sum;
    int code;
    sum = golden[7] * own_at(word_cycle, n + 2)
        + golden[0] * own_at(word_cycle, n + 1)
        + golden[1] * own_at(word_cycle, n)
        + golden[2] * own_at(word_cycle, n - 1)
        + golden[3] * own_at(word_cycle, n - 2)
        + golden[5] * west_at(word_cycle, n + golden_west)
        + golden[6] * east_at(word_cycle, n + golden_east);
    code = 64 + (sum >>> 1);
    if (code > 127)
      code = 127;
    if (code < 0)
      code = 0;
    return code;
  endfunction

  function automatic int golden_mismatches();
    int wrong;
    wrong = 0;
    for (int n = 0; n < 50; n++)
      if (int'(dac_code[7*n +: 7]) != golden_code(cycle - 6, n))
        wrong++;
    return wrong;
  endfunction

  // one copy of the directed check, run in the current cycle when requested
  event  golden_request;
  string golden_label;

  always @(golden_request) begin
    int first;
    first = -1;
    for (int n = 0; n < 50; n++) begin
      if (first < 0 && int'(dac_code[7*n +: 7]) != golden_code(cycle - 6, n))
        first = n;
    end
    if (first >= 0)
      fail($sformatf("%s: %0d codes differ from the integer set {%0d %0d %0d %0d %0d %0d %0d / %0d %0d}, first code %0d expected %0d seen %0d",
                     golden_label, golden_mismatches(), golden[0], golden[1], golden[2], golden[3], golden[5], golden[6],
                     golden[7], golden_west, golden_east, first, golden_code(cycle - 6, first), dac_code[7*first +: 7]));
  end

  task automatic check_golden(string what);
    golden_label = what;
    -> golden_request;
  endtask

  task automatic check_golden_for(int count, string what);
    repeat (count) begin
      check_golden(what);
      next_cycle();
    end
  endtask

  task automatic check_idle(string what);
    if (dac_code !== {50{7'd64}})
      fail($sformatf("%s: dac_code is not idle", what));
  endtask

  // random register write, with junk in the fields that are not listed
  task automatic random_write();
    int pick;
    int fixed;
    logic [31:0] junk;
    logic [31:0] data;
    pick = below(100);
    junk = random32();
    if (pick < 30) begin
      fixed = (below(4) == 0) ? below(4096) - 2048 : below(1280) - 640;
      data = coef_data(below(8), fixed);
      data[31:22] = junk[31:22];
      data[15:14] = junk[15:14];
      data[7:3] = junk[7:3];
      if (main_untouched && data[2:0] == 3'd1)
        data[2:0] = 3'd2;
      write_reg(COEF, data);
    end else if (pick < 40) begin
      write_reg(OFFSET, junk);
    end else if (pick < 48) begin
      data = junk;
      data[0] = (below(8) != 0);
      data[4:2] = (below(4) == 0) ? below(8) : below(3);
      if (hold_force >= 0)
        data[8] = hold_force[0];
      write_reg(CTRL, data);
    end else if (pick < 63) begin
      write_reg(COMMIT, junk);
    end else if (pick < 88) begin
      data = junk;
      if (main_untouched)
        data[8] = 1'b0;
      write_reg(BANK, data);
    end else begin
      write_reg(8'(5 + below(251)), junk);
    end
  endtask

  // report as the engine sends it: mostly on a word sent a round trip ago
  task automatic random_report();
    int pick;
    int age;
    pick = below(20);
    if (pick < 14)
      age = 3 + below(125);
    else if (pick < 16)
      age = 2;
    else if (pick < 18)
      age = below(2);
    else
      age = below(128);
    send_report(stamp_of(cycle - age), below(2), below(2));
  endtask

  // sustained traffic, generated in the cycle block; reset_rate is the chance per thousand cycles of a reset
  int traffic_left;
  int traffic_report_rate;
  int traffic_write_gap;
  int traffic_reset_rate;
  int traffic_next_write;
  int traffic_reset_left;

  task automatic random_traffic(int cycles, int report_rate, int write_gap, int reset_rate);
    traffic_report_rate = report_rate;
    traffic_write_gap = write_gap;
    traffic_reset_rate = reset_rate;
    traffic_next_write = cycle + 1;
    traffic_reset_left = 0;
    traffic_left = cycles;
    while (traffic_left > 0 || traffic_reset_left > 0)
      next_cycle();
  endtask

  task automatic traffic_cycle();
    if (traffic_reset_left > 0) begin
      traffic_reset_left--;
      if (traffic_reset_left == 0) begin
        rst_n = 1'b1;
        e0 = cycle;
      end
    end else if (traffic_left > 0 && below(1000) < traffic_reset_rate) begin
      rst_n = 1'b0;
      traffic_reset_left = 8 + below(9);
    end
    if (traffic_left > 0) begin
      traffic_left--;
      if (below(100) < traffic_report_rate)
        random_report();
      if (cycle >= traffic_next_write) begin
        random_write();
        traffic_next_write = cycle + 1 + below(traffic_write_gap);
      end
    end
  endtask

  // workload: impulse latency, then sustained traffic with LMS and auto-commit
  task automatic run_workload();
    int impulse_cycle;
    int latency;
    host_random = 1'b0;
    host_fixed = '0;
    do_reset(10);
    wait_cycles(12);
    set_golden(0, 16, 0, 0, 0, 0, 0, 0, 0);
    check_golden_for(2, "reset set before the impulse");
    host_sym[51:50] = 2'b11;
    impulse_cycle = cycle;
    latency = -1;
    for (int i = 0; i < 12 + unrolled; i++) begin
      next_cycle();
      if (latency < 0 && dac_code[7*25 +: 7] != 7'd40) begin
        latency = cycle - impulse_cycle;
        if (dac_code[7*25 +: 7] != 7'd88)
          fail($sformatf("impulse: code 25 expected 88 seen %0d", dac_code[7*25 +: 7]));
      end
      check_golden("impulse response");
    end
    if (latency != 6)
      fail($sformatf("impulse: latency expected 6 cycles seen %0d", latency));
    $display("FIGURE latency_cycles %0d", latency);

    host_random = 1'b1;
    write_next(CTRL, LMS_ENABLE | AUTO_COMMIT | (32'd1 << 2));
    write_integers(2, 14, -3, 1, 2, -2, -1, 1, -1);
    write_next(COMMIT, 0);
    random_traffic(9000, 70, 6, 0);
    random_traffic(2500, 70, 3, 2);
    random_traffic(2000, 90, 12, 0);
    $display("FIGURE codes_per_cycle %0d", int'(checked_codes / known_cycles));
  endtask

  // R1: window across words with both pre-cursors and offsets +1 and -1
  localparam int R1_PASSES = 10;

  logic [99:0]  r1_host [64];
  logic [99:0]  r1_west [64];
  logic [99:0]  r1_east [64];
  logic [349:0] r1_trace [R1_PASSES][64];

  // word t is presented at trace index 20, so its codes are at index 26
  localparam int R1_WORD = 20;
  localparam int R1_CODES = 26;

  // each pass changes one symbol next to word t; offset and reference pass per pass
  function automatic int r1_offset(int pass);
    return (pass >= 3 && pass <= 5) ? -1 : 1;
  endfunction

  function automatic int r1_reference(int pass);
    return (pass >= 3 && pass <= 5) ? 3 : 0;
  endfunction

  // codes of word t that must change, and the other word whose codes may change with them
  task automatic r1_expected(int pass, output logic [49:0] word_t, output int other, output logic [49:0] other_codes);
    word_t = '0;
    other = -1;
    other_codes = '0;
    case (pass)
      1, 2: word_t[49] = 1'b1;
      4, 5: word_t[0] = 1'b1;
      6: begin
        word_t[49:48] = 2'b11;
        other = R1_CODES + 1;
        other_codes[2:0] = '1;
      end
      7: begin
        word_t[49] = 1'b1;
        other = R1_CODES + 1;
        other_codes[3:0] = '1;
      end
      8: begin
        word_t[1:0] = 2'b11;
        other = R1_CODES - 1;
        other_codes[49:47] = '1;
      end
      9: begin
        word_t[0] = 1'b1;
        other = R1_CODES - 1;
        other_codes[49:46] = '1;
      end
      default: ;
    endcase
  endtask

  task automatic r1_pass(int pass);
    longint unsigned saved;
    int offset;
    int start;
    offset = r1_offset(pass);
    saved = rng;
    do_reset(8);
    write_integers(5, 12, -4, 2, 7, -6, -3, offset, offset);
    write_next(COMMIT, 0);
    set_golden(5, 12, -4, 2, 7, -6, -3, offset, offset);
    while (cycle < e0 + 24)
      next_cycle();
    start = cycle;
    for (int i = 0; i < 64 + unrolled; i++) begin
      if (i < 60) begin
        host_sym = r1_host[i];
        west_word = r1_west[i];
        east_word = r1_east[i];
      end
      // neighbours' symbol 0 of t+1 and symbol 49 of t-1, then own symbols 0 and 1 of t+1 and 49 and 48 of t-1
      if (pass == 1 && i == R1_WORD + 1)
        east_word[1:0] = ~r1_east[i][1:0];
      if (pass == 2 && i == R1_WORD + 1)
        west_word[1:0] = ~r1_west[i][1:0];
      if (pass == 4 && i == R1_WORD - 1)
        east_word[99:98] = ~r1_east[i][99:98];
      if (pass == 5 && i == R1_WORD - 1)
        west_word[99:98] = ~r1_west[i][99:98];
      if (pass == 6 && i == R1_WORD + 1)
        host_sym[1:0] = ~r1_host[i][1:0];
      if (pass == 7 && i == R1_WORD + 1)
        host_sym[3:2] = ~r1_host[i][3:2];
      if (pass == 8 && i == R1_WORD - 1)
        host_sym[99:98] = ~r1_host[i][99:98];
      if (pass == 9 && i == R1_WORD - 1)
        host_sym[97:96] = ~r1_host[i][97:96];
      r1_trace[pass][i] = dac_code;
      if (i >= 7 && i <= 64) begin
        check_golden($sformatf("R1 pass %0d", pass));
        if (int'(dac_code[7*48 +: 7]) != golden_code(cycle - 6, 48) || int'(dac_code[7*49 +: 7]) != golden_code(cycle - 6, 49))
          fail($sformatf("R1 pass %0d: code 48 or 49 differs from the formula", pass));
      end
      next_cycle();
    end
    rng = saved;
  endtask

  task automatic run_r1();
    logic [49:0] word_t;
    logic [49:0] other_codes;
    int other;
    int reference;
    int differ;
    bit changed;
    bit allowed;
    for (int i = 0; i < 64 + unrolled; i++) begin
      r1_host[i] = random_word();
      r1_west[i] = random_word();
      r1_east[i] = random_word();
    end
    for (int pass = 0; pass < R1_PASSES + unrolled; pass++)
      r1_pass(pass);
    for (int pass = 1; pass < R1_PASSES + unrolled; pass++) begin
      if (pass == 3)
        continue;
      reference = r1_reference(pass);
      r1_expected(pass, word_t, other, other_codes);
      differ = 0;
      for (int i = 0; i < 64 + unrolled; i++) begin
        for (int n = 0; n < 50 + unrolled; n++) begin
          changed = r1_trace[pass][i][7*n +: 7] != r1_trace[reference][i][7*n +: 7];
          if (changed)
            differ++;
          if (i == R1_CODES) begin
            if (changed != word_t[n])
              fail($sformatf("R1 pass %0d: code %0d of word t %s", pass, n, changed ? "changed" : "did not follow the changed symbol"));
          end else begin
            allowed = (i == other) && other_codes[n];
            if (changed && !allowed)
              fail($sformatf("R1 pass %0d: code %0d of trace cycle %0d changed, outside word t and the changed word", pass, n, i));
          end
        end
      end
      note($sformatf("R1 pass %0d: %0d codes differ, %0d of them in word t", pass, differ, $countones(word_t)));
    end
  endtask

  // R2: minimum reset with no traffic
  task automatic run_r2();
    quiet = 1'b1;
    host_random = 1'b0;
    host_fixed = '0;
    west_tied = 1'b1;
    east_tied = 1'b1;
    do_reset(8);
    set_golden(0, 16, 0, 0, 0, 0, 0, 0, 0);
    for (int i = 0; i < 6 + unrolled; i++) begin
      check_idle("R2: idle after reset");
      next_cycle();
    end
    check_golden_for(20, "R2: reset set on a quiet input");
    host_random = 1'b1;
    west_tied = 1'b0;
    east_tied = 1'b0;
    check_golden_for(20, "R2: reset set");
    write_next(COMMIT, 0);
    check_golden_for(12, "R2: commit of the reset shadow");
    write_next(BANK, 32'h107);
    wait_cycles(6);
    write_next(COMMIT, 0);
    check_golden_for(12, "R2: load of a never stored set");

    // again in mid-traffic
    quiet = 1'b0;
    write_integers(-3, 9, 4, -2, 5, 3, 2, -1, 1);
    write_next(COMMIT, 0);
    wait_cycles(3);
    write_next(BANK, 32'h002);
    wait_cycles(2);
    write_reg(COEF, coef_data(2, 640));
    do_reset(8);
    for (int i = 0; i < 6 + unrolled; i++) begin
      check_idle("R2: idle after a reset in traffic");
      next_cycle();
    end
    check_golden_for(20, "R2: reset set after a reset in traffic");
    write_next(BANK, 32'h102);
    wait_cycles(6);
    write_next(COMMIT, 0);
    check_golden_for(12, "R2: load of a set stored before the reset");

    // sums beyond both ends of the code range, with the neighbours held at -3
    quiet = 1'b1;
    host_random = 1'b0;
    west_tied = 1'b1;
    east_tied = 1'b1;
    write_integers(31, 31, 31, 31, -32, -32, 31, 0, 0);
    write_next(COMMIT, 0);
    set_golden(31, 31, 31, 31, -32, -32, 31, 0, 0);
    for (int level = 0; level < 4 + unrolled; level++) begin
      host_fixed = {50{2'(level)}};
      wait_cycles(7);
      check_golden_for(3, $sformatf("R2: saturation, own symbols at level %0d", level));
    end
    host_fixed = {50{2'b11}};
    wait_cycles(7);
    if (dac_code !== {50{7'd127}})
      fail("R2: a sum of +657 does not give code 127 in every slice");
    write_integers(-32, -32, -32, -32, 31, 31, -32, 0, 0);
    write_next(COMMIT, 0);
    wait_cycles(6);
    if (dac_code !== {50{7'd0}})
      fail("R2: a sum of -666 does not give code 0 in every slice");
    set_golden(-32, -32, -32, -32, 31, 31, -32, 0, 0);
    check_golden_for(3, "R2: saturation at the low end");
  endtask

  // reports from e0 to e0+129 are dropped; the first at e0+130 is used
  task automatic fill_reports(string what, bit old_stamps, int first_stamp);
    int stamp;
    // CTRL in the first cycle after reset: lms on, auto-commit, shift 6
    write_reg(CTRL, LMS_ENABLE | AUTO_COMMIT | (32'd6 << 2));
    set_golden(0, 16, 0, 0, 0, 0, 0, 0, 0);
    while (cycle <= e0 + 129) begin
      if (cycle == e0)
        stamp = first_stamp;
      else if (old_stamps || below(2) == 0)
        stamp = below(128);
      else if (cycle - e0 >= 4)
        stamp = stamp_of(cycle - 3 - below(cycle - e0 - 3));
      else
        stamp = stamp_of(cycle + 1 + below(100));
      send_report(stamp, below(2), below(2));
      if (cycle >= e0 + 6)
        check_golden(what);
      else
        check_idle(what);
      next_cycle();
    end
    send_report(stamp_of(cycle - 3), below(2), below(2));
    while (cycle <= e0 + 139) begin
      check_golden(what);
      next_cycle();
    end
    if (golden_mismatches() == 0)
      fail($sformatf("%s: the report at e0+130 left the codes at the reset set", what));
    else
      note($sformatf("%s: first used report at e0+130 seen at e0+140", what));
  endtask

  // R3: reports in the first cycles after reset and a load of a never-stored set
  task automatic run_r3();
    do_reset(8);
    fill_reports("R3 after power-up", 1'b0, 100);
    write_next(CTRL, 0);
    write_integers(4, 11, -5, 3, 2, -2, 3, 0, 1);
    write_next(COMMIT, 0);
    wait_cycles(8);
    write_next(BANK, 32'h109);
    wait_cycles(5);
    write_next(COMMIT, 0);
    wait_cycles(5);
    set_golden(0, 16, 0, 0, 0, 0, 0, 0, 0);
    check_golden_for(8, "R3: load of a never-stored set");

    write_next(BANK, 32'h004);
    wait_cycles(4);
    write_next(CTRL, LMS_ENABLE | AUTO_COMMIT | (32'd2 << 2));
    random_traffic(300, 80, 6, 0);
    rst_n = 1'b0;
    random_traffic(8, 80, 2, 0);
    rst_n = 1'b1;
    e0 = cycle;
    fill_reports("R3 after a reset in traffic", 1'b1, (cycle - 5) & 127);
    write_next(CTRL, 0);
    write_integers(1, 9, 2, -1, 1, 1, -2, 1, 1);
    write_next(COMMIT, 0);
    wait_cycles(4);
    write_next(BANK, 32'h104);
    wait_cycles(5);
    write_next(COMMIT, 0);
    wait_cycles(5);
    set_golden(0, 16, 0, 0, 0, 0, 0, 0, 0);
    check_golden_for(8, "R3: load of a set stored only before the reset");
    write_integers(-2, 10, 3, 0, -1, 2, 4, -1, 0);
    write_next(BANK, 32'h00c);
    wait_cycles(3);
    write_integers(0, 1, 0, 0, 0, 0, 0, 0, 0);
    write_next(BANK, 32'h10c);
    wait_cycles(5);
    write_next(COMMIT, 0);
    wait_cycles(5);
    set_golden(-2, 10, 3, 0, -1, 2, 4, -1, 0);
    check_golden_for(8, "R3: load of a set stored since the reset");
  endtask

  // R5: store and load at every offset from a report, one step below an integer boundary
  task automatic r5_below(int k0, int k1, int k2, int k3, int k5, int k6, int k7);
    write_next(COEF, coef_data(0, k0 * 64 - 1));
    write_next(COEF, coef_data(1, k1 * 64 - 1));
    write_next(COEF, coef_data(2, k2 * 64 - 1));
    write_next(COEF, coef_data(3, k3 * 64 - 1));
    write_next(COEF, coef_data(5, k5 * 64 - 1));
    write_next(COEF, coef_data(6, k6 * 64 - 1));
    write_next(COEF, coef_data(7, k7 * 64 - 1));
    write_next(OFFSET, offset_data(1, 1));
  endtask

  task automatic r5_schedule(int offset, logic [31:0] bank_data);
    int report_cycle;
    int bank_cycle;
    report_cycle = cycle + ((offset < 0) ? -offset : 0);
    bank_cycle = report_cycle + offset;
    while (cycle <= report_cycle || cycle <= bank_cycle) begin
      if (cycle == report_cycle)
        send_report(stamp_of(cycle - 10), below(2), 1'b0);
      if (cycle == bank_cycle)
        write_reg(BANK, bank_data);
      next_cycle();
    end
  endtask

  // the pinned samples are +1, so a report with sign 0 steps every slot up by 2**shift
  task automatic run_r5();
    int set_index;
    bit stepped;
    host_random = 1'b1;
    pin_samples = 1'b1;
    do_reset(8);
    wait_cycles(140);

    // stores: the stored set holds the step when the store comes 4 or more cycles after the report
    for (int offset = -6; offset <= 8 + unrolled; offset++) begin
      set_index = offset + 6;
      write_next(CTRL, LMS_ENABLE | ((offset & 1) ? AUTO_COMMIT : 0));
      r5_below(2, 10, -3, 1, 4, -2, -1);
      write_next(COMMIT, 0);
      wait_cycles(2);
      r5_schedule(offset, 32'(set_index));
      wait_cycles(10);
      write_next(COMMIT, 0);
      wait_cycles(5);
      set_golden(2, 10, -3, 1, 4, -2, -1, 1, 1);
      check_golden_for(3, $sformatf("R5 store at report%s: committed shadow", signed_text(offset)));
      write_next(BANK, 32'h100 | set_index);
      wait_cycles(5);
      write_next(COMMIT, 0);
      wait_cycles(5);
      stepped = (offset >= 4);
      if (stepped)
        set_golden(2, 10, -3, 1, 4, -2, -1, 1, 1);
      else
        set_golden(1, 9, -4, 0, 3, -3, -2, 1, 1);
      check_golden_for(3, $sformatf("R5 store at report%s: stored set", signed_text(offset)));
    end

    // loads: a step of 2 is applied to a set loaded at or before its edge; the load restores 2*stored,
    // so the stored k*64-1 comes back as k*64-2
    for (int offset = -8; offset <= 8 + unrolled; offset++) begin
      set_index = (offset + 8) & 15;
      write_next(CTRL, LMS_ENABLE | (32'd1 << 2) | ((offset & 1) ? 0 : AUTO_COMMIT));
      r5_below(2, 10, -3, 1, 4, -2, -1);
      write_next(BANK, 32'(set_index));
      wait_cycles(4);
      write_integers(-1, 12, 2, -2, 1, 1, 3, 1, 1);
      write_next(COMMIT, 0);
      wait_cycles(2);
      r5_schedule(offset, 32'h100 | set_index);
      wait_cycles(10);
      write_next(COMMIT, 0);
      wait_cycles(5);
      if (offset <= 0)
        set_golden(2, 10, -3, 1, 4, -2, -1, 1, 1);
      else
        set_golden(1, 9, -4, 0, 3, -3, -2, 1, 1);
      check_golden_for(3, $sformatf("R5 load at report%s", signed_text(offset)));
    end

    // truncation: a step of 1 on the loaded k*64-2 stays below the boundary, where an untruncated
    // or rounded load would reach it; the second set holds the ends of the range
    for (int offset = -8; offset <= 8 + unrolled; offset++) begin
      set_index = (offset + 3) & 15;
      write_next(CTRL, LMS_ENABLE | ((offset & 1) ? AUTO_COMMIT : 0));
      if (offset % 4 == 0)
        r5_below(-31, 32, 3, -2, 1, -1, 2);
      else
        r5_below(2, 10, -3, 1, 4, -2, -1);
      write_next(BANK, 32'(set_index));
      wait_cycles(4);
      write_integers(-1, 12, 2, -2, 1, 1, 3, 1, 1);
      write_next(COMMIT, 0);
      wait_cycles(2);
      r5_schedule(offset, 32'h100 | set_index);
      wait_cycles(10);
      write_next(COMMIT, 0);
      wait_cycles(5);
      if (offset % 4 == 0)
        set_golden(-32, 31, 2, -3, 0, -2, 1, 1, 1);
      else
        set_golden(1, 9, -4, 0, 3, -3, -2, 1, 1);
      check_golden_for(3, $sformatf("R5 truncation, load at report%s", signed_text(offset)));
    end
  endtask

  // stale reports: words sent before a reset are never used
  task automatic run_stale();
    int lengths [3];
    lengths[0] = 8;
    lengths[1] = 11;
    lengths[2] = 16;
    do_reset(8);
    write_next(CTRL, LMS_ENABLE | AUTO_COMMIT | (32'd2 << 2));
    random_traffic(200, 80, 6, 0);
    for (int round = 0; round < 3 + unrolled; round++) begin
      write_next(CTRL, LMS_ENABLE | AUTO_COMMIT | (32'd3 << 2));
      // reports in flight when the reset starts
      for (int i = 0; i < 5 + unrolled; i++) begin
        send_report(stamp_of(cycle - 3 - i), i & 1, 1'b1);
        if (i == 4)
          rst_n = 1'b0;
        next_cycle();
      end
      for (int i = 0; i < lengths[round] + unrolled; i++) begin
        send_report(below(128), below(2), below(2));
        if (i == 0)
          write_reg(CTRL, LMS_ENABLE | AUTO_COMMIT);
        next_cycle();
      end
      rst_n = 1'b1;
      e0 = cycle;
      fill_reports($sformatf("stale round %0d", round), 1'b1, below(128));
      random_traffic(150, 80, 6, 0);
    end
  endtask

  // the report on the word being written is dropped; its neighbours are used
  task automatic run_written();
    int pick;
    int age;
    do_reset(8);
    write_next(CTRL, LMS_ENABLE | AUTO_COMMIT | (32'd6 << 2));
    write_integers(3, 13, -2, 1, 2, -3, -2, 0, 0);
    write_next(COMMIT, 0);
    set_golden(3, 13, -2, 1, 2, -3, -2, 0, 0);
    while (cycle < e0 + 130) begin
      if (cycle >= e0 + 16)
        check_golden("written: before the fill");
      send_report(stamp_of(cycle - 3), below(2), below(2));
      next_cycle();
    end
    for (int i = 0; i < 40 + unrolled; i++) begin
      send_report(stamp_of(cycle - 2), below(2), below(2));
      check_golden("written: reports on the word being written");
      next_cycle();
    end
    check_golden_for(12, "written: after the dropped reports");
    for (int i = 0; i < 600 + unrolled; i++) begin
      pick = below(8);
      if (pick < 3)
        age = 2;
      else if (pick == 3)
        age = 3;
      else if (pick == 4)
        age = 1;
      else if (pick == 5)
        age = 128 + below(3);
      else
        age = below(128);
      send_report(stamp_of(cycle - age), below(2), below(2));
      if (i % 40 == 0)
        write_reg(CTRL, LMS_ENABLE | AUTO_COMMIT | (32'(below(8)) << 2));
      else if (i % 40 == 20)
        write_reg(COEF, coef_data(below(8), below(4096) - 2048));
      next_cycle();
    end
  endtask

  // register writes around commits, bank operations and resets
  task automatic run_regs();
    int commit_cycle;
    do_reset(8);
    // first cycle after reset
    write_next(COEF, coef_data(0, 7 * 64));
    write_next(COMMIT, 0);
    set_golden(0, 16, 0, 0, 0, 0, 0, 0, 0);
    wait_cycles(4);
    check_golden_for(1, "regs: reset set at e0+6");
    set_golden(7, 16, 0, 0, 0, 0, 0, 0, 0);
    check_golden_for(6, "regs: write at e0 committed at e0+1");

    // writes around a commit at w: those taking effect before w+2 are in the snapshot
    write_integers(1, 10, 1, 1, 1, 1, 2, 0, 0);
    write_next(COMMIT, 0);
    wait_cycles(2);
    write_next(COEF, coef_data(0, 4 * 64));
    write_next(COEF, coef_data(2, -5 * 64));
    commit_cycle = cycle;
    write_next(COMMIT, 0);
    write_next(COEF, coef_data(3, 6 * 64));
    write_next(COEF, coef_data(5, -7 * 64));
    write_next(COEF, coef_data(6, 8 * 64));
    write_next(COEF, coef_data(7, -3 * 64));
    write_next(OFFSET, offset_data(-1, 1));
    while (cycle < commit_cycle + 8)
      next_cycle();
    set_golden(4, 10, -5, 1, 1, 1, 2, 0, 0);
    check_golden_for(3, "regs: commit with writes around it");
    write_next(COMMIT, 0);
    wait_cycles(5);
    set_golden(4, 10, -5, 6, -7, 8, -3, -1, 1);
    check_golden_for(3, "regs: next commit");

    // one write per cycle to the same register, with a commit every cycle
    for (int i = 0; i < 6 + unrolled; i++) begin
      write_next(COEF, coef_data(1, (8 + i) * 64));
      write_next(COMMIT, 0);
    end
    wait_cycles(5);
    set_golden(4, 13, -5, 6, -7, 8, -3, -1, 1);
    check_golden_for(3, "regs: writes applied in order");

    // reserved slot, unlisted addresses, reserved fields
    write_next(COEF, 32'hffc0_1f04);
    write_next(COEF, coef_data(4, -20 * 64));
    write_next(CTRL, 32'hffff_ffe0);
    write_next(COEF, 32'h0003_0507);
    write_next(8'h05, 32'hffff_ffff);
    write_next(8'h80, 32'h0000_0001);
    write_next(8'hff, 32'h0000_0003);
    write_next(COEF, 32'hffc0_fd02);
    write_next(OFFSET, 32'hffff_fff6);
    write_next(COMMIT, 32'hdead_beef);
    wait_cycles(5);
    set_golden(4, 13, -3, 6, -7, 8, 5, 0, 1);
    check_golden_for(3, "regs: reserved fields and addresses");

    // bank writes while an operation runs are ignored
    write_integers(2, 11, 1, -1, 3, -2, -4, 1, 0);
    write_next(BANK, 32'h001);
    write_next(BANK, 32'h002);
    write_next(BANK, 32'h101);
    write_next(BANK, 32'h003);
    write_integers(0, 5, 0, 0, 0, 0, 0, 0, 0);
    wait_cycles(1);
    write_next(BANK, 32'h103);
    write_next(BANK, 32'h102);
    write_next(BANK, 32'h102);
    write_next(BANK, 32'h005);
    write_next(COMMIT, 0);
    wait_cycles(5);
    set_golden(2, 11, 1, -1, 3, -2, -4, 1, 0);
    check_golden_for(3, "regs: load of set 3, stored three cycles after set 1");
    write_integers(-1, 8, 2, 2, -2, 1, 6, -1, -1);
    write_next(BANK, 32'h005);
    wait_cycles(2);
    write_next(BANK, 32'h102);
    wait_cycles(5);
    write_next(COMMIT, 0);
    wait_cycles(5);
    set_golden(0, 16, 0, 0, 0, 0, 0, 0, 0);
    check_golden_for(3, "regs: load of set 2, whose store came during a store");
    write_next(BANK, 32'h105);
    wait_cycles(5);
    write_next(COMMIT, 0);
    wait_cycles(5);
    set_golden(-1, 8, 2, 2, -2, 1, 6, -1, -1);
    check_golden_for(3, "regs: load of set 5");
    write_next(BANK, 32'h101);
    write_next(BANK, 32'h003);
    write_next(BANK, 32'h003);
    write_next(BANK, 32'h003);
    write_next(BANK, 32'h106);
    wait_cycles(5);
    write_next(COMMIT, 0);
    wait_cycles(5);
    set_golden(0, 16, 0, 0, 0, 0, 0, 0, 0);
    check_golden_for(3, "regs: load four cycles after a load");
    write_next(BANK, 32'h103);
    wait_cycles(5);
    write_next(COMMIT, 0);
    wait_cycles(5);
    set_golden(2, 11, 1, -1, 3, -2, -4, 1, 0);
    check_golden_for(3, "regs: set 3 kept while stores were ignored");

    // register writes at every cycle from a report with auto-commit
    write_next(CTRL, LMS_ENABLE | AUTO_COMMIT | (32'd6 << 2));
    while (cycle < e0 + 140)
      next_cycle();
    for (int gap = 0; gap < 9 + unrolled; gap++) begin
      send_report(stamp_of(cycle - 3 - gap), gap & 1, gap < 5);
      wait_cycles(gap);
      write_next((gap & 1) ? COMMIT : COEF, coef_data((gap % 5 == 4) ? 7 : gap % 5, 3 * 64 + gap));
      wait_cycles(10);
    end

    // writes ignored at the reset edge and in the last reset cycle
    write_next(COEF, coef_data(1, 3 * 64));
    write_reg(COEF, coef_data(2, 9 * 64));
    rst_n = 1'b0;
    wait_cycles(7);
    write_reg(COEF, coef_data(3, 9 * 64));
    next_cycle();
    rst_n = 1'b1;
    e0 = cycle;
    write_next(COMMIT, 0);
    wait_cycles(5);
    set_golden(0, 16, 0, 0, 0, 0, 0, 0, 0);
    check_golden_for(6, "regs: writes at the reset boundaries");

    // sustained traffic with dense writes
    write_next(CTRL, LMS_ENABLE | AUTO_COMMIT | (32'd1 << 2));
    random_traffic(2500, 60, 2, 0);
  endtask

  // resets alone and in mid-traffic
  task automatic run_resets();
    int lengths [4];
    lengths[0] = 8;
    lengths[1] = 9;
    lengths[2] = 13;
    lengths[3] = 20;
    do_reset(8);
    for (int i = 0; i < 4 + unrolled; i++) begin
      quiet = 1'b1;
      wait_cycles(10);
      do_reset(lengths[i]);
      for (int j = 0; j < 6 + unrolled; j++) begin
        check_idle("resets: idle after a reset alone");
        next_cycle();
      end
      set_golden(0, 16, 0, 0, 0, 0, 0, 0, 0);
      check_golden_for(4, "resets: reset set after a reset alone");
      quiet = 1'b0;
      write_next(CTRL, LMS_ENABLE | AUTO_COMMIT | (32'(i) << 2));
      random_traffic(300, 70, 5, 0);
    end

    // operations in flight when a reset starts
    for (int gap = 1; gap <= 5 + unrolled; gap++) begin
      write_integers(3, 9, -2, 2, 1, -1, -3, 1, -1);
      write_next(BANK, 32'h00a);
      wait_cycles(4);
      write_integers(-4, 7, 1, 0, 2, 2, 1, 0, 0);
      write_reg(BANK, (gap & 1) ? 32'h10a : 32'h00b);
      wait_cycles(gap);
      write_reg(COMMIT, 0);
      do_reset(8);
      write_next(BANK, 32'h10a);
      wait_cycles(5);
      write_next(COMMIT, 0);
      wait_cycles(5);
      set_golden(0, 16, 0, 0, 0, 0, 0, 0, 0);
      check_golden_for(3, $sformatf("resets: operation %0d cycles before the reset", gap));
      write_next(CTRL, LMS_ENABLE | AUTO_COMMIT);
      random_traffic(140, 80, 6, 0);
    end
    random_traffic(6000, 70, 5, 8);
  endtask

  // edge straps, changed only in reset
  task automatic run_edges();
    for (int phase = 0; phase < 5 + unrolled; phase++) begin
      edge_west = (phase == 0 || phase == 1 || phase == 3);
      edge_east = (phase == 2 || phase == 3);
      west_tied = (phase == 0);
      east_tied = (phase == 2);
      do_reset(8);
      write_next(CTRL, LMS_ENABLE | AUTO_COMMIT | (32'd2 << 2));
      write_integers(1, 12, -2, 1, 6, -5, -2, 1, -1);
      write_next(COMMIT, 0);
      wait_cycles(5);
      set_golden(1, 12, -2, 1, edge_west ? 0 : 6, edge_east ? 0 : -5, -2, 1, -1);
      check_golden_for(4, $sformatf("edges phase %0d: straps hold their slots", phase));
      random_traffic(1200, 80, 5, 0);
      write_next(CTRL, 0);
      wait_cycles(6);
      write_integers(2, 10, -1, 1, 9, -9, 3, -1, 1);
      write_next(COMMIT, 0);
      wait_cycles(5);
      set_golden(2, 10, -1, 1, edge_west ? 0 : 9, edge_east ? 0 : -9, 3, -1, 1);
      check_golden_for(4, $sformatf("edges phase %0d: writes to strapped slots", phase));
    end
    edge_west = 1'b0;
    edge_east = 1'b0;
    west_tied = 1'b0;
    east_tied = 1'b0;
  endtask

  // main_hold: slot 1 keeps its value through a step while CTRL bit 8 is set
  int          hold_integers [8] = '{2, 9, -3, 1, 0, 3, -2, -1};

  function automatic int limited(int fixed);
    if (fixed > 2047)
      return 2047;
    if (fixed < -2048)
      return -2048;
    return fixed;
  endfunction

  // step of a report on samples pinned at level, as the rule of the specification gives it
  function automatic int step_delta(int shift, logic [1:0] level, bit sign);
    return (sign ? -1 : 1) * symbol(level) * (1 << shift);
  endfunction

  // every present slot one unit of S short of its next integer part in the step's direction
  task automatic edge_set(output int fixed [8], input int delta);
    for (int slot = 0; slot < 8; slot++)
      fixed[slot] = (slot == 4) ? 0 : hold_integers[slot] * 64 + ((delta > 0) ? 63 : 0);
  endtask

  task automatic stepped_set(input int start [8], input int delta, input bit hold, output int fixed [8]);
    for (int slot = 0; slot < 8; slot++)
      fixed[slot] = (slot == 4 || (hold && slot == 1)) ? start[slot] : limited(start[slot] + delta);
  endtask

  task automatic write_set(int fixed [8]);
    for (int slot = 0; slot < 8 + unrolled; slot++)
      if (slot != 4)
        write_next(COEF, coef_data(slot, fixed[slot]));
  endtask

  task automatic golden_set(int fixed [8]);
    set_golden(fixed[0] >>> 6, fixed[1] >>> 6, fixed[2] >>> 6, fixed[3] >>> 6, fixed[5] >>> 6, fixed[6] >>> 6,
               fixed[7] >>> 6, 1, -1);
  endtask

  // a bank load gives back S with its lowest bit cleared
  task automatic loaded_set(input int stored [8], output int fixed [8]);
    for (int slot = 0; slot < 8; slot++)
      fixed[slot] = stored[slot] & ~1;
  endtask

  // writes the set and the offsets, commits them and checks the codes
  task automatic commit_set(int fixed [8], string what);
    write_set(fixed);
    write_next(OFFSET, offset_data(1, -1));
    write_next(COMMIT, random32());
    wait_cycles(5);
    golden_set(fixed);
    check_golden_for(2, what);
  endtask

  function automatic logic [31:0] ctrl_data(int shift, bit hold, bit automatic_commit, bit junk);
    logic [31:0] data;
    data = junk ? random32() : 32'h0;
    data[0] = 1'b1;
    data[1] = automatic_commit;
    data[4:2] = shift[2:0];
    data[8] = hold;
    return data;
  endfunction

  // a report presented now and a register write offset cycles after it (before it when negative)
  task automatic report_and_write(int offset, bit sign, logic [7:0] address, logic [31:0] data);
    int report_cycle;
    int write_cycle;
    report_cycle = cycle + ((offset < 0) ? -offset : 0);
    write_cycle = report_cycle + offset;
    while (cycle <= report_cycle || cycle <= write_cycle) begin
      if (cycle == report_cycle)
        send_report(stamp_of(cycle - 3), below(2), sign);
      if (cycle == write_cycle)
        write_reg(address, data);
      next_cycle();
    end
  endtask

  // one report on pinned samples; the codes keep the old set until the commit, automatic or written
  task automatic hold_step_case(int shift, logic [1:0] level, bit sign, bit hold, bit automatic_commit, bit junk);
    int delta;
    int start [8];
    int after [8];
    string what;
    what = $sformatf("hold %0d, shift %0d, symbols %s, sign %0d", hold, shift, signed_text(symbol(level)), sign);
    if (automatic_commit)
      what = {what, ", auto-commit"};
    delta = step_delta(shift, level, sign);
    pin_level = level;
    write_next(CTRL, ctrl_data(shift, hold, automatic_commit, junk));
    edge_set(start, delta);
    stepped_set(start, delta, hold, after);
    commit_set(start, {what, ": before the step"});
    send_report(stamp_of(cycle - 3), below(2), sign);
    next_cycle();
    if (automatic_commit) begin
      check_golden_for(9, {what, ": before the automatic commit"});
    end else begin
      wait_cycles(4);
      write_next(COMMIT, random32());
      check_golden_for(5, {what, ": before the commit"});
    end
    golden_set(after);
    check_golden_for(3, {what, ": after the step"});
  endtask

  // steps of the model, held or not, and changes of its slot 1
  bit          model_hold;
  longint      model_steps;
  longint      held_steps;
  longint      main_changes;
  logic [11:0] main_seen;

  always @(negedge clk_tx) begin
    if (reference.report_valid[4]) begin
      model_steps++;
      if (model_hold)
        held_steps++;
    end
    model_hold = reference.main_hold;
    if (reference.shadow.fixed[1] != main_seen)
      main_changes++;
    main_seen = reference.shadow.fixed[1];
  end

  // the traffic's own CTRL writes keep main_hold as given, and slot 1 is neither written nor loaded
  task automatic hold_traffic(bit hold, int cycles);
    int main_before;
    longint changes;
    int model_set [8];
    hold_force = hold;
    main_untouched = 1'b1;
    write_next(CTRL, LMS_ENABLE | AUTO_COMMIT | (32'd2 << 2) | (hold ? MAIN_HOLD : 0));
    wait_cycles(8);
    main_before = int'($signed(reference.shadow.fixed[1]));
    changes = main_changes;
    random_traffic(cycles, 80, 4, 0);
    wait_cycles(8);
    if (hold && main_changes != changes)
      fail($sformatf("traffic with main_hold set: slot 1 of the model changed %0d times", main_changes - changes));
    if (!hold && main_changes == changes)
      fail("traffic with main_hold clear: slot 1 of the model never changed");

    // the main tap from the bench, the other slots from the model
    for (int slot = 0; slot < 8; slot++)
      model_set[slot] = int'($signed(reference.shadow.fixed[slot]));
    if (hold)
      model_set[1] = main_before;
    write_next(COMMIT, 0);
    wait_cycles(5);
    set_golden(model_set[0] >>> 6, model_set[1] >>> 6, model_set[2] >>> 6, model_set[3] >>> 6, model_set[5] >>> 6,
               model_set[6] >>> 6, model_set[7] >>> 6, offset_value(int'(reference.shadow.west_offset)),
               offset_value(int'(reference.shadow.east_offset)));
    check_golden_for(3, $sformatf("traffic with main_hold %0d: committed set", hold));
    hold_force = -1;
    main_untouched = 1'b0;
  endtask

  task automatic run_hold();
    int delta;
    int start [8];
    int after [8];
    int stored [8];
    int loaded [8];
    int case_index;
    do_reset(8);
    pin_samples = 1'b1;
    wait_cycles(140);

    // every shift, both signs, symbols of 1 and 3, held and not
    case_index = 0;
    for (int shift = 0; shift < 8 + unrolled; shift++)
      for (int level = 0; level < 4 + unrolled; level++)
        for (int sign = 0; sign < 2 + unrolled; sign++)
          for (int hold = 1; hold >= 0 - unrolled; hold--) begin
            hold_step_case(shift, 2'(level), sign[0], hold[0], (case_index % 3) == 1, (case_index % 4) >= 2);
            case_index++;
          end

    // bit 8 written alone clears lms_enable, so nothing steps; with lms_enable slot 1 is held, and without bit 8 it steps again
    edge_set(start, 4);
    pin_level = 2'b10;
    commit_set(start, "bit 8 alone: before");
    write_next(CTRL, MAIN_HOLD);
    for (int i = 0; i < 12 + unrolled; i++) begin
      send_report(stamp_of(cycle - 3), below(2), 1'b0);
      next_cycle();
    end
    write_next(COMMIT, 0);
    wait_cycles(5);
    check_golden_for(3, "bit 8 alone: no step");
    write_next(CTRL, MAIN_HOLD | LMS_ENABLE | (32'd2 << 2));
    wait_cycles(2);
    report_and_write(5, 1'b0, COMMIT, 0);
    wait_cycles(5);
    stepped_set(start, 4, 1'b1, after);
    golden_set(after);
    check_golden_for(3, "bit 8 with lms_enable: slot 1 held");
    write_next(CTRL, LMS_ENABLE | (32'd2 << 2));
    wait_cycles(2);
    report_and_write(5, 1'b0, COMMIT, 0);
    wait_cycles(5);
    start = after;
    stepped_set(start, 4, 1'b0, after);
    golden_set(after);
    check_golden_for(3, "bit 8 cleared: slot 1 steps");

    // only a CTRL write moves main_hold: the reserved bits do not, nor bit 8 of a COEF write (the integer's
    // lowest bit) that lands between the CTRL write and the step
    edge_set(start, 4);
    write_next(CTRL, 32'hffff_fe01 | (32'd2 << 2));
    commit_set(start, "reserved bits: before");
    report_and_write(2, 1'b0, COEF, coef_data(0, -5 * 64 + 63));
    wait_cycles(4);
    write_next(COMMIT, 32'h100);
    wait_cycles(5);
    start[0] = -5 * 64 + 63;
    stepped_set(start, 4, 1'b0, after);
    golden_set(after);
    check_golden_for(3, "reserved bits set, bit 8 clear, odd integer written: slot 1 steps");
    edge_set(start, 4);
    write_next(CTRL, 32'h0000_01e1 | (32'd2 << 2));
    commit_set(start, "bit 8 with reserved bits: before");
    report_and_write(2, 1'b0, COEF, coef_data(0, -6 * 64 + 63));
    wait_cycles(4);
    write_next(COMMIT, 0);
    wait_cycles(5);
    start[0] = -6 * 64 + 63;
    stepped_set(start, 4, 1'b1, after);
    golden_set(after);
    check_golden_for(3, "bit 8 with reserved bits, even integer written: slot 1 held");

    // a COEF write at the edge of a held step, to slot 1 and to slot 2, presented 2 to 4 cycles after the report
    write_next(CTRL, LMS_ENABLE | MAIN_HOLD | (32'd2 << 2));
    for (int offset = 2; offset <= 4 + unrolled; offset++) begin
      for (int slot = 1; slot <= 2 + unrolled; slot++) begin
        edge_set(start, 4);
        commit_set(start, $sformatf("COEF write to slot %0d at report+%0d: before", slot, offset));
        report_and_write(offset, 1'b0, COEF, coef_data(slot, -7 * 64 + 62));
        wait_cycles(3);
        write_next(COMMIT, 0);
        wait_cycles(5);
        stepped_set(start, 4, 1'b1, after);
        after[slot] = (slot == 1 || offset >= 3) ? -7 * 64 + 62 : -7 * 64 + 66;
        golden_set(after);
        check_golden_for(3, $sformatf("COEF write to slot %0d at report+%0d while held", slot, offset));
      end
    end

    // a bank load at the edge of a held step: the loaded set steps, all but its slot 1
    for (int offset = -2; offset <= 2 + unrolled; offset++) begin
      for (int slot = 0; slot < 8; slot++)
        stored[slot] = (slot == 4) ? 0 : (hold_integers[slot] + 2) * 64 + 62;
      write_next(CTRL, LMS_ENABLE | MAIN_HOLD | (32'd2 << 2));
      write_set(stored);
      write_next(OFFSET, offset_data(1, -1));
      write_next(BANK, 32'h009);
      wait_cycles(3);
      edge_set(start, 4);
      commit_set(start, $sformatf("load at report%s: before", signed_text(offset)));
      report_and_write(offset, 1'b0, BANK, 32'h109);
      wait_cycles(6);
      write_next(COMMIT, 0);
      wait_cycles(5);
      loaded_set(stored, loaded);
      if (offset <= 0)
        stepped_set(loaded, 4, 1'b1, after);
      else
        after = loaded;
      golden_set(after);
      check_golden_for(3, $sformatf("load at report%s while held", signed_text(offset)));
    end

    // a store and a commit around the edge of a held step: the held slot 1 reaches the bank and the codes
    for (int offset = 2; offset <= 5 + unrolled; offset++) begin
      write_next(CTRL, LMS_ENABLE | MAIN_HOLD | (32'd2 << 2));
      edge_set(start, 4);
      commit_set(start, $sformatf("store at report+%0d: before", offset));
      report_and_write(offset, 1'b0, BANK, 32'h00a);
      wait_cycles(6);
      write_next(COMMIT, 0);
      wait_cycles(5);
      stepped_set(start, 4, 1'b1, after);
      golden_set(after);
      check_golden_for(3, $sformatf("store at report+%0d: shadow", offset));
      for (int slot = 0; slot < 8; slot++)
        stored[slot] = (slot == 4) ? 0 : -5 * 64;
      commit_set(stored, $sformatf("store at report+%0d: other set", offset));
      write_next(BANK, 32'h10a);
      wait_cycles(5);
      write_next(COMMIT, 0);
      wait_cycles(5);
      loaded_set((offset >= 4) ? after : start, loaded);
      golden_set(loaded);
      check_golden_for(3, $sformatf("store at report+%0d while held: loaded", offset));

      edge_set(start, 4);
      commit_set(start, $sformatf("commit at report+%0d: before", offset));
      report_and_write(offset, 1'b0, COMMIT, 0);
      wait_cycles(5);
      stepped_set(start, 4, 1'b1, after);
      golden_set((offset >= 4) ? after : start);
      check_golden_for(3, $sformatf("commit at report+%0d while held", offset));
      write_next(COMMIT, 0);
      wait_cycles(5);
      golden_set(after);
      check_golden_for(3, $sformatf("commit at report+%0d while held: next commit", offset));
    end

    // sustained traffic: main_hold toggled by the random CTRL writes, then whole phases held and released
    pin_samples = 1'b0;
    random_traffic(1500, 80, 4, 0);
    for (int phase = 0; phase < 4 + unrolled; phase++)
      hold_traffic(phase % 2 == 0, 500);

    // reset clears CTRL and ignores the write in its last cycle, so reports after the fill step nothing until
    // lms_enable is written again. That write also sets main_hold, so the reset value of main_hold is never seen.
    write_next(CTRL, LMS_ENABLE | MAIN_HOLD | (32'd2 << 2));
    wait_cycles(4);
    rst_n = 1'b0;
    wait_cycles(7);
    write_reg(CTRL, LMS_ENABLE | MAIN_HOLD | (32'd2 << 2));
    next_cycle();
    rst_n = 1'b1;
    e0 = cycle;
    pin_samples = 1'b1;
    pin_level = 2'b10;
    while (cycle < e0 + 130)
      next_cycle();
    edge_set(start, 4);
    commit_set(start, "after reset: before");
    for (int i = 0; i < 12 + unrolled; i++) begin
      send_report(stamp_of(cycle - 3), below(2), 1'b0);
      next_cycle();
    end
    write_next(COMMIT, 0);
    wait_cycles(5);
    check_golden_for(3, "after reset, before a CTRL write: no step");
    write_next(CTRL, LMS_ENABLE | (32'd2 << 2));
    wait_cycles(2);
    report_and_write(5, 1'b0, COMMIT, 0);
    wait_cycles(5);
    stepped_set(start, 4, 1'b0, after);
    golden_set(after);
    check_golden_for(3, "after reset: slot 1 steps");
    if (held_steps == 0 || held_steps == model_steps)
      fail($sformatf("%0d of %0d steps were held; both kinds are needed", held_steps, model_steps));
    note($sformatf("%0d of %0d steps were held", held_steps, model_steps));
  endtask

  // the CTRL write that changes main_hold and the step at q+5: a write presented at q+2 or earlier decides it.
  // Half the writes change lms_shift as well, which a step reads in cycle q+3, one cycle before main_hold.
  task automatic run_hold_timing();
    int start [8];
    int after [8];
    int old_shift;
    int new_shift;
    bit new_hold;
    bit held;
    int shift;
    do_reset(8);
    pin_samples = 1'b1;
    wait_cycles(140);
    for (int pass = 0; pass < 4 + unrolled; pass++) begin
      new_hold = (pass % 2 == 0);
      old_shift = 1;
      new_shift = (pass >= 2) ? 3 : 1;
      for (int offset = -3; offset <= 6 + unrolled; offset++) begin
        pin_level = (offset & 1) ? 2'b00 : 2'b10;
        write_next(CTRL, LMS_ENABLE | (32'(old_shift) << 2) | (new_hold ? 0 : MAIN_HOLD));
        held = (offset <= 2) ? new_hold : !new_hold;
        shift = (offset <= 1) ? new_shift : old_shift;
        edge_set(start, step_delta(shift, pin_level, offset >= 2));
        stepped_set(start, step_delta(shift, pin_level, offset >= 2), held, after);
        commit_set(start, $sformatf("hold %0d at report%s: before", new_hold, signed_text(offset)));
        report_and_write(offset, offset >= 2, CTRL, LMS_ENABLE | (32'(new_shift) << 2) | (new_hold ? MAIN_HOLD : 0));
        wait_cycles(6);
        write_next(COMMIT, 0);
        wait_cycles(5);
        golden_set(after);
        check_golden_for(3, $sformatf("hold %0d, shift %0d, written at report%s", new_hold, new_shift, signed_text(offset)));
      end
    end
  endtask

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    forever
      #(period_ns / 2.0) clk_tx = ~clk_tx;
  end

  // watchdog
  initial begin
    #1;
    #(period_ns * 60000.0);
    $display("ERROR watchdog: the run did not finish in 60000 cycles");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    void'(random32());
    unrolled = 0;
    cycle = 0;
    e0 = 0;
    traffic_left = 0;
    traffic_reset_left = 0;
    errors = 0;
    printed = 0;
    codes_known = 1'b0;
    checked_codes = 0;
    known_cycles = 0;
    host_random = 1'b1;
    host_fixed = '0;
    pin_samples = 1'b0;
    pin_level = 2'b10;
    hold_force = -1;
    main_untouched = 1'b0;
    model_hold = 1'b0;
    model_steps = 0;
    held_steps = 0;
    main_changes = 0;
    main_seen = '0;
    quiet = 1'b0;
    west_tied = 1'b0;
    east_tied = 1'b0;
    west_word = '0;
    east_word = '0;
    for (int i = 0; i < 8; i++)
      golden[i] = 0;
    golden_west = 0;
    golden_east = 0;

    rst_n = 1'b0;
    host_sym = '0;
    reg_valid = 1'b0;
    reg_addr = '0;
    reg_data = '0;
    rpt_valid = 1'b0;
    rpt_stamp = '0;
    rpt_pos = 1'b0;
    rpt_sign = 1'b0;
    edge_west = 1'b0;
    edge_east = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    west_sym_in = '0;
    east_sym_in = '0;
    $display("test %s seed %0d period %0.3f ns", test, seed, period_ns);

    case (test)
      "workload": run_workload();
      "r1":       run_r1();
      "r2":       run_r2();
      "r3":       run_r3();
      "r5":       run_r5();
      "stale":    run_stale();
      "written":  run_written();
      "regs":     run_regs();
      "resets":   run_resets();
      "edges":    run_edges();
      "hold":     run_hold();
      "hold_timing": run_hold_timing();
      default:    fail($sformatf("unknown test %s", test));
    endcase
    wait_cycles(10);

    $display("checked %0d codes in %0d cycles, %0d errors", checked_codes, cycle, errors);
    if (errors == 0 && checked_codes > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
