The enable of the error log tests uncorrectable before the read clears it, so a corrected word checked at the edge of a read of ECC_ERROR_ADDRESS is lost.
Run: +test=ecc
Expect: after a corrected word recorded at the read's own edge

--- a/rtl/rme_copy_control.v
+++ b/rtl/rme_copy_control.v
@@ -306,7 +306,7 @@
       error_address <= 35'd0;
       error_uncorrectable <= 1'b0;
       error_recorded <= 1'b0;
-    end else if (error_counted & error_any & ~(error_held & ~|uncorrectable)) begin
+    end else if (error_counted & error_any & ~(error_uncorrectable & ~|uncorrectable)) begin
       error_address <= {src_base[37:5] | {10'd0, error_beat}, error_word};
       error_uncorrectable <= |uncorrectable;
       error_recorded <= 1'b1;
