# ------------------------------------------------------------------
# walker_superseding_clamp.sed: drop an accepted kept number at a checkpoint
# ------------------------------------------------------------------
/^          cp_limit <= highest_superseding;$/a\
          if ($signed(highest_superseding - cp_head) < 0 && !candidate_q) begin\
            highest_superseding <= cp_head - 1'b1;\
          end
