--- a/rtl/cbf_psi_quantize.v
+++ b/rtl/cbf_psi_quantize.v
@@ -18,11 +18,15 @@
       residual = angle[6:0];
   end
 
+  // Round the SU 4/2 index to nearest, saturating at the top index
+  wire [2:0] sum = {1'b0, residual[15:14]} + {2'd0, residual[13]};
+  wire [1:0] rounded = sum[2] ? 2'd3 : sum[1:0];
+
   // Keep the top bits, saturating outside [0, pi/2)
   always @(*) begin
     if (quadrant == 2'd0) begin
       case (codebook)
-        2'd0:    index = {5'd0, residual[15:14]};
+        2'd0:    index = {5'd0, rounded};
         2'd1:    index = {3'd0, residual[15:12]};
         2'd2:    index = {2'd0, residual[15:11]};
         default: index = residual[15:9];
--- a/rtl/cbf_streamer.v
+++ b/rtl/cbf_streamer.v
@@ -524,6 +524,17 @@
         .rdata (delta_rdata)
     );
 
+    // Mark a partly filled last beat in its top bit, which is padding there.
+    // The flag follows the report size every cycle, and the size settles
+    // during the division, long before the last beat.
+    reg partial_last;
+
+    always @(posedge clk) begin
+        partial_last <= (total_bits[7:0] != 8'd0);
+    end
+
+    wire [255:0] marked = {merged[255] | (partial_last & (beat == last_beat)), merged[254:0]};
+
     // Skid buffer on the report port; rpt_ready only enables the output flops
     wire load_output = ~rpt_valid | rpt_ready;
 
@@ -547,10 +558,10 @@
 
     always @(posedge clk) begin
         if (load_output) begin
-            rpt_data <= skid_valid ? skid_data : merged;
+            rpt_data <= skid_valid ? skid_data : marked;
         end
         if (~skid_valid) begin
-            skid_data <= merged;
+            skid_data <= marked;
             skid_last <= (beat == last_beat);
         end
     end
