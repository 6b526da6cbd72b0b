diff --git a/rtl/acq_scheduler.sv b/rtl/acq_scheduler.sv
index bbad900..d211554 100644
--- a/rtl/acq_scheduler.sv
+++ b/rtl/acq_scheduler.sv
@@ -325,7 +325,9 @@ module acq_scheduler
 
   assign product_sum = {product_hi_q[33], product_hi_q} + {product_addend[33], product_addend};
 
-  // A = code_phase + D + floor(D * drift / 2^32)
+  // A = code_phase + D + floor(D * drift / 2^32). The fraction that the floor
+  // drops stays in product_hi_q[7:0] and product_lo_q, and goes to the slice
+  // in beat 5 as the start of its drift fraction.
   logic [33:0] advance;
 
   assign advance = {19'd0, code_phase_q} + {2'd0, diff_q} +
@@ -408,7 +410,7 @@ module acq_scheduler
       3'd2:    beat_value = {11'd0, entry_q, data_rem_q, data_len_m1_q, pilot_rem_q, pilot_len_m1_q, drift_q};
       3'd3:    beat_value = pilot_code_lo_q;
       3'd4:    beat_value = pilot_code_hi_q;
-      default: beat_value = {32'd0, data_code_q};
+      default: beat_value = {product_hi_q[7:0], product_lo_q, data_code_q};
     endcase
   end
 
diff --git a/rtl/acq_slice.sv b/rtl/acq_slice.sv
index 56e1cf7..255707e 100644
--- a/rtl/acq_slice.sv
+++ b/rtl/acq_slice.sv
@@ -133,6 +133,7 @@ module acq_slice
   logic [3:0]          coh_shift;
   logic [3:0]          pow_shift;
   logic [23:0]         drift;
+  logic [31:0]         fraction_start;
   logic [6:0]          pilot_len_m1;
   logic [6:0]          kp0;
   logic [4:0]          data_len_m1;
@@ -181,6 +182,7 @@ module acq_slice
     .coh_shift     (coh_shift),
     .pow_shift     (pow_shift),
     .drift         (drift),
+    .fraction_start (fraction_start),
     .pilot_len_m1  (pilot_len_m1),
     .kp0           (kp0),
     .data_len_m1   (data_len_m1),
@@ -231,6 +233,7 @@ module acq_slice
     .rows_m1          (rows_m1),
     .symbols          (symbols),
     .drift            (drift),
+    .fraction_start   (fraction_start),
     .pilot_len_m1     (pilot_len_m1),
     .kp0              (kp0),
     .data_len_m1      (data_len_m1),
diff --git a/rtl/acq_slot_seq.sv b/rtl/acq_slot_seq.sv
index c10e02c..393ff05 100644
--- a/rtl/acq_slot_seq.sv
+++ b/rtl/acq_slot_seq.sv
@@ -15,6 +15,7 @@ module acq_slot_seq
   input  logic [8:0]   rows_m1,
   input  logic [7:0]   symbols,
   input  logic [23:0]  drift,
+  input  logic [31:0]  fraction_start,
   input  logic [6:0]   pilot_len_m1,
   input  logic [6:0]   kp0,
   input  logic [4:0]   data_len_m1,
@@ -164,7 +165,7 @@ module acq_slot_seq
       drift_count_q    <= '0;
       drift_step_valid <= 1'b0;
     end else if (win_start) begin
-      fraction_q       <= '0;
+      fraction_q       <= fraction_start;
       fraction_carry_q <= 1'b0;
       drift_count_q    <= 7'(WIDTH + 1);
       drift_net_q      <= '0;
diff --git a/rtl/acq_win_if.sv b/rtl/acq_win_if.sv
index 6fdfe1b..ec822a1 100644
--- a/rtl/acq_win_if.sv
+++ b/rtl/acq_win_if.sv
@@ -47,6 +47,7 @@ module acq_win_if
   output logic [3:0]          coh_shift,
   output logic [3:0]          pow_shift,
   output logic [23:0]         drift,
+  output logic [31:0]         fraction_start,
   output logic [6:0]          pilot_len_m1,
   output logic [6:0]          kp0,
   output logic [4:0]          data_len_m1,
@@ -132,7 +133,7 @@ module acq_win_if
   logic [52:0]  beat2_q;
   logic [63:0]  beat3_q;
   logic [63:0]  beat4_q;
-  logic [31:0]  beat5_q;
+  logic [63:0]  beat5_q;
 
   for (genvar beat = 0; beat < 6; beat++) begin : g_beat
     acq_clock_gate u_gate (
@@ -164,7 +165,7 @@ module acq_win_if
   end
 
   always_ff @(posedge beat_clk[5]) begin
-    beat5_q <= win_data[31:0];
+    beat5_q <= win_data;
   end
 
   logic [4:0] entry;
@@ -186,7 +187,8 @@ module acq_win_if
   assign kd0          = beat2_q[47:43];
   assign entry        = beat2_q[52:48];
   assign pilot_code   = {beat4_q, beat3_q};
-  assign data_code    = beat5_q;
+  assign data_code    = beat5_q[31:0];
+  assign fraction_start = beat5_q[63:32];
 
   // ==========================================================================
   // Reject check
