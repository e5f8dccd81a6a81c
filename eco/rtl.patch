
--- a/rtl/coef_replica.v
+++ b/rtl/coef_replica.v
@@ -9,10 +9,12 @@
   input  wire [47:0] snapshot_coefficient,
   input  wire [55:0] snapshot_triple,
   input  wire [3:0]  snapshot_offset,
+  input  wire        snapshot_enable,
   output wire [47:0] coefficient,
   output wire [55:0] triple,
   output wire [2:0]  west_offset,
-  output wire [2:0]  east_offset
+  output wire [2:0]  east_offset,
+  output reg         enable
 );
 
   reg [3:0] offset;
@@ -60,10 +62,14 @@
   endgenerate
 
   always @(posedge replica_clk) begin
-    if (!rst_n)
+    if (!rst_n) begin
       offset <= 4'b0;
-    else
+      enable <= 1'b0;
+    end
+    else begin
       offset <= snapshot_offset;
+      enable <= snapshot_enable;
+    end
   end
 
   // {minus, zero, plus} for the slices' offset select

--- a/rtl/lane_bank.v
+++ b/rtl/lane_bank.v
@@ -10,6 +10,7 @@
   input  wire        bank_load,
   input  wire [95:0] shadow_coefficient,
   input  wire [3:0]  shadow_offset,
+  input  wire        post3_enable,
   output wire [8:0]  load_apply,
   output wire [95:0] load_coefficient,
   output wire [3:0]  load_offset
@@ -127,10 +128,13 @@
         reg [10:0] held;
         reg apply;
 
+        // the third post-cursor is read back only while enabled
+        wire loadable = (k == 4) ? post3_enable : 1'b1;
+
         always @(posedge word_clk[WORD]) begin
           if (start_store)
             held <= shadow_coefficient[12*k+11:12*k+1];
-          else if (loaded_valid)
+          else if (loaded_valid & loadable)
             held <= read_data[FIELD+10:FIELD];
           else
             held <= RESET_STORED;

--- a/rtl/lane_coef.v
+++ b/rtl/lane_coef.v
@@ -14,6 +14,8 @@
   input  wire [3:0]  offset_value,
   input  wire        commit_write,
   input  wire        auto_commit,
+  input  wire        post3_enable,
+  input  wire        post3_next,
   input  wire        step,
   input  wire        main_hold,
   input  wire [7:0]  step_negative,
@@ -26,12 +28,14 @@
   output reg         replica_load,
   output wire [47:0] snapshot_coefficient,
   output wire [55:0] snapshot_triple,
-  output reg  [3:0]  snapshot_offset
+  output reg  [3:0]  snapshot_offset,
+  output reg         snapshot_enable
 );
 
   // shadow set
   wire shadow_clk;
-  wire shadow_change = coef_write | offset_write | load[8] | step;
+  wire post3_clear = post3_enable & ~post3_next;
+  wire shadow_change = coef_write | offset_write | load[8] | step | post3_clear;
 
   clock_gate u_shadow_gate (
     .clk       (clk),
@@ -59,7 +63,7 @@
         wire [12:0] stepped = {base[11], base} + ({4'b0, magnitude} ^ {13{negative}}) + {12'b0, negative};
         wire [11:0] limited = (stepped[12] == stepped[11]) ? stepped[11:0] : {stepped[12], {11{~stepped[12]}}};
         wire written = coef_write && coef_slot == SLOT;
-        wire held = (k == 5 && edge_west) || (k == 6 && edge_east);
+        wire held = (k == 5 && edge_west) || (k == 6 && edge_east) || (k == 4 && !post3_next);
         wire [11:0] next = held ? 12'd0 : written ? coef_value : limited;
 
         always @(posedge shadow_clk) begin
@@ -86,17 +90,20 @@
       shadow_offset <= load_offset;
   end
 
-  // commit requests
+  // commit requests; a change of the enable commits once the enable and slot 4 have both changed
   reg step_commit;
-  wire commit = commit_write | step_commit;
+  reg post3_commit;
+  wire commit = commit_write | step_commit | post3_commit;
 
   always @(posedge clk) begin
     if (!rst_n) begin
       step_commit <= 1'b0;
+      post3_commit <= 1'b0;
       replica_load <= 1'b0;
     end
     else begin
       step_commit <= step & auto_commit;
+      post3_commit <= post3_enable ^ post3_next;
       replica_load <= commit;
     end
   end
@@ -140,6 +147,7 @@
 
   always @(posedge snapshot_clk) begin
     snapshot_offset <= {shadow_offset[3] & shadow_offset[2], ~shadow_offset[3] & shadow_offset[2], shadow_offset[1] & shadow_offset[0], ~shadow_offset[1] & shadow_offset[0]};
+    snapshot_enable <= post3_enable;
   end
 
 endmodule

--- a/rtl/lane_regs.v
+++ b/rtl/lane_regs.v
@@ -10,6 +10,8 @@
   output reg         auto_commit,
   output reg  [2:0]  lms_shift,
   output reg         main_hold,
+  output reg         post3_enable,
+  output wire        post3_next,
   output wire        coef_write,
   output wire [2:0]  coef_slot,
   output wire [11:0] coef_value,
@@ -53,7 +55,7 @@
 
   // only the data bits that some field uses are kept
   wire data_clk;
-  reg [4:0] data_low;
+  reg [5:0] data_low;
   reg [5:0] data_integer;
   reg [5:0] data_fraction;
 
@@ -67,7 +69,7 @@
   );
 
   always @(posedge data_clk) begin
-    data_low <= reg_data[4:0];
+    data_low <= reg_data[5:0];
     data_integer <= reg_data[13:8];
     data_fraction <= reg_data[21:16];
   end
@@ -89,14 +91,19 @@
       lms_enable <= 1'b0;
       auto_commit <= 1'b0;
       lms_shift <= 3'b0;
+      post3_enable <= 1'b0;
     end
     else begin
       lms_enable <= data_low[0];
       auto_commit <= data_low[1];
       lms_shift <= data_low[4:2];
+      post3_enable <= data_low[5];
     end
   end
 
+  // the enable as it will stand after the coming edge
+  assign post3_next = write_ctrl ? data_low[5] : post3_enable;
+
   // CTRL bit 8, on the free-running clock
   always @(posedge clk) begin
     if (!rst_n)

--- a/rtl/txffe_lane.v
+++ b/rtl/txffe_lane.v
@@ -24,11 +24,11 @@
   output wire [103:0] east_sym_out
 );
 
