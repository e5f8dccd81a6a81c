`timescale 100fs/100fs

// Times are kept in steps of 100 fs, so that the 112G grade's period is exact. The clocks' phases
// keep every edge of one clock off the edges of the others, so that no input moves on a rising edge.
module txffe_scanfunc_tb;
  localparam logic [15:0] SYNC_WORD = 16'h5A3C;
  localparam longint TX_STEP = 8928;
  localparam longint BC_STEP = 32000;
  localparam longint CFG_STEP = 40000;
  localparam longint TX_PHASE = 1000;
  localparam longint BC_PHASE = 1705;
  localparam longint CFG_PHASE = 2403;

  // run settings
  int    seed = 1;
  int    scan_seed = 2;
  bit    scan_random = 1'b0;
  int    cycles = 600;
  string codes_path = "codes.txt";
  int    codes_file = 0;
  int    errors = 0;

  // Every source of stimulus has a generator of its own, so that the two runs differ in scan_in alone.
  logic [63:0] host_state;
  logic [63:0] back_state;
  logic [63:0] config_state;
  logic [63:0] scan_state;

  function automatic logic [63:0] shuffle(input logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function automatic logic [63:0] seeded(input int value, input int stream);
    logic [63:0] state;
    state = 64'h9E37_79B9_7F4A_7C15 * (64'(value) + 1) ^ (64'(stream) << 40) ^ 64'h2545_F491_4F6C_DD1D;
    repeat (8)
      state = shuffle(state);
    return state;
  endfunction

  function automatic logic [31:0] host_word();
    host_state = shuffle(host_state);
    return host_state[63:32];
  endfunction

  function automatic logic [31:0] back_word();
    back_state = shuffle(back_state);
    return back_state[63:32];
  endfunction

  function automatic logic [31:0] config_word();
    config_state = shuffle(config_state);
    return config_state[63:32];
  endfunction

  function automatic int config_range(input int low, input int high);
    return low + int'(config_word() % (high - low + 1));
  endfunction

  bit started = 1'b0;

  initial begin
    string mode;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("scan_seed=%d", scan_seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("codes=%s", codes_path));
    if (!$value$plusargs("scan_in=%s", mode) || (mode != "random" && mode != "zero"))
      $fatal(1, "FAIL scanfunc: give +scan_in=random or +scan_in=zero");
    scan_random = mode == "random";
    host_state = seeded(seed, 1);
    back_state = seeded(seed, 2);
    config_state = seeded(seed, 3);
    scan_state = seeded(scan_seed, 4);
    codes_file = $fopen(codes_path, "w");
    if (codes_file == 0)
      $fatal(1, "FAIL scanfunc: cannot write %s", codes_path);
    $fwrite(codes_file, "scanfunc seed=%0d scan_in=%s scan_seed=%0d tx_period_ps=892.8 bc_period_ps=3200 cfg_period_ps=4000\n",
            seed, scan_random ? "random" : "zero", scan_seed);
    $display("note: clk_tx 0.8928 ns, clk_bc 3.2 ns, clk_cfg 4.0 ns, seed %0d, scan_in %s (seed %0d), codes in %s",
             seed, scan_random ? "random" : "zero", scan_seed, codes_path);
    started = 1'b1;
  end

  // clocks
  logic clk_tx = 1'b0;
  logic clk_bc = 1'b0;
  logic clk_cfg = 1'b0;

  initial begin
    wait (started);
    #(TX_PHASE);
    forever begin
      clk_tx = 1'b1;
      #(TX_STEP / 2);
      clk_tx = 1'b0;
      #(TX_STEP - TX_STEP / 2);
    end
  end

  initial begin
    wait (started);
    #(BC_PHASE);
    forever begin
      clk_bc = 1'b1;
      #(BC_STEP / 2);
      clk_bc = 1'b0;
      #(BC_STEP - BC_STEP / 2);
    end
  end

  initial begin
    wait (started);
    #(CFG_PHASE);
    forever begin
      clk_cfg = 1'b1;
      #(CFG_STEP / 2);
      clk_cfg = 1'b0;
      #(CFG_STEP - CFG_STEP / 2);
    end
  end

  // design in func
  logic         rst_tx_n = 1'b0;
  logic         rst_bc_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic [99:0]  host [0:7];
  wire  [349:0] dac [0:7];
  logic         bc_valid = 1'b0;
  logic [15:0]  bc_data = '0;
  logic         cfg_valid = 1'b0;
  logic [31:0]  cfg_data = '0;
  wire          cfg_ready;
  logic [34:0]  scan_in = '0;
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
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // one line a cycle from the transmit reset's release, before the inputs move
  int cycle = 0;
  bit logging = 1'b0;

  initial
    for (int k = 0; k < 8; k++)
      host[k] = '0;

  always @(negedge clk_tx) begin
    if (logging) begin
      cycle++;
      $fwrite(codes_file, "%0d %h %h %h %h %h %h %h %h %h %h\n", cycle, dac[0], dac[1], dac[2], dac[3],
              dac[4], dac[5], dac[6], dac[7], scan_in, scan_out);
    end
    for (int k = 0; k < 8; k++)
      host[k] = {host_word(), host_word(), host_word(), 4'(host_word())};
    if (scan_random) begin
      scan_state = shuffle(scan_state);
      scan_in = scan_state[63:29];
    end
  end

  // configuration port
  logic [31:0] cfg_words [$];
  bit cfg_took = 1'b0;
  int cfg_accepted = 0;

  always @(posedge clk_cfg)
    cfg_took = cfg_valid && cfg_ready === 1'b1;

  always @(negedge clk_cfg) begin
    if (cfg_took && cfg_words.size() > 0) begin
      void'(cfg_words.pop_front());
      cfg_accepted++;
    end
    cfg_took = 1'b0;
    cfg_valid = cfg_words.size() > 0;
    cfg_data = cfg_words.size() > 0 ? cfg_words[0] : 32'd0;
  end

  int writes = 0;

  function automatic void write1(input logic [7:0] mask, input logic [7:0] addr, input logic [31:0] data);
    cfg_words.push_back({8'h01, mask, 8'd1, addr});
    cfg_words.push_back(data);
    writes++;
  endfunction

  function automatic logic [31:0] coef_word(input int slot, input int value);
    logic [11:0] s;
    s = 12'(value);
    return {10'd0, s[5:0], 2'd0, s[11:6], 5'd0, 3'(slot)};
  endfunction

  // Every slot nonzero, a strong main tap, random offsets, the LMS on with auto-commit, then a
  // commit. Each lane's set differs. Slot 4 and CTRL bit 5 are the final revision's third
  // post-cursor, which the base ignores.
  function automatic void coefficient_set(input int lane, input bit hold);
    for (int slot = 0; slot < 8; slot++) begin
      int value;
      value = slot == 1 ? config_range(640, 1280) : config_range(64, 384) * (config_word() % 2 ? 1 : -1);
      write1(8'(1 << lane), 8'h01, coef_word(slot, value));
    end
    write1(8'(1 << lane), 8'h02, {28'd0, 2'(config_word()), 2'(config_word())});
    write1(8'(1 << lane), 8'h00, {23'd0, hold, 2'd0, 1'b1, 3'(config_range(3, 5)), 1'b1, 1'b1});
    write1(8'(1 << lane), 8'h03, 32'd0);
  endfunction

  task automatic tx_cycles(input int n);
    repeat (n) @(negedge clk_tx);
  endtask

  // the FIFO's last eight writes, one every eight cycles
  task automatic wait_writes();
    int start;
    start = cycle;
    while (cfg_words.size() > 0) begin
      @(negedge clk_tx);
      if (cycle - start > 4000) begin
        errors++;
        $display("FAIL scanfunc: %0d configuration words not taken after 4000 cycles", cfg_words.size());
        cfg_words.delete();
      end
    end
    tx_cycles(96);
  endtask

  // back channel: frames of four random reports, each valid, with a random gap after each
  logic [16:0] bc_words [$];
  bit back_running = 1'b0;
  int frames = 0;

  function automatic logic [15:0] crc16(input logic [63:0] words);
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

  function automatic void queue_frame();
    logic [15:0] reports [4];
    logic [31:0] draw;
    for (int slot = 0; slot < 4; slot++) begin
      draw = back_word();
      reports[slot] = {1'b1, draw[2:0], draw[9:3], draw[10], draw[11], 3'(slot)};
    end
    bc_words = {bc_words, {1'b1, SYNC_WORD}, {1'b1, reports[0]}, {1'b1, reports[1]}, {1'b1, reports[2]},
                {1'b1, reports[3]}, {1'b1, crc16({reports[0], reports[1], reports[2], reports[3]})}};
    repeat (back_word() % 4)
      bc_words.push_back(17'd0);
    frames++;
  endfunction

  always @(negedge clk_bc) begin
    if (back_running && bc_words.size() == 0)
      queue_frame();
    if (bc_words.size() > 0) begin
      {bc_valid, bc_data} = bc_words.pop_front();
    end else begin
      bc_valid = 1'b0;
      bc_data = '0;
    end
  end

  // all resets together for 24 cycles of clk_tx, each released on a falling edge of its clock
  task automatic power_up();
    tx_cycles(24);
    fork
      begin
        @(negedge clk_bc);
        rst_bc_n = 1'b1;
      end
      begin
        @(negedge clk_cfg);
        rst_cfg_n = 1'b1;
      end
      begin
        @(negedge clk_tx);
        rst_tx_n = 1'b1;
        logging = 1'b1;
      end
    join
  endtask

  // Reports are used from 130 cycles after the lanes leave reset. From the first set on, frames
  // flow while training, a bank store and load and a second set take turns.
  initial begin
    int start;
    int configured;
    wait (started);
    power_up();
    tx_cycles(140);
    for (int lane = 0; lane < 8; lane++)
      coefficient_set(lane, 1'b0);
    wait_writes();
    configured = cycle;
    $display("note: %0d writes configured by cycle %0d", writes, configured);

    back_running = 1'b1;
    start = cycle;
    tx_cycles(cycles / 6);
    write1(8'hFF, 8'h04, 32'd3);
    tx_cycles(cycles / 6);
    write1(8'h00, 8'h00, 32'h0000_00A5);
    tx_cycles(cycles / 6);
    write1(8'h00, 8'h00, 32'd0);
    write1(8'hFF, 8'h04, 32'h0000_0103);
    tx_cycles(cycles / 6);
    for (int lane = 0; lane < 8; lane++)
      coefficient_set(lane, 1'(config_word()));
    while (cycle < start + cycles)
      @(negedge clk_tx);
    back_running = 1'b0;
    wait_writes();

    $fwrite(codes_file, "end %0d configured %0d\n", cycle, configured);
    $fclose(codes_file);
    $display("note: %0d cycles logged, %0d writes, %0d configuration words taken, %0d back-channel frames",
             cycle, writes, cfg_accepted, frames);
    if (cfg_accepted != 2 * writes) begin
      errors++;
      $display("FAIL scanfunc: %0d configuration words taken of %0d", cfg_accepted, 2 * writes);
    end
    if (errors > 0)
      $display("FAIL scanfunc: %0d errors", errors);
    else
      $display("PASS scanfunc: %0d cycles of codes and scan outputs logged, scan_in %s", cycle,
               scan_random ? "random" : "zero");
    $finish;
  end

  initial begin
    #(64'd500_000_000);
    $display("FAIL scanfunc: still running at %0.1f ns", $time / 1.0e4);
    $finish;
  end
endmodule
