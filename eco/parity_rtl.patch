Parity change: a sample that fails parity is replaced by its pedestal

--- a/rtl/bcid_lane.v
+++ b/rtl/bcid_lane.v
@@ -195,7 +195,8 @@
     end
     s1_channel <= s0_channel;
     s1_crossing <= s0_crossing;
-    s1_raw <= s0_sample;
+    // Replace a sample that fails parity by its channel's pedestal, which reads as zero once subtracted
+    s1_raw <= parity_error ? pedestal : s0_sample;
     s1_pedestal <= pedestal;
     phase_q <= phase;
     s1_ahead <= ahead;
