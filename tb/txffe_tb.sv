// The reference runs LAG transmit cycles behind the design, on delayed copies
// of its transmit-domain inputs. A write or report crosses to the lanes at a
// cycle that is only known within a window, so two references are kept: one
// applies each event at the earliest cycle it can arrive and one at the
// latest. Within a window every lane must show one of the two and switch from
// the late to the early one at most once. A TRAIN write is found exactly from
// the codes and applied to both, which the lag makes possible.
module txffe_tb;
  localparam int LAG = 12;
  localparam int HIST = 512;
  localparam int CFG_WINDOW = 48;
  localparam int BC_WINDOW = 40;
  localparam logic [349:0] IDLE_WORD = {50{7'd64}};
  localparam logic [15:0] SYNC_WORD = 16'h5A3C;

  // clocks
  real  tx_period = 0.941;
  real  tx_high;
  logic clk_tx = 1'b0;
  logic clk_bc = 1'b0;
  logic clk_cfg = 1'b0;
  bit   bc_run = 1'b1;
  bit   cfg_run = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", tx_period));
    tx_high = $floor(tx_period * 500.0) / 1000.0;
    #($urandom_range(0, 940) / 1000.0);
    forever begin
      clk_tx = 1'b1;
      #(tx_high);
      clk_tx = 1'b0;
      #(tx_period - tx_high);
    end
  end

  initial begin
    #($urandom_range(0, 3199) / 1000.0);
    forever begin
      if (!bc_run) begin
        wait (bc_run);
        #($urandom_range(0, 3199) / 1000.0);
      end
      clk_bc = 1'b1;
      #1.6;
      clk_bc = 1'b0;
      #1.6;
    end
  end

  initial begin
    #($urandom_range(0, 3999) / 1000.0);
    forever begin
      if (!cfg_run) begin
        wait (cfg_run);
        #($urandom_range(0, 3999) / 1000.0);
      end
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

  // references: early (a) and late (b)
  logic         ref_rst_tx_n = 1'b0;
  logic [99:0]  ref_host [0:7];
  logic [349:0] dac_a [0:7];
  logic [349:0] dac_b [0:7];
  logic         write_valid;
  logic [7:0]   write_mask;
  logic [7:0]   write_addr;
  logic [31:0]  write_data;
  logic         frame_valid;
  logic         frame_crc_ok;
  logic [63:0]  frame_reports;
  logic         a_reg_valid = 1'b0;
  logic         b_reg_valid = 1'b0;
  logic [7:0]   a_reg_mask, b_reg_mask, a_reg_addr, b_reg_addr;
  logic [31:0]  a_reg_data, b_reg_data;
  logic         a_rpt_valid = 1'b0;
  logic         b_rpt_valid = 1'b0;
  logic [2:0]   a_rpt_lane, b_rpt_lane;
  logic [6:0]   a_rpt_stamp, b_rpt_stamp;
  logic         a_rpt_pos, b_rpt_pos, a_rpt_sign, b_rpt_sign;
  logic [7:0]   train_a, train_b;
  logic         lanes_a, lanes_b;
  logic         unused_write_valid, unused_frame_valid, unused_crc_ok;
  logic [7:0]   unused_mask, unused_addr;
  logic [31:0]  unused_data;
  logic [63:0]  unused_reports;

  txffe_model ref_a (
    .clk_tx        (clk_tx),
    .clk_bc        (clk_bc),
    .clk_cfg       (clk_cfg),
    .rst_tx_n      (ref_rst_tx_n),
    .rst_bc_n      (rst_bc_n),
    .rst_cfg_n     (rst_cfg_n),
    .host_sym_0    (ref_host[0]),
    .host_sym_1    (ref_host[1]),
    .host_sym_2    (ref_host[2]),
    .host_sym_3    (ref_host[3]),
    .host_sym_4    (ref_host[4]),
    .host_sym_5    (ref_host[5]),
    .host_sym_6    (ref_host[6]),
    .host_sym_7    (ref_host[7]),
    .dac_code_0    (dac_a[0]),
    .dac_code_1    (dac_a[1]),
    .dac_code_2    (dac_a[2]),
    .dac_code_3    (dac_a[3]),
    .dac_code_4    (dac_a[4]),
    .dac_code_5    (dac_a[5]),
    .dac_code_6    (dac_a[6]),
    .dac_code_7    (dac_a[7]),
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
    .reg_valid     (a_reg_valid),
    .reg_mask      (a_reg_mask),
    .reg_addr      (a_reg_addr),
    .reg_data      (a_reg_data),
    .rpt_valid     (a_rpt_valid),
    .rpt_lane      (a_rpt_lane),
    .rpt_stamp     (a_rpt_stamp),
    .rpt_pos       (a_rpt_pos),
    .rpt_sign      (a_rpt_sign),
    .train         (train_a),
    .lanes_rst_n   (lanes_a)
  );

  txffe_model ref_b (
    .clk_tx        (clk_tx),
    .clk_bc        (clk_bc),
    .clk_cfg       (clk_cfg),
    .rst_tx_n      (ref_rst_tx_n),
    .rst_bc_n      (rst_bc_n),
    .rst_cfg_n     (rst_cfg_n),
    .host_sym_0    (ref_host[0]),
    .host_sym_1    (ref_host[1]),
    .host_sym_2    (ref_host[2]),
    .host_sym_3    (ref_host[3]),
    .host_sym_4    (ref_host[4]),
    .host_sym_5    (ref_host[5]),
    .host_sym_6    (ref_host[6]),
    .host_sym_7    (ref_host[7]),
    .dac_code_0    (dac_b[0]),
    .dac_code_1    (dac_b[1]),
    .dac_code_2    (dac_b[2]),
    .dac_code_3    (dac_b[3]),
    .dac_code_4    (dac_b[4]),
    .dac_code_5    (dac_b[5]),
    .dac_code_6    (dac_b[6]),
    .dac_code_7    (dac_b[7]),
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
    .reg_valid     (b_reg_valid),
    .reg_mask      (b_reg_mask),
    .reg_addr      (b_reg_addr),
    .reg_data      (b_reg_data),
    .rpt_valid     (b_rpt_valid),
    .rpt_lane      (b_rpt_lane),
    .rpt_stamp     (b_rpt_stamp),
    .rpt_pos       (b_rpt_pos),
    .rpt_sign      (b_rpt_sign),
    .train         (train_b),
    .lanes_rst_n   (lanes_b)
  );

  // bookkeeping
  string test_name = "workload";
  int    seed = 1;
  int    errors = 0;
  int    cycle = 0;
  logic  rst_sample [0:HIST-1];
  logic [99:0]  host_words [0:HIST-1][0:7];
  logic [349:0] design_codes [0:HIST-1][0:7];
  int    e0 = -1000;
  int    reset_edge = -1000;
  int    compare_from = 1 << 30;
  int    resync_at = -1;
  longint codes_checked = 0;
  longint cycles_checked = 0;
  longint code49_checked [0:7];

  bit verbose = 1'b0;

  function automatic void trace(input string msg);
    if (verbose)
      $display("trace %0d: %s", cycle, msg);
  endfunction

  function automatic void fail(input string msg);
    errors++;
    if (errors <= 25)
      $display("mismatch at %0t ps, cycle %0d: %s", $time, cycle, msg);
  endfunction

  function automatic int stamp_of(input int c);
    return (c - e0) & 127;
  endfunction

  // writes and reports between decoding and delivery
  typedef struct {
    logic [7:0]  mask;
    logic [7:0]  addr;
    logic [31:0] data;
    int          taken;
    int          earliest;
    int          latest;
    int          at_a;
    int          at_b;
    int          limit;
    bit          train;
    bit          stale;
    bit          cancel_a;
    bit          cancel_b;
  } write_t;

  typedef struct {
    logic [2:0] lane;
    logic [6:0] stamp;
    bit         pos;
    bit         sign;
    int         taken;
    int         at_a;
    int         at_b;
    bit         cancel_a;
    bit         cancel_b;
  } report_t;

  typedef struct {
    logic [7:0] mask;
    int         close_at;
    int         taken;
  } broadcast_t;

  write_t     writes [$];
  report_t    reports [$];
  broadcast_t broadcasts [$];
  int last_write_lo = -1000;
  int last_write_hi = -1000;
  int last_report_lo = -1000;
  int last_report_hi = -1000;
  bit cfg_discard = 1'b0;
  realtime cfg_edge_time = 0;
  realtime bc_edge_time = 0;
  realtime cfg_reset_time = -1;
  realtime bc_reset_time = -1;
  int cfg_reset_cycle = 0;
  int cfg_edge_cycle = 0;
  int bc_edge_cycle = 0;
  int bc_reset_cycle = 0;
  logic [7:0] train_seen = '0;
  bit decode_ok = 1'b0;
  int write_latency_min = 1 << 30;
  int write_latency_max = -1;
  int report_latency_min = 1 << 30;
  int report_latency_max = -1;
  int trains_found = 0;

  // lane comparison state, in design cycles
  typedef enum int {FOLLOW_NONE, FOLLOW_A, FOLLOW_B, FOLLOW_EITHER} follow_t;
  int      window_from [0:7];
  int      window_to [0:7];
  bit      maybe [0:7];
  bit      switched [0:7];
  bit      seen_b [0:7];
  int      first_a [0:7];
  int      last_b [0:7];
  int      deadline [0:7];
  follow_t follow [0:7];
  int      idle_from = -1;
  int      idle_to = -1;

  initial begin
    for (int k = 0; k < 8; k++) begin
      window_from[k] = -1;
      window_to[k] = -1;
      maybe[k] = 1'b0;
      follow[k] = FOLLOW_NONE;
      deadline[k] = 1 << 30;
      code49_checked[k] = 0;
    end
  end

  function automatic void open_window(input int k, input int from, input int to, input int now);
    if (window_to[k] < now) begin
      window_from[k] = from;
      window_to[k] = to;
      switched[k] = 1'b0;
      seen_b[k] = 1'b0;
      first_a[k] = -1;
      last_b[k] = -1;
    end else begin
      if (from < window_from[k])
        window_from[k] = from;
      if (to > window_to[k])
        window_to[k] = to;
    end
  endfunction

  function automatic bit write_is_noop(input logic [7:0] mask, input logic [7:0] addr);
    return mask == 8'h00 ? addr != 8'h00 : addr > 8'h04;
  endfunction

  function automatic bit b_slot_taken(input int t);
    foreach (writes[i])
      if (!writes[i].cancel_b && writes[i].at_b == t)
        return 1'b1;
    return 1'b0;
  endfunction

  // a decoded write, seen in design cycle c
  function automatic void on_write(input logic [7:0] mask, input logic [7:0] addr, input logic [31:0] data, input int c);
    write_t w;
    w.mask = mask;
    w.addr = addr;
    w.data = data;
    w.taken = c;
    w.earliest = cfg_edge_cycle > last_write_lo + 8 ? cfg_edge_cycle : last_write_lo + 8;
    w.latest = c + CFG_WINDOW > last_write_hi + 8 ? c + CFG_WINDOW : last_write_hi + 8;
    last_write_lo = w.earliest;
    last_write_hi = w.latest;
    w.train = mask == 8'h00 && addr == 8'h00;
    w.stale = 1'b0;
    w.limit = w.latest + 2;
    w.cancel_a = cfg_discard;
    w.cancel_b = cfg_discard;
    w.at_a = -1;
    w.at_b = -1;
    trace($sformatf("write %02h %02h %08h decoded, window %0d to %0d%s", mask, addr, data, w.earliest, w.latest, cfg_discard ? ", discarded" : ""));
    // taken before a configuration reset that has started since
    if (cfg_reset_time > cfg_edge_time) begin
      w.earliest = c - 1;
      w.latest = c + 1;
      if (w.train) begin
        w.stale = 1'b1;
        w.limit = cfg_reset_cycle + 7;
      end else begin
        w.cancel_b = 1'b1;
        if (!write_is_noop(mask, addr))
          for (int k = 0; k < 8; k++)
            if (mask[k]) begin
              maybe[k] = 1'b1;
              open_window(k, c - 1, cfg_reset_cycle + 24, c - LAG);
            end
      end
    end
    if (!w.train) begin
      w.at_a = w.earliest;
      w.at_b = w.latest;
      while (b_slot_taken(w.at_b))
        w.at_b++;
      if (!write_is_noop(mask, addr) && !cfg_discard)
        for (int k = 0; k < 8; k++)
          if (mask[k])
            open_window(k, w.at_a, w.at_b + 8, c - LAG);
      if (addr == 8'h03 && !cfg_discard)
        broadcasts.push_back('{mask, w.at_b + 9, c});
    end
    writes.push_back(w);
  endfunction

  // a finished frame, seen in design cycle c
  function automatic void on_frame(input bit ok, input logic [63:0] words, input int c);
    if (!ok)
      return;
    for (int i = 3; i >= 0; i--) begin
      logic [15:0] word;
      report_t r;
      word = words[16*i +: 16];
      if (!word[15])
        continue;
      r.lane = word[14:12];
      r.stamp = word[11:5];
      r.pos = word[4];
      r.sign = word[3];
      r.taken = c;
      r.at_a = bc_edge_cycle > last_report_lo + 1 ? bc_edge_cycle : last_report_lo + 1;
      r.at_b = c + BC_WINDOW > last_report_hi + 1 ? c + BC_WINDOW : last_report_hi + 1;
      last_report_lo = r.at_a;
      last_report_hi = r.at_b;
      r.cancel_a = 1'b0;
      r.cancel_b = 1'b0;
      trace($sformatf("report to lane %0d stamp %0d decoded, window %0d to %0d", r.lane, r.stamp, r.at_a, r.at_b));
      open_window(r.lane, r.at_a, r.at_b + 12, c - LAG);
      // finished before a back-channel reset that has started since
      if (bc_reset_time > bc_edge_time) begin
        r.cancel_b = 1'b1;
        maybe[r.lane] = 1'b1;
        deadline[r.lane] = bc_reset_cycle + 15;
        if (window_to[r.lane] < bc_reset_cycle + 24)
          window_to[r.lane] = bc_reset_cycle + 24;
      end
      reports.push_back(r);
    end
  endfunction

  // transmit reset: the first edge that samples it low is d
  function automatic void on_tx_reset(input int d);
    foreach (writes[i]) begin
      if (writes[i].train) begin
        if (writes[i].at_a < 0) begin
          writes[i].stale = 1'b1;
          writes[i].limit = d - 3;
        end
      end else begin
        if (writes[i].at_a >= d)
          writes[i].cancel_a = 1'b1;
        if (writes[i].at_b >= d)
          writes[i].cancel_b = 1'b1;
      end
    end
    foreach (reports[i]) begin
      if (reports[i].at_a >= d)
        reports[i].cancel_a = 1'b1;
      if (reports[i].at_b >= d)
        reports[i].cancel_b = 1'b1;
    end
    for (int k = 0; k < 8; k++) begin
      if (window_to[k] >= d - LAG - 2 || follow[k] != FOLLOW_NONE || maybe[k]) begin
        if (window_to[k] < d - LAG - 2) begin
          window_from[k] = d - LAG;
          switched[k] = 1'b0;
          seen_b[k] = 1'b0;
          first_a[k] = -1;
          last_b[k] = -1;
        end
        if (window_to[k] < d + 6)
          window_to[k] = d + 6;
      end
      maybe[k] = 1'b0;
      deadline[k] = 1 << 30;
    end
    broadcasts.delete();
    resync_at = d + 7;
    idle_from = d;
    idle_to = d + 6;
    cfg_discard = 1'b1;
    last_write_lo = -1000;
    last_report_lo = -1000;
  endfunction

  // back-channel reset asserted in design cycle r
  function automatic void on_bc_reset(input int r);
    trace("back-channel reset");
    bc_reset_time = $realtime;
    bc_reset_cycle = r;
    foreach (reports[i]) begin
      if (reports[i].cancel_b || reports[i].at_b < r)
        continue;
      if (!reports[i].cancel_a && reports[i].at_a <= r + 6) begin
        reports[i].cancel_b = 1'b1;
        maybe[reports[i].lane] = 1'b1;
        deadline[reports[i].lane] = r + 15;
        if (window_to[reports[i].lane] < r + 24)
          window_to[reports[i].lane] = r + 24;
      end else begin
        reports[i].cancel_a = 1'b1;
        reports[i].cancel_b = 1'b1;
      end
    end
    last_report_lo = -1000;
  endfunction

  // configuration reset asserted in design cycle r
  function automatic void on_cfg_reset(input int r);
    trace("configuration reset");
    cfg_reset_time = $realtime;
    cfg_reset_cycle = r;
    foreach (writes[i]) begin
      if (writes[i].train) begin
        if (writes[i].at_a < 0) begin
          writes[i].stale = 1'b1;
          writes[i].limit = r + 7;
        end
        continue;
      end
      if (writes[i].cancel_b || writes[i].at_b < r)
        continue;
      if (!writes[i].cancel_a && writes[i].at_a <= r + 10) begin
        writes[i].cancel_b = 1'b1;
        if (!write_is_noop(writes[i].mask, writes[i].addr))
          for (int k = 0; k < 8; k++)
            if (writes[i].mask[k]) begin
              maybe[k] = 1'b1;
              if (window_to[k] < r + 24)
                window_to[k] = r + 24;
            end
      end else begin
        writes[i].cancel_a = 1'b1;
        writes[i].cancel_b = 1'b1;
      end
    end
    last_write_lo = -1000;
  endfunction

  // lanes read back from codes while they hold the reset set (code 64 + 8x)
  function automatic bit decode(input logic [349:0] codes, output logic [99:0] word);
    word = '0;
    for (int n = 0; n < 50; n++) begin
      case (codes[7*n +: 7])
        7'd40: word[2*n +: 2] = 2'b00;
        7'd56: word[2*n +: 2] = 2'b01;
        7'd72: word[2*n +: 2] = 2'b10;
        7'd88: word[2*n +: 2] = 2'b11;
        default: return 1'b0;
      endcase
    end
    return 1'b1;
  endfunction

  // find the cycle in which a TRAIN write changed the words, from codes of cycle c
  function automatic void find_train(input int c);
    int head;
    int match;
    logic [7:0] status;
    head = -1;
    foreach (writes[i])
      if (writes[i].train && writes[i].at_a < 0 && !writes[i].cancel_a) begin
        head = i;
        break;
      end
    if (head < 0)
      return;

    // a write that changes nothing is applied at once, a lost one is reported
    foreach (writes[i])
      if (writes[i].train && writes[i].at_a < 0 && !writes[i].cancel_a && !writes[i].stale) begin
        if (c > writes[i].limit + 8) begin
          fail($sformatf("TRAIN write %02h accepted in cycle %0d not seen on the lanes by cycle %0d",
                         writes[i].data[7:0], writes[i].taken, c));
          writes[i].cancel_a = 1'b1;
          writes[i].cancel_b = 1'b1;
        end else if (i == head && writes[i].data[7:0] == train_seen && c >= writes[i].earliest + 6) begin
          writes[i].at_a = c - LAG + 2;
          while (b_slot_taken(writes[i].at_a))
            writes[i].at_a++;
          writes[i].at_b = writes[i].at_a;
        end
        break;
      end
    if (!decode_ok || c < 6)
      return;

    // training state of every lane, read from its codes
    for (int k = 0; k < 8; k++) begin
      logic [99:0] word;
      if (!decode(design_codes[c & (HIST - 1)][k], word))
        return;
      status[k] = word !== host_words[(c - 6) & (HIST - 1)][k];
    end
    if (status == train_seen)
      return;

    // the first pending write with this value, a current one before a stale one
    match = -1;
    foreach (writes[i])
      if (writes[i].train && writes[i].at_a < 0 && !writes[i].cancel_a && !writes[i].stale
          && writes[i].data[7:0] == status && c >= writes[i].earliest + 6) begin
        match = i;
        break;
      end
    if (match < 0)
      foreach (writes[i])
        if (writes[i].train && writes[i].at_a < 0 && !writes[i].cancel_a && writes[i].data[7:0] == status) begin
          match = i;
          break;
        end
    if (match < 0) begin
      fail($sformatf("lanes train as %02h from cycle %0d, which no pending TRAIN write explains (was %02h)",
                     status, c - 6, train_seen));
      train_seen = status;
      return;
    end
    for (int i = 0; i < match; i++)
      if (writes[i].train && writes[i].at_a < 0 && !writes[i].cancel_a) begin
        if (!writes[i].stale)
          fail($sformatf("TRAIN write %02h accepted in cycle %0d was skipped", writes[i].data[7:0], writes[i].taken));
        writes[i].cancel_a = 1'b1;
        writes[i].cancel_b = 1'b1;
      end
    if (writes[match].stale && c - 6 > writes[match].limit)
      fail($sformatf("TRAIN write %02h, accepted in cycle %0d and not delivered when a reset started, reached the lanes in cycle %0d",
                     writes[match].data[7:0], writes[match].taken, c - 6));
    else if (writes[match].stale)
      $display("note: TRAIN write %02h in flight at a reset reached the lanes in cycle %0d", writes[match].data[7:0], c - 6);

    // later writes cannot reach the lanes within eight cycles of this one
    foreach (writes[i]) begin
      if (i == match)
        continue;
      if (!writes[i].cancel_a && writes[i].at_a == c - 7)
        writes[i].at_a++;
      if (!writes[i].cancel_b && writes[i].at_b == c - 7) begin
        writes[i].at_b++;
        if (!write_is_noop(writes[i].mask, writes[i].addr))
          for (int k = 0; k < 8; k++)
            if (writes[i].mask[k] && window_to[k] < writes[i].at_b + 8)
              window_to[k] = writes[i].at_b + 8;
      end
    end
    writes[match].at_a = c - 7;
    writes[match].at_b = c - 7;
    writes[match].stale = 1'b0;
    train_seen = status;
    trains_found++;
    trace($sformatf("TRAIN %02h accepted in %0d found in %0d", status, writes[match].taken, c - 6));
    if (c - 6 - writes[match].taken < write_latency_min)
      write_latency_min = c - 6 - writes[match].taken;
    if (c - 6 - writes[match].taken > write_latency_max)
      write_latency_max = c - 6 - writes[match].taken;
  endfunction

  // compare lane k of design cycle t with both references
  function automatic void compare_lane(input int k, input int t);
    logic [349:0] d, a, b;
    bit ok_a, ok_b;
    d = design_codes[t & (HIST - 1)][k];
    a = dac_a[k];
    b = dac_b[k];
    ok_a = d === a;
    ok_b = d === b;
    codes_checked += 50;
    code49_checked[k]++;
    if (t >= idle_from && t <= idle_to && d === IDLE_WORD)
      return;
    if (window_to[k] >= 0 && t > window_to[k]) begin
      if (maybe[k]) begin
        follow[k] = switched[k] ? FOLLOW_A : seen_b[k] ? FOLLOW_B : FOLLOW_EITHER;
        maybe[k] = 1'b0;
      end
      window_to[k] = -1;
      deadline[k] = 1 << 30;
    end
    if (window_to[k] >= 0 && t >= window_from[k]) begin
      if (ok_a && !ok_b) begin
        if (!switched[k]) begin
          first_a[k] = t;
          trace($sformatf("lane %0d shows the early reference from cycle %0d", k, t));
          if (t > deadline[k])
            fail($sformatf("lane %0d: a report in flight at the back-channel reset shows in cycle %0d, after the reset", k, t));
        end
        switched[k] = 1'b1;
      end else if (ok_b && !ok_a) begin
        if (switched[k])
          fail($sformatf("lane %0d: codes of cycle %0d went back to the old set after showing the new one", k, t));
        seen_b[k] = 1'b1;
        last_b[k] = t;
      end else if (!ok_a && !ok_b) begin
        fail($sformatf("lane %0d: codes of cycle %0d match neither the early nor the late reference%s", k, t, diff_text(d, a)));
      end
      return;
    end
    case (follow[k])
      FOLLOW_A:
        if (!ok_a)
          fail($sformatf("lane %0d: codes of cycle %0d%s", k, t, diff_text(d, a)));
      FOLLOW_B:
        if (!ok_b)
          fail($sformatf("lane %0d: codes of cycle %0d%s", k, t, diff_text(d, b)));
      FOLLOW_EITHER:
        if (!ok_a && !ok_b)
          fail($sformatf("lane %0d: codes of cycle %0d%s", k, t, diff_text(d, a)));
      default: begin
        if (!ok_a)
          fail($sformatf("lane %0d: codes of cycle %0d%s", k, t, diff_text(d, a)));
        else if (a !== b)
          fail($sformatf("lane %0d: the references disagree in cycle %0d outside a window", k, t));
      end
    endcase
  endfunction

  function automatic string diff_text(input logic [349:0] seen, input logic [349:0] expected);
    for (int n = 0; n < 50; n++)
      if (seen[7*n +: 7] !== expected[7*n +: 7])
        return $sformatf(", code %0d expected %0d seen %0d", n, expected[7*n +: 7], seen[7*n +: 7]);
    return "";
  endfunction

  function automatic void check_broadcasts(input int t);
    for (int i = broadcasts.size() - 1; i >= 0; i--) begin
      if (t < broadcasts[i].close_at)
        continue;
      if ($countones(broadcasts[i].mask) > 0) begin
        int late_old, early_new;
        late_old = -1;
        early_new = 1 << 30;
        for (int k = 0; k < 8; k++)
          if (broadcasts[i].mask[k]) begin
            if (last_b[k] > late_old)
              late_old = last_b[k];
            if (first_a[k] >= 0 && first_a[k] < early_new)
              early_new = first_a[k];
          end
        if (late_old >= early_new)
          fail($sformatf("commit to lanes %02h: one lane shows the new set in cycle %0d, another the old one in cycle %0d",
                         broadcasts[i].mask, early_new, late_old));
        if (early_new < (1 << 30)) begin
          if (early_new - 6 - broadcasts[i].taken < write_latency_min)
            write_latency_min = early_new - 6 - broadcasts[i].taken;
          if (early_new - 6 - broadcasts[i].taken > write_latency_max)
            write_latency_max = early_new - 6 - broadcasts[i].taken;
        end
      end
      broadcasts.delete(i);
    end
  endfunction

  // deliver events of design cycle t to the references
  function automatic void drive_references(input int t);
    a_reg_valid = 1'b0;
    b_reg_valid = 1'b0;
    a_rpt_valid = 1'b0;
    b_rpt_valid = 1'b0;
    foreach (writes[i]) begin
      if (!writes[i].cancel_a && writes[i].at_a == t) begin
        a_reg_valid = 1'b1;
        a_reg_mask = writes[i].mask;
        a_reg_addr = writes[i].addr;
        a_reg_data = writes[i].data;
      end
      if (!writes[i].cancel_b && writes[i].at_b == t) begin
        b_reg_valid = 1'b1;
        b_reg_mask = writes[i].mask;
        b_reg_addr = writes[i].addr;
        b_reg_data = writes[i].data;
      end
    end
    foreach (reports[i]) begin
      if (!reports[i].cancel_a && reports[i].at_a == t) begin
        a_rpt_valid = 1'b1;
        {a_rpt_lane, a_rpt_stamp, a_rpt_pos, a_rpt_sign} = {reports[i].lane, reports[i].stamp, reports[i].pos, reports[i].sign};
      end
      if (!reports[i].cancel_b && reports[i].at_b == t) begin
        b_rpt_valid = 1'b1;
        {b_rpt_lane, b_rpt_stamp, b_rpt_pos, b_rpt_sign} = {reports[i].lane, reports[i].stamp, reports[i].pos, reports[i].sign};
      end
    end
    while (writes.size() > 0 && (writes[0].cancel_a || (writes[0].at_a >= 0 && writes[0].at_a < t)
                                 || (writes[0].stale && writes.size() > 64))
           && (writes[0].cancel_b || (writes[0].at_b >= 0 && writes[0].at_b < t)))
      void'(writes.pop_front());
    while (reports.size() > 0 && (reports[0].cancel_a || reports[0].at_a < t) && (reports[0].cancel_b || reports[0].at_b < t))
      void'(reports.pop_front());
  endfunction

  // host traffic
  typedef enum int {HOST_RANDOM, HOST_CONSTANT} host_mode_t;
  host_mode_t   host_mode = HOST_RANDOM;
  logic [99:0]  host_constant [0:7];
  int           impulse_at = -1;
  logic [99:0]  impulse_word [0:7];

  // Loops over words and codes add this runtime zero to their bounds, because Verilator unrolls
  // constant loops and the unrolled comparisons take far longer to compile than to run.
  int unrolled = 0;

  // R1: a stored run of words, replayed with one symbol of one lane inverted
  localparam int REPLAY_LENGTH = 40;
  localparam int REPLAY_FLIP = 21;
  logic [99:0]  replay_word [0:REPLAY_LENGTH-1][0:7];
  int           replay_at = -1;
  int           flip_lane = -1;
  int           flip_symbol = 0;

  function automatic logic [99:0] random_word();
    return {4'($urandom), $urandom, $urandom, $urandom};
  endfunction

  // transmit cycle
  bit   rst_prev = 1'b0;
  always @(posedge clk_tx) begin
    cycle = cycle + 1;
    rst_sample[cycle & (HIST - 1)] = rst_tx_n;
    if (rst_tx_n && !rst_prev)
      e0 = cycle + 3;
    if (!rst_tx_n && rst_prev) begin
      reset_edge = cycle;
      trace("transmit reset");
      on_tx_reset(cycle);
    end
    // codes are idle by now, so the training state read from them starts again
    if (cycle == reset_edge + 8)
      train_seen = '0;
    if (!rst_tx_n && compare_from == (1 << 30) && cycle > 1)
      compare_from = cycle + 8;
    rst_prev = rst_tx_n;
  end

  always @(negedge clk_tx) begin
    int c, t;
    c = cycle;
    for (int k = 0; k < 8; k++)
      design_codes[c & (HIST - 1)][k] = dac[k];
    find_train(c);

    t = c - LAG;
    if (t >= compare_from) begin
      for (int k = 0; k < 8; k++)
        compare_lane(k, t);
      cycles_checked++;
      check_broadcasts(t);
    end
    if (t == resync_at)
      for (int k = 0; k < 8; k++)
        follow[k] = FOLLOW_NONE;
    if (t >= 0) begin
      drive_references(t);
      for (int k = 0; k < 8; k++)
        ref_host[k] = host_words[t & (HIST - 1)][k];
      ref_rst_tx_n = t + 1 >= 1 ? rst_sample[(t + 1) & (HIST - 1)] : 1'b0;
    end

    for (int k = 0; k < 8; k++) begin
      logic [99:0] word;
      word = host_mode == HOST_RANDOM ? random_word() : host_constant[k];
      if (c == impulse_at)
        word = impulse_word[k];
      if (replay_at >= 0 && c >= replay_at && c < replay_at + REPLAY_LENGTH) begin
        word = replay_word[c - replay_at][k];
        if (k == flip_lane && c - replay_at == REPLAY_FLIP)
          word[2*flip_symbol +: 2] = ~word[2*flip_symbol +: 2];
      end
      host[k] = word;
      host_words[c & (HIST - 1)][k] = word;
    end
  end

  initial begin
    for (int i = 0; i < HIST; i++)
      rst_sample[i] = 1'b0;
    for (int k = 0; k < 8; k++) begin
      host[k] = '0;
      ref_host[k] = '0;
    end
  end

  // configuration port
  logic [31:0] cfg_words [$];
  bit   cfg_took = 1'b0;
  bit   cfg_hold = 1'b0;
  realtime cfg_last = 0;
  int   cfg_tx_reset_edges = 0;
  int   cfg_reset_edges = 0;
  int   cfg_stalls = 0;

  logic [1:0] cfg_sync_tb;
  always @(posedge clk_cfg or negedge rst_cfg_n)
    if (!rst_cfg_n)
      cfg_sync_tb <= 2'b00;
    else
      cfg_sync_tb <= {cfg_sync_tb[0], 1'b1};

  always @(posedge clk_cfg) begin
    cfg_edge_time = $realtime;
    cfg_edge_cycle = cycle;
    cfg_took = cfg_valid && cfg_ready;
    if (cfg_valid && cfg_ready === 1'b0)
      cfg_stalls++;
    if (cfg_took && !cfg_sync_tb[1])
      fail("configuration word taken while the configuration domain is in reset");
    if (cfg_ready === 1'b1 && cfg_reset_edges >= 1)
      fail("cfg_ready high while the configuration reset is asserted");
    if (cfg_ready === 1'b1 && cfg_tx_reset_edges >= 3)
      fail("cfg_ready high while the transmit reset is asserted");
    cfg_reset_edges = rst_cfg_n ? 0 : cfg_reset_edges + 1;
    cfg_tx_reset_edges = rst_tx_n ? 0 : cfg_tx_reset_edges + 1;
  end

  always @(negedge clk_cfg) begin
    if (cfg_took && cfg_words.size() > 0) begin
      void'(cfg_words.pop_front());
      cfg_last = $realtime;
    end
    cfg_took = 1'b0;
    if (write_valid)
      on_write(write_mask, write_addr, write_data, cycle);
    if (cfg_discard && cfg_ready === 1'b0)
      cfg_discard = 1'b0;
    cfg_valid = cfg_words.size() > 0 && !cfg_hold;
    cfg_data = cfg_words.size() > 0 ? cfg_words[0] : 32'd0;
  end

  // back-channel port
  logic [16:0] bc_words [$];
  realtime bc_last = 0;

  always @(posedge clk_bc) begin
    bc_edge_time = $realtime;
    bc_edge_cycle = cycle;
  end

  always @(negedge clk_bc) begin
    if (frame_valid)
      on_frame(frame_crc_ok, frame_reports, cycle);
    if (bc_words.size() > 0) begin
      {bc_valid, bc_data} = bc_words.pop_front();
      bc_last = $realtime;
    end else begin
      bc_valid = 1'b0;
    end
  end

  // stimulus tasks
  task automatic tx_cycles(input int n);
    repeat (n) @(negedge clk_tx);
  endtask

  function automatic void packet(input logic [7:0] opcode, input logic [7:0] mask, input logic [7:0] addr,
                                 input logic [31:0] data [$]);
    cfg_words.push_back({opcode, mask, 8'(data.size()), addr});
    foreach (data[i])
      cfg_words.push_back(data[i]);
  endfunction

  function automatic void write1(input logic [7:0] mask, input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] data_words [$];
    data_words.push_back(data);
    packet(8'h01, mask, addr, data_words);
  endfunction

  // OFFSET then COMMIT in one packet
  function automatic void offset_commit(input logic [7:0] mask, input logic [1:0] west, input logic [1:0] east);
    logic [31:0] data_words [$];
    data_words.push_back({28'd0, east, west});
    data_words.push_back(32'd0);
    packet(8'h01, mask, 8'h02, data_words);
  endfunction

  function automatic logic [31:0] coef_word(input int slot, input int value);
    logic [11:0] s;
    s = 12'(value);
    return {10'd0, s[5:0], 2'd0, s[11:6], 5'd0, 3'(slot)};
  endfunction

  function automatic logic [1:0] offset_code(input int offset);
    return offset > 0 ? 2'b01 : offset < 0 ? 2'b11 : 2'b00;
  endfunction

  // BANK: set in bits 3:0, load in bit 8
  function automatic logic [31:0] bank_word(input int set, input bit load);
    return {23'd0, load, 4'd0, 4'(set)};
  endfunction

  // a random coefficient set with a strong main tap, written and committed
  function automatic void random_set(input logic [7:0] mask, input bit commit);
    int value;
    for (int slot = 0; slot < 8; slot++) begin
      // the reserved slot 4 now and then, which the lanes must ignore
      if (slot == 4 && $urandom_range(0, 3) != 0)
        continue;
      value = slot == 1 ? $urandom_range(640, 1280) : int'($urandom_range(0, 1024)) - 512;
      write1(mask, 8'h01, coef_word(slot, value));
    end
    if (commit)
      offset_commit(mask, 2'($urandom), 2'($urandom));
    else
      write1(mask, 8'h02, {28'd0, 2'($urandom), 2'($urandom)});
  endfunction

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

  function automatic logic [15:0] report_word(input bit valid, input int lane, input int stamp);
    return {valid, 3'(lane), 7'(stamp), 1'($urandom), 1'($urandom), 3'($urandom)};
  endfunction

  // A queued frame can reach the late reference about 100 cycles after it is
  // built, so the stamp names a word only a few cycles old: it is not written
  // again before then, and no arrival cycle in the window changes the step.
  function automatic int far_stamp();
    return stamp_of(cycle - $urandom_range(3, 10));
  endfunction

  function automatic void frame(input logic [15:0] w0, input logic [15:0] w1, input logic [15:0] w2,
                                input logic [15:0] w3, input logic [15:0] crc_flip, input bit gaps);
    logic [15:0] words [$];
    logic [15:0] crc;
    crc = crc16({w0, w1, w2, w3}) ^ crc_flip;
    words.push_back(SYNC_WORD);
    words.push_back(w0);
    words.push_back(w1);
    words.push_back(w2);
    words.push_back(w3);
    words.push_back(crc);
    foreach (words[i]) begin
      if (gaps && $urandom_range(0, 3) == 0)
        bc_words.push_back({1'b0, 16'($urandom)});
      bc_words.push_back({1'b1, words[i]});
    end
  endfunction

  // a frame of reports to the lanes in the list, one each, the rest not valid
  function automatic void report_frame(input int lanes [$], input bit gaps);
    logic [15:0] w [4];
    for (int i = 0; i < 4; i++)
      w[i] = i < lanes.size() ? report_word(1'b1, lanes[i], far_stamp()) : report_word(1'b0, $urandom_range(0, 7), $urandom);
    frame(w[0], w[1], w[2], w[3], 16'h0000, gaps);
  endfunction

  function automatic bit settled();
    int t;
    t = cycle - LAG;
    if (cfg_words.size() > 0 || bc_words.size() > 0)
      return 1'b0;
    if ($realtime - cfg_last < 12.0 || $realtime - bc_last < 10.0)
      return 1'b0;
    foreach (writes[i])
      if (!writes[i].stale && !(writes[i].cancel_a || (writes[i].at_a >= 0 && writes[i].at_a < t))
          || !(writes[i].cancel_b || (writes[i].at_b >= 0 && writes[i].at_b < t)))
        return 1'b0;
    foreach (reports[i])
      if (!(reports[i].cancel_a || reports[i].at_a < t) || !(reports[i].cancel_b || reports[i].at_b < t))
        return 1'b0;
    for (int k = 0; k < 8; k++)
      if (window_to[k] >= 0)
        return 1'b0;
    return broadcasts.size() == 0;
  endfunction

  task automatic settle();
    int start;
    start = cycle;
    do begin
      @(negedge clk_tx);
      if (cycle - start > 3000) begin
        fail("traffic did not settle within 3000 cycles");
        return;
      end
    end while (!settled());
  endtask

  task automatic power_up();
    rst_tx_n = 1'b0;
    rst_bc_n = 1'b0;
    rst_cfg_n = 1'b0;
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
    tx_cycles(12);
  endtask

  task automatic tx_reset(input int length);
    @(negedge clk_tx);
    rst_tx_n = 1'b0;
    tx_cycles(length);
    rst_tx_n = 1'b1;
    tx_cycles(2);
  endtask

  task automatic wait_history();
    while (cycle < e0 + 140)
      @(negedge clk_tx);
  endtask

  function automatic logic [7:0] lane_mask(input int lanes [$]);
    logic [7:0] mask;
    mask = '0;
    foreach (lanes[i])
      mask[lanes[i]] = 1'b1;
    return mask;
  endfunction

  // lanes 0..7 in random order
  function automatic void shuffled(output int lanes [$]);
    lanes = '{0, 1, 2, 3, 4, 5, 6, 7};
    lanes.shuffle();
  endfunction

  // tests
  int latency_max = -1;
  int latency_min = 1 << 30;

  // first cycle in which a code of the impulse word changes; with look-ahead taps the codes 48 and 49
  // of the word before change a cycle earlier, so they can be left out
  task automatic measure_latency(input logic [49:0] codes);
    int start;
    int seen [0:7];
    logic [349:0] previous [0:7];
    logic [349:0] compared;
    for (int n = 0; n < 50 + unrolled; n++)
      compared[7*n +: 7] = {7{codes[n]}};
    host_mode = HOST_CONSTANT;
    for (int k = 0; k < 8; k++) begin
      host_constant[k] = {50{2'b10}};
      impulse_word[k] = random_word();
      seen[k] = -1;
    end
    tx_cycles(12);
    for (int k = 0; k < 8; k++)
      previous[k] = dac[k];
    impulse_at = cycle + 2;
    start = impulse_at;
    while (cycle < start + 20) begin
      @(negedge clk_tx);
      for (int k = 0; k < 8; k++)
        if (seen[k] < 0 && (dac[k] & compared) !== (previous[k] & compared))
          seen[k] = cycle - start;
    end
    for (int k = 0; k < 8; k++) begin
      if (seen[k] < 0)
        fail($sformatf("lane %0d: impulse never reached the codes", k));
      if (seen[k] > latency_max)
        latency_max = seen[k];
      if (seen[k] < latency_min)
        latency_min = seen[k];
    end
    $display("note: impulse latency by lane: %0d %0d %0d %0d %0d %0d %0d %0d",
             seen[0], seen[1], seen[2], seen[3], seen[4], seen[5], seen[6], seen[7]);
    host_mode = HOST_RANDOM;
  endtask

  task automatic run_workload();
    int lanes [$];
    power_up();
    measure_latency({50{1'b1}});
    wait_history();
    for (int round = 0; round < 9; round++) begin
      logic [7:0] mask;
      mask = $urandom_range(0, 2) == 0 ? 8'hFF : 8'($urandom_range(1, 255));
      random_set(mask, 1'b0);
      write1(mask, 8'h00, {26'd0, 3'($urandom_range(3, 6)), 1'($urandom_range(0, 3) != 0), 1'b1});
      if (round % 3 == 1) begin
        write1(mask, 8'h04, bank_word(round, 1'b0));
        random_set(mask, 1'b0);
        write1(mask, 8'h04, bank_word(round, 1'b1));
      end
      // main and pre-cursor at the ends of their range, so that steps saturate
      if (round == 5) begin
        write1(8'hFF, 8'h01, coef_word(1, 2047));
        write1(8'hFF, 8'h01, coef_word(0, -2048));
      end
      write1(mask, 8'h03, 32'd0);
      settle();
      shuffled(lanes);
      report_frame(lanes[0:3], round % 2 == 1);
      report_frame(lanes[4:7], 1'b0);
      settle();
      shuffled(lanes);
      report_frame(lanes[0:$urandom_range(0, 3)], 1'b1);
      settle();
    end
  endtask

  // codes of one replay, by replay index and lane
  logic [349:0] replay_codes [0:6][0:REPLAY_LENGTH+7][0:7];

  task automatic replay(input int pass, input int lane, input int symbol);
    flip_lane = lane;
    flip_symbol = symbol;
    replay_at = cycle + 2;
    while (cycle < replay_at + REPLAY_LENGTH + 8)
      @(negedge clk_tx);
    for (int i = 0; i < REPLAY_LENGTH + 8 + unrolled; i++)
      for (int k = 0; k < 8 + unrolled; k++)
        replay_codes[pass][i][k] = design_codes[(replay_at + i) & (HIST - 1)][k];
    replay_at = -1;
    flip_lane = -1;
    tx_cycles(4);
  endtask

  // word t is replay index 20; its codes are at index 26, those of word t+1 at 27
  function automatic void replay_compare(input int pass, input int lane, input int symbol);
    int differ;
    differ = 0;
    for (int i = 8; i <= REPLAY_LENGTH + 4 + unrolled; i++)
      for (int k = 0; k < 8 + unrolled; k++)
        for (int n = 0; n < 50 + unrolled; n++) begin
          bit changed;
          bit must;
          bit may;
          changed = replay_codes[pass][i][k][7*n +: 7] !== replay_codes[0][i][k][7*n +: 7];
          must = 1'b0;
          may = 1'b0;
          if (i == REPLAY_FLIP + 5) begin
            if (k == lane)
              must = n == 49 || (n == 48 && symbol == 0);
            else if (k == lane - 1 || k == lane + 1)
              must = n == 49 && symbol == 0;
          end else if (i == REPLAY_FLIP + 6) begin
            if (k == lane)
              may = n <= 2 + symbol;
            else if (k == lane - 1 || k == lane + 1)
              may = n == 0 && symbol == 1;
          end
          if (changed)
            differ++;
          if (must && !changed)
            fail($sformatf("R1: symbol %0d of word t+1 on lane %0d did not change code %0d of word t on lane %0d", symbol, lane, n, k));
          if (changed && !must && !may)
            fail($sformatf("R1: symbol %0d of word t+1 on lane %0d changed code %0d on lane %0d at replay index %0d",
                           symbol, lane, n, k, i));
        end
    $display("note: R1 symbol %0d of word t+1 on lane %0d: %0d codes changed", symbol, lane, differ);
  endfunction

  task automatic run_r1();
    int lanes [3];
    power_up();
    wait_history();
    for (int phase = 0; phase < 2; phase++) begin
      int offset;
      offset = phase == 0 ? 1 : -1;
      write1(8'hFF, 8'h01, coef_word(0, phase == 0 ? 448 : -384));
      write1(8'hFF, 8'h01, coef_word(1, 640));
      write1(8'hFF, 8'h01, coef_word(2, -320));
      write1(8'hFF, 8'h01, coef_word(3, 192));
      write1(8'hFF, 8'h01, coef_word(5, 384));
      write1(8'hFF, 8'h01, coef_word(6, -448));
      write1(8'hFF, 8'h01, coef_word(7, phase == 0 ? -256 : 320));
      offset_commit(8'hFF, offset_code(offset), offset_code(offset));
      settle();
      for (int k = 0; k < 8; k++)
        code49_checked[k] = 0;
      tx_cycles(300);
      for (int k = 0; k < 8; k++)
        if (code49_checked[k] < 250)
          fail($sformatf("lane %0d: code 49 checked only %0d times", k, code49_checked[k]));
      $display("note: offsets %0d: code 49 checked in %0d cycles on every lane", offset, code49_checked[0]);
      if (phase == 1)
        break;

      // latency of the word's own codes, with both pre-cursors on
      latency_max = -1;
      latency_min = 1 << 30;
      measure_latency({2'b00, {48{1'b1}}});
      if (latency_max != 6 || latency_min != 6)
        fail($sformatf("R1: latency %0d to %0d cycles with both pre-cursors, expected 6 on every lane", latency_min, latency_max));

      // symbols 0 and 1 of word t+1 on an outer, an inner and a random lane
      for (int i = 0; i < REPLAY_LENGTH + unrolled; i++)
        for (int k = 0; k < 8 + unrolled; k++)
          replay_word[i][k] = random_word();
      lanes = '{0, 7, $urandom_range(1, 6)};
      replay(0, -1, 0);
      for (int j = 0; j < 3; j++)
        for (int symbol = 0; symbol < 2; symbol++) begin
          replay(1 + 2*j + symbol, lanes[j], symbol);
          replay_compare(1 + 2*j + symbol, lanes[j], symbol);
        end
    end
  endtask

  // words read back from the codes while training
  logic [99:0] toggled [0:7];
  logic [99:0] last_word [0:7];

  task automatic watch_training(input int cycles, input logic [7:0] lanes);
    for (int k = 0; k < 8; k++) begin
      toggled[k] = '0;
      last_word[k] = 'x;
    end
    repeat (cycles) begin
      @(negedge clk_tx);
      for (int k = 0; k < 8; k++) begin
        logic [99:0] word;
        if (lanes[k] && decode(dac[k], word)) begin
          if (!$isunknown(last_word[k]))
            toggled[k] |= word ^ last_word[k];
          last_word[k] = word;
        end
      end
    end
    for (int k = 0; k < 8; k++)
      if (lanes[k] && toggled[k] !== {100{1'b1}})
        fail($sformatf("lane %0d: training word bits never toggled: %h", k, ~toggled[k]));
  endtask

  task automatic train_write(input logic [7:0] value);
    write1(8'h00, 8'h00, {24'd0, value});
  endtask

  task automatic run_r2();
    power_up();
    tx_cycles(20);
    tx_reset(8);
    tx_cycles(4);
    decode_ok = 1'b1;
    train_write(8'hFF);
    settle();
    watch_training(200, 8'hFF);
    train_write(8'h00);
    settle();
    tx_cycles(30);
    train_write(8'h5A);
    settle();
    watch_training(150, 8'h5A);
    tx_reset(8);
    tx_cycles(6);
    train_write(8'hFF);
    settle();
    watch_training(150, 8'hFF);
    if (trains_found < 4)
      fail($sformatf("only %0d TRAIN writes were seen on the lanes", trains_found));
  endtask

  // stop clk_bc after a frame, reset with it stopped, restart later
  task automatic run_r4_bc();
    int lanes [$];
    power_up();
    for (int round = 0; round < 6; round++) begin
      bit tx_side;
      int fill;
      tx_side = round % 2 == 1;
      fill = round / 2 + 1 + (round >= 4 ? 1 : 0);
      wait_history();
      write1(8'hFF, 8'h00, {26'd0, 3'd6, 1'b1, 1'b1});
      settle();
      shuffled(lanes);
      report_frame(lanes[0:fill-1], 1'b0);
      while (bc_words.size() > 0)
        @(negedge clk_tx);
      // stop at the CRC word or up to two edges later, so that reports sit in the FIFO
      @(posedge clk_bc);
      repeat ($urandom_range(0, 2))
        @(posedge clk_bc);
      #0.1;
      bc_run = 1'b0;
      tx_cycles($urandom_range(0, 3));
      if (tx_side) begin
        tx_reset(8);
        write1(8'hFF, 8'h00, {26'd0, 3'd6, 1'b1, 1'b1});
        wait_history();
        tx_cycles($urandom_range(0, 40));
      end else begin
        @(negedge clk_tx);
        rst_bc_n = 1'b0;
        on_bc_reset(cycle);
        #13.0;
        rst_bc_n = 1'b1;
        tx_cycles($urandom_range(20, 160));
      end
      bc_run = 1'b1;
      tx_cycles(60);
      settle();
      // the port works again on lanes whose state is known
      begin
        int fresh [$];
        for (int k = 0; k < 8; k++)
          if (follow[k] == FOLLOW_NONE && !maybe[k])
            fresh.push_back(k);
        fresh.shuffle();
        if (fresh.size() > 4)
          fresh = fresh[0:3];
        if (fresh.size() > 0)
          report_frame(fresh, 1'b0);
      end
      settle();
      tx_reset(8);
      tx_cycles(10);
    end
  endtask

  // stop clk_cfg with TRAIN writes queued, reset with it stopped, restart later
  task automatic run_r4_cfg();
    power_up();
    decode_ok = 1'b1;
    for (int round = 0; round < 6; round++) begin
      bit tx_side;
      int filler;
      int left;
      logic [31:0] fill_words [$];
      tx_side = round % 2 == 1;
      filler = 4 * (round / 2);
      fill_words = {};
      for (int i = 0; i < filler; i++)
        fill_words.push_back($urandom);
      if (filler > 0)
        packet(8'h01, 8'hFF, 8'h10, fill_words);
      for (int i = 0; i < 4; i++)
        train_write(8'($urandom) | 8'(1 << i));
      left = $urandom_range(0, 3);
      while (cfg_words.size() > left)
        @(negedge clk_tx);
      @(posedge clk_cfg);
      #0.1;
      cfg_run = 1'b0;
      tx_cycles($urandom_range(0, 8));
      if (tx_side) begin
        tx_reset(8);
      end else begin
        @(negedge clk_tx);
        rst_cfg_n = 1'b0;
        on_cfg_reset(cycle);
        #17.0;
        rst_cfg_n = 1'b1;
      end
      if (!tx_side) begin
        cfg_words.delete();
        cfg_valid = 1'b0;
      end
      tx_cycles($urandom_range(20, 160));
      // offered from the first cycle after the restart
      train_write(8'($urandom) | 8'h81);
      cfg_run = 1'b1;
      settle();
      tx_cycles(20);
      train_write(8'($urandom) | 8'h42);
      settle();
      tx_cycles(10);
      tx_reset(8);
      tx_cycles(10);
    end
  endtask

  task automatic run_reset_tx();
    int lanes [$];
    power_up();
    wait_history();
    for (int round = 0; round < 3; round++) begin
      decode_ok = 1'b0;
      random_set(8'hFF, 1'b0);
      write1(8'hFF, 8'h00, {26'd0, 3'd5, 1'b1, 1'b1});
      write1(8'hFF, 8'h03, 32'd0);
      settle();
      write1(8'hFF, 8'h04, bank_word(3, 1'b0));
      settle();
      // reset with writes and reports in flight, to different lanes
      shuffled(lanes);
      random_set(lane_mask(lanes[0:3]), 1'b1);
      report_frame(lanes[4:7], 1'b0);
      tx_cycles($urandom_range(10, 40));
      @(negedge clk_tx);
      rst_tx_n = 1'b0;
      tx_cycles(8);
      rst_tx_n = 1'b1;
      cfg_words.delete();
      decode_ok = 1'b1;
      // accesses from the first cycle after the reset
      train_write(8'($urandom) | 8'h01);
      report_frame(lanes[4:7], 1'b0);
      settle();
      tx_cycles(20);
      train_write(8'h00);
      settle();
      wait_history();
      // the set stored before the reset is no longer valid, so the load gives the reset set
      random_set(8'hFF, 1'b0);
      write1(8'hFF, 8'h04, bank_word(3, 1'b1));
      write1(8'hFF, 8'h03, 32'd0);
      settle();
    end
  endtask

  task automatic run_reset_bc();
    int lanes [$];
    power_up();
    wait_history();
    write1(8'hFF, 8'h00, {26'd0, 3'd6, 1'b1, 1'b1});
    settle();
    for (int round = 0; round < 4; round++) begin
      int first [$];
      int fresh [$];
      int cut;
      shuffled(lanes);
      first = lanes[0:3];
      report_frame(first, 1'b0);
      report_frame(lanes[4:7], 1'b0);
      // cut the second frame after its sync word and a report or two
      cut = 6 - $urandom_range(1, 3);
      while (bc_words.size() > cut)
        @(negedge clk_bc);
      @(negedge clk_bc);
      rst_bc_n = 1'b0;
      on_bc_reset(cycle);
      bc_words.delete();
      repeat (4) @(negedge clk_bc);
      rst_bc_n = 1'b1;
      @(posedge clk_bc);
      @(posedge clk_bc);
      // the first cycle out of reset: the synchronizer has released
      for (int k = 0; k < 8; k++)
        if (follow[k] == FOLLOW_NONE && !maybe[k] && window_to[k] < 0)
          fresh.push_back(k);
      if (fresh.size() == 0)
        fresh.push_back(first[0]);
      report_frame(fresh, 1'b0);
      settle();
      tx_reset(8);
      write1(8'hFF, 8'h00, {26'd0, 3'd6, 1'b1, 1'b1});
      wait_history();
      settle();
    end
  endtask

  task automatic run_reset_cfg();
    power_up();
    wait_history();
    for (int round = 0; round < 4; round++) begin
      logic [31:0] fill_words [$];
      int cut;
      random_set(8'hFF, 1'b1);
      settle();
      // cut a long packet of harmless writes
      fill_words = {};
      for (int i = 0; i < 12; i++)
        fill_words.push_back($urandom);
      packet(8'h01, 8'hFF, 8'h20, fill_words);
      cut = $urandom_range(2, 9);
      while (cfg_words.size() > cut)
        @(negedge clk_cfg);
      @(negedge clk_cfg);
      rst_cfg_n = 1'b0;
      on_cfg_reset(cycle);
      cfg_words.delete();
      cfg_valid = 1'b0;
      repeat (4) @(negedge clk_cfg);
      rst_cfg_n = 1'b1;
      // offered from the first cycle after the reset, taken when ready
      random_set(8'($urandom_range(1, 255)), 1'b1);
      settle();
      tx_cycles(30);
    end
  endtask

  // The configuration reset is released just after a clk_tx edge, with the next clk_cfg edge between
  // the two clk_tx edges that follow. The transmit half leaves reset at the second of them at the
  // earliest, the configuration half sees that through a two-flop synchronizer, and its registered
  // block clears one edge later, so cfg_ready is still low at the first three clk_cfg edges after it.
  task automatic run_handshake();
    power_up();
    for (int round = 0; round < 6 + unrolled; round++) begin
      realtime next_cfg;
      int ready_edge;
      random_set(8'($urandom_range(1, 255)), 1'b1);
      settle();

      @(negedge clk_cfg);
      rst_cfg_n = 1'b0;
      on_cfg_reset(cycle);
      cfg_words.delete();
      cfg_valid = 1'b0;
      repeat ($urandom_range(4, 8)) @(negedge clk_cfg);

      // release phase
      do begin
        @(posedge clk_tx);
        next_cfg = cfg_edge_time + 4.0;
      end while (next_cfg - $realtime < tx_period + 0.3 || next_cfg - $realtime > 2.0 * tx_period - 0.2);
      #0.05;
      rst_cfg_n = 1'b1;
      random_set(8'($urandom_range(1, 255)), 1'b1);

      repeat (2) @(posedge clk_tx);
      ready_edge = 0;
      for (int edge_count = 1; edge_count <= 10 && ready_edge == 0; edge_count++) begin
        @(posedge clk_cfg);
        if (cfg_ready === 1'b1)
          ready_edge = edge_count;
      end
      if (ready_edge == 0)
        fail("cfg_ready still low ten clk_cfg edges after the transmit half left reset");
      else if (ready_edge <= 3)
        fail($sformatf("cfg_ready high at clk_cfg edge %0d after the transmit half could first leave reset", ready_edge));
      $display("note: cfg_ready high from clk_cfg edge %0d after the transmit half left reset", ready_edge);
      settle();
      tx_cycles($urandom_range(5, 30));
    end
  endtask

  task automatic run_reset_all();
    int lanes [$];
    power_up();
    wait_history();
    for (int round = 0; round < 3; round++) begin
      shuffled(lanes);
      random_set(lane_mask(lanes[0:3]), 1'b0);
      write1(lane_mask(lanes[0:3]), 8'h00, {26'd0, 3'($urandom_range(3, 6)), 1'b1, 1'b1});
      write1(lane_mask(lanes[0:3]), 8'h03, 32'd0);
      report_frame(lanes[4:7], 1'b1);
      tx_cycles($urandom_range(0, 60));
      #($urandom_range(0, 400) / 1000.0);
      rst_tx_n = 1'b0;
      rst_bc_n = 1'b0;
      rst_cfg_n = 1'b0;
      on_bc_reset(cycle);
      on_cfg_reset(cycle);
      cfg_words.delete();
      bc_words.delete();
      cfg_valid = 1'b0;
      bc_valid = 1'b0;
      fork
        begin
          repeat (4) @(negedge clk_bc);
          rst_bc_n = 1'b1;
        end
        begin
          repeat (4) @(negedge clk_cfg);
          rst_cfg_n = 1'b1;
        end
        begin
          repeat (8) @(negedge clk_tx);
          rst_tx_n = 1'b1;
        end
      join
      decode_ok = 1'b1;
      train_write(8'($urandom) | 8'h10);
      settle();
      tx_cycles(20);
      train_write(8'h00);
      settle();
      decode_ok = 1'b0;
      write1(8'hFF, 8'h00, {26'd0, 3'd6, 1'b1, 1'b1});
      wait_history();
      settle();
      shuffled(lanes);
      report_frame(lanes[0:3], 1'b0);
      settle();
    end
  endtask

  task automatic run_crc();
    int lanes [$];
    power_up();
    wait_history();
    write1(8'hFF, 8'h00, {26'd0, 3'd6, 1'b1, 1'b1});
    settle();
    for (int round = 0; round < 8; round++) begin
      logic [15:0] w [4];
      shuffled(lanes);
      // bad frames: a flipped CRC bit, or a flipped report bit
      for (int i = 0; i < 4; i++)
        w[i] = report_word(1'b1, lanes[i], far_stamp());
      if (round % 2 == 0) begin
        frame(w[0], w[1], w[2], w[3], 16'(1 << $urandom_range(0, 15)), 1'b1);
      end else begin
        logic [15:0] crc;
        crc = crc16({w[0], w[1], w[2], w[3]});
        begin
          int which;
          which = $urandom_range(0, 3);
          w[which] = w[which] ^ 16'(1 << $urandom_range(0, 15));
        end
        bc_words.push_back({1'b1, SYNC_WORD});
        foreach (w[i])
          bc_words.push_back({1'b1, w[i]});
        bc_words.push_back({1'b1, crc});
      end
      // words between frames that are not the sync word
      for (int i = 0; i < 3; i++)
        bc_words.push_back({1'b1, 16'($urandom) | 16'h8000});
      report_frame(lanes[4:7], 1'b0);
      // a frame that carries the sync word as a report
      frame(SYNC_WORD, report_word(1'b0, 0, 0), report_word(1'b0, 0, 0), report_word(1'b0, 0, 0), 16'h0000, 1'b0);
      settle();
    end
  endtask

  task automatic run_broadcast();
    power_up();
    wait_history();
    for (int round = 0; round < 5; round++) begin
      logic [7:0] mask;
      int stalls;
      for (int k = 0; k < 8; k++)
        random_set(8'(1 << k), 1'b0);
      settle();
      mask = round % 2 == 0 ? 8'hFF : 8'($urandom_range(1, 254));
      write1(mask, 8'h03, 32'd0);
      settle();
      // every lane stores its own set, a broadcast set replaces it and a load brings it back
      write1(8'hFF, 8'h04, bank_word(round, 1'b0));
      random_set(8'hFF, 1'b0);
      write1(8'hFF, 8'h04, bank_word(round, 1'b1));
      write1(8'hFF, 8'h03, 32'd0);
      settle();
      // set 15 is never stored
      write1(8'hFF, 8'h04, bank_word(15, 1'b1));
      write1(8'hFF, 8'h03, 32'd0);
      settle();
      // not a write: the commit inside must be dropped
      random_set(8'hFF, 1'b0);
      begin
        logic [31:0] none [$];
        logic [31:0] two [$];
        two = {32'd0, 32'd0};
        packet(8'h02, 8'hFF, 8'h03, two);
        packet(8'h01, 8'hFF, 8'h05, none);
      end
      settle();
      tx_cycles(20);
      // address wraps from 0xFF to CTRL, COEF, OFFSET and COMMIT
      begin
        logic [31:0] wrap [$];
        wrap.push_back(32'd0);
        wrap.push_back(32'd0);
        wrap.push_back(coef_word(0, 256));
        wrap.push_back(32'd5);
        wrap.push_back(32'd0);
        packet(8'h01, 8'hFF, 8'hFF, wrap);
      end
      write1(8'h00, 8'h07, 32'hFF);
      settle();
      // a burst that fills the configuration FIFO: eighteen ignored words, then
      // CTRL, COEF, OFFSET and COMMIT, which wait for space behind them
      begin
        logic [31:0] burst [$];
        logic [31:0] tail [$];
        for (int i = 0; i < 18; i++)
          burst.push_back($urandom);
        burst.push_back(32'd0);
        burst.push_back(coef_word(2, int'($urandom_range(0, 1024)) - 512));
        burst.push_back({28'd0, 2'($urandom), 2'($urandom)});
        burst.push_back(32'd0);
        packet(8'h01, 8'hFF, 8'hEE, burst);
        for (int i = 0; i < 30; i++)
          tail.push_back($urandom);
        packet(8'h01, 8'hFF, 8'h40, tail);
      end
      stalls = cfg_stalls;
      settle();
      if (cfg_stalls == stalls)
        fail("a burst of 52 words never found the configuration FIFO full");
    end
  endtask

  // watchdog
  initial begin
    #40000;
    $display("watchdog: test %s still running at %0t ps", test_name, $time);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    $display("test %s seed %0d", test_name, seed);
    case (test_name)
      "workload":  run_workload();
      "r1":        run_r1();
      "r2":        run_r2();
      "r4_bc":     run_r4_bc();
      "r4_cfg":    run_r4_cfg();
      "reset_tx":  run_reset_tx();
      "reset_bc":  run_reset_bc();
      "reset_cfg": run_reset_cfg();
      "reset_all": run_reset_all();
      "crc":       run_crc();
      "broadcast": run_broadcast();
      "handshake": run_handshake();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    tx_cycles(LAG + 4);
    $display("note: config write to lane change %0d to %0d cycles, TRAIN writes found %0d",
             write_latency_min, write_latency_max, trains_found);
    $display("note: %0d codes checked in %0d cycles", codes_checked, cycles_checked);
    $display("FIGURE cycles %0d", cycle);
    if (test_name == "workload") begin
      $display("FIGURE codes_per_cycle %0d", cycles_checked > 0 ? codes_checked / cycles_checked : 0);
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    end
    if (errors > 0) begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end
endmodule
