--- a/rtl/lane_coef.v
+++ b/rtl/lane_coef.v
@@ -15,6 +15,7 @@
   input  wire        commit_write,
   input  wire        auto_commit,
   input  wire        step,
+  input  wire        main_hold,
   input  wire [7:0]  step_negative,
   input  wire [71:0] step_magnitude,
   input  wire [8:0]  load,
@@ -52,8 +53,9 @@
 
         // load, then step, then register write
         wire [11:0] base = load[k] ? load_coefficient[12*k+11:12*k] : value;
-        wire negative = step & step_negative[k];
-        wire [8:0] magnitude = step_magnitude[9*k+8:9*k] & {9{step}};
+        wire stepped_here = step & ~(k == 1 && main_hold);
+        wire negative = stepped_here & step_negative[k];
+        wire [8:0] magnitude = step_magnitude[9*k+8:9*k] & {9{stepped_here}};
         wire [12:0] stepped = {base[11], base} + ({4'b0, magnitude} ^ {13{negative}}) + {12'b0, negative};
         wire [11:0] limited = (stepped[12] == stepped[11]) ? stepped[11:0] : {stepped[12], {11{~stepped[12]}}};
         wire written = coef_write && coef_slot == SLOT;
--- a/rtl/lane_regs.v
+++ b/rtl/lane_regs.v
@@ -9,6 +9,7 @@
   output reg         lms_enable,
   output reg         auto_commit,
   output reg  [2:0]  lms_shift,
+  output reg         main_hold,
   output wire        coef_write,
   output wire [2:0]  coef_slot,
   output wire [11:0] coef_value,
@@ -96,6 +97,14 @@
     end
   end
 
+  // CTRL bit 8, on the free-running clock
+  always @(posedge clk) begin
+    if (!rst_n)
+      main_hold <= 1'b0;
+    else if (write_ctrl)
+      main_hold <= data_integer[0];
+  end
+
   assign coef_write = write_coef;
   assign coef_slot = data_low[2:0];
   assign coef_value = {data_integer, data_fraction};
--- a/rtl/txffe_lane.v
+++ b/rtl/txffe_lane.v
@@ -84,6 +84,7 @@
   wire lms_enable;
   wire auto_commit;
   wire [2:0] lms_shift;
+  wire main_hold;
   wire coef_write;
   wire [2:0] coef_slot;
   wire [11:0] coef_value;
@@ -105,6 +106,7 @@
     .lms_enable   (lms_enable),
     .auto_commit  (auto_commit),
     .lms_shift    (lms_shift),
+    .main_hold    (main_hold),
     .coef_write   (coef_write),
     .coef_slot    (coef_slot),
     .coef_value   (coef_value),
@@ -147,6 +149,7 @@
     .commit_write         (commit_write),
     .auto_commit          (auto_commit),
     .step                 (step),
+    .main_hold            (main_hold),
     .step_negative        (step_negative),
     .step_magnitude       (step_magnitude),
     .load                 (load_apply),
