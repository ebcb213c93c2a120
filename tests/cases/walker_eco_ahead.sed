# ------------------------------------------------------------------
# walker_eco_ahead.sed: checkpoint clamp of a number ahead of the head
# ------------------------------------------------------------------
s/^\(          if (\$signed(highest_superseding - cp_head)\) < 0\( \&\& !candidate_q) begin\)$/\1 > 0\2/
