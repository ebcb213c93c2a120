# ------------------------------------------------------------------
# walker_eco_at_or_behind.sed: checkpoint clamp also at the head
# ------------------------------------------------------------------
s/^\(          if (\$signed(highest_superseding - cp_head)\) < 0\( \&\& !candidate_q) begin\)$/\1 <= 0\2/
