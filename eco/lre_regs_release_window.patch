# ------------------------------------------------------------------
# lre_regs_release_window.patch: no register access in a new hresetn
# ------------------------------------------------------------------

Applied after lre_regs_fabric_release.patch. A transfer taken while the
fabric synchronizer still holds the slave in reset keeps the state
machine running for two hclk edges. When hresetn was asserted again in
those edges, the machine still raised the request to the core, with the
HWDATA that a master drove in the new reset. A register then took a
value that no master wrote, against the hresetn row of the
specification, section 8.4. The request to the core, and the HWDATA
that it carries, now wait for the synchronizer's output, which falls as
soon as hresetn is asserted: such a transfer never reaches the core and
is abandoned when the window ends. A transfer taken before the release
is served once the synchronizer releases, at the second or the third
edge.

--- a/rtl/lre_regs.sv
+++ b/rtl/lre_regs.sv
@@ -156,7 +156,11 @@
   // which cover the release. A transfer is the only sign that the bus
   // is out of reset, and none comes while hresetn is low. The raw reset
   // may reach only the synchronizer, so these flops have no reset, and
-  // the idle bus clears them in the first two edges of a reset.
+  // the idle bus clears them in the first two edges of a reset. The
+  // transfer reaches the core only once the synchronizer has released:
+  // its output falls as soon as hresetn is asserted again, so a transfer
+  // that such a reset cuts takes no HWDATA, never reaches the core, and
+  // is abandoned when the window ends.
   assign release_window = |release_taken;
   assign slave_reset    = !fabric_rst_n && !release_window;
   assign address_taken  = transfer_start && (hreadyout_reg || slave_reset);
@@ -188,12 +192,13 @@
         end
       end
 
-      // A new request waits for the acknowledge of the last to fall
+      // A new request waits for the acknowledge of the last to fall, and
+      // for the fabric synchronizer's release
       FABRIC_REQUEST: begin
         if (!core_running) begin
           hresp_reg    <= 1'b1;
           fabric_state <= FABRIC_ERROR;
-        end else if (!acknowledge_fabric) begin
+        end else if (!acknowledge_fabric && fabric_rst_n) begin
           request_fabric <= 1'b1;
           fabric_state   <= FABRIC_WAIT;
         end
@@ -227,7 +232,7 @@
       access_index <= ahb_haddr[11:2];
       access_write <= ahb_hwrite;
     end
-    if (fabric_state == FABRIC_REQUEST) begin
+    if (fabric_state == FABRIC_REQUEST && fabric_rst_n) begin
       access_wdata <= ahb_hwdata;
     end
     if (fabric_state == FABRIC_WAIT && acknowledge_fabric) begin
