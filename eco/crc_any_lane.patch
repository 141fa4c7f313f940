--- a/rtl/dpd_deskew.sv
+++ b/rtl/dpd_deskew.sv
@@ -154,7 +154,8 @@
       obs_valid <= running && !fault;
       obs_sob <= word_first && first_block;
       obs_crc_done <= word_first && crc_done == 4'hF;
-      obs_crc_err <= word_first && crc_done == 4'hF && crc_err != 4'h0;
+      // A lane's failed result is passed on whatever the other lanes carry
+      obs_crc_err <= word_first && crc_err != 4'h0;
       lane_fault <= fault;
     end
   end
