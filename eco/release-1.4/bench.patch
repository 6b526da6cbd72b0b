--- a/tb/acq_tb.sv
+++ b/tb/acq_tb.sv
@@ -96,7 +96,7 @@
   localparam logic [11:0] REG_REVISION     = 12'h06C;
 
   localparam logic [31:0] ID_VALUE         = 32'h4143_5131;
-  localparam logic [31:0] REVISION_VALUE   = 32'h0000_1300;
+  localparam logic [31:0] REVISION_VALUE   = 32'h0000_1301;
 
   // ==========================================================================
   // Ports
@@ -239,10 +239,17 @@
 
   bit smp_clock_held;
 
+  // The overrun edge run stops the top's clocks while its own slice runs.
+  bit top_clocks_held;
+
   initial begin
     clk_core = 1'b0;
     #1;
-    forever #(period_core / 2.0) clk_core = ~clk_core;
+    forever begin
+      #(period_core / 2.0);
+      if (!top_clocks_held)
+        clk_core = ~clk_core;
+    end
   end
 
   // A held sample clock stops high, so that the sample driven at the last falling edge is taken.
@@ -253,7 +260,7 @@
     #(real'($urandom_range(0, 4886)) / 100.0);
     forever begin
       #(period_smp / 2.0);
-      if (!smp_clock_held || clk_smp !== 1'b1)
+      if ((!smp_clock_held || clk_smp !== 1'b1) && !top_clocks_held)
         clk_smp = ~clk_smp;
     end
   end
@@ -262,7 +269,11 @@
     clk_apb = 1'b0;
     #1;
     #(real'($urandom_range(0, 2499)) / 2500.0 * period_apb);
-    forever #(period_apb / 2.0) clk_apb = ~clk_apb;
+    forever begin
+      #(period_apb / 2.0);
+      if (!top_clocks_held)
+        clk_apb = ~clk_apb;
+    end
   end
 
   // ==========================================================================
@@ -5576,6 +5587,27 @@
   endtask
 
   // ==========================================================================
+  // Run: overrun edge, after the overrun run
+  // ==========================================================================
+
+  // The slice alone, with its own clock, while the top's clocks stand still
+`ifdef ACQ_OVERRUN_EDGE
+  acq_overrun_edge u_overrun_edge ();
+
+  task automatic run_overrun_edge();
+    int faults;
+    top_clocks_held = 1;
+    u_overrun_edge.run(faults);
+    top_clocks_held = 0;
+    bench_log::check(faults == 0, $sformatf("overrun edge: %0d fault(s)", faults));
+  endtask
+`else
+  task automatic run_overrun_edge();
+    bench_log::fail("the overrun edge test is not in this bench's file list");
+  endtask
+`endif
+
+  // ==========================================================================
   // Dispatch
   // ==========================================================================
 
@@ -5614,7 +5646,11 @@
       "resets":        run_resets();
       "mbist":         run_mbist();
       "apb":           run_apb();
-      "overrun":       run_overrun();
+      "overrun": begin
+        run_overrun();
+        if ($test$plusargs("overrun_edge"))
+          run_overrun_edge();
+      end
       "full_code":     run_full_code();
       "regress":       run_regress();
       "bist_access":   run_bist_access();
--- a/design.json
+++ b/design.json
@@ -71,6 +71,7 @@
     "files": [
       "model/acq_model.sv",
       "model/acq_case.sv",
+      "tb/acq_overrun_edge.sv",
       "tb/acq_tb.sv"
     ],
     "inc": [],
@@ -106,7 +107,7 @@
       "+test=two_slices +case=two_satellites",
       "+test=apb",
       "+test=reject",
-      "+test=overrun",
+      "+test=overrun +overrun_edge",
       "+test=full_code +case=full_code"
     ]
   },
