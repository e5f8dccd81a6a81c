module txffe_power_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] SYNC_WORD = 16'h5A3C;
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] COEF = 8'h01;
  localparam logic [7:0] OFFSET = 8'h02;
  localparam logic [7:0] COMMIT = 8'h03;
  localparam logic [7:0] BANK = 8'h04;
  localparam logic [31:0] ADAPTING = 32'h23;
  localparam int START_SET [8] = '{-128, 896, -192, 64, -64, 128, -128, -64};

  // clocks
  real  tx_period;
  logic clk_tx = 1'b0;
  logic clk_bc = 1'b0;
  logic clk_cfg = 1'b0;

  initial begin
    real high;
    if (!$value$plusargs("period_ns=%f", tx_period))
      tx_period = 0.941;
    high = $floor(tx_period * 500.0) / 1000.0;
    #0.2;
    forever begin
      clk_tx = 1'b1;
      #(high);
      clk_tx = 1'b0;
      #(tx_period - high);
    end
  end

  initial begin
    #1.1;
    forever begin
      clk_bc = 1'b1;
      #1.6;
      clk_bc = 1'b0;
      #1.6;
    end
  end

  initial begin
    #2.3;
    forever begin
      clk_cfg = 1'b1;
      #2.0;
      clk_cfg = 1'b0;
      #2.0;
    end
  end

  // design
  logic         rst_tx_n = 1'b0;
  logic         rst_bc_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic [99:0]  host [8];
  wire  [349:0] dac [8];
  logic         bc_valid = 1'b0;
  logic [15:0]  bc_data = '0;
  logic         cfg_valid = 1'b0;
  logic [31:0]  cfg_data = '0;
  wire          cfg_ready;
  wire  [34:0]  scan_out;

  txffe dut (
    .clk_tx     (clk_tx),
    .clk_bc     (clk_bc),
    .clk_cfg    (clk_cfg),
    .rst_tx_n   (rst_tx_n),
    .rst_bc_n   (rst_bc_n),
    .rst_cfg_n  (rst_cfg_n),
    .host_sym_0 (host[0]),
    .host_sym_1 (host[1]),
    .host_sym_2 (host[2]),
    .host_sym_3 (host[3]),
    .host_sym_4 (host[4]),
    .host_sym_5 (host[5]),
    .host_sym_6 (host[6]),
    .host_sym_7 (host[7]),
    .dac_code_0 (dac[0]),
    .dac_code_1 (dac[1]),
    .dac_code_2 (dac[2]),
    .dac_code_3 (dac[3]),
    .dac_code_4 (dac[4]),
    .dac_code_5 (dac[5]),
    .dac_code_6 (dac[6]),
    .dac_code_7 (dac[7]),
    .bc_valid   (bc_valid),
    .bc_data    (bc_data),
    .cfg_valid  (cfg_valid),
    .cfg_data   (cfg_data),
    .cfg_ready  (cfg_ready),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (35'd0),
    .scan_out   (scan_out)
  );

  // what each lane receives
  wire [7:0]  lane_rst_n;
  wire [7:0]  lane_reg_valid;
  wire [7:0]  lane_reg_addr [8];
  wire [31:0] lane_reg_data [8];
  wire [7:0]  lane_rpt_valid;
  wire [6:0]  lane_rpt_stamp [8];
  wire [7:0]  lane_rpt_pos;
  wire [7:0]  lane_rpt_sign;

  `define LANE_TAP(k) \
    assign lane_rst_n[k] = dut.u_lane_``k.rst_n; \
    assign lane_reg_valid[k] = dut.u_lane_``k.reg_valid; \
    assign lane_reg_addr[k] = dut.u_lane_``k.reg_addr; \
    assign lane_reg_data[k] = dut.u_lane_``k.reg_data; \
    assign lane_rpt_valid[k] = dut.u_lane_``k.rpt_valid; \
    assign lane_rpt_stamp[k] = dut.u_lane_``k.rpt_stamp; \
    assign lane_rpt_pos[k] = dut.u_lane_``k.rpt_pos; \
    assign lane_rpt_sign[k] = dut.u_lane_``k.rpt_sign;
  `LANE_TAP(0)
  `LANE_TAP(1)
  `LANE_TAP(2)
  `LANE_TAP(3)
  `LANE_TAP(4)
  `LANE_TAP(5)
  `LANE_TAP(6)
  `LANE_TAP(7)
  `undef LANE_TAP

  logic [2:0] first_write;
  logic [2:0] first_report;

  always_comb begin
    first_write = '0;
    first_report = '0;
    for (int k = 7; k >= 0; k--) begin
      if (lane_reg_valid[k])
        first_write = 3'(k);
      if (lane_rpt_valid[k])
        first_report = 3'(k);
    end
  end

  // The model takes the writes and reports at the lanes' ports, so that its lanes step in the same
  // cycles as the design's. What arrives is checked in order against what the model decodes.
  wire [349:0] model_dac [8];
  wire         write_valid;
  wire [7:0]   write_mask;
  wire [7:0]   write_addr;
  wire [31:0]  write_data;
  wire         frame_valid;
  wire         frame_crc_ok;
  wire [63:0]  frame_reports;
  wire [7:0]   model_train;
  wire         model_lanes_rst_n;

  txffe_model reference (
    .clk_tx        (clk_tx),
    .clk_bc        (clk_bc),
    .clk_cfg       (clk_cfg),
    .rst_tx_n      (rst_tx_n),
    .rst_bc_n      (rst_bc_n),
    .rst_cfg_n     (rst_cfg_n),
    .host_sym_0    (host[0]),
    .host_sym_1    (host[1]),
    .host_sym_2    (host[2]),
    .host_sym_3    (host[3]),
    .host_sym_4    (host[4]),
    .host_sym_5    (host[5]),
    .host_sym_6    (host[6]),
    .host_sym_7    (host[7]),
    .dac_code_0    (model_dac[0]),
    .dac_code_1    (model_dac[1]),
    .dac_code_2    (model_dac[2]),
    .dac_code_3    (model_dac[3]),
    .dac_code_4    (model_dac[4]),
    .dac_code_5    (model_dac[5]),
    .dac_code_6    (model_dac[6]),
    .dac_code_7    (model_dac[7]),
    .cfg_valid     (cfg_valid),
    .cfg_data      (cfg_data),
    .cfg_ready     (cfg_ready),
    .bc_valid      (bc_valid),
    .bc_data       (bc_data),
    .write_valid   (write_valid),
    .write_mask    (write_mask),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .frame_valid   (frame_valid),
    .frame_crc_ok  (frame_crc_ok),
    .frame_reports (frame_reports),
    .reg_valid     (|lane_reg_valid),
    .reg_mask      (lane_reg_valid),
    .reg_addr      (lane_reg_addr[first_write]),
    .reg_data      (lane_reg_data[first_write]),
    .rpt_valid     (|lane_rpt_valid),
    .rpt_lane      (first_report),
    .rpt_stamp     (lane_rpt_stamp[first_report]),
    .rpt_pos       (lane_rpt_pos[first_report]),
    .rpt_sign      (lane_rpt_sign[first_report]),
    .train         (model_train),
    .lanes_rst_n   (model_lanes_rst_n)
  );

  // settings and state
  int          seed;
  int          window_cycles;
  int          corrupt_cycle;
  string       vcd_file;
  longint unsigned state;
  int          cycle;
  int          e0;
  bit          lanes_running;
  bit          traffic;
  bit          in_window;
  int          window_end;
  real         window_from_ns;
  int          errors;
  longint      checked_codes;
  int          writes_seen;
  int          reports_seen;
  int          frames_sent;

  typedef struct packed {
    logic [7:0]  mask;
    logic [7:0]  addr;
    logic [31:0] data;
  } write_t;

  write_t      decoded [$];
  logic [11:0] released [$];
  logic [31:0] cfg_words [$];
  logic [15:0] bc_words [$];

  function automatic logic [31:0] random32();
    state = state * 64'd6364136223846793005 + 64'd1442695040888963407;
    return state[63:32] ^ state[31:0];
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // configuration packets
  function automatic void packet(logic [7:0] mask, logic [7:0] address, logic [31:0] data [$]);
    cfg_words.push_back({8'h01, mask, 8'(data.size()), address});
    foreach (data[i])
      cfg_words.push_back(data[i]);
  endfunction

  function automatic logic [31:0] coef_data(int slot, int fixed);
    logic [11:0] value;
    value = fixed[11:0];
    return {10'b0, value[5:0], 2'b0, value[11:6], 5'b0, slot[2:0]};
  endfunction

  function automatic logic [1:0] offset_code(int value);
    return (value > 0) ? 2'b01 : (value < 0) ? 2'b11 : 2'b00;
  endfunction

  function automatic logic [31:0] random_coef();
    int slot;
    slot = pick(0, 7);
    return coef_data(slot, (slot == 1) ? pick(640, 1280) : pick(-384, 383));
  endfunction

  function automatic logic [31:0] random_ctrl();
    return ADAPTING | (32'(pick(1, 4)) << 2) | ((pick(0, 7) == 0) ? 32'h100 : 32'h0);
  endfunction

  function automatic logic [7:0] random_mask();
    return (pick(0, 1) == 0) ? 8'hFF : 8'(pick(1, 255));
  endfunction

  function automatic void engine_packet();
    logic [31:0] data [$];
    int choice;
    choice = pick(0, 99);
    if (choice < 50) begin
      data.push_back(random_coef());
      packet(random_mask(), COEF, data);
    end else if (choice < 70) begin
      data.push_back(random_ctrl());
      data.push_back(random_coef());
      packet(random_mask(), CTRL, data);
    end else if (choice < 90) begin
      data.push_back({28'b0, offset_code(pick(-1, 1)), offset_code(pick(-1, 1))});
      data.push_back(32'b0);
      packet(random_mask(), OFFSET, data);
    end else if (choice < 95) begin
      data.push_back(32'b0);
      packet(random_mask(), COMMIT, data);
    end else begin
      data.push_back({23'b0, 1'(pick(0, 1)), 4'b0, 4'(pick(0, 15))});
      packet(random_mask(), BANK, data);
    end
  endfunction

  // back-channel frames: four reports, to lanes 0-3 and 4-7 in turn, so that a lane gets one in two frames
  function automatic logic [15:0] crc16(logic [63:0] words);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 63; i >= 0; i--) begin
      logic feedback;
      feedback = crc[15] ^ words[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic void report_frame();
    int lanes [4];
    logic [63:0] words;
    for (int i = 0; i < 4; i++)
      lanes[i] = 4 * (frames_sent % 2) + i;
    for (int i = 3; i > 0; i--) begin
      int j;
      int swap;
      j = pick(0, i);
      swap = lanes[i];
      lanes[i] = lanes[j];
      lanes[j] = swap;
    end
    for (int i = 0; i < 4; i++)
      words[63 - 16*i -: 16] = {1'b1, 3'(lanes[i]), 7'(cycle - pick(3, 127) - e0), 1'(pick(0, 1)), 1'(pick(0, 1)), 3'(random32())};
    bc_words.push_back(SYNC_WORD);
    for (int i = 0; i < 4; i++)
      bc_words.push_back(words[63 - 16*i -: 16]);
    bc_words.push_back(crc16(words));
    frames_sent++;
  endfunction

  // sources
  bit cfg_taken;

  always @(posedge clk_cfg)
    cfg_taken <= cfg_valid && cfg_ready;

  always @(negedge clk_cfg) begin
    if (cfg_taken && cfg_words.size() > 0)
      void'(cfg_words.pop_front());
    if (traffic && cfg_words.size() < 8)
      engine_packet();
    cfg_valid = cfg_words.size() > 0;
    cfg_data = cfg_valid ? cfg_words[0] : 32'(random32());
  end

  always @(negedge clk_bc) begin
    if (traffic && bc_words.size() == 0)
      report_frame();
    bc_valid = bc_words.size() > 0;
    bc_data = bc_valid ? bc_words.pop_front() : 16'(random32());
  end

  // what the model decodes, in its own clock domains
  // taken half a cycle after the model's edge, which is still before the design can deliver
  always @(negedge clk_cfg)
    if (write_valid && write_mask != 8'h00)
      decoded.push_back('{write_mask, write_addr, write_data});

  always @(negedge clk_bc)
    if (frame_valid) begin
      if (!frame_crc_ok)
        fail("a frame that the bench built failed the model's check");
      for (int i = 0; i < 4; i++)
        if (frame_reports[63 - 16*i])
          released.push_back(frame_reports[62 - 16*i -: 12]);
    end

  // transmit domain: arrivals, codes, then the next host words
  always @(negedge clk_tx) begin
    cycle++;
    if (!lanes_running && model_lanes_rst_n === 1'b1) begin
      lanes_running = 1'b1;
      e0 = cycle;
    end
    if (lane_rst_n !== {8{model_lanes_rst_n}})
      fail($sformatf("lane resets %b, the model's %b", lane_rst_n, model_lanes_rst_n));
    if (lanes_running && model_train !== 8'h00)
      fail("the model's training register left zero");
    if (|lane_reg_valid) begin
      write_t expected;
      writes_seen++;
      if (decoded.size() == 0) begin
        fail("a lane write arrived that the model did not decode");
      end else begin
        expected = decoded.pop_front();
        if (lane_reg_valid !== expected.mask || lane_reg_addr[first_write] !== expected.addr
            || lane_reg_data[first_write] !== expected.data)
          fail($sformatf("lane write %b %h %h, expected %b %h %h", lane_reg_valid, lane_reg_addr[first_write],
                         lane_reg_data[first_write], expected.mask, expected.addr, expected.data));
      end
      for (int k = 0; k < 8; k++)
        if (lane_reg_valid[k] && (lane_reg_addr[k] !== lane_reg_addr[first_write] || lane_reg_data[k] !== lane_reg_data[first_write]))
          fail($sformatf("lane %0d received another write than lane %0d", k, first_write));
    end
    if (|lane_rpt_valid) begin
      logic [11:0] expected;
      reports_seen++;
      if ($countones(lane_rpt_valid) != 1)
        fail($sformatf("reports to lanes %b in one cycle", lane_rpt_valid));
      if (released.size() == 0) begin
        fail("a report arrived that no frame carried");
      end else begin
        expected = released.pop_front();
        if ({first_report, lane_rpt_stamp[first_report], lane_rpt_pos[first_report], lane_rpt_sign[first_report]} !== expected)
          fail($sformatf("report to lane %0d stamp %0d, expected lane %0d stamp %0d", first_report,
                         lane_rpt_stamp[first_report], expected[11:9], expected[8:2]));
      end
    end
    if (lanes_running)
      for (int k = 0; k < 8; k++) begin
        logic [349:0] expected;
        expected = model_dac[k];
        if (cycle == corrupt_cycle && k == 3)
          expected[100] = ~expected[100];
        checked_codes += 50;
        if (dac[k] !== expected)
          fail($sformatf("lane %0d codes differ from the model", k));
      end
    if (in_window && cycle == window_end) begin
      in_window = 1'b0;
      $display("window from_ns %0.3f to_ns %0.3f", window_from_ns, $realtime);
      $dumpflush;
    end
    for (int k = 0; k < 8; k++)
      host[k] = {random32(), random32(), random32(), random32()};
  end

  task automatic tx_cycles(int count);
    repeat (count)
      @(negedge clk_tx);
  endtask

  initial begin
    #1;
    #(tx_period * (window_cycles + 3000));
    $display("ERROR watchdog");
    $display("FAIL txffe_power_tb: watchdog");
    $finish;
  end

  initial begin
    logic [31:0] data [$];
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", window_cycles))
      window_cycles = 3000;
    if (!$value$plusargs("corrupt_cycle=%d", corrupt_cycle))
      corrupt_cycle = -1;
    if (!$value$plusargs("vcd=%s", vcd_file))
      vcd_file = "";
    state = 64'(seed) * 64'h9e3779b97f4a7c15 + 64'd7;
    foreach (host[k])
      host[k] = '0;
    $display("txffe_power_tb seed %0d period %0.3f ns window %0d cycles", seed, tx_period, window_cycles);

    // power-up
    tx_cycles(24);
    rst_bc_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_tx_n = 1'b1;
    while (!lanes_running)
      tx_cycles(1);

    // adapting set in every lane, then every bank set stored
    data = '{ADAPTING | (32'd2 << 2)};
    packet(8'hFF, CTRL, data);
    foreach (START_SET[slot]) begin
      data = '{coef_data(slot, START_SET[slot])};
      packet(8'hFF, COEF, data);
    end
    data = '{32'b0};
    packet(8'hFF, COMMIT, data);
    for (int set = 0; set < 16; set++) begin
      data = '{32'(set)};
      packet(8'hFF, BANK, data);
    end
    while (cfg_words.size() > 0 || cycle < e0 + 260)
      tx_cycles(1);

    // the operating point
    traffic = 1'b1;
    tx_cycles(40);
    window_end = cycle + window_cycles;
    window_from_ns = $realtime;
    in_window = 1'b1;
    if (vcd_file != "") begin
      $dumpfile(vcd_file);
      $dumpvars(1, dut);
    end
    while (in_window)
      tx_cycles(1);
    traffic = 1'b0;
    tx_cycles(400);

    if (cfg_words.size() != 0 || decoded.size() != 0)
      fail($sformatf("%0d configuration words unsent and %0d decoded writes never reached a lane", cfg_words.size(), decoded.size()));
    if (released.size() != 0)
      fail($sformatf("%0d released reports never reached a lane", released.size()));
    $display("window %0d cycles: %0d lane writes, %0d reports in %0d frames, %0d codes checked, %0d errors",
             window_cycles, writes_seen, reports_seen, frames_sent, checked_codes, errors);
    if (errors == 0 && writes_seen > 0 && reports_seen > 0 && checked_codes > 0)
      $display("PASS txffe_power_tb");
    else
      $display("FAIL txffe_power_tb");
    $finish;
  end

endmodule
