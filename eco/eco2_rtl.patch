ECO 2: close flag on every BIST abort

Every ingest unit sets its close flag while a BIST request is held, so the first line that it posts after a BIST
is debited a close frame. Applied after eco/rtl.patch and lp/rtl.patch.

--- a/rtl/advb_ingest.sv
+++ b/rtl/advb_ingest.sv
@@ -374,7 +374,9 @@
     end
 
     // a container left open asks the link to close it
-    if (container_end & delivered_q & ~complete_q) begin
+    // A BIST abort sets the flag too: its flush can discard the last line of a container that the port still
+    // holds open, and the close frame that follows must be debited to the source.
+    if ((container_end & delivered_q & ~complete_q) | bist_req_sync) begin
       close_d = 1'b1;
     end
 
