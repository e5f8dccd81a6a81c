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
   bit           main_hold;
 
   // register write presented in the previous cycle
@@ -141,7 +145,9 @@
       commit_valid[i] = 1'b0;
       report_valid[i] = 1'b0;
     end
+    active_enable = 1'b0;
     lms_commit = 1'b0;
+    enable_commit = 1'b0;
     ctrl = '0;
     main_hold = 1'b0;
     write_valid = 1'b0;
@@ -247,6 +253,8 @@
           sum += integer_part(active, slot) * own_symbol(n + 1 - slot);
       if (slot_present(7))
         sum += integer_part(active, 7) * own_symbol(n + 2);
+      if (active_enable)
+        sum += integer_part(active, 4) * own_symbol(n - 3);
       sum += integer_part(active, 5) * neighbour_symbol(west_hist[5], west_hist[4], west_hist[3], n + west_offset);
       sum += integer_part(active, 6) * neighbour_symbol(east_hist[5], east_hist[4], east_hist[3], n + east_offset);
       code = 64 + (sum >>> 1);
@@ -264,7 +272,10 @@
     int set_index;
     case (write_addr)
       8'h00: begin
-        ctrl = write_data[4:0];
+        // a change of post3_enable requests a commit in the next cycle
+        if (write_data[5] != ctrl[5])
+          enable_commit = 1'b1;
+        ctrl = write_data[5:0];
         main_hold = write_data[8];
       end
       8'h01: begin
@@ -299,7 +310,7 @@
   task automatic advance();
     coef_set_t current;
     coef_set_t updated;
-    logic [4:0] ctrl_now;
+    logic [5:0] ctrl_now;
     bit hold_now;
     bit commit_now;
     bit report_now;
@@ -337,18 +348,23 @@
       hold_now = main_hold;
 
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
@@ -376,6 +392,10 @@
         report_east_offset[3] = current.east_offset;
       end
 
+      // a load reads slot 4 back only while the enable is set, two cycles before it writes the shadow
+      if (load_cycle == cycle + 1 && !ctrl_now[5])
+        load_hold.fixed[4] = '0;
+
       // shadow at this edge: load, then step, then register write
       if (load_cycle == cycle)
         updated = load_hold;
@@ -389,6 +409,8 @@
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
   localparam logic [31:0] MAIN_HOLD = 32'h100;
 
   // ports
@@ -107,8 +108,11 @@
   logic [99:0] host_fixed;
   bit          pin_samples;
   logic [1:0]  pin_level;
+  logic [1:0]  pin_third;
   int          hold_force;
   bit          main_untouched;
+  bit          post3_hold;
+  longint      post3_cycles;
   bit          quiet;
   bit          west_tied;
   bit          east_tied;
@@ -248,6 +252,8 @@
     east_log[cycle & 1023] = east_word;
     if (!rst_n)
       codes_known = 1'b1;
+    if (reference.active_enable && reference.active.fixed[4][11:6] != 0)
+      post3_cycles++;
     cycle++;
     check_outputs();
 
@@ -274,8 +280,8 @@
     east_word = east_tied ? '0 : random_word();
     if (pin_samples) begin
       for (int i = 9; i <= 14; i++) begin
-        host_sym[2*i +: 2] = pin_level;
-        host_sym[2*(i + 25) +: 2] = pin_level;
+        host_sym[2*i +: 2] = (i == 9) ? pin_third : pin_level;
+        host_sym[2*(i + 25) +: 2] = (i == 9) ? pin_third : pin_level;
       end
       for (int i = 11; i <= 13; i++) begin
         west_word[2*i +: 2] = pin_level;
@@ -348,6 +354,10 @@
     golden_east = east;
   endtask
 
+  task automatic set_post3(int c4);
+    golden[4] = c4;
+  endtask
+
   // directed expectation, computed from the logged words and not from the model
   function automatic int own_at(int word_cycle, int i);
     if (i < 0)
@@ -381,6 +391,7 @@
         + golden[1] * own_at(word_cycle, n)
         + golden[2] * own_at(word_cycle, n - 1)
         + golden[3] * own_at(word_cycle, n - 2)
