--- a/rtl/hdp_framing.sv
+++ b/rtl/hdp_framing.sv
@@ -103,7 +103,8 @@
             else if (first_digits[47:0] == '0) phase = PH_TRAILER;
             else phase = PH_CDATA;
         end else if (first_te_seen) begin
-            phase = first_te_chunked ? PH_CSIZE : PH_OPAQUE;
+            // Content-Length beside Transfer-Encoding is refused, as RFC 9112 section 6.1 advises
+            phase = (first_te_chunked && !first_cl_seen) ? PH_CSIZE : PH_OPAQUE;
         end else if (first_cl_seen) begin
             if (first_cl_bad || (first_cl_fifteen && first_digits >= LIMIT_DIGITS)) phase = PH_OPAQUE;
             else if (first_digits == '0) phase = PH_START;
--- a/rtl/hdp_regs.sv
+++ b/rtl/hdp_regs.sv
@@ -102,7 +102,7 @@
     logic [3:0] revision;
 
     hdp_revision #(
-        .VALUE (4'd0)
+        .VALUE (4'd1)
     ) u_revision (
         .revision (revision)
     );
