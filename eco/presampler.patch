--- a/rtl/engine/cut_products.v
+++ b/rtl/engine/cut_products.v
@@ -15,7 +15,7 @@
         for (seed = 0; seed < 2; seed = seed + 1) begin : seed_cuts
             wire [15:0] energy = cluster_energy[16*seed +: 16];
 
-            // 256 S1 >= FRACTION_CUT E
+            // 256 (S1 + S0 / 2) >= FRACTION_CUT E
             wire [23:0] fraction_product = fraction_cut * energy;
             wire [23:0] front_scaled = {2'b00, front_sum[14*seed +: 14], 8'h00};
 
--- a/rtl/engine/depth_weighting.v
+++ b/rtl/engine/depth_weighting.v
@@ -6,7 +6,9 @@
 // hold them. A crossing comes every eight cycles, so the weighted sums take
 // two passes on one pair of multipliers each: layers 0 and 1 at edge C+3,
 // then layers 2 and 3 added to the registered partial sums at edge C+4. The
-// layer sums hold this crossing until the next crossing's edge C+2.
+// layer sums hold this crossing until the next crossing's edge C+2. The front
+// numerator S1 + floor(S0 / 2) is at most 9,207 + 4,603 = 13,810, so it keeps
+// the 14 bits of a layer sum.
 module depth_weighting (
     input             clk,
     input             scan_en,
@@ -26,6 +28,7 @@
 );
 
     wire [31:0] energy_next;
+    wire [27:0] front_next;
     wire [47:0] weighted_next;
     wire [45:0] eta_next;
     wire [45:0] phi_next;
@@ -70,6 +73,9 @@
 
             assign energy_next[16*seed +: 16] = {2'b00, sum0} + {2'b00, sum1} + {2'b00, sum2} + {2'b00, sum3};
 
+            // Presampler at half weight, truncated
+            assign front_next[14*seed +: 14] = sum1 + {1'b0, sum0[13:1]};
+
             assign weighted_next[24*seed +: 24] = weighted_base
                                                 + pass_weight0 * pass_sum0
                                                 + pass_weight1 * pass_sum1;
@@ -91,7 +97,7 @@
 
     always @(posedge stage_clk) begin
         cluster_energy <= energy_next;
-        front_sum      <= {layer_sum[83:70], layer_sum[27:14]};
+        front_sum      <= front_next;
         seed_valid     <= valid_next;
     end
 
