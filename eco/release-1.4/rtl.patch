--- a/rtl/acq_reg_file.sv
+++ b/rtl/acq_reg_file.sv
@@ -93,7 +93,7 @@
 
   localparam logic [31:0] ID_VALUE       = 32'h4143_5131;
   localparam logic [7:0]  BASE_REVISION  = 8'h13;
-  localparam logic [3:0]  METAL_REVISION = 4'h0;
+  localparam logic [3:0]  METAL_REVISION = 4'h1;
   localparam logic [13:0] CODE_LEN_RESET = 14'd10230;
 
   localparam logic [6:0]  CONFIG_WIDTH = 7'(CORR_WIDTH);
--- a/rtl/acq_slot_seq.sv
+++ b/rtl/acq_slot_seq.sv
@@ -118,7 +118,8 @@
         none_yet_q <= 1'b0;
         chunk_q    <= chunk_q + 16'd1;
       end
-      if (slot_issue && chunk_end) begin
+      // A cycle after the last slot, which reads the ring in that cycle
+      if (cool_q) begin
         chunks_done <= chunk_q;
       end
       if (slot_issue && window_end) begin
