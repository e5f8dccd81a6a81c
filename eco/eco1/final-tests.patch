--- a/designs/lane.json
+++ b/designs/lane.json
@@ -51,7 +51,9 @@
       "+test=written +seed=7",
       "+test=regs +seed=8",
       "+test=resets +seed=9",
-      "+test=edges +seed=10"
+      "+test=edges +seed=10",
+      "+test=hold +seed=11",
+      "+test=hold_timing +seed=12"
     ]
   },
   "spec": "doc/plan.rst",
--- a/model/txffe_lane_model.sv
+++ b/model/txffe_lane_model.sv
@@ -112,6 +112,7 @@
   bit           lms_commit;
   bit           enable_commit;
   logic [5:0]   ctrl;
+  bit           main_hold;
 
   // register write presented in the previous cycle
   bit           write_valid;
@@ -148,6 +149,7 @@
     lms_commit = 1'b0;
     enable_commit = 1'b0;
     ctrl = '0;
+    main_hold = 1'b0;
     write_valid = 1'b0;
     for (int i = 0; i < 16; i++)
       bank_valid[i] = 1'b0;
@@ -187,7 +189,8 @@
     return window;
   endfunction
 
-  function automatic coef_set_t apply_step(coef_set_t set, int stage);
+  // main_hold keeps slot 1 out of the step
+  function automatic coef_set_t apply_step(coef_set_t set, int stage, bit hold);
     int error;
     int step;
     int value;
@@ -197,7 +200,7 @@
     error = report_sign[stage] ? 1 : -1;
     step = 1 << report_shift[stage];
     for (int slot = 0; slot < 8; slot++) begin
-      if (slot_present(slot)) begin
+      if (slot_present(slot) && !(hold && slot == 1)) begin
         if (slot < 5)
           sample = symbol(window[2*(4 - slot) +: 2]);
         else if (slot == 5)
@@ -273,6 +276,7 @@
         if (write_data[5] != ctrl[5])
           enable_commit = 1'b1;
         ctrl = write_data[5:0];
+        main_hold = write_data[8];
       end
       8'h01: begin
         slot = int'(write_data[2:0]);
@@ -307,6 +311,7 @@
     coef_set_t current;
     coef_set_t updated;
     logic [5:0] ctrl_now;
+    bit hold_now;
     bit commit_now;
     bit report_now;
     int stamp_written;
@@ -340,6 +345,7 @@
       current = shadow;
       updated = shadow;
       ctrl_now = ctrl;
+      hold_now = main_hold;
 
       // commit requested in this cycle, snapshot of this cycle's shadow
       commit_now = lms_commit | enable_commit;
@@ -394,7 +400,7 @@
       if (load_cycle == cycle)
         updated = load_hold;
       if (report_valid[4]) begin
-        updated = apply_step(updated, 4);
+        updated = apply_step(updated, 4, hold_now);
         lms_commit = ctrl_now[1];
       end
       if (write_valid)
--- a/tb/lane_tb.sv
+++ b/tb/lane_tb.sv
@@ -12,6 +12,7 @@
   localparam logic [31:0] LMS_ENABLE = 32'h1;
   localparam logic [31:0] AUTO_COMMIT = 32'h2;
   localparam logic [31:0] POST3_ENABLE = 32'h20;
+  localparam logic [31:0] MAIN_HOLD = 32'h100;
 
   // ports
   // set at declaration, so that four-state simulators see no falling edge at time zero
@@ -106,6 +107,10 @@
   bit          host_random;
   logic [99:0] host_fixed;
   bit          pin_samples;
+  logic [1:0]  pin_level;
+  logic [1:0]  pin_third;
+  int          hold_force;
+  bit          main_untouched;
   bit          post3_hold;
   longint      post3_cycles;
   bit          quiet;
@@ -275,14 +280,14 @@
     east_word = east_tied ? '0 : random_word();
     if (pin_samples) begin
       for (int i = 9; i <= 14; i++) begin
-        host_sym[2*i +: 2] = (i == 9) ? 2'b11 : 2'b10;
-        host_sym[2*(i + 25) +: 2] = (i == 9) ? 2'b11 : 2'b10;
+        host_sym[2*i +: 2] = (i == 9) ? pin_third : pin_level;
+        host_sym[2*(i + 25) +: 2] = (i == 9) ? pin_third : pin_level;
       end
       for (int i = 11; i <= 13; i++) begin
