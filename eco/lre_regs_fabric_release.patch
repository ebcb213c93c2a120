# ------------------------------------------------------------------
# lre_regs_fabric_release.patch: AHB slave leaving and holding hresetn
# ------------------------------------------------------------------

The slave's state machine was reset by the synchronizer output, which
releases at the second or third hclk edge after hresetn rises. An
address phase taken in that window was dropped and its data phase ended
OKAY without effect, and HREADYOUT was held low in reset, against AMBA 3
AHB-Lite Protocol Specification, section 7.1.2. The slave now takes
every address phase from the first edge after the release, and keeps
HREADYOUT high and HRESP low while it is held in reset.

--- a/rtl/lre_regs.sv
+++ b/rtl/lre_regs.sv
@@ -141,69 +141,89 @@
   // Written by the core before its acknowledge rises
   logic [31:0]   core_rdata;
 
+  // Leaving reset
+  logic [1:0]    release_taken;
+  logic          release_window;
+  logic          slave_reset;
+  logic          address_taken;
+  fabric_state_t state_now;
+
   assign transfer_start = ahb_hsel && ahb_htrans[1] && ahb_hready;
 
+  // The masters leave reset with hresetn, up to three edges before the
+  // synchronizer releases, so an address phase is taken while its output
+  // is still low. Such a transfer holds off the reset for two edges,
+  // which cover the release. A transfer is the only sign that the bus
+  // is out of reset, and none comes while hresetn is low. The raw reset
+  // may reach only the synchronizer, so these flops have no reset, and
+  // the idle bus clears them in the first two edges of a reset.
+  assign release_window = |release_taken;
+  assign slave_reset    = !fabric_rst_n && !release_window;
+  assign address_taken  = transfer_start && (hreadyout_reg || slave_reset);
+  assign state_now      = slave_reset ? FABRIC_IDLE : fabric_state;
+
+  always_ff @(posedge clk_fabric) begin
+    release_taken <= {release_taken[0], address_taken && !fabric_rst_n};
+  end
+
   always_ff @(posedge clk_fabric) begin
-    if (!fabric_rst_n) begin
-      fabric_state   <= FABRIC_IDLE;
+    if (slave_reset) begin
       request_fabric <= 1'b0;
-      hreadyout_reg  <= 1'b1;
-      hresp_reg      <= 1'b0;
-    end else begin
-      case (fabric_state)
-        FABRIC_IDLE,
-        FABRIC_ERROR_END: begin
-          hresp_reg     <= 1'b0;
-          hreadyout_reg <= 1'b1;
-          fabric_state  <= FABRIC_IDLE;
-          if (transfer_start) begin
-            hreadyout_reg <= 1'b0;
-            if (ahb_hsize != 3'd2 || !core_running) begin
-              hresp_reg    <= 1'b1;
-              fabric_state <= FABRIC_ERROR;
-            end else begin
-              fabric_state <= FABRIC_REQUEST;
-            end
-          end
-        end
+    end
 
-        // A new request waits for the acknowledge of the last to fall
-        FABRIC_REQUEST: begin
-          if (!core_running) begin
+    case (state_now)
+      FABRIC_IDLE,
+      FABRIC_ERROR_END: begin
+        hresp_reg     <= 1'b0;
+        hreadyout_reg <= 1'b1;
+        fabric_state  <= FABRIC_IDLE;
+        if (transfer_start) begin
+          hreadyout_reg <= 1'b0;
+          if (ahb_hsize != 3'd2 || !core_running) begin
             hresp_reg    <= 1'b1;
             fabric_state <= FABRIC_ERROR;
-          end else if (!acknowledge_fabric) begin
-            request_fabric <= 1'b1;
-            fabric_state   <= FABRIC_WAIT;
+          end else begin
+            fabric_state <= FABRIC_REQUEST;
           end
         end
+      end
 
-        FABRIC_WAIT: begin
-          if (acknowledge_fabric) begin
-            request_fabric <= 1'b0;
-            hreadyout_reg  <= 1'b1;
-            fabric_state   <= FABRIC_IDLE;
-          end else if (!core_running) begin
-            request_fabric <= 1'b0;
-            hresp_reg      <= 1'b1;
-            fabric_state   <= FABRIC_ERROR;
-          end
+      // A new request waits for the acknowledge of the last to fall
+      FABRIC_REQUEST: begin
+        if (!core_running) begin
+          hresp_reg    <= 1'b1;
+          fabric_state <= FABRIC_ERROR;
+        end else if (!acknowledge_fabric) begin
+          request_fabric <= 1'b1;
+          fabric_state   <= FABRIC_WAIT;
         end
+      end
 
-        FABRIC_ERROR: begin
-          hreadyout_reg <= 1'b1;
-          fabric_state  <= FABRIC_ERROR_END;
+      FABRIC_WAIT: begin
+        if (acknowledge_fabric) begin
+          request_fabric <= 1'b0;
+          hreadyout_reg  <= 1'b1;
+          fabric_state   <= FABRIC_IDLE;
+        end else if (!core_running) begin
+          request_fabric <= 1'b0;
+          hresp_reg      <= 1'b1;
+          fabric_state   <= FABRIC_ERROR;
         end
+      end
 
-        default: begin
-          fabric_state <= FABRIC_IDLE;
-        end
-      endcase
-    end
+      FABRIC_ERROR: begin
+        hreadyout_reg <= 1'b1;
+        fabric_state  <= FABRIC_ERROR_END;
+      end
+
+      default: begin
+        fabric_state <= FABRIC_IDLE;
+      end
+    endcase
   end
 
   always_ff @(posedge clk_fabric) begin
-    if (transfer_start && hreadyout_reg) begin
+    if (address_taken) begin
       access_index <= ahb_haddr[11:2];
       access_write <= ahb_hwrite;
     end
@@ -215,11 +235,8 @@
     end
   end
 
-  // Held low in reset, so that no transfer is taken while the slave is
-  // in reset. The bus's own reset rule asks for high; the engine's
-  // reset rule wins, and a master waits until the synchronizer releases.
-  assign ahb_hreadyout = hreadyout_reg && fabric_rst_n;
-  assign ahb_hresp     = hresp_reg && fabric_rst_n;
+  assign ahb_hreadyout = hreadyout_reg || slave_reset;
+  assign ahb_hresp     = hresp_reg && !slave_reset;
   assign ahb_hrdata    = hrdata_reg;
   assign ahb_irq       = irq_fabric && fabric_rst_n;
 
