module lane_power_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] COEF = 8'h01;
  localparam logic [7:0] OFFSET = 8'h02;
  localparam logic [7:0] COMMIT = 8'h03;
  localparam logic [7:0] BANK = 8'h04;

  // CTRL with LMS and automatic commit on; bit 5 enables the third post-cursor where the revision has it
  localparam logic [31:0] ADAPTING = 32'h23;
  localparam logic [31:0] MAIN_HOLD = 32'h100;

  logic         clk_tx = 1'b0;
  logic         rst_n = 1'b0;
  logic [99:0]  host_sym = '0;
  logic         reg_valid = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_data = '0;
  logic         rpt_valid = 1'b0;
  logic [6:0]   rpt_stamp = '0;
  logic         rpt_pos = 1'b0;
  logic         rpt_sign = 1'b0;
  logic [103:0] west_sym_in = '0;
  logic [103:0] east_sym_in = '0;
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
    .edge_west    (1'b0),
    .edge_east    (1'b0),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (4'b0),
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
    .edge_west    (1'b0),
    .edge_east    (1'b0),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (4'b0),
    .scan_out     (model_scan_out),
    .dac_code     (model_dac_code),
    .west_sym_in  (west_sym_in),
    .west_sym_out (model_west_sym_out),
    .east_sym_in  (east_sym_in),
    .east_sym_out (model_east_sym_out)
  );

  // settings
  real         period_ns;
  int          seed;
  int          window_cycles;
  int          report_gap;
  int          write_gap;
  int          corrupt_cycle;
  string       vcd_file;

  // run state
  longint unsigned state;
  int          cycle;
  int          e0;
  bit          checking;
  bit          in_window;
  int          window_first;
  int          window_end;
  int          next_report;
  int          next_write;
  int          errors;
  longint      checked_codes;
  int          reports;
  int          writes [5];
  int          bank_loads;
  real         window_from_ns;

  function automatic logic [31:0] random32();
    state = state * 64'd6364136223846793005 + 64'd1442695040888963407;
    return state[63:32] ^ state[31:0];
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic logic [99:0] random_word();
    return {random32(), random32(), random32(), random32()};
  endfunction

  function automatic logic [103:0] exchange(logic [99:0] word);
    return {word[99:98], word[1:0], word};
  endfunction

  function automatic logic [31:0] coef_data(int slot, int fixed);
    logic [11:0] value;
    value = fixed[11:0];
    return {10'b0, value[5:0], 2'b0, value[11:6], 5'b0, slot[2:0]};
  endfunction

  function automatic logic [1:0] offset_code(int value);
    return (value > 0) ? 2'b01 : (value < 0) ? 2'b11 : 2'b00;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d (e0+%0d): %s", cycle, cycle - e0, message);
  endtask

  task automatic check_outputs();
    logic [349:0] expected;
    int wrong;
    int first;
    expected = model_dac_code;
    if (cycle == corrupt_cycle)
      expected[0] = ~expected[0];
    if (west_sym_out !== model_west_sym_out || east_sym_out !== model_east_sym_out)
      fail("neighbour outputs differ from the model");
    wrong = 0;
    first = -1;
    for (int n = 0; n < 50; n++)
      if (dac_code[7*n +: 7] !== expected[7*n +: 7]) begin
        wrong++;
        if (first < 0)
          first = n;
      end
    checked_codes += 50;
    if (wrong > 0)
      fail($sformatf("%0d codes differ from the model, code %0d expected %0d seen %b",
                     wrong, first, expected[7*first +: 7], dac_code[7*first +: 7]));
  endtask

  // engine traffic: a coefficient or control update at every write slot, a report at every report slot
  task automatic engine_write();
    int choice;
    int slot;
    logic [31:0] data;
    choice = pick(0, 99);
    reg_valid = 1'b1;
    if (choice < 55) begin
      slot = pick(0, 7);
      reg_addr = COEF;
      reg_data = coef_data(slot, (slot == 1) ? pick(640, 1280) : pick(-384, 383));
      writes[1]++;
    end else if (choice < 70) begin
      reg_addr = COMMIT;
      reg_data = '0;
      writes[3]++;
    end else if (choice < 80) begin
      reg_addr = OFFSET;
      reg_data = {28'b0, offset_code(pick(-1, 1)), offset_code(pick(-1, 1))};
      writes[2]++;
    end else if (choice < 95) begin
      data = ADAPTING | (32'(pick(1, 4)) << 2);
      if (pick(0, 7) == 0)
        data |= MAIN_HOLD;
      reg_addr = CTRL;
      reg_data = data;
      writes[0]++;
    end else begin
      reg_addr = BANK;
      reg_data = {23'b0, choice >= 98, 4'b0, 4'(pick(0, 15))};
      writes[4]++;
      if (choice >= 98)
        bank_loads++;
    end
  endtask

  task automatic engine_report();
    rpt_valid = 1'b1;
    rpt_stamp = 7'(cycle - pick(3, 127) - e0);
    rpt_pos = random32() & 1;
    rpt_sign = random32() & 1;
    reports++;
  endtask

  event driven;

  always @(negedge clk_tx) begin
    cycle++;
    if (checking)
      check_outputs();
    if (in_window && cycle == window_end) begin
      in_window = 1'b0;
      $display("window from_ns %0.3f to_ns %0.3f", window_from_ns, $realtime);
      $dumpflush;
    end
    reg_valid = 1'b0;
    rpt_valid = 1'b0;
    host_sym = random_word();
    west_sym_in = exchange(random_word());
    east_sym_in = exchange(random_word());
    if (in_window) begin
      if (cycle >= next_report) begin
        engine_report();
        next_report = cycle + report_gap;
      end
      if (cycle >= next_write) begin
        engine_write();
        next_write = cycle + write_gap;
      end
    end
    -> driven;
  end

  task automatic wait_cycles(int count);
    repeat (count)
      @(driven);
  endtask

  task automatic write_now(logic [7:0] address, logic [31:0] data);
    reg_valid = 1'b1;
    reg_addr = address;
    reg_data = data;
    wait_cycles(write_gap);
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    forever
      #(period_ns / 2.0) clk_tx = ~clk_tx;
  end

  initial begin
    #1;
    #(period_ns * (window_cycles + 2000));
    $display("ERROR watchdog");
    $display("FAIL lane_power_tb: watchdog");
    $finish;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", window_cycles))
      window_cycles = 4000;
    if (!$value$plusargs("report_gap=%d", report_gap))
      report_gap = 40;
    if (!$value$plusargs("write_gap=%d", write_gap))
      write_gap = 8;
    if (!$value$plusargs("corrupt_cycle=%d", corrupt_cycle))
      corrupt_cycle = -1;
    if (!$value$plusargs("vcd=%s", vcd_file))
      vcd_file = "";
    state = 64'(seed) * 64'h9e3779b97f4a7c15 + 64'd1;
    cycle = 0;
    errors = 0;
    checked_codes = 0;
    reports = 0;
    bank_loads = 0;
    foreach (writes[i])
      writes[i] = 0;
    in_window = 1'b0;
    checking = 1'b0;
    $display("lane_power_tb seed %0d period %0.3f ns window %0d cycles, report gap %0d, write gap %0d",
             seed, period_ns, window_cycles, report_gap, write_gap);

    // reset, then the set the engine starts from
    wait_cycles(12);
    rst_n = 1'b1;
    e0 = cycle;
    checking = 1'b1;
    write_now(CTRL, ADAPTING | (32'd2 << 2));
    write_now(COEF, coef_data(0, -128));
    write_now(COEF, coef_data(1, 896));
    write_now(COEF, coef_data(2, -192));
    write_now(COEF, coef_data(3, 64));
    write_now(COEF, coef_data(4, -64));
    write_now(COEF, coef_data(5, 128));
    write_now(COEF, coef_data(6, -128));
    write_now(COEF, coef_data(7, -64));
    write_now(COMMIT, 0);

    // fill the history and store every bank set, so that no memory word is unknown in the window
    for (int set = 0; set < 16; set++)
      write_now(BANK, 32'(set));
    while (cycle < e0 + 200)
      wait_cycles(1);

    window_first = cycle + 1;
    window_end = window_first + window_cycles;
    next_report = window_first;
    next_write = window_first;
    in_window = 1'b1;
    window_from_ns = $realtime;
    if (vcd_file != "") begin
      $dumpfile(vcd_file);
      $dumpvars(1, dut);
    end
    while (in_window)
      wait_cycles(1);
    wait_cycles(2);

    $display("window %0d cycles: %0d reports, writes ctrl %0d coef %0d offset %0d commit %0d bank %0d (loads %0d)",
             window_cycles, reports, writes[0], writes[1], writes[2], writes[3], writes[4], bank_loads);
    $display("checked %0d codes, %0d errors", checked_codes, errors);
    if (errors == 0 && checked_codes > 0 && reports > 0)
      $display("PASS lane_power_tb");
    else
      $display("FAIL lane_power_tb");
    $finish;
  end

endmodule
