--- a/model/txffe_lane_model.sv
+++ b/model/txffe_lane_model.sv
@@ -64,8 +64,10 @@
     return set;
   endfunction
 
-  // slot 4 is reserved in this revision; slot 7 is the fifth own tap
+  // slot 4 is the third post-cursor, held at zero while post3_enable is clear; slot 7 is the fifth own tap
   function automatic bit slot_present(int slot);
+    if (slot == 4)
+      return 1'b1;
     if (slot < 4)
       return slot < OWN_TAPS;
     if (slot == 5)
@@ -81,7 +83,6 @@
   function automatic coef_set_t stored_set(coef_set_t set);
     for (int slot = 0; slot < 8; slot++)
       set.fixed[slot][0] = 1'b0;
-    set.fixed[4] = '0;
     return set;
   endfunction
 
@@ -105,9 +106,12 @@
   coef_set_t    shadow;
   coef_set_t    active;
   coef_set_t    commit_set [5];
+  bit           commit_enable [5];
   bit           commit_valid [5];
+  bit           active_enable;
   bit           lms_commit;
-  logic [4:0]   ctrl;
+  bit           enable_commit;
+  logic [5:0]   ctrl;
 
   // register write presented in the previous cycle
   bit           write_valid;
@@ -140,7 +144,9 @@
       commit_valid[i] = 1'b0;
       report_valid[i] = 1'b0;
     end
+    active_enable = 1'b0;
     lms_commit = 1'b0;
+    enable_commit = 1'b0;
     ctrl = '0;
     write_valid = 1'b0;
     for (int i = 0; i < 16; i++)
@@ -244,6 +250,8 @@
           sum += integer_part(active, slot) * own_symbol(n + 1 - slot);
       if (slot_present(7))
         sum += integer_part(active, 7) * own_symbol(n + 2);
+      if (active_enable)
+        sum += integer_part(active, 4) * own_symbol(n - 3);
       sum += integer_part(active, 5) * neighbour_symbol(west_hist[5], west_hist[4], west_hist[3], n + west_offset);
       sum += integer_part(active, 6) * neighbour_symbol(east_hist[5], east_hist[4], east_hist[3], n + east_offset);
       code = 64 + (sum >>> 1);
@@ -260,7 +268,12 @@
     int slot;
     int set_index;
     case (write_addr)
-      8'h00: ctrl = write_data[4:0];
+      8'h00: begin
+        // a change of post3_enable requests a commit in the next cycle
+        if (write_data[5] != ctrl[5])
+          enable_commit = 1'b1;
+        ctrl = write_data[5:0];
+      end
       8'h01: begin
         slot = int'(write_data[2:0]);
         if (slot_present(slot))
@@ -293,7 +306,7 @@
   task automatic advance();
     coef_set_t current;
     coef_set_t updated;
-    logic [4:0] ctrl_now;
+    logic [5:0] ctrl_now;
     bit commit_now;
     bit report_now;
     int stamp_written;
@@ -329,18 +342,23 @@
       ctrl_now = ctrl;
 
       // commit requested in this cycle, snapshot of this cycle's shadow
-      commit_now = lms_commit;
+      commit_now = lms_commit | enable_commit;
       lms_commit = 1'b0;
