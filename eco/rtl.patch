diff --git a/rtl/advb_frame_builder.sv b/rtl/advb_frame_builder.sv
index a89536b..16499af 100644
--- a/rtl/advb_frame_builder.sv
+++ b/rtl/advb_frame_builder.sv
@@ -104,6 +104,9 @@ module advb_frame_builder
   logic [23:0] granted_s_id;
 
   logic [31:0] container_count [NUM_SOURCES];
+  logic [NUM_SOURCES-1:0] container_open;
+  logic granted_open;
+  logic granted_close_frame;
 
   logic [2:0] current_src;
   logic [3:0] current_slot_index;
@@ -206,16 +209,18 @@ module advb_frame_builder
 
   assign granted_half_words = 9'(granted_meta.width8) * 9'd3;
 
-  // look up the source's identifiers and container count
+  // look up the source's identifiers, container count and open container
   always_comb begin
     granted_count = '0;
     granted_d_id = '0;
     granted_s_id = '0;
+    granted_open = 1'b0;
     for (int source = 0; source < NUM_SOURCES; source++) begin
       if (granted_src == 3'(source)) begin
         granted_count = container_count[source];
         granted_d_id = d_id[source];
         granted_s_id = s_id[source];
+        granted_open = container_open[source];
       end
     end
   end
@@ -262,7 +267,27 @@ module advb_frame_builder
     end
   end
 
+  // containers open at the port
+  // A container opens at its SOFi3 and closes at its EOFt, which is frame B of its last line or a close frame.
+  // The flag follows what the port sent, so a BIST that discards queued lines leaves it as the receiver saw it.
+  for (genvar source = 0; source < NUM_SOURCES; source++) begin : open_flags
+    always_ff @(posedge clk_link or negedge rst_link_n) begin
+      if (!rst_link_n) begin
+        container_open[source] <= 1'b0;
+      end else if (starting[0] && granted_src == 3'(source)) begin
+        if (!granted_half && (granted_first || granted_close)) begin
+          container_open[source] <= granted_first;
+        end else if (granted_half && granted_last) begin
+          container_open[source] <= 1'b0;
+        end
+      end
+    end
+  end
+
   // close frame ahead of frame A
+  // It is sent only while the source's container is open at the port and the line starts a later one.
+  assign granted_close_frame = granted_open && (granted_first || granted_close);
+
   assign restart_after_close = (phase == PHASE_IDLE)
                             && sending_close
                             && !start_pending
@@ -272,7 +297,7 @@ module advb_frame_builder
     if (!rst_link_n) begin
       sending_close <= 1'b0;
     end else if (starting[0]) begin
-      sending_close <= !granted_half && granted_close;
+      sending_close <= !granted_half && granted_close_frame;
     end else if (restart_after_close) begin
       sending_close <= 1'b0;
     end
