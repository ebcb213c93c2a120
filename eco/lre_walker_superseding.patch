# ------------------------------------------------------------------
# lre_walker_superseding.patch: kept number dropped at a checkpoint
# ------------------------------------------------------------------

--- a/rtl/lre_walker.sv
+++ b/rtl/lre_walker.sv
@@ -1067,6 +1067,11 @@
         CP_LIMIT: begin
           cp_state <= CP_WAIT;
           cp_limit <= highest_superseding;
+          // A kept number behind the head would age past half the
+          // number space, and then hold every later checkpoint back
+          if ($signed(highest_superseding - cp_head) < 0 && !candidate_q) begin
+            highest_superseding <= cp_head - 1'b1;
+          end
         end
         CP_WAIT: begin
           if ($signed(commit_over_limit) > 0) begin
