module txffe_lane_model #(
  parameter int OWN_TAPS = 5
) (
  input  logic         clk_tx,
  input  logic         rst_n,
  input  logic [99:0]  host_sym,
  input  logic         reg_valid,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_data,
  input  logic         rpt_valid,
  input  logic [6:0]   rpt_stamp,
  input  logic         rpt_pos,
  input  logic         rpt_sign,
  input  logic         edge_west,
  input  logic         edge_east,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  output logic [349:0] dac_code,
  input  logic [103:0] west_sym_in,
  output logic [103:0] west_sym_out,
  input  logic [103:0] east_sym_in,
  output logic [103:0] east_sym_out
);

  localparam logic [349:0] IDLE_CODES = {50{7'd64}};

  // fixed-point coefficients (value S/64) and the offset codes
  typedef struct packed {
    logic [7:0][11:0] fixed;
    logic [1:0]       west_offset;
    logic [1:0]       east_offset;
  } coef_set_t;

  function automatic int symbol(logic [1:0] bits);
    return 2 * int'(bits) - 3;
  endfunction

  function automatic int offset_value(logic [1:0] code);
    if (code == 2'b01)
      return 1;
    if (code == 2'b11)
      return -1;
    return 0;
  endfunction

  function automatic int fixed_value(coef_set_t set, int slot);
    int value;
    value = int'(set.fixed[slot]);
    if (value >= 2048)
      value -= 4096;
    return value;
  endfunction

  function automatic int integer_part(coef_set_t set, int slot);
    return fixed_value(set, slot) >>> 6;
  endfunction

  function automatic coef_set_t reset_set();
    coef_set_t set;
    set = '0;
    set.fixed[1] = 12'd1024;
    return set;
  endfunction

  // slot 4 is reserved in this revision; slot 7 is the fifth own tap
  function automatic bit slot_present(int slot);
    if (slot < 4)
      return slot < OWN_TAPS;
    if (slot == 5)
      return !edge_west;
    if (slot == 6)
      return !edge_east;
    if (slot == 7)
      return OWN_TAPS >= 5;
    return 1'b0;
  endfunction

  // a bank word keeps S[11:1] of each coefficient, and a load restores twice that
  function automatic coef_set_t stored_set(coef_set_t set);
    for (int slot = 0; slot < 8; slot++)
      set.fixed[slot][0] = 1'b0;
    set.fixed[4] = '0;
    return set;
  endfunction

  // cycle k is the one whose inputs the next edge samples
  int           cycle;
  bit           reset_seen;
  bit           in_reset;
  int           e0;

  // inputs of the last eight cycles, index 0 the newest
  logic [99:0]  host_hist [8];
  logic [103:0] west_hist [8];
  logic [103:0] east_hist [8];

  // words by cycle, for the history reads
  logic [99:0]  host_ring [256];
  logic [99:0]  west_ring [256];
  logic [99:0]  east_ring [256];

  // coefficient copies
  coef_set_t    shadow;
  coef_set_t    active;
  coef_set_t    commit_set [5];
  bit           commit_valid [5];
  bit           lms_commit;
  logic [4:0]   ctrl;
  bit           main_hold;

  // register write presented in the previous cycle
  bit           write_valid;
  logic [7:0]   write_addr;
  logic [31:0]  write_data;

  // bank
  coef_set_t    bank [16];
  bit           bank_valid [16];
  coef_set_t    load_hold;
  int           load_cycle;
  int           valid_cycle;
  int           valid_set;
  int           bank_busy_until;

  // reports in flight, index i presented i cycles ago
  bit           report_valid [5];
  bit           report_sign [5];
  logic [23:0]  report_window [5];
  int           report_shift [5];
  logic [1:0]   report_west_offset [5];
  logic [1:0]   report_east_offset [5];

  assign scan_out = 4'b0;

  task automatic clear_state();
    shadow = reset_set();
    active = reset_set();
    for (int i = 0; i < 5; i++) begin
      commit_valid[i] = 1'b0;
      report_valid[i] = 1'b0;
    end
    lms_commit = 1'b0;
    ctrl = '0;
    main_hold = 1'b0;
    write_valid = 1'b0;
    for (int i = 0; i < 16; i++)
      bank_valid[i] = 1'b0;
    load_cycle = -1;
    valid_cycle = -1;
    bank_busy_until = -16;
  endtask

  initial begin
    cycle = 0;
    reset_seen = 1'b0;
    in_reset = 1'b0;
    e0 = 0;
    clear_state();
    for (int i = 0; i < 16; i++)
      bank[i] = reset_set();
    load_hold = reset_set();
    valid_set = 0;
    dac_code = IDLE_CODES;
  end

  // history slot of the word presented in cycle c: x[p-3..p+2], xw[p-1..p+1], xe[p-1..p+1]
  function automatic logic [23:0] history_window(int word_cycle, int position);
    logic [23:0] window;
    logic [99:0] own;
    logic [99:0] west;
    logic [99:0] east;
    own = host_ring[word_cycle & 255];
    west = west_ring[word_cycle & 255];
    east = east_ring[word_cycle & 255];
    for (int i = 0; i < 6; i++)
      window[2*i +: 2] = own[2*(position - 3 + i) +: 2];
    for (int i = 0; i < 3; i++) begin
      window[12 + 2*i +: 2] = west[2*(position - 1 + i) +: 2];
      window[18 + 2*i +: 2] = east[2*(position - 1 + i) +: 2];
    end
    return window;
  endfunction

  // main_hold keeps slot 1 out of the step
  function automatic coef_set_t apply_step(coef_set_t set, int stage, bit hold);
    int error;
    int step;
    int value;
    int sample;
    logic [23:0] window;
    window = report_window[stage];
    error = report_sign[stage] ? 1 : -1;
    step = 1 << report_shift[stage];
    for (int slot = 0; slot < 8; slot++) begin
      if (slot_present(slot) && !(hold && slot == 1)) begin
        if (slot < 5)
          sample = symbol(window[2*(4 - slot) +: 2]);
        else if (slot == 5)
          sample = symbol(window[12 + 2*(1 + offset_value(report_west_offset[stage])) +: 2]);
        else if (slot == 6)
          sample = symbol(window[18 + 2*(1 + offset_value(report_east_offset[stage])) +: 2]);
        else
          sample = symbol(window[10 +: 2]);
        value = fixed_value(set, slot) - error * sample * step;
        if (value > 2047)
          value = 2047;
        if (value < -2048)
          value = -2048;
        set.fixed[slot] = value[11:0];
      end
    end
    return set;
  endfunction

  // own symbol x[i] of the word in host_hist[5], i from -3 to 51
  function automatic int own_symbol(int i);
    if (i < 0)
      return symbol(host_hist[6][2*(50 + i) +: 2]);
    if (i > 49)
      return symbol(host_hist[4][2*(i - 50) +: 2]);
    return symbol(host_hist[5][2*i +: 2]);
  endfunction

  // neighbour symbol at i from -1 to 50, from the copies at the ends
  function automatic int neighbour_symbol(logic [103:0] earlier, logic [103:0] word, logic [103:0] later, int i);
    if (i < 0)
      return symbol(earlier[103:102]);
    if (i > 49)
      return symbol(later[101:100]);
    return symbol(word[2*i +: 2]);
  endfunction

  function automatic logic [349:0] word_codes();
    logic [349:0] codes;
    int sum;
    int code;
    int west_offset;
    int east_offset;
    west_offset = offset_value(active.west_offset);
    east_offset = offset_value(active.east_offset);
    for (int n = 0; n < 50; n++) begin
      sum = 0;
      for (int slot = 0; slot < 4; slot++)
        if (slot_present(slot))
          sum += integer_part(active, slot) * own_symbol(n + 1 - slot);
      if (slot_present(7))
        sum += integer_part(active, 7) * own_symbol(n + 2);
      sum += integer_part(active, 5) * neighbour_symbol(west_hist[5], west_hist[4], west_hist[3], n + west_offset);
      sum += integer_part(active, 6) * neighbour_symbol(east_hist[5], east_hist[4], east_hist[3], n + east_offset);
      code = 64 + (sum >>> 1);
      if (code > 127)
        code = 127;
      if (code < 0)
        code = 0;
      codes[7*n +: 7] = code[6:0];
    end
    return codes;
  endfunction

  task automatic apply_write(int now, coef_set_t current, inout coef_set_t updated);
    int slot;
    int set_index;
    case (write_addr)
      8'h00: begin
        ctrl = write_data[4:0];
        main_hold = write_data[8];
      end
      8'h01: begin
        slot = int'(write_data[2:0]);
        if (slot_present(slot))
          updated.fixed[slot] = {write_data[13:8], write_data[21:16]};
      end
      8'h02: begin
        updated.west_offset = write_data[1:0];
        updated.east_offset = write_data[3:2];
      end
      8'h04: begin
        // presented in the previous cycle; ignored while an operation runs
        set_index = int'(write_data[3:0]);
        if (now - 1 > bank_busy_until) begin
          if (!write_data[8]) begin
            bank[set_index] = stored_set(current);
            valid_cycle = now + 2;
            valid_set = set_index;
            bank_busy_until = now + 1;
          end else begin
            load_hold = bank_valid[set_index] ? bank[set_index] : reset_set();
            load_cycle = now + 3;
            bank_busy_until = now + 2;
          end
        end
      end
      default: ;
    endcase
  endtask

  task automatic advance();
    coef_set_t current;
    coef_set_t updated;
    logic [4:0] ctrl_now;
    bit hold_now;
    bit commit_now;
    bit report_now;
    int stamp_written;
    int word_cycle;

    for (int i = 7; i > 0; i--) begin
      host_hist[i] = host_hist[i-1];
      west_hist[i] = west_hist[i-1];
      east_hist[i] = east_hist[i-1];
    end
    host_hist[0] = host_sym;
    west_hist[0] = west_sym_in;
    east_hist[0] = east_sym_in;
    host_ring[cycle & 255] = host_sym;
    west_ring[(cycle - 1) & 255] = west_sym_in[99:0];
    east_ring[(cycle - 1) & 255] = east_sym_in[99:0];

    west_sym_out <= {host_sym[99:98], host_sym[1:0], host_sym};
    east_sym_out <= {host_sym[99:98], host_sym[1:0], host_sym};

    if (!rst_n) begin
      clear_state();
      in_reset = 1'b1;
      dac_code <= IDLE_CODES;
    end else begin
      if (in_reset) begin
        e0 = cycle;
        reset_seen = 1'b1;
      end
      in_reset = 1'b0;
      current = shadow;
      updated = shadow;
      ctrl_now = ctrl;
      hold_now = main_hold;

      // commit requested in this cycle, snapshot of this cycle's shadow
      commit_now = lms_commit;
      lms_commit = 1'b0;
      if (write_valid && write_addr == 8'h03)
        commit_now = 1'b1;
      for (int i = 4; i > 0; i--) begin
        commit_valid[i] = commit_valid[i-1];
        commit_set[i] = commit_set[i-1];
      end
      commit_valid[0] = commit_now;
      commit_set[0] = current;
      if (commit_valid[4])
        active = commit_set[4];

      // reports
      for (int i = 4; i > 0; i--) begin
        report_valid[i] = report_valid[i-1];
        report_sign[i] = report_sign[i-1];
        report_window[i] = report_window[i-1];
        report_shift[i] = report_shift[i-1];
        report_west_offset[i] = report_west_offset[i-1];
        report_east_offset[i] = report_east_offset[i-1];
      end
      stamp_written = (cycle - 2 - e0) & 127;
      report_now = rpt_valid && reset_seen && (cycle - e0 >= 130) && (int'(rpt_stamp) != stamp_written);
      report_valid[0] = report_now;
      report_sign[0] = rpt_sign;
      report_window[0] = '0;
      if (report_now) begin
        word_cycle = cycle - 3 - (((cycle - 3 - e0) - int'(rpt_stamp)) & 127);
        report_window[0] = history_window(word_cycle, rpt_pos ? 37 : 12);
      end
      if (report_valid[1] && !ctrl_now[0])
        report_valid[1] = 1'b0;
      if (report_valid[3]) begin
        report_shift[3] = int'(ctrl_now[4:2]);
        report_west_offset[3] = current.west_offset;
        report_east_offset[3] = current.east_offset;
      end

      // shadow at this edge: load, then step, then register write
      if (load_cycle == cycle)
        updated = load_hold;
      if (report_valid[4]) begin
        updated = apply_step(updated, 4, hold_now);
        lms_commit = ctrl_now[1];
      end
      if (write_valid)
        apply_write(cycle, current, updated);
      if (edge_west)
        updated.fixed[5] = '0;
      if (edge_east)
        updated.fixed[6] = '0;
      shadow = updated;
      if (valid_cycle == cycle)
        bank_valid[valid_set] = 1'b1;

      write_valid = reg_valid;
      write_addr = reg_addr;
      write_data = reg_data;

      if (cycle - e0 >= 5)
        dac_code <= word_codes();
      else
        dac_code <= IDLE_CODES;
    end
    cycle++;
  endtask

  always @(posedge clk_tx)
    advance();

endmodule