-        west_word[2*i +: 2] = 2'b10;
-        west_word[2*(i + 25) +: 2] = 2'b10;
-        east_word[2*i +: 2] = 2'b10;
-        east_word[2*(i + 25) +: 2] = 2'b10;
+        west_word[2*i +: 2] = pin_level;
+        west_word[2*(i + 25) +: 2] = pin_level;
+        east_word[2*i +: 2] = pin_level;
+        east_word[2*(i + 25) +: 2] = pin_level;
       end
     end
     if (traffic_left > 0 || traffic_reset_left > 0)
@@ -454,6 +459,8 @@
       data[31:22] = junk[31:22];
       data[15:14] = junk[15:14];
       data[7:3] = junk[7:3];
+      if (main_untouched && data[2:0] == 3'd1)
+        data[2:0] = 3'd2;
       write_reg(COEF, data);
     end else if (pick < 40) begin
       write_reg(OFFSET, junk);
@@ -463,11 +470,16 @@
       data[4:2] = (below(4) == 0) ? below(8) : below(3);
       if (post3_hold)
         data[5] = 1'b1;
+      if (hold_force >= 0)
+        data[8] = hold_force[0];
       write_reg(CTRL, data);
     end else if (pick < 63) begin
       write_reg(COMMIT, junk);
     end else if (pick < 88) begin
-      write_reg(BANK, junk);
+      data = junk;
+      if (main_untouched)
+        data[8] = 1'b0;
+      write_reg(BANK, data);
     end else begin
       write_reg(8'(5 + below(251)), junk);
     end
@@ -1443,6 +1455,482 @@
     east_tied = 1'b0;
   endtask
 
+  // main_hold: slot 1 keeps its value through a step while CTRL bit 8 is set
+  int          hold_integers [8] = '{2, 9, -3, 1, 4, 3, -2, -1};
+
+  // slot 4 is present while post3_set, which every CTRL write of these cases carries
+  bit          post3_set;
+
+  function automatic logic [31:0] post3_field();
+    return post3_set ? POST3_ENABLE : 32'h0;
+  endfunction
+
+  task automatic pin_all(logic [1:0] level);
+    pin_level = level;
+    pin_third = level;
+  endtask
+
+  function automatic int limited(int fixed);
+    if (fixed > 2047)
+      return 2047;
+    if (fixed < -2048)
+      return -2048;
+    return fixed;
+  endfunction
+
+  // step of a report on samples pinned at level, as the rule of the specification gives it
+  function automatic int step_delta(int shift, logic [1:0] level, bit sign);
+    return (sign ? -1 : 1) * symbol(level) * (1 << shift);
+  endfunction
+
+  // every present slot one unit of S short of its next integer part in the step's direction
+  task automatic edge_set(output int fixed [8], input int delta);
+    for (int slot = 0; slot < 8; slot++)
+      fixed[slot] = (slot == 4 && !post3_set) ? 0 : hold_integers[slot] * 64 + ((delta > 0) ? 63 : 0);
+  endtask
+
+  task automatic stepped_set(input int start [8], input int delta, input bit hold, output int fixed [8]);
+    for (int slot = 0; slot < 8; slot++)
+      fixed[slot] = ((slot == 4 && !post3_set) || (hold && slot == 1)) ? start[slot] : limited(start[slot] + delta);
+  endtask
+
+  // slot 4 is written while absent too, which must leave it at zero
+  task automatic write_set(int fixed [8]);
+    for (int slot = 0; slot < 8 + unrolled; slot++)
+      write_next(COEF, coef_data(slot, (slot == 4 && !post3_set) ? 21 * 64 : fixed[slot]));
+  endtask
+
+  task automatic golden_set(int fixed [8]);
+    set_golden(fixed[0] >>> 6, fixed[1] >>> 6, fixed[2] >>> 6, fixed[3] >>> 6, fixed[5] >>> 6, fixed[6] >>> 6,
+               fixed[7] >>> 6, 1, -1);
+    set_post3(post3_set ? fixed[4] >>> 6 : 0);
+  endtask
+
+  // a bank load gives back S with its lowest bit cleared
+  task automatic loaded_set(input int stored [8], output int fixed [8]);
+    for (int slot = 0; slot < 8; slot++)
+      fixed[slot] = stored[slot] & ~1;
+  endtask
+
+  // writes the set and the offsets, commits them and checks the codes
+  task automatic commit_set(int fixed [8], string what);
+    write_set(fixed);
+    write_next(OFFSET, offset_data(1, -1));
+    write_next(COMMIT, random32());
+    wait_cycles(5);
+    golden_set(fixed);
+    check_golden_for(2, what);
+  endtask
+
+  function automatic logic [31:0] ctrl_data(int shift, bit hold, bit automatic_commit, bit junk);
+    logic [31:0] data;
+    data = junk ? random32() : 32'h0;
+    data[0] = 1'b1;
+    data[1] = automatic_commit;
+    data[4:2] = shift[2:0];
+    data[5] = post3_set;
+    data[8] = hold;
+    return data;
+  endfunction
+
+  // a report presented now and a register write offset cycles after it (before it when negative)
+  task automatic report_and_write(int offset, bit sign, logic [7:0] address, logic [31:0] data);
+    int report_cycle;
+    int write_cycle;
+    report_cycle = cycle + ((offset < 0) ? -offset : 0);
+    write_cycle = report_cycle + offset;
+    while (cycle <= report_cycle || cycle <= write_cycle) begin
+      if (cycle == report_cycle)
+        send_report(stamp_of(cycle - 3), below(2), sign);
+      if (cycle == write_cycle)
+        write_reg(address, data);
+      next_cycle();
+    end
+  endtask
+
+  // one report on pinned samples; the codes keep the old set until the commit, automatic or written
+  task automatic hold_step_case(int shift, logic [1:0] level, bit sign, bit hold, bit automatic_commit, bit junk);
+    int delta;
+    int start [8];
+    int after [8];
+    string what;
+    what = $sformatf("hold %0d, shift %0d, symbols %s, sign %0d", hold, shift, signed_text(symbol(level)), sign);
+    if (automatic_commit)
+      what = {what, ", auto-commit"};
+    delta = step_delta(shift, level, sign);
+    pin_all(level);
+    write_next(CTRL, ctrl_data(shift, hold, automatic_commit, junk));
+    edge_set(start, delta);
+    stepped_set(start, delta, hold, after);
+    commit_set(start, {what, ": before the step"});
+    send_report(stamp_of(cycle - 3), below(2), sign);
+    next_cycle();
+    if (automatic_commit) begin
+      check_golden_for(9, {what, ": before the automatic commit"});
+    end else begin
+      wait_cycles(4);
+      write_next(COMMIT, random32());
+      check_golden_for(5, {what, ": before the commit"});
+    end
+    golden_set(after);
+    check_golden_for(3, {what, ": after the step"});
+  endtask
+
+  // steps of the model, held or not, and changes of its slot 1
+  bit          model_hold;
+  longint      model_steps;
+  longint      held_steps;
+  longint      main_changes;
+  logic [11:0] main_seen;
+
+  always @(negedge clk_tx) begin
+    if (reference.report_valid[4]) begin
+      model_steps++;
+      if (model_hold)
+        held_steps++;
+    end
+    model_hold = reference.main_hold;
+    if (reference.shadow.fixed[1] != main_seen)
+      main_changes++;
+    main_seen = reference.shadow.fixed[1];
+  end
+
+  // the traffic's own CTRL writes keep main_hold as given, and slot 1 is neither written nor loaded
+  task automatic hold_traffic(bit hold, int cycles);
+    int main_before;
+    longint changes;
+    int model_set [8];
+    hold_force = hold;
+    main_untouched = 1'b1;
+    write_next(CTRL, LMS_ENABLE | AUTO_COMMIT | (32'd2 << 2) | (hold ? MAIN_HOLD : 0) | post3_field());
+    wait_cycles(8);
+    main_before = int'($signed(reference.shadow.fixed[1]));
+    changes = main_changes;
+    random_traffic(cycles, 80, 4, 0);
+    wait_cycles(8);
+    if (hold && main_changes != changes)
+      fail($sformatf("traffic with main_hold set: slot 1 of the model changed %0d times", main_changes - changes));
+    if (!hold && main_changes == changes)
+      fail("traffic with main_hold clear: slot 1 of the model never changed");
+
+    // the main tap from the bench, the other slots from the model
+    for (int slot = 0; slot < 8; slot++)
+      model_set[slot] = int'($signed(reference.shadow.fixed[slot]));
+    if (hold)
+      model_set[1] = main_before;
+    write_next(COMMIT, 0);
+    wait_cycles(5);
+    set_golden(model_set[0] >>> 6, model_set[1] >>> 6, model_set[2] >>> 6, model_set[3] >>> 6, model_set[5] >>> 6,
+               model_set[6] >>> 6, model_set[7] >>> 6, offset_value(int'(reference.shadow.west_offset)),
+               offset_value(int'(reference.shadow.east_offset)));
+    set_post3(model_set[4] >>> 6);
+    check_golden_for(3, $sformatf("traffic with main_hold %0d: committed set", hold));
+    hold_force = -1;
+    main_untouched = 1'b0;
+  endtask
+
+  task automatic run_hold();
+    int delta;
+    int start [8];
+    int after [8];
+    int stored [8];
+    int loaded [8];
+    int case_index;
+    do_reset(8);
+    pin_samples = 1'b1;
+    wait_cycles(140);
+
+    // every shift, both signs, symbols of 1 and 3, held and not
+    case_index = 0;
+    for (int shift = 0; shift < 8 + unrolled; shift++)
+      for (int level = 0; level < 4 + unrolled; level++)
+        for (int sign = 0; sign < 2 + unrolled; sign++)
+          for (int hold = 1; hold >= 0 - unrolled; hold--) begin
+            post3_set = (case_index % 4) < 2;
+            hold_step_case(shift, 2'(level), sign[0], hold[0], (case_index % 3) == 1, (case_index % 8) >= 4);
+            case_index++;
+          end
+
+    // bit 8 without lms_enable steps nothing; with lms_enable slot 1 is held, and without bit 8 it steps again
+    post3_set = 1'b1;
+    write_next(CTRL, POST3_ENABLE);
+    edge_set(start, 4);
+    pin_all(2'b10);
+    commit_set(start, "bit 8 alone: before");
+    write_next(CTRL, MAIN_HOLD | POST3_ENABLE);
+    for (int i = 0; i < 12 + unrolled; i++) begin
+      send_report(stamp_of(cycle - 3), below(2), 1'b0);
+      next_cycle();
+    end
+    write_next(COMMIT, 0);
+    wait_cycles(5);
+    check_golden_for(3, "bit 8 alone: no step");
+    write_next(CTRL, MAIN_HOLD | LMS_ENABLE | POST3_ENABLE | (32'd2 << 2));
+    wait_cycles(2);
+    report_and_write(5, 1'b0, COMMIT, 0);
+    wait_cycles(5);
+    stepped_set(start, 4, 1'b1, after);
+    golden_set(after);
+    check_golden_for(3, "bit 8 with lms_enable: slot 1 held");
+    write_next(CTRL, LMS_ENABLE | POST3_ENABLE | (32'd2 << 2));
+    wait_cycles(2);
+    report_and_write(5, 1'b0, COMMIT, 0);
+    wait_cycles(5);
+    start = after;
+    stepped_set(start, 4, 1'b0, after);
+    golden_set(after);
+    check_golden_for(3, "bit 8 cleared: slot 1 steps");
+
+    // only a CTRL write moves main_hold: the reserved bits do not, nor bit 8 of a COEF write (the integer's
+    // lowest bit) that lands between the CTRL write and the step
+    edge_set(start, 4);
+    write_next(CTRL, 32'hffff_fe21 | (32'd2 << 2));
+    commit_set(start, "reserved bits: before");
+    report_and_write(2, 1'b0, COEF, coef_data(0, -5 * 64 + 63));
+    wait_cycles(4);
+    write_next(COMMIT, 32'h100);
+    wait_cycles(5);
+    start[0] = -5 * 64 + 63;
+    stepped_set(start, 4, 1'b0, after);
+    golden_set(after);
+    check_golden_for(3, "reserved bits set, bit 8 clear, odd integer written: slot 1 steps");
+    edge_set(start, 4);
+    write_next(CTRL, 32'h0000_01e1 | (32'd2 << 2));
+    commit_set(start, "bit 8 with reserved bits: before");
+    report_and_write(2, 1'b0, COEF, coef_data(0, -6 * 64 + 63));
+    wait_cycles(4);
+    write_next(COMMIT, 0);
+    wait_cycles(5);
+    start[0] = -6 * 64 + 63;
+    stepped_set(start, 4, 1'b1, after);
+    golden_set(after);
+    check_golden_for(3, "bit 8 with reserved bits, even integer written: slot 1 held");
+
+    // a COEF write at the edge of a held step, to slot 1 and to slot 2, presented 2 to 4 cycles after the report
+    write_next(CTRL, LMS_ENABLE | MAIN_HOLD | post3_field() | (32'd2 << 2));
+    for (int offset = 2; offset <= 4 + unrolled; offset++) begin
+      for (int slot = 1; slot <= 2 + unrolled; slot++) begin
+        edge_set(start, 4);
+        commit_set(start, $sformatf("COEF write to slot %0d at report+%0d: before", slot, offset));
+        report_and_write(offset, 1'b0, COEF, coef_data(slot, -7 * 64 + 62));
+        wait_cycles(3);
+        write_next(COMMIT, 0);
+        wait_cycles(5);
+        stepped_set(start, 4, 1'b1, after);
+        after[slot] = (slot == 1 || offset >= 3) ? -7 * 64 + 62 : -7 * 64 + 66;
+        golden_set(after);
+        check_golden_for(3, $sformatf("COEF write to slot %0d at report+%0d while held", slot, offset));
+      end
+    end
+
+    // a bank load at the edge of a held step: the loaded set steps, all but its slot 1
+    for (int offset = -2; offset <= 2 + unrolled; offset++) begin
+      for (int slot = 0; slot < 8; slot++)
+        stored[slot] = (hold_integers[slot] + 2) * 64 + 62;
+      write_next(CTRL, LMS_ENABLE | MAIN_HOLD | post3_field() | (32'd2 << 2));
+      write_set(stored);
+      write_next(OFFSET, offset_data(1, -1));
+      write_next(BANK, 32'h009);
+      wait_cycles(3);
+      edge_set(start, 4);
+      commit_set(start, $sformatf("load at report%s: before", signed_text(offset)));
+      report_and_write(offset, 1'b0, BANK, 32'h109);
+      wait_cycles(6);
+      write_next(COMMIT, 0);
+      wait_cycles(5);
+      loaded_set(stored, loaded);
+      if (offset <= 0)
+        stepped_set(loaded, 4, 1'b1, after);
+      else
+        after = loaded;
+      golden_set(after);
+      check_golden_for(3, $sformatf("load at report%s while held", signed_text(offset)));
+    end
+
+    // a store and a commit around the edge of a held step: the held slot 1 reaches the bank and the codes
+    for (int offset = 2; offset <= 5 + unrolled; offset++) begin
+      write_next(CTRL, LMS_ENABLE | MAIN_HOLD | post3_field() | (32'd2 << 2));
+      edge_set(start, 4);
+      commit_set(start, $sformatf("store at report+%0d: before", offset));
+      report_and_write(offset, 1'b0, BANK, 32'h00a);
+      wait_cycles(6);
+      write_next(COMMIT, 0);
+      wait_cycles(5);
+      stepped_set(start, 4, 1'b1, after);
+      golden_set(after);
+      check_golden_for(3, $sformatf("store at report+%0d: shadow", offset));
+      for (int slot = 0; slot < 8; slot++)
+        stored[slot] = -5 * 64;
+      commit_set(stored, $sformatf("store at report+%0d: other set", offset));
+      write_next(BANK, 32'h10a);
+      wait_cycles(5);
+      write_next(COMMIT, 0);
+      wait_cycles(5);
+      loaded_set((offset >= 4) ? after : start, loaded);
+      golden_set(loaded);
+      check_golden_for(3, $sformatf("store at report+%0d while held: loaded", offset));
+
+      edge_set(start, 4);
+      commit_set(start, $sformatf("commit at report+%0d: before", offset));
+      report_and_write(offset, 1'b0, COMMIT, 0);
+      wait_cycles(5);
+      stepped_set(start, 4, 1'b1, after);
+      golden_set((offset >= 4) ? after : start);
+      check_golden_for(3, $sformatf("commit at report+%0d while held", offset));
+      write_next(COMMIT, 0);
+      wait_cycles(5);
+      golden_set(after);
+      check_golden_for(3, $sformatf("commit at report+%0d while held: next commit", offset));
+    end
+
+    // post3_enable cleared and set while held: slot 4 steps whenever it is present, slot 1 never
+    write_next(CTRL, LMS_ENABLE | MAIN_HOLD | POST3_ENABLE | (32'd2 << 2));
+    edge_set(start, 4);
+    commit_set(start, "third post-cursor while held: before");
+    report_and_write(5, 1'b0, COMMIT, 0);
+    wait_cycles(5);
+    stepped_set(start, 4, 1'b1, after);
+    golden_set(after);
+    check_golden_for(3, "third post-cursor while held: slot 4 steps");
+    post3_set = 1'b0;
+    write_next(CTRL, LMS_ENABLE | MAIN_HOLD | (32'd2 << 2));
+    wait_cycles(6);
+    after[4] = 0;
+    golden_set(after);
+    check_golden_for(3, "third post-cursor cleared while held: the enable's commit");
+    start = after;
+    report_and_write(5, 1'b0, COMMIT, 0);
+    wait_cycles(5);
+    stepped_set(start, 4, 1'b1, after);
+    golden_set(after);
+    check_golden_for(3, "third post-cursor cleared while held: a step leaves slot 4 at zero");
+    post3_set = 1'b1;
+    write_next(CTRL, LMS_ENABLE | MAIN_HOLD | POST3_ENABLE | (32'd2 << 2));
+    edge_set(start, 4);
+    commit_set(start, "third post-cursor set again while held: before");
+    report_and_write(5, 1'b0, COMMIT, 0);
+    wait_cycles(5);
+    stepped_set(start, 4, 1'b1, after);
+    golden_set(after);
+    check_golden_for(3, "third post-cursor set again while held: slot 4 steps");
+
+    // both bits changed by one write: cleared together, then set together
+    post3_set = 1'b0;
+    write_next(CTRL, LMS_ENABLE | (32'd2 << 2));
+    edge_set(start, 4);
+    commit_set(start, "post3_enable and main_hold cleared together: before");
+    report_and_write(5, 1'b0, COMMIT, 0);
+    wait_cycles(5);
+    stepped_set(start, 4, 1'b0, after);
+    golden_set(after);
+    check_golden_for(3, "post3_enable and main_hold cleared together: slot 1 steps, slot 4 absent");
+    post3_set = 1'b1;
+    write_next(CTRL, LMS_ENABLE | MAIN_HOLD | POST3_ENABLE | (32'd2 << 2));
+    edge_set(start, 4);
+    commit_set(start, "post3_enable and main_hold set together: before");
+    report_and_write(5, 1'b0, COMMIT, 0);
+    wait_cycles(5);
+    stepped_set(start, 4, 1'b1, after);
+    golden_set(after);
+    check_golden_for(3, "post3_enable and main_hold set together: slot 4 steps, slot 1 held");
+
+    // sustained traffic: main_hold toggled by the random CTRL writes, then whole phases held and released
+    pin_samples = 1'b0;
+    random_traffic(1500, 80, 4, 0);
+    for (int phase = 0; phase < 4 + unrolled; phase++)
+      hold_traffic(phase % 2 == 0, 500);
+
+    // reset clears CTRL and ignores the write in its last cycle, so reports after the fill step nothing until
+    // lms_enable is written again. That write also sets main_hold, so the reset value of main_hold is never seen.
+    write_next(CTRL, LMS_ENABLE | MAIN_HOLD | post3_field() | (32'd2 << 2));
+    wait_cycles(4);
+    rst_n = 1'b0;
+    wait_cycles(7);
+    write_reg(CTRL, LMS_ENABLE | MAIN_HOLD | post3_field() | (32'd2 << 2));
+    next_cycle();
+    rst_n = 1'b1;
+    e0 = cycle;
+    post3_set = 1'b0;
+    pin_samples = 1'b1;
+    pin_all(2'b10);
+    while (cycle < e0 + 130)
+      next_cycle();
+    edge_set(start, 4);
+    commit_set(start, "after reset: before");
+    for (int i = 0; i < 12 + unrolled; i++) begin
+      send_report(stamp_of(cycle - 3), below(2), 1'b0);
+      next_cycle();
+    end
+    write_next(COMMIT, 0);
+    wait_cycles(5);
+    check_golden_for(3, "after reset, before a CTRL write: no step");
+    write_next(CTRL, LMS_ENABLE | post3_field() | (32'd2 << 2));
+    wait_cycles(2);
+    report_and_write(5, 1'b0, COMMIT, 0);
+    wait_cycles(5);
+    stepped_set(start, 4, 1'b0, after);
+    golden_set(after);
+    check_golden_for(3, "after reset: slot 1 steps");
+    if (held_steps == 0 || held_steps == model_steps)
+      fail($sformatf("%0d of %0d steps were held; both kinds are needed", held_steps, model_steps));
+    note($sformatf("%0d of %0d steps were held", held_steps, model_steps));
+  endtask
+
+  // the CTRL write that changes main_hold and the step at q+5: a write presented at q+2 or earlier decides it.
+  // Half the writes change lms_shift as well, which a step reads in cycle q+3, one cycle before main_hold.
+  task automatic run_hold_timing();
+    int start [8];
+    int after [8];
+    int old_shift;
+    int new_shift;
+    bit new_hold;
+    bit held;
+    int shift;
+    do_reset(8);
+    pin_samples = 1'b1;
+    post3_set = 1'b1;
+    wait_cycles(140);
+    for (int pass = 0; pass < 4 + unrolled; pass++) begin
+      new_hold = (pass % 2 == 0);
+      old_shift = 1;
+      new_shift = (pass >= 2) ? 3 : 1;
+      for (int offset = -3; offset <= 6 + unrolled; offset++) begin
+        pin_all((offset & 1) ? 2'b00 : 2'b10);
+        write_next(CTRL, LMS_ENABLE | POST3_ENABLE | (32'(old_shift) << 2) | (new_hold ? 0 : MAIN_HOLD));
+        held = (offset <= 2) ? new_hold : !new_hold;
+        shift = (offset <= 1) ? new_shift : old_shift;
+        edge_set(start, step_delta(shift, pin_level, offset >= 2));
+        stepped_set(start, step_delta(shift, pin_level, offset >= 2), held, after);
+        commit_set(start, $sformatf("hold %0d at report%s: before", new_hold, signed_text(offset)));
+        report_and_write(offset, offset >= 2, CTRL, LMS_ENABLE | POST3_ENABLE | (32'(new_shift) << 2) | (new_hold ? MAIN_HOLD : 0));
+        wait_cycles(6);
+        write_next(COMMIT, 0);
+        wait_cycles(5);
+        golden_set(after);
+        check_golden_for(3, $sformatf("hold %0d, shift %0d, written at report%s", new_hold, new_shift, signed_text(offset)));
+      end
+    end
+
+    // post3_enable set around a held step: slot 4, zero while absent, takes a step whose edge is at or after
+    // the enable's, and x[p-3] at +3 with shift 6 makes that step three units
+    pin_all(2'b11);
+    for (int offset = -2; offset <= 6 + unrolled; offset++) begin
+      post3_set = 1'b0;
+      write_next(CTRL, LMS_ENABLE | MAIN_HOLD | (32'd6 << 2));
+      edge_set(start, 192);
+      stepped_set(start, 192, 1'b1, after);
+      commit_set(start, $sformatf("post3_enable at report%s while held: before", signed_text(offset)));
+      report_and_write(offset, 1'b0, CTRL, LMS_ENABLE | MAIN_HOLD | POST3_ENABLE | (32'd6 << 2));
+      wait_cycles(6);
+      write_next(COMMIT, 0);
+      wait_cycles(5);
+      post3_set = 1'b1;
+      after[4] = (offset <= 3) ? 192 : 0;
+      golden_set(after);
+      check_golden_for(3, $sformatf("post3_enable set at report%s while held", signed_text(offset)));
+    end
+  endtask
+
   // clock
   initial begin
     if (!$value$plusargs("period_ns=%f", period_ns))
@@ -1482,6 +1970,16 @@
     pin_samples = 1'b0;
     post3_hold = 1'b0;
     post3_cycles = 0;
+    pin_level = 2'b10;
+    pin_third = 2'b11;
+    hold_force = -1;
+    main_untouched = 1'b0;
+    post3_set = 1'b0;
+    model_hold = 1'b0;
+    model_steps = 0;
+    held_steps = 0;
+    main_changes = 0;
+    main_seen = '0;
     quiet = 1'b0;
     west_tied = 1'b0;
     east_tied = 1'b0;
@@ -1521,6 +2019,8 @@
       "regs":     run_regs();
       "resets":   run_resets();
       "edges":    run_edges();
+      "hold":     run_hold();
+      "hold_timing": run_hold_timing();
       default:    fail($sformatf("unknown test %s", test));
     endcase
     wait_cycles(10);
