`timescale 100fs/100fs

// Times are kept in steps of 100 fs, so that both grades' periods and the
// allowance are exact and an edge can be placed on another clock's edge.
module txffe_roundtrip_tb;
  localparam logic [15:0] SYNC_WORD = 16'h5A3C;
  localparam int RING = 1024;

  // grade and engine
  real    tx_period_ns = 0.8928;
  real    bc_period_ns = 3.2;
  real    cfg_period_ns = 4.0;
  real    allowance_ns = 88.4576;
  int     excess_cycles = 0;
  int     rounds = 64;
  int     seed = 1;
  longint tx_step;
  longint bc_step;
  longint cfg_step;
  longint allowance;
  longint tx_phase;
  longint bc_phase;
  longint cfg_phase;
  bit     configured = 1'b0;

  initial begin
    void'($value$plusargs("tx_period_ns=%f", tx_period_ns));
    void'($value$plusargs("bc_period_ns=%f", bc_period_ns));
    void'($value$plusargs("cfg_period_ns=%f", cfg_period_ns));
    void'($value$plusargs("allowance_ns=%f", allowance_ns));
    void'($value$plusargs("excess_cycles=%d", excess_cycles));
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    tx_step = longint'(tx_period_ns * 1.0e4);
    bc_step = longint'(bc_period_ns * 1.0e4);
    cfg_step = longint'(cfg_period_ns * 1.0e4);
    allowance = longint'(allowance_ns * 1.0e4) + excess_cycles * tx_step;
    tx_phase = $urandom_range(0, int'(tx_step) - 1);
    bc_phase = $urandom_range(0, int'(bc_step) - 1);
    cfg_phase = $urandom_range(0, int'(cfg_step) - 1);
    $display("note: clk_tx %0.4f ns, clk_bc %0.4f ns, clk_cfg %0.4f ns, seed %0d", tx_period_ns, bc_period_ns, cfg_period_ns, seed);
    $display("note: engine round trip %0.4f ns (allowance %0.4f ns and %0d cycles beyond it)",
             allowance / 1.0e4, allowance_ns, excess_cycles);
    configured = 1'b1;
  end

  // clocks
  logic   clk_tx = 1'b0;
  logic   clk_bc = 1'b0;
  logic   clk_cfg = 1'b0;
  bit     bc_hold = 1'b0;
  bit     bc_stopped = 1'b0;
  longint bc_resume_at = 0;

  initial begin
    wait (configured);
    #(tx_phase);
    forever begin
      clk_tx = 1'b1;
      #(tx_step / 2);
      clk_tx = 1'b0;
      #(tx_step - tx_step / 2);
    end
  end

  // clk_bc is forwarded by the engine, which stops it to start a frame on a chosen edge
  initial begin
    wait (configured);
    #(bc_phase);
    forever begin
      if (bc_hold) begin
        bc_stopped = 1'b1;
        wait (!bc_hold);
        bc_stopped = 1'b0;
        if (bc_resume_at > $time)
          #(bc_resume_at - $time);
      end
      clk_bc = 1'b1;
      #(bc_step / 2);
      clk_bc = 1'b0;
      #(bc_step - bc_step / 2);
    end
  end

  initial begin
    wait (configured);
    #(cfg_phase);
    forever begin
      clk_cfg = 1'b1;
      #(cfg_step / 2);
      clk_cfg = 1'b0;
      #(cfg_step - cfg_step / 2);
    end
  end

  // design
  logic         rst_tx_n = 1'b0;
  logic         rst_bc_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic [99:0]  host [0:7];
  logic [349:0] dac [0:7];
  logic         bc_valid = 1'b0;
  logic [15:0]  bc_data = '0;
  logic         cfg_valid = 1'b0;
  logic [31:0]  cfg_data = '0;
  logic         cfg_ready;
  logic [34:0]  scan_out;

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

  // Reference. Writes and reports reach it in the cycle in which the design's
  // register and report buses carry them to the lanes, except that a report
  // the design delivers too late for its word is handed over while the
  // history still holds that word: the reference then steps with the window
  // the engine sampled, and the design's codes must follow it.
  logic [349:0] model_dac [0:7];
  logic         model_reg_valid = 1'b0;
  logic [7:0]   model_reg_mask = '0;
  logic [7:0]   model_reg_addr = '0;
  logic [31:0]  model_reg_data = '0;
  logic         model_rpt_valid = 1'b0;
  logic [2:0]   model_rpt_lane = '0;
  logic [6:0]   model_rpt_stamp = '0;
  logic         model_rpt_pos = 1'b0;
  logic         model_rpt_sign = 1'b0;
  logic         unused_write_valid, unused_frame_valid, unused_crc_ok, unused_lanes_rst_n;
  logic [7:0]   unused_mask, unused_addr, unused_train;
  logic [31:0]  unused_data;
  logic [63:0]  unused_reports;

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
    .write_valid   (unused_write_valid),
    .write_mask    (unused_mask),
    .write_addr    (unused_addr),
    .write_data    (unused_data),
    .frame_valid   (unused_frame_valid),
    .frame_crc_ok  (unused_crc_ok),
    .frame_reports (unused_reports),
    .reg_valid     (model_reg_valid),
    .reg_mask      (model_reg_mask),
    .reg_addr      (model_reg_addr),
    .reg_data      (model_reg_data),
    .rpt_valid     (model_rpt_valid),
    .rpt_lane      (model_rpt_lane),
    .rpt_stamp     (model_rpt_stamp),
    .rpt_pos       (model_rpt_pos),
    .rpt_sign      (model_rpt_sign),
    .train         (unused_train),
    .lanes_rst_n   (unused_lanes_rst_n)
  );

  // bookkeeping
  int     errors = 0;
  int     code_errors = 0;
  int     late_reports = 0;
  int     cycle = 0;
  int     e0 = -1;
  longint edge_time [RING];
  longint codes_checked = 0;
  longint cycles_checked = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 30)
      $display("mismatch at %0.4f ns, cycle %0d: %s", $time / 1.0e4, cycle, text);
  endfunction

  function automatic longint edge_at(input int n);
    return edge_time[n & (RING - 1)];
  endfunction

  // reports from planning to delivery
  typedef struct {
    int     lane;
    int     stamp;
    bit     pos;
    bit     sign;
    int     word;
    int     slot;
    bit     aligned;
    longint crc_at;
    int     arrival;
    bit     modelled;
  } report_t;

  typedef struct {
    int lanes [4];
    bit pos [4];
    bit sign [4];
    int gap;
    bit aligned;
  } frame_t;

  report_t pending [$];
  frame_t  frames [$];
  int      reports_sent = 0;
  int      reports_delivered = 0;
  int      reports_forced = 0;
  int      frames_aligned = 0;
  int      frames_free = 0;
  longint  round_trip_max = 0;
  longint  round_trip_min = 64'd1 << 40;
  longint  own_part_max = 0;
  int      arrival_max [4];
  int      arrival_min [4];
  int      arrival_aligned_max = -1;
  int      writes_sent = 0;
  int      writes_delivered = 0;
  int      steps = 0;

  wire [7:0] lane_step = {dut.u_lane_7.u_lms.step, dut.u_lane_6.u_lms.step, dut.u_lane_5.u_lms.step, dut.u_lane_4.u_lms.step,
                          dut.u_lane_3.u_lms.step, dut.u_lane_2.u_lms.step, dut.u_lane_1.u_lms.step, dut.u_lane_0.u_lms.step};

  initial begin
    for (int slot = 0; slot < 4; slot++) begin
      arrival_max[slot] = -1;
      arrival_min[slot] = 1 << 30;
    end
  end

  // transmit cycles
  always @(posedge clk_tx) begin
    cycle = cycle + 1;
    edge_time[cycle & (RING - 1)] = $time;
  end

  // design buses to the reference, checks and host words
  bit host_seeded = 1'b0;

  always @(negedge clk_tx) begin
    if (e0 < 0 && dut.lane_rst_n[0] === 1'b1)
      e0 = cycle;
    deliver_writes();
    deliver_reports();
    steps += $countones(lane_step);
    if (e0 >= 0)
      compare_codes();
    if (!host_seeded) begin
      void'($urandom(seed * 7 + 3));
      host_seeded = 1'b1;
    end
    for (int k = 0; k < 8; k++)
      host[k] = {4'($urandom), $urandom, $urandom, $urandom};
  end

  function automatic void deliver_writes();
    int first;
    model_reg_valid = 1'b0;
    first = -1;
    for (int k = 0; k < 8; k++)
      if (dut.reg_valid[k] === 1'b1) begin
        if (first < 0) begin
          first = k;
          model_reg_addr = dut.reg_addr[8*k +: 8];
          model_reg_data = dut.reg_data[32*k +: 32];
        end else if (dut.reg_addr[8*k +: 8] !== model_reg_addr || dut.reg_data[32*k +: 32] !== model_reg_data) begin
          fail($sformatf("lanes %0d and %0d get different writes in one cycle", first, k));
        end
      end
    if (first >= 0) begin
      model_reg_valid = 1'b1;
      model_reg_mask = dut.reg_valid;
      writes_delivered++;
    end
  endfunction

  function automatic void model_report(input int index);
    model_rpt_valid = 1'b1;
    model_rpt_lane = 3'(pending[index].lane);
    model_rpt_stamp = 7'(pending[index].stamp);
    model_rpt_pos = pending[index].pos;
    model_rpt_sign = pending[index].sign;
    pending[index].modelled = 1'b1;
  endfunction

  function automatic void deliver_reports();
    int lane;
    int index;
    int age;
    longint own_part;
    model_rpt_valid = 1'b0;

    // the design's report to a lane, in frame order
    lane = -1;
    for (int k = 0; k < 8; k++)
      if (dut.rpt_valid[k] === 1'b1) begin
        if (lane >= 0)
          fail("two lanes take a report in one cycle");
        lane = k;
      end
    if (lane >= 0) begin
      index = -1;
      foreach (pending[i])
        if (pending[i].arrival < 0) begin
          index = i;
          break;
        end
      if (index < 0) begin
        fail($sformatf("lane %0d takes a report that was never sent", lane));
      end else if (pending[index].lane != lane || pending[index].stamp != int'(dut.rpt_stamp[7*lane +: 7])
                   || pending[index].pos !== dut.rpt_pos[lane] || pending[index].sign !== dut.rpt_sign[lane]) begin
        fail($sformatf("lane %0d takes stamp %0d, but the next report sent is for lane %0d, stamp %0d",
                       lane, dut.rpt_stamp[7*lane +: 7], pending[index].lane, pending[index].stamp));
        pending[index].arrival = cycle;
      end else begin
        pending[index].arrival = cycle;
        reports_delivered++;
        age = cycle - pending[index].word;
        own_part = edge_at(cycle) + 2 * tx_step - pending[index].crc_at;
        if (own_part > own_part_max)
          own_part_max = own_part;
        if (age > arrival_max[pending[index].slot])
          arrival_max[pending[index].slot] = age;
        if (age < arrival_min[pending[index].slot])
          arrival_min[pending[index].slot] = age;
        if (pending[index].aligned && age > arrival_aligned_max)
          arrival_aligned_max = age;
        // A layout's pointer path can take one more cycle than the
        // simulation, and the last report that reads its word arrives in
        // cycle word+129, so the simulation must deliver by word+128.
        if (age > 128) begin
          late_reports++;
          fail($sformatf("report to lane %0d on the word of cycle %0d (stamp %0d, slot %0d) reaches its lane in cycle word+%0d, after word+128",
                         lane, pending[index].word, pending[index].stamp, pending[index].slot, age));
        end
        if (!pending[index].modelled)
          model_report(index);
      end
    end

    // a report still in the design when its word is about to leave the history
    foreach (pending[i])
      if (!pending[i].modelled && pending[i].arrival < 0) begin
        if (!model_rpt_valid && cycle >= pending[i].word + 125 + pending[i].slot) begin
          model_report(i);
          reports_forced++;
        end else if (cycle > pending[i].word + 129) begin
          fail($sformatf("report to lane %0d on the word of cycle %0d could not reach the reference in time", pending[i].lane, pending[i].word));
          pending[i].modelled = 1'b1;
        end
      end

    while (pending.size() > 0 && pending[0].modelled && pending[0].arrival >= 0)
      void'(pending.pop_front());
  endfunction

  function automatic void compare_codes();
    for (int k = 0; k < 8; k++) begin
      codes_checked += 50;
      if (dac[k] !== model_dac[k]) begin
        code_errors++;
        for (int n = 0; n < 50; n++)
          if (dac[k][7*n +: 7] !== model_dac[k][7*n +: 7]) begin
            fail($sformatf("lane %0d codes of cycle %0d differ from the reference: code %0d expected %0d seen %0d",
                           k, cycle, n, model_dac[k][7*n +: 7], dac[k][7*n +: 7]));
            break;
          end
      end
    end
    cycles_checked++;
  endfunction

  // back channel: words leave on the clk_bc edge, as the engine launches them
  logic [15:0] bc_words [$];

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

  // The CRC word leaves five edges after the sync word. Each report names the
  // oldest word whose code the engine can have seen within the round trip,
  // and the engine sees a code at the edge after the one that drives it.
  function automatic void launch_frame(input frame_t f);
    longint crc_at;
    int n;
    logic [15:0] words [4];
    crc_at = $time + 5 * bc_step;
    n = cycle;
    while (edge_at(n - 1) >= crc_at - allowance)
      n--;
    for (int slot = 0; slot < 4; slot++) begin
      report_t r;
      r.lane = f.lanes[slot];
      r.word = n - 7;
      r.stamp = (r.word - e0) & 127;
      r.pos = f.pos[slot];
      r.sign = f.sign[slot];
      r.slot = slot;
      r.aligned = f.aligned;
      r.crc_at = crc_at;
      r.arrival = -1;
      r.modelled = 1'b0;
      words[slot] = {1'b1, 3'(r.lane), 7'(r.stamp), r.pos, r.sign, 3'(slot)};
      pending.push_back(r);
      reports_sent++;
    end
    if (crc_at - edge_at(n) > round_trip_max)
      round_trip_max = crc_at - edge_at(n);
    if (crc_at - edge_at(n) < round_trip_min)
      round_trip_min = crc_at - edge_at(n);
    if (f.aligned)
      frames_aligned++;
    else
      frames_free++;
    bc_words = {SYNC_WORD, words[0], words[1], words[2], words[3], crc16({words[0], words[1], words[2], words[3]})};
  endfunction

  always @(posedge clk_bc) begin
    if (bc_words.size() == 0 && frames.size() > 0) begin
      if (frames[0].gap > 0)
        frames[0].gap--;
      else
        launch_frame(frames.pop_front());
    end
    if (bc_words.size() > 0) begin
      bc_valid <= 1'b1;
      bc_data <= bc_words.pop_front();
    end else begin
      bc_valid <= 1'b0;
    end
  end

  // configuration port
  logic [31:0] cfg_words [$];
  bit cfg_took = 1'b0;

  always @(posedge clk_cfg)
    cfg_took = cfg_valid && cfg_ready === 1'b1;

  always @(negedge clk_cfg) begin
    if (cfg_took && cfg_words.size() > 0)
      void'(cfg_words.pop_front());
    cfg_took = 1'b0;
    cfg_valid = cfg_words.size() > 0;
    cfg_data = cfg_words.size() > 0 ? cfg_words[0] : 32'd0;
  end

  function automatic void write1(input logic [7:0] mask, input logic [7:0] addr, input logic [31:0] data);
    cfg_words.push_back({8'h01, mask, 8'd1, addr});
    cfg_words.push_back(data);
    writes_sent++;
  endfunction

  function automatic logic [31:0] coef_word(input int slot, input int value);
    logic [11:0] s;
    s = 12'(value);
    return {10'd0, s[5:0], 2'd0, s[11:6], 5'd0, 3'(slot)};
  endfunction

  // a set with a strong main tap, the LMS on without auto-commit, and a commit
  function automatic void random_set();
    int slots [7] = '{0, 1, 2, 3, 5, 6, 7};
    foreach (slots[i]) begin
      int slot;
      int value;
      slot = slots[i];
      value = slot == 1 ? $urandom_range(640, 1280) : int'($urandom_range(0, 1024)) - 512;
      write1(8'hFF, 8'h01, coef_word(slot, value));
    end
    write1(8'hFF, 8'h02, {28'd0, 2'($urandom), 2'($urandom)});
    write1(8'hFF, 8'h00, {27'd0, 3'($urandom_range(4, 6)), 1'b0, 1'b1});
    write1(8'hFF, 8'h03, 32'd0);
  endfunction

  // stimulus
  task automatic tx_cycles(input int n);
    repeat (n) @(negedge clk_tx);
  endtask

  task automatic wait_writes();
    int start;
    start = cycle;
    while (writes_delivered < writes_sent || cfg_words.size() > 0) begin
      @(negedge clk_tx);
      if (cycle - start > 2000) begin
        fail($sformatf("%0d of %0d register writes reached the lanes", writes_delivered, writes_sent));
        return;
      end
    end
    tx_cycles(8);
  endtask

  // every report delivered and stepped
  task automatic wait_reports();
    int start;
    start = cycle;
    while (pending.size() > 0 || frames.size() > 0 || bc_words.size() > 0) begin
      @(negedge clk_tx);
      if (cycle - start > 2000) begin
        fail($sformatf("%0d reports still in flight after 2000 cycles", pending.size()));
        pending.delete();
        return;
      end
    end
    tx_cycles(8);
  endtask

  function automatic frame_t random_frame(input int gap, input bit aligned);
    frame_t f;
    int lanes [$];
    lanes = '{0, 1, 2, 3, 4, 5, 6, 7};
    lanes.shuffle();
    for (int slot = 0; slot < 4; slot++) begin
      f.lanes[slot] = lanes[slot];
      f.pos[slot] = 1'($urandom);
      f.sign[slot] = 1'($urandom);
    end
    f.gap = gap;
    f.aligned = aligned;
    return f;
  endfunction

  // A frame whose CRC word leaves exactly one round trip after the code
  // edge of its word: clk_bc is stopped once the last frame's reports are in
  // the FIFO and started again on that edge.
  task automatic aligned_frame();
    int n;
    while (frames.size() > 0 || bc_words.size() > 0)
      @(posedge clk_bc);
    repeat (8) @(posedge clk_bc);
    bc_hold = 1'b1;
    wait (bc_stopped);
    n = cycle;
    while (edge_at(n - 1) + allowance - 5 * bc_step >= $time + 2 * tx_step)
      n--;
    bc_resume_at = edge_at(n) + allowance - 5 * bc_step;
    frames.push_back(random_frame(0, 1'b1));
    bc_hold = 1'b0;
  endtask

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
        tx_cycles($urandom_range(0, 4));
        rst_tx_n = 1'b1;
      end
    join
    while (e0 < 0 || cycle < e0 + 140)
      @(negedge clk_tx);
  endtask

  initial begin
    wait (configured);
    power_up();
    for (int round = 0; round < rounds; round++) begin
      if (round % 4 == 0) begin
        random_set();
        wait_writes();
      end
      aligned_frame();
      frames.push_back(random_frame($urandom_range(0, 5), 1'b0));
      frames.push_back(random_frame($urandom_range(0, 5), 1'b0));
      wait_reports();
      write1(8'hFF, 8'h03, 32'd0);
      wait_writes();
    end

    $display("note: %0d frames at the exact round trip, %0d at a free clk_bc phase, %0d reports, %0d delivered",
             frames_aligned, frames_free, reports_sent, reports_delivered);
    $display("note: round trip from the code to the CRC word %0.4f to %0.4f ns",
             round_trip_min / 1.0e4, round_trip_max / 1.0e4);
    for (int slot = 0; slot < 4; slot++)
      $display("note: frame slot %0d reaches its lane in cycle word+%0d to word+%0d", slot, arrival_min[slot], arrival_max[slot]);
    $display("note: exact round trips reach their lane by cycle word+%0d; the last cycle that reads the word is word+129",
             arrival_aligned_max);
    $display("note: CRC word at the pins to the history read at most %0.4f ns", own_part_max / 1.0e4);
    $display("note: %0d reports handed to the reference ahead of the design, %0d reached their lane after word+128",
             reports_forced, late_reports);
    $display("note: %0d codes checked in %0d cycles, %0d lane cycles with differing codes", codes_checked, cycles_checked, code_errors);
    $display("note: %0d of the %0d reports delivered stepped their lane", steps, reports_delivered);
    if (reports_delivered == 0 || cycles_checked == 0)
      fail("nothing was checked");
    if (excess_cycles == 0 && steps != reports_delivered)
      fail("a report delivered within the round trip did not step its lane");
    if (errors > 0)
      $display("FAIL roundtrip: %0d mismatches, %0d lane cycles with differing codes, %0d late reports", errors, code_errors, late_reports);
    else
      $display("PASS roundtrip: clk_tx %0.4f ns, round trip %0.4f ns, %0d reports, %0d codes checked",
               tx_period_ns, allowance / 1.0e4, reports_delivered, codes_checked);
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    $display("FAIL roundtrip: still running at %0.4f ns", $time / 1.0e4);
    $finish;
  end
endmodule