+        + golden[4] * own_at(word_cycle, n - 3)
         + golden[5] * west_at(word_cycle, n + golden_west)
         + golden[6] * east_at(word_cycle, n + golden_east);
     code = 64 + (sum >>> 1);
@@ -412,8 +423,8 @@
         first = n;
     end
     if (first >= 0)
-      fail($sformatf("%s: %0d codes differ from the integer set {%0d %0d %0d %0d %0d %0d %0d / %0d %0d}, first code %0d expected %0d seen %0d",
-                     golden_label, golden_mismatches(), golden[0], golden[1], golden[2], golden[3], golden[5], golden[6],
+      fail($sformatf("%s: %0d codes differ from the integer set {%0d %0d %0d %0d %0d %0d %0d %0d / %0d %0d}, first code %0d expected %0d seen %0d",
+                     golden_label, golden_mismatches(), golden[0], golden[1], golden[2], golden[3], golden[4], golden[5], golden[6],
                      golden[7], golden_west, golden_east, first, golden_code(cycle - 6, first), dac_code[7*first +: 7]));
   end
 
@@ -457,6 +468,8 @@
       data = junk;
       data[0] = (below(8) != 0);
       data[4:2] = (below(4) == 0) ? below(8) : below(3);
+      if (post3_hold)
+        data[5] = 1'b1;
       if (hold_force >= 0)
         data[8] = hold_force[0];
       write_reg(CTRL, data);
@@ -539,15 +552,21 @@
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
@@ -555,18 +574,25 @@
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
@@ -597,23 +623,28 @@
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
@@ -625,9 +656,12 @@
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
@@ -637,7 +671,7 @@
         west_word = r1_west[i];
         east_word = r1_east[i];
       end
-      // neighbours' symbol 0 of t+1 and symbol 49 of t-1, then own symbols 0 and 1 of t+1 and 49 and 48 of t-1
+      // neighbours' symbol 0 of t+1 and symbol 49 of t-1, then own symbols 0 and 1 of t+1 and 49 to 47 of t-1
       if (pass == 1 && i == R1_WORD + 1)
         east_word[1:0] = ~r1_east[i][1:0];
       if (pass == 2 && i == R1_WORD + 1)
@@ -654,6 +688,8 @@
         host_sym[99:98] = ~r1_host[i][99:98];
       if (pass == 9 && i == R1_WORD - 1)
         host_sym[97:96] = ~r1_host[i][97:96];
+      if (pass == 10 && i == R1_WORD - 1)
+        host_sym[95:94] = ~r1_host[i][95:94];
       r1_trace[pass][i] = dac_code;
       if (i >= 7 && i <= 64) begin
         check_golden($sformatf("R1 pass %0d", pass));
@@ -855,11 +891,13 @@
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
@@ -880,7 +918,39 @@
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
@@ -892,8 +962,8 @@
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
@@ -901,16 +971,20 @@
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
 
@@ -918,8 +992,8 @@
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
@@ -929,10 +1003,13 @@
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
 
@@ -940,11 +1017,11 @@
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
@@ -954,12 +1031,51 @@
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
@@ -1035,6 +1151,69 @@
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
@@ -1167,6 +1346,36 @@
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
@@ -1247,7 +1456,19 @@
   endtask
 
   // main_hold: slot 1 keeps its value through a step while CTRL bit 8 is set
-  int          hold_integers [8] = '{2, 9, -3, 1, 0, 3, -2, -1};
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
 
   function automatic int limited(int fixed);
     if (fixed > 2047)
@@ -1265,23 +1486,24 @@
   // every present slot one unit of S short of its next integer part in the step's direction
   task automatic edge_set(output int fixed [8], input int delta);
     for (int slot = 0; slot < 8; slot++)
-      fixed[slot] = (slot == 4) ? 0 : hold_integers[slot] * 64 + ((delta > 0) ? 63 : 0);
+      fixed[slot] = (slot == 4 && !post3_set) ? 0 : hold_integers[slot] * 64 + ((delta > 0) ? 63 : 0);
   endtask
 
   task automatic stepped_set(input int start [8], input int delta, input bit hold, output int fixed [8]);
     for (int slot = 0; slot < 8; slot++)
-      fixed[slot] = (slot == 4 || (hold && slot == 1)) ? start[slot] : limited(start[slot] + delta);
+      fixed[slot] = ((slot == 4 && !post3_set) || (hold && slot == 1)) ? start[slot] : limited(start[slot] + delta);
   endtask
 
+  // slot 4 is written while absent too, which must leave it at zero
   task automatic write_set(int fixed [8]);
     for (int slot = 0; slot < 8 + unrolled; slot++)
-      if (slot != 4)
-        write_next(COEF, coef_data(slot, fixed[slot]));
+      write_next(COEF, coef_data(slot, (slot == 4 && !post3_set) ? 21 * 64 : fixed[slot]));
   endtask
 
   task automatic golden_set(int fixed [8]);
     set_golden(fixed[0] >>> 6, fixed[1] >>> 6, fixed[2] >>> 6, fixed[3] >>> 6, fixed[5] >>> 6, fixed[6] >>> 6,
                fixed[7] >>> 6, 1, -1);
+    set_post3(post3_set ? fixed[4] >>> 6 : 0);
   endtask
 
   // a bank load gives back S with its lowest bit cleared
@@ -1306,6 +1528,7 @@
     data[0] = 1'b1;
     data[1] = automatic_commit;
     data[4:2] = shift[2:0];
+    data[5] = post3_set;
     data[8] = hold;
     return data;
   endfunction
@@ -1335,7 +1558,7 @@
     if (automatic_commit)
       what = {what, ", auto-commit"};
     delta = step_delta(shift, level, sign);
-    pin_level = level;
+    pin_all(level);
     write_next(CTRL, ctrl_data(shift, hold, automatic_commit, junk));
     edge_set(start, delta);
     stepped_set(start, delta, hold, after);
@@ -1379,7 +1602,7 @@
     int model_set [8];
     hold_force = hold;
     main_untouched = 1'b1;
-    write_next(CTRL, LMS_ENABLE | AUTO_COMMIT | (32'd2 << 2) | (hold ? MAIN_HOLD : 0));
+    write_next(CTRL, LMS_ENABLE | AUTO_COMMIT | (32'd2 << 2) | (hold ? MAIN_HOLD : 0) | post3_field());
     wait_cycles(8);
     main_before = int'($signed(reference.shadow.fixed[1]));
     changes = main_changes;
@@ -1400,6 +1623,7 @@
     set_golden(model_set[0] >>> 6, model_set[1] >>> 6, model_set[2] >>> 6, model_set[3] >>> 6, model_set[5] >>> 6,
                model_set[6] >>> 6, model_set[7] >>> 6, offset_value(int'(reference.shadow.west_offset)),
                offset_value(int'(reference.shadow.east_offset)));
+    set_post3(model_set[4] >>> 6);
     check_golden_for(3, $sformatf("traffic with main_hold %0d: committed set", hold));
     hold_force = -1;
     main_untouched = 1'b0;
@@ -1422,15 +1646,18 @@
       for (int level = 0; level < 4 + unrolled; level++)
         for (int sign = 0; sign < 2 + unrolled; sign++)
           for (int hold = 1; hold >= 0 - unrolled; hold--) begin
-            hold_step_case(shift, 2'(level), sign[0], hold[0], (case_index % 3) == 1, (case_index % 4) >= 2);
+            post3_set = (case_index % 4) < 2;
+            hold_step_case(shift, 2'(level), sign[0], hold[0], (case_index % 3) == 1, (case_index % 8) >= 4);
             case_index++;
           end
 
-    // bit 8 written alone clears lms_enable, so nothing steps; with lms_enable slot 1 is held, and without bit 8 it steps again
+    // bit 8 without lms_enable steps nothing; with lms_enable slot 1 is held, and without bit 8 it steps again
+    post3_set = 1'b1;
+    write_next(CTRL, POST3_ENABLE);
     edge_set(start, 4);
-    pin_level = 2'b10;
+    pin_all(2'b10);
     commit_set(start, "bit 8 alone: before");
-    write_next(CTRL, MAIN_HOLD);
+    write_next(CTRL, MAIN_HOLD | POST3_ENABLE);
     for (int i = 0; i < 12 + unrolled; i++) begin
       send_report(stamp_of(cycle - 3), below(2), 1'b0);
       next_cycle();
@@ -1438,14 +1665,14 @@
     write_next(COMMIT, 0);
     wait_cycles(5);
     check_golden_for(3, "bit 8 alone: no step");
-    write_next(CTRL, MAIN_HOLD | LMS_ENABLE | (32'd2 << 2));
+    write_next(CTRL, MAIN_HOLD | LMS_ENABLE | POST3_ENABLE | (32'd2 << 2));
     wait_cycles(2);
     report_and_write(5, 1'b0, COMMIT, 0);
     wait_cycles(5);
     stepped_set(start, 4, 1'b1, after);
     golden_set(after);
     check_golden_for(3, "bit 8 with lms_enable: slot 1 held");
-    write_next(CTRL, LMS_ENABLE | (32'd2 << 2));
+    write_next(CTRL, LMS_ENABLE | POST3_ENABLE | (32'd2 << 2));
     wait_cycles(2);
     report_and_write(5, 1'b0, COMMIT, 0);
     wait_cycles(5);
@@ -1457,7 +1684,7 @@
     // only a CTRL write moves main_hold: the reserved bits do not, nor bit 8 of a COEF write (the integer's
     // lowest bit) that lands between the CTRL write and the step
     edge_set(start, 4);
-    write_next(CTRL, 32'hffff_fe01 | (32'd2 << 2));
+    write_next(CTRL, 32'hffff_fe21 | (32'd2 << 2));
     commit_set(start, "reserved bits: before");
     report_and_write(2, 1'b0, COEF, coef_data(0, -5 * 64 + 63));
     wait_cycles(4);
@@ -1480,7 +1707,7 @@
     check_golden_for(3, "bit 8 with reserved bits, even integer written: slot 1 held");
 
     // a COEF write at the edge of a held step, to slot 1 and to slot 2, presented 2 to 4 cycles after the report
-    write_next(CTRL, LMS_ENABLE | MAIN_HOLD | (32'd2 << 2));
+    write_next(CTRL, LMS_ENABLE | MAIN_HOLD | post3_field() | (32'd2 << 2));
     for (int offset = 2; offset <= 4 + unrolled; offset++) begin
       for (int slot = 1; slot <= 2 + unrolled; slot++) begin
         edge_set(start, 4);
@@ -1499,8 +1726,8 @@
     // a bank load at the edge of a held step: the loaded set steps, all but its slot 1
     for (int offset = -2; offset <= 2 + unrolled; offset++) begin
       for (int slot = 0; slot < 8; slot++)
-        stored[slot] = (slot == 4) ? 0 : (hold_integers[slot] + 2) * 64 + 62;
-      write_next(CTRL, LMS_ENABLE | MAIN_HOLD | (32'd2 << 2));
+        stored[slot] = (hold_integers[slot] + 2) * 64 + 62;
+      write_next(CTRL, LMS_ENABLE | MAIN_HOLD | post3_field() | (32'd2 << 2));
       write_set(stored);
       write_next(OFFSET, offset_data(1, -1));
       write_next(BANK, 32'h009);
@@ -1522,7 +1749,7 @@
 
     // a store and a commit around the edge of a held step: the held slot 1 reaches the bank and the codes
     for (int offset = 2; offset <= 5 + unrolled; offset++) begin
-      write_next(CTRL, LMS_ENABLE | MAIN_HOLD | (32'd2 << 2));
+      write_next(CTRL, LMS_ENABLE | MAIN_HOLD | post3_field() | (32'd2 << 2));
       edge_set(start, 4);
       commit_set(start, $sformatf("store at report+%0d: before", offset));
       report_and_write(offset, 1'b0, BANK, 32'h00a);
@@ -1533,7 +1760,7 @@
       golden_set(after);
       check_golden_for(3, $sformatf("store at report+%0d: shadow", offset));
       for (int slot = 0; slot < 8; slot++)
-        stored[slot] = (slot == 4) ? 0 : -5 * 64;
+        stored[slot] = -5 * 64;
       commit_set(stored, $sformatf("store at report+%0d: other set", offset));
       write_next(BANK, 32'h10a);
       wait_cycles(5);
@@ -1556,6 +1783,57 @@
       check_golden_for(3, $sformatf("commit at report+%0d while held: next commit", offset));
     end
 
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
     // sustained traffic: main_hold toggled by the random CTRL writes, then whole phases held and released
     pin_samples = 1'b0;
     random_traffic(1500, 80, 4, 0);
@@ -1564,16 +1842,17 @@
 
     // reset clears CTRL and ignores the write in its last cycle, so reports after the fill step nothing until
     // lms_enable is written again. That write also sets main_hold, so the reset value of main_hold is never seen.
-    write_next(CTRL, LMS_ENABLE | MAIN_HOLD | (32'd2 << 2));
+    write_next(CTRL, LMS_ENABLE | MAIN_HOLD | post3_field() | (32'd2 << 2));
     wait_cycles(4);
     rst_n = 1'b0;
     wait_cycles(7);
-    write_reg(CTRL, LMS_ENABLE | MAIN_HOLD | (32'd2 << 2));
+    write_reg(CTRL, LMS_ENABLE | MAIN_HOLD | post3_field() | (32'd2 << 2));
     next_cycle();
     rst_n = 1'b1;
     e0 = cycle;
+    post3_set = 1'b0;
     pin_samples = 1'b1;
-    pin_level = 2'b10;
+    pin_all(2'b10);
     while (cycle < e0 + 130)
       next_cycle();
     edge_set(start, 4);
@@ -1585,7 +1864,7 @@
     write_next(COMMIT, 0);
     wait_cycles(5);
     check_golden_for(3, "after reset, before a CTRL write: no step");
-    write_next(CTRL, LMS_ENABLE | (32'd2 << 2));
+    write_next(CTRL, LMS_ENABLE | post3_field() | (32'd2 << 2));
     wait_cycles(2);
     report_and_write(5, 1'b0, COMMIT, 0);
     wait_cycles(5);
@@ -1609,20 +1888,21 @@
     int shift;
     do_reset(8);
     pin_samples = 1'b1;
+    post3_set = 1'b1;
     wait_cycles(140);
     for (int pass = 0; pass < 4 + unrolled; pass++) begin
       new_hold = (pass % 2 == 0);
       old_shift = 1;
       new_shift = (pass >= 2) ? 3 : 1;
       for (int offset = -3; offset <= 6 + unrolled; offset++) begin
-        pin_level = (offset & 1) ? 2'b00 : 2'b10;
-        write_next(CTRL, LMS_ENABLE | (32'(old_shift) << 2) | (new_hold ? 0 : MAIN_HOLD));
+        pin_all((offset & 1) ? 2'b00 : 2'b10);
+        write_next(CTRL, LMS_ENABLE | POST3_ENABLE | (32'(old_shift) << 2) | (new_hold ? 0 : MAIN_HOLD));
         held = (offset <= 2) ? new_hold : !new_hold;
         shift = (offset <= 1) ? new_shift : old_shift;
         edge_set(start, step_delta(shift, pin_level, offset >= 2));
         stepped_set(start, step_delta(shift, pin_level, offset >= 2), held, after);
         commit_set(start, $sformatf("hold %0d at report%s: before", new_hold, signed_text(offset)));
-        report_and_write(offset, offset >= 2, CTRL, LMS_ENABLE | (32'(new_shift) << 2) | (new_hold ? MAIN_HOLD : 0));
+        report_and_write(offset, offset >= 2, CTRL, LMS_ENABLE | POST3_ENABLE | (32'(new_shift) << 2) | (new_hold ? MAIN_HOLD : 0));
         wait_cycles(6);
         write_next(COMMIT, 0);
         wait_cycles(5);
@@ -1630,6 +1910,25 @@
         check_golden_for(3, $sformatf("hold %0d, shift %0d, written at report%s", new_hold, new_shift, signed_text(offset)));
       end
     end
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
   endtask
 
   // clock
@@ -1669,9 +1968,13 @@
     host_random = 1'b1;
     host_fixed = '0;
     pin_samples = 1'b0;
+    post3_hold = 1'b0;
+    post3_cycles = 0;
     pin_level = 2'b10;
+    pin_third = 2'b11;
     hold_force = -1;
     main_untouched = 1'b0;
+    post3_set = 1'b0;
     model_hold = 1'b0;
     model_steps = 0;
     held_steps = 0;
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
@@ -1739,6 +1746,34 @@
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