+      enable_commit = 1'b0;
       if (write_valid && write_addr == 8'h03)
         commit_now = 1'b1;
       for (int i = 4; i > 0; i--) begin
         commit_valid[i] = commit_valid[i-1];
         commit_set[i] = commit_set[i-1];
+        commit_enable[i] = commit_enable[i-1];
       end
       commit_valid[0] = commit_now;
       commit_set[0] = current;
-      if (commit_valid[4])
+      commit_enable[0] = ctrl_now[5];
+      if (commit_valid[4]) begin
         active = commit_set[4];
+        active_enable = commit_enable[4];
+      end
 
       // reports
       for (int i = 4; i > 0; i--) begin
@@ -368,6 +386,10 @@
         report_east_offset[3] = current.east_offset;
       end
 
+      // a load reads slot 4 back only while the enable is set, two cycles before it writes the shadow
+      if (load_cycle == cycle + 1 && !ctrl_now[5])
+        load_hold.fixed[4] = '0;
+
       // shadow at this edge: load, then step, then register write
       if (load_cycle == cycle)
         updated = load_hold;
@@ -381,6 +403,8 @@
         updated.fixed[5] = '0;
       if (edge_east)
         updated.fixed[6] = '0;
+      if (!ctrl[5])
+        updated.fixed[4] = '0;
       shadow = updated;
       if (valid_cycle == cycle)
         bank_valid[valid_set] = 1'b1;
--- a/tb/lane_tb.sv
+++ b/tb/lane_tb.sv
@@ -11,6 +11,7 @@
 
   localparam logic [31:0] LMS_ENABLE = 32'h1;
   localparam logic [31:0] AUTO_COMMIT = 32'h2;
+  localparam logic [31:0] POST3_ENABLE = 32'h20;
 
   // ports
   // set at declaration, so that four-state simulators see no falling edge at time zero
@@ -105,6 +106,8 @@
   bit          host_random;
   logic [99:0] host_fixed;
   bit          pin_samples;
+  bit          post3_hold;
+  longint      post3_cycles;
   bit          quiet;
   bit          west_tied;
   bit          east_tied;
@@ -244,6 +247,8 @@
     east_log[cycle & 1023] = east_word;
     if (!rst_n)
       codes_known = 1'b1;
+    if (reference.active_enable && reference.active.fixed[4][11:6] != 0)
+      post3_cycles++;
     cycle++;
     check_outputs();
 
@@ -270,8 +275,8 @@
     east_word = east_tied ? '0 : random_word();
     if (pin_samples) begin
       for (int i = 9; i <= 14; i++) begin
-        host_sym[2*i +: 2] = 2'b10;
-        host_sym[2*(i + 25) +: 2] = 2'b10;
+        host_sym[2*i +: 2] = (i == 9) ? 2'b11 : 2'b10;
+        host_sym[2*(i + 25) +: 2] = (i == 9) ? 2'b11 : 2'b10;
       end
       for (int i = 11; i <= 13; i++) begin
         west_word[2*i +: 2] = 2'b10;
@@ -344,6 +349,10 @@
     golden_east = east;
   endtask
 
+  task automatic set_post3(int c4);
+    golden[4] = c4;
+  endtask
+
   // directed expectation, computed from the logged words and not from the model
   function automatic int own_at(int word_cycle, int i);
     if (i < 0)
@@ -377,6 +386,7 @@
         + golden[1] * own_at(word_cycle, n)
         + golden[2] * own_at(word_cycle, n - 1)
         + golden[3] * own_at(word_cycle, n - 2)
+        + golden[4] * own_at(word_cycle, n - 3)
         + golden[5] * west_at(word_cycle, n + golden_west)
         + golden[6] * east_at(word_cycle, n + golden_east);
     code = 64 + (sum >>> 1);
@@ -408,8 +418,8 @@
         first = n;
     end
     if (first >= 0)
-      fail($sformatf("%s: %0d codes differ from the integer set {%0d %0d %0d %0d %0d %0d %0d / %0d %0d}, first code %0d expected %0d seen %0d",
-                     golden_label, golden_mismatches(), golden[0], golden[1], golden[2], golden[3], golden[5], golden[6],
+      fail($sformatf("%s: %0d codes differ from the integer set {%0d %0d %0d %0d %0d %0d %0d %0d / %0d %0d}, first code %0d expected %0d seen %0d",
+                     golden_label, golden_mismatches(), golden[0], golden[1], golden[2], golden[3], golden[4], golden[5], golden[6],
                      golden[7], golden_west, golden_east, first, golden_code(cycle - 6, first), dac_code[7*first +: 7]));
   end
 
@@ -451,6 +461,8 @@
       data = junk;
       data[0] = (below(8) != 0);
       data[4:2] = (below(4) == 0) ? below(8) : below(3);
+      if (post3_hold)
+        data[5] = 1'b1;
       write_reg(CTRL, data);
     end else if (pick < 63) begin
       write_reg(COMMIT, junk);
@@ -528,15 +540,21 @@
     wait_cycles(12);
     set_golden(0, 16, 0, 0, 0, 0, 0, 0, 0);
     check_golden_for(2, "reset set before the impulse");
+    write_next(CTRL, POST3_ENABLE);
+    write_next(COEF, coef_data(4, 6 * 64));
+    write_next(COMMIT, 0);
+    wait_cycles(6);
+    set_post3(6);
+    check_golden_for(2, "third post-cursor before the impulse");
     host_sym[51:50] = 2'b11;
     impulse_cycle = cycle;
     latency = -1;
     for (int i = 0; i < 12 + unrolled; i++) begin
       next_cycle();
-      if (latency < 0 && dac_code[7*25 +: 7] != 7'd40) begin
+      if (latency < 0 && dac_code[7*25 +: 7] != 7'd31) begin
         latency = cycle - impulse_cycle;
-        if (dac_code[7*25 +: 7] != 7'd88)
-          fail($sformatf("impulse: code 25 expected 88 seen %0d", dac_code[7*25 +: 7]));
+        if (dac_code[7*25 +: 7] != 7'd79 || dac_code[7*28 +: 7] != 7'd49)
+          fail($sformatf("impulse: codes 25 and 28 expected 79 and 49 seen %0d and %0d", dac_code[7*25 +: 7], dac_code[7*28 +: 7]));
       end
       check_golden("impulse response");
     end
@@ -544,18 +562,25 @@
       fail($sformatf("impulse: latency expected 6 cycles seen %0d", latency));
     $display("FIGURE latency_cycles %0d", latency);
 
+    // the third post-cursor stays enabled, and random writes and steps keep it non-zero
     host_random = 1'b1;
-    write_next(CTRL, LMS_ENABLE | AUTO_COMMIT | (32'd1 << 2));
+    post3_hold = 1'b1;
+    write_next(CTRL, LMS_ENABLE | AUTO_COMMIT | POST3_ENABLE | (32'd1 << 2));
     write_integers(2, 14, -3, 1, 2, -2, -1, 1, -1);
+    write_next(COEF, coef_data(4, -3 * 64));
     write_next(COMMIT, 0);
     random_traffic(9000, 70, 6, 0);
     random_traffic(2500, 70, 3, 2);
     random_traffic(2000, 90, 12, 0);
+    post3_hold = 1'b0;
+    if (post3_cycles < known_cycles * 3 / 4)
+      fail($sformatf("the third post-cursor was active and non-zero in only %0d of %0d cycles", post3_cycles, known_cycles));
+    note($sformatf("third post-cursor active and non-zero in %0d of %0d cycles", post3_cycles, known_cycles));
     $display("FIGURE codes_per_cycle %0d", int'(checked_codes / known_cycles));
   endtask
 
-  // R1: window across words with both pre-cursors and offsets +1 and -1
-  localparam int R1_PASSES = 10;
+  // R1: window across words with both pre-cursors, the third post-cursor and offsets +1 and -1
+  localparam int R1_PASSES = 11;
 
   logic [99:0]  r1_host [64];
   logic [99:0]  r1_west [64];
@@ -586,23 +611,28 @@
       6: begin
         word_t[49:48] = 2'b11;
         other = R1_CODES + 1;
-        other_codes[2:0] = '1;
+        other_codes[3:0] = '1;
       end
       7: begin
         word_t[49] = 1'b1;
         other = R1_CODES + 1;
-        other_codes[3:0] = '1;
+        other_codes[4:0] = '1;
       end
       8: begin
-        word_t[1:0] = 2'b11;
+        word_t[2:0] = 3'b111;
         other = R1_CODES - 1;
         other_codes[49:47] = '1;
       end
       9: begin
-        word_t[0] = 1'b1;
+        word_t[1:0] = 2'b11;
         other = R1_CODES - 1;
         other_codes[49:46] = '1;
       end
+      10: begin
+        word_t[0] = 1'b1;
+        other = R1_CODES - 1;
+        other_codes[49:45] = '1;
+      end
       default: ;
     endcase
   endtask
@@ -614,9 +644,12 @@
     offset = r1_offset(pass);
     saved = rng;
     do_reset(8);
+    write_next(CTRL, POST3_ENABLE);
     write_integers(5, 12, -4, 2, 7, -6, -3, offset, offset);
+    write_next(COEF, coef_data(4, 3 * 64));
     write_next(COMMIT, 0);
     set_golden(5, 12, -4, 2, 7, -6, -3, offset, offset);
+    set_post3(3);
     while (cycle < e0 + 24)
       next_cycle();
     start = cycle;
@@ -626,7 +659,7 @@
         west_word = r1_west[i];
         east_word = r1_east[i];
       end
-      // neighbours' symbol 0 of t+1 and symbol 49 of t-1, then own symbols 0 and 1 of t+1 and 49 and 48 of t-1
+      // neighbours' symbol 0 of t+1 and symbol 49 of t-1, then own symbols 0 and 1 of t+1 and 49 to 47 of t-1
       if (pass == 1 && i == R1_WORD + 1)
         east_word[1:0] = ~r1_east[i][1:0];
       if (pass == 2 && i == R1_WORD + 1)
@@ -643,6 +676,8 @@
         host_sym[99:98] = ~r1_host[i][99:98];
       if (pass == 9 && i == R1_WORD - 1)
         host_sym[97:96] = ~r1_host[i][97:96];
+      if (pass == 10 && i == R1_WORD - 1)
+        host_sym[95:94] = ~r1_host[i][95:94];
       r1_trace[pass][i] = dac_code;
       if (i >= 7 && i <= 64) begin
         check_golden($sformatf("R1 pass %0d", pass));
@@ -844,11 +879,13 @@
   endtask
 
   // R5: store and load at every offset from a report, one step below an integer boundary
-  task automatic r5_below(int k0, int k1, int k2, int k3, int k5, int k6, int k7);
+  // x[p-3] is pinned at +3, so slot 4 starts three steps of 1 below its boundary
+  task automatic r5_below(int k0, int k1, int k2, int k3, int k4, int k5, int k6, int k7);
     write_next(COEF, coef_data(0, k0 * 64 - 1));
     write_next(COEF, coef_data(1, k1 * 64 - 1));
     write_next(COEF, coef_data(2, k2 * 64 - 1));
     write_next(COEF, coef_data(3, k3 * 64 - 1));
+    write_next(COEF, coef_data(4, k4 * 64 - 3));
     write_next(COEF, coef_data(5, k5 * 64 - 1));
     write_next(COEF, coef_data(6, k6 * 64 - 1));
     write_next(COEF, coef_data(7, k7 * 64 - 1));
@@ -869,7 +906,39 @@
     end
   endtask
 
-  // the pinned samples are +1, so a report with sign 0 steps every slot up by 2**shift
+  // two register writes, the second offset cycles after the first
+  task automatic r5_writes(int offset, logic [7:0] first_address, logic [31:0] first_data,
+                           logic [7:0] second_address, logic [31:0] second_data);
+    int first_cycle;
+    int second_cycle;
+    first_cycle = cycle + ((offset < 0) ? -offset : 0);
+    second_cycle = first_cycle + offset;
+    while (cycle <= first_cycle || cycle <= second_cycle) begin
+      if (cycle == first_cycle)
+        write_reg(first_address, first_data);
+      if (cycle == second_cycle)
+        write_reg(second_address, second_data);
+      next_cycle();
+    end
+  endtask
+
+  // a report with sign 0, and the enable set offset cycles after it
+  task automatic r5_enable_at(int offset);
+    int report_cycle;
+    int enable_cycle;
+    report_cycle = cycle + ((offset < 0) ? -offset : 0);
+    enable_cycle = report_cycle + offset;
+    while (cycle <= report_cycle || cycle <= enable_cycle) begin
+      if (cycle == report_cycle)
+        send_report(stamp_of(cycle - 10), below(2), 1'b0);
+      if (cycle == enable_cycle)
+        write_reg(CTRL, LMS_ENABLE | POST3_ENABLE | (32'd6 << 2));
+      next_cycle();
+    end
+  endtask
+
+  // the pinned samples are +1 and x[p-3] is +3, so a report with sign 0 steps every slot up by 2**shift,
+  // and slot 4 by three times that
   task automatic run_r5();
     int set_index;
     bit stepped;
@@ -881,8 +950,8 @@
     // stores: the stored set holds the step when the store comes 4 or more cycles after the report
     for (int offset = -6; offset <= 8 + unrolled; offset++) begin
       set_index = offset + 6;
-      write_next(CTRL, LMS_ENABLE | ((offset & 1) ? AUTO_COMMIT : 0));
-      r5_below(2, 10, -3, 1, 4, -2, -1);
+      write_next(CTRL, LMS_ENABLE | POST3_ENABLE | ((offset & 1) ? AUTO_COMMIT : 0));
+      r5_below(2, 10, -3, 1, 5, 4, -2, -1);
       write_next(COMMIT, 0);
       wait_cycles(2);
       r5_schedule(offset, 32'(set_index));
@@ -890,16 +959,20 @@
       write_next(COMMIT, 0);
       wait_cycles(5);
       set_golden(2, 10, -3, 1, 4, -2, -1, 1, 1);
+      set_post3(5);
       check_golden_for(3, $sformatf("R5 store at report%s: committed shadow", signed_text(offset)));
       write_next(BANK, 32'h100 | set_index);
       wait_cycles(5);
       write_next(COMMIT, 0);
       wait_cycles(5);
       stepped = (offset >= 4);
-      if (stepped)
+      if (stepped) begin
         set_golden(2, 10, -3, 1, 4, -2, -1, 1, 1);
-      else
+        set_post3(5);
+      end else begin
         set_golden(1, 9, -4, 0, 3, -3, -2, 1, 1);
+        set_post3(4);
+      end
       check_golden_for(3, $sformatf("R5 store at report%s: stored set", signed_text(offset)));
     end
 
@@ -907,8 +980,8 @@
     // so the stored k*64-1 comes back as k*64-2
     for (int offset = -8; offset <= 8 + unrolled; offset++) begin
       set_index = (offset + 8) & 15;
-      write_next(CTRL, LMS_ENABLE | (32'd1 << 2) | ((offset & 1) ? 0 : AUTO_COMMIT));
-      r5_below(2, 10, -3, 1, 4, -2, -1);
+      write_next(CTRL, LMS_ENABLE | POST3_ENABLE | (32'd1 << 2) | ((offset & 1) ? 0 : AUTO_COMMIT));
+      r5_below(2, 10, -3, 1, 5, 4, -2, -1);
       write_next(BANK, 32'(set_index));
       wait_cycles(4);
       write_integers(-1, 12, 2, -2, 1, 1, 3, 1, 1);
@@ -918,10 +991,13 @@
       wait_cycles(10);
       write_next(COMMIT, 0);
       wait_cycles(5);
-      if (offset <= 0)
+      if (offset <= 0) begin
         set_golden(2, 10, -3, 1, 4, -2, -1, 1, 1);
-      else
+        set_post3(5);
+      end else begin
         set_golden(1, 9, -4, 0, 3, -3, -2, 1, 1);
+        set_post3(4);
+      end
       check_golden_for(3, $sformatf("R5 load at report%s", signed_text(offset)));
     end
 
@@ -929,11 +1005,11 @@
     // or rounded load would reach it; the second set holds the ends of the range
     for (int offset = -8; offset <= 8 + unrolled; offset++) begin
       set_index = (offset + 3) & 15;
-      write_next(CTRL, LMS_ENABLE | ((offset & 1) ? AUTO_COMMIT : 0));
+      write_next(CTRL, LMS_ENABLE | POST3_ENABLE | ((offset & 1) ? AUTO_COMMIT : 0));
       if (offset % 4 == 0)
-        r5_below(-31, 32, 3, -2, 1, -1, 2);
+        r5_below(-31, 32, 3, -2, -31, 1, -1, 2);
       else
-        r5_below(2, 10, -3, 1, 4, -2, -1);
+        r5_below(2, 10, -3, 1, 5, 4, -2, -1);
       write_next(BANK, 32'(set_index));
       wait_cycles(4);
       write_integers(-1, 12, 2, -2, 1, 1, 3, 1, 1);
@@ -943,12 +1019,51 @@
       wait_cycles(10);
       write_next(COMMIT, 0);
       wait_cycles(5);
-      if (offset % 4 == 0)
+      if (offset % 4 == 0) begin
         set_golden(-32, 31, 2, -3, 0, -2, 1, 1, 1);
-      else
+        set_post3(-32);
+      end else begin
         set_golden(1, 9, -4, 0, 3, -3, -2, 1, 1);
+        set_post3(4);
+      end
       check_golden_for(3, $sformatf("R5 truncation, load at report%s", signed_text(offset)));
     end
+
+    // loads around setting the enable: slot 4 comes back only if the enable is set by cycle w+3
+    for (int offset = -3; offset <= 5 + unrolled; offset++) begin
+      if (offset == 0)
+        continue;
+      write_next(CTRL, POST3_ENABLE);
+      write_integers(3, 11, -2, 2, 1, -1, 2, 1, 1);
+      write_next(COEF, coef_data(4, 7 * 64));
+      write_next(BANK, 32'h00e);
+      wait_cycles(4);
+      write_next(CTRL, 0);
+      write_integers(-1, 12, 2, -2, 1, 1, 3, 1, 1);
+      wait_cycles(2);
+      r5_writes(offset, BANK, 32'h10e, CTRL, POST3_ENABLE);
+      wait_cycles(8);
+      write_next(COMMIT, 0);
+      wait_cycles(5);
+      set_golden(3, 11, -2, 2, 1, -1, 2, 1, 1);
+      set_post3((offset <= 1) ? 7 : 0);
+      check_golden_for(3, $sformatf("R5 load with the enable set at load%s", signed_text(offset)));
+    end
+
+    // steps around setting the enable: slot 4 takes a step whose edge is at or after the enable's
+    for (int offset = -2; offset <= 6 + unrolled; offset++) begin
+      write_next(CTRL, LMS_ENABLE | (32'd6 << 2));
+      write_integers(1, 9, -2, 1, 2, -1, 1, 1, 1);
+      write_next(COMMIT, 0);
+      wait_cycles(2);
+      r5_enable_at(offset);
+      wait_cycles(10);
+      write_next(COMMIT, 0);
+      wait_cycles(5);
+      set_golden(2, 10, -1, 2, 3, 0, 2, 1, 1);
+      set_post3((offset <= 3) ? 3 : 0);
+      check_golden_for(3, $sformatf("R5 step with the enable set at report%s", signed_text(offset)));
+    end
   endtask
 
   // stale reports: words sent before a reset are never used
@@ -1024,6 +1139,69 @@
     end
   endtask
 
+  // R11: post3_enable set or cleared by a CTRL write at w, with a change of slot 2 waiting in the shadow and a
+  // COMMIT written at w+commit_at (none for 0). The enable's commit takes the whole shadow to the codes of
+  // cycle w+7, and a clear leaves no third post-cursor from then on.
+  task automatic r11_case(bit set, int commit_at);
+    int w;
+    int commit_start;
+    write_next(CTRL, set ? 0 : POST3_ENABLE);
+    write_integers(2, 12, -3, 1, 2, -2, 1, 0, 0);
+    write_next(COEF, coef_data(4, 4 * 64));
+    write_next(COMMIT, 0);
+    wait_cycles(6);
+    set_golden(2, 12, -3, 1, 2, -2, 1, 0, 0);
+    set_post3(set ? 0 : 4);
+    check_golden_for(2, $sformatf("R11 %s, commit at w%s: before", set ? "set" : "clear", signed_text(commit_at)));
+    write_next(COEF, coef_data(2, 5 * 64));
+    w = cycle + 3;
+    commit_start = (commit_at == 0) ? w + 7 : w + commit_at + 6;
+    while (cycle <= w + 12) begin
+      if (cycle == w)
+        write_reg(CTRL, set ? POST3_ENABLE : 0);
+      if (commit_at != 0 && cycle == w + commit_at)
+        write_reg(COMMIT, 0);
+      if (cycle >= w + 7 || (cycle >= commit_start && commit_at > 0)) begin
+        set_golden(2, 12, 5, 1, 2, -2, 1, 0, 0);
+        set_post3(0);
+      end else if (cycle >= commit_start) begin
+        set_golden(2, 12, 5, 1, 2, -2, 1, 0, 0);
+        set_post3(set ? 0 : 4);
+      end else begin
+        set_golden(2, 12, -3, 1, 2, -2, 1, 0, 0);
+        set_post3(set ? 0 : 4);
+      end
+      check_golden($sformatf("R11 %s, commit at w%s", set ? "set" : "clear", signed_text(commit_at)));
+      next_cycle();
+    end
+
+    // the enable now stands as written; only a set enable takes a new third post-cursor
+    write_next(COEF, coef_data(4, -5 * 64));
+    write_next(COMMIT, 0);
+    wait_cycles(5);
+    set_post3(set ? -5 : 0);
+    check_golden_for(3, $sformatf("R11 %s, commit at w%s: slot 4 written after", set ? "set" : "clear", signed_text(commit_at)));
+  endtask
+
+  // a CTRL write that keeps post3_enable commits nothing: the waiting change of slot 2 stays off the codes
+  task automatic r11_unchanged(bit enable);
+    write_next(CTRL, enable ? POST3_ENABLE : 0);
+    write_integers(2, 12, -3, 1, 2, -2, 1, 0, 0);
+    write_next(COEF, coef_data(4, 4 * 64));
+    write_next(COMMIT, 0);
+    wait_cycles(5);
+    write_next(COEF, coef_data(2, 5 * 64));
+    write_next(CTRL, (enable ? POST3_ENABLE : 0) | (32'd5 << 2) | AUTO_COMMIT);
+    set_golden(2, 12, -3, 1, 2, -2, 1, 0, 0);
+    set_post3(enable ? 4 : 0);
+    check_golden_for(14, $sformatf("R11 CTRL write keeping the enable at %0d", enable));
+    write_next(COMMIT, 0);
+    wait_cycles(5);
+    set_golden(2, 12, 5, 1, 2, -2, 1, 0, 0);
+    set_post3(enable ? 4 : 0);
+    check_golden_for(2, $sformatf("R11 CTRL write keeping the enable at %0d: next commit", enable));
+  endtask
+
   // register writes around commits, bank operations and resets
   task automatic run_regs();
     int commit_cycle;
@@ -1156,6 +1334,36 @@
     set_golden(0, 16, 0, 0, 0, 0, 0, 0, 0);
     check_golden_for(6, "regs: writes at the reset boundaries");
 
+    // third post-cursor enable set and cleared in traffic, with and without commits
+    for (int commit_at = -2; commit_at <= 3 + unrolled; commit_at++) begin
+      r11_case(1'b1, commit_at);
+      r11_case(1'b0, commit_at);
+    end
+    r11_unchanged(1'b0);
+    r11_unchanged(1'b1);
+
+    // a clear with nothing else written zeroes slot 4 all the same: a store then holds zero, and setting
+    // the enable again brings no third post-cursor back
+    write_next(CTRL, POST3_ENABLE);
+    write_integers(2, 12, -3, 1, 2, -2, 1, 0, 0);
+    write_next(COEF, coef_data(4, 6 * 64));
+    write_next(COMMIT, 0);
+    wait_cycles(5);
+    write_next(CTRL, 0);
+    wait_cycles(2);
+    write_next(BANK, 32'h007);
+    wait_cycles(4);
+    write_next(CTRL, POST3_ENABLE);
+    wait_cycles(6);
+    set_golden(2, 12, -3, 1, 2, -2, 1, 0, 0);
+    set_post3(0);
+    check_golden_for(3, "R11 enable cleared and set again with nothing written between");
+    write_next(BANK, 32'h107);
+    wait_cycles(5);
+    write_next(COMMIT, 0);
+    wait_cycles(5);
+    check_golden_for(3, "R11 load of a set stored after a clear");
+
     // sustained traffic with dense writes
     write_next(CTRL, LMS_ENABLE | AUTO_COMMIT | (32'd1 << 2));
     random_traffic(2500, 60, 2, 0);
@@ -1272,6 +1480,8 @@
     host_random = 1'b1;
     host_fixed = '0;
     pin_samples = 1'b0;
+    post3_hold = 1'b0;
+    post3_cycles = 0;
     quiet = 1'b0;
     west_tied = 1'b0;
     east_tied = 1'b0;
--- a/tb/txffe_tb.sv
+++ b/tb/txffe_tb.sv
@@ -422,7 +422,8 @@
         for (int k = 0; k < 8; k++)
           if (mask[k])
             open_window(k, w.at_a, w.at_b + 8, c - LAG);
-      if (addr == 8'h03 && !cfg_discard)
+      // a CTRL write that changes post3_enable commits as well
+      if ((addr == 8'h03 || addr == 8'h00) && !cfg_discard)
         broadcasts.push_back('{mask, w.at_b + 9, c});
     end
     writes.push_back(w);
@@ -1014,9 +1015,6 @@
   function automatic void random_set(input logic [7:0] mask, input bit commit);
     int value;
     for (int slot = 0; slot < 8; slot++) begin
-      // the reserved slot 4 now and then, which the lanes must ignore
-      if (slot == 4 && $urandom_range(0, 3) != 0)
-        continue;
       value = slot == 1 ? $urandom_range(640, 1280) : int'($urandom_range(0, 1024)) - 512;
       write1(mask, 8'h01, coef_word(slot, value));
     end
@@ -1203,13 +1201,19 @@
   task automatic run_workload();
     int lanes [$];
     power_up();
+
+    // latency with the third post-cursor enabled and non-zero on every lane
+    write1(8'hFF, 8'h00, 32'h20);
+    write1(8'hFF, 8'h01, coef_word(4, 320));
+    write1(8'hFF, 8'h03, 32'd0);
+    settle();
     measure_latency({50{1'b1}});
     wait_history();
     for (int round = 0; round < 9; round++) begin
       logic [7:0] mask;
       mask = $urandom_range(0, 2) == 0 ? 8'hFF : 8'($urandom_range(1, 255));
+      write1(mask, 8'h00, {25'd0, 1'b1, 3'($urandom_range(3, 6)), 1'($urandom_range(0, 3) != 0), 1'b1});
       random_set(mask, 1'b0);
-      write1(mask, 8'h00, {26'd0, 3'($urandom_range(3, 6)), 1'($urandom_range(0, 3) != 0), 1'b1});
       if (round % 3 == 1) begin
         write1(mask, 8'h04, bank_word(round, 1'b0));
         random_set(mask, 1'b0);
@@ -1269,7 +1273,7 @@
               must = n == 49 && symbol == 0;
           end else if (i == REPLAY_FLIP + 6) begin
             if (k == lane)
-              may = n <= 2 + symbol;
+              may = n <= 3 + symbol;
             else if (k == lane - 1 || k == lane + 1)
               may = n == 0 && symbol == 1;
           end
@@ -1292,7 +1296,10 @@
       int offset;
       offset = phase == 0 ? 1 : -1;
       write1(8'hFF, 8'h01, coef_word(0, phase == 0 ? 448 : -384));
-      write1(8'hFF, 8'h01, coef_word(1, 640));
+      write1(8'hFF, 8'h00, 32'h20);
+      settle();
+      write1(8'hFF, 8'h01, coef_word(1, 512));
+      write1(8'hFF, 8'h01, coef_word(4, 192));
       write1(8'hFF, 8'h01, coef_word(2, -320));
       write1(8'hFF, 8'h01, coef_word(3, 192));
       write1(8'hFF, 8'h01, coef_word(5, 384));
@@ -1694,6 +1701,34 @@
   task automatic run_broadcast();
     power_up();
     wait_history();
+
+    // R11: the third post-cursor dropped and taken again by broadcast CTRL writes between steps, with and
+    // without a COMMIT behind them. The references allow one change of set a lane in each window, so
+    // the steps settle first and the COMMIT finds the shadow that the enable's commit took.
+    write1(8'hFF, 8'h00, 32'h23);
+    settle();
+    random_set(8'hFF, 1'b1);
+    settle();
+    write1(8'hFF, 8'h00, 32'h03);
+    settle();
+    write1(8'hFF, 8'h00, 32'h23);
+    settle();
+    for (int round = 0; round < 4; round++) begin
+      int lanes [$];
+      shuffled(lanes);
+      report_frame(lanes[0:3], 1'b0);
+      settle();
+      write1(8'hFF, 8'h00, (round % 2 == 0) ? 32'h03 : 32'h23);
+      if (round >= 2)
+        write1(8'hFF, 8'h03, 32'd0);
+      settle();
+      write1(8'hFF, 8'h01, coef_word(4, int'($urandom_range(0, 1024)) - 512));
+      write1(8'hFF, 8'h03, 32'd0);
+      settle();
+    end
+    write1(8'hFF, 8'h00, 32'h00);
+    settle();
+
     for (int round = 0; round < 5; round++) begin
       logic [7:0] mask;
       int stalls;