-  // present coefficient slots, bit k for slot k; slot 4 is absent in this revision
-  localparam [7:0] SLOTS = {OWN_TAPS >= 5, 3'b110, OWN_TAPS >= 4, 3'b111};
+  // present coefficient slots, bit k for slot k; slot 4 is the third post-cursor
+  localparam [7:0] SLOTS = {OWN_TAPS >= 5, 3'b111, OWN_TAPS >= 4, 3'b111};
 
   // symbols reached in the word before and in the next word
-  localparam TAIL = (OWN_TAPS >= 4) ? 2 : 1;
+  localparam TAIL = 3;
   localparam AHEAD = (OWN_TAPS >= 5) ? 2 : 1;
   localparam GROUPS = 5;
 
@@ -85,6 +85,8 @@
   wire auto_commit;
   wire [2:0] lms_shift;
   wire main_hold;
+  wire post3_enable;
+  wire post3_next;
   wire coef_write;
   wire [2:0] coef_slot;
   wire [11:0] coef_value;
@@ -107,6 +109,8 @@
     .auto_commit  (auto_commit),
     .lms_shift    (lms_shift),
     .main_hold    (main_hold),
+    .post3_enable (post3_enable),
+    .post3_next   (post3_next),
     .coef_write   (coef_write),
     .coef_slot    (coef_slot),
     .coef_value   (coef_value),
@@ -131,6 +135,7 @@
   wire [47:0] snapshot_coefficient;
   wire [55:0] snapshot_triple;
   wire [3:0] snapshot_offset;
+  wire snapshot_enable;
 
   lane_coef #(
     .SLOTS (SLOTS)
@@ -148,6 +153,8 @@
     .offset_value         (offset_value),
     .commit_write         (commit_write),
     .auto_commit          (auto_commit),
+    .post3_enable         (post3_enable),
+    .post3_next           (post3_next),
     .step                 (step),
     .main_hold            (main_hold),
     .step_negative        (step_negative),
@@ -160,7 +167,8 @@
     .replica_load         (replica_load),
     .snapshot_coefficient (snapshot_coefficient),
     .snapshot_triple      (snapshot_triple),
-    .snapshot_offset      (snapshot_offset)
+    .snapshot_offset      (snapshot_offset),
+    .snapshot_enable      (snapshot_enable)
   );
 
   // coefficient bank
@@ -176,6 +184,7 @@
     .bank_load          (bank_load),
     .shadow_coefficient (shadow_coefficient),
     .shadow_offset      (shadow_offset),
+    .post3_enable       (post3_enable),
     .load_apply         (load_apply),
     .load_coefficient   (load_coefficient),
     .load_offset        (load_offset)
@@ -233,6 +242,7 @@
   wire [GROUPS*56-1:0] replica_triple;
   wire [GROUPS*3-1:0] replica_west_offset;
   wire [GROUPS*3-1:0] replica_east_offset;
+  wire [GROUPS-1:0] replica_enable;
 
   genvar g;
   generate
@@ -248,10 +258,12 @@
         .snapshot_coefficient (snapshot_coefficient),
         .snapshot_triple      (snapshot_triple),
         .snapshot_offset      (snapshot_offset),
+        .snapshot_enable      (snapshot_enable),
         .coefficient          (replica_coefficient[48*g+47:48*g]),
         .triple               (replica_triple[56*g+55:56*g]),
         .west_offset          (replica_west_offset[3*g+2:3*g]),
-        .east_offset          (replica_east_offset[3*g+2:3*g])
+        .east_offset          (replica_east_offset[3*g+2:3*g]),
+        .enable               (replica_enable[g])
       );
     end
   endgenerate
@@ -307,7 +319,7 @@
         .own_after     (own_window[OWN+5:OWN+4]),
         .own_next      (own_window[OWN+3:OWN+2]),
         .own_previous  (own_previous),
-        .third_enable  (1'b0),
+        .third_enable  (replica_enable[GROUP]),
         .west_next     (west_window[OTHER+3:OTHER+2]),
         .west_previous (west_window[OTHER-1:OTHER-2]),
         .east_next     (east_window[OTHER+3:OTHER+2]),
