# ------------------------------------------------------------------
# walker_eco_candidate_dropped.sed: checkpoint clamp ignores a candidate
# ------------------------------------------------------------------
s/^\(          if (\$signed(highest_superseding - cp_head) < 0\) \&\& !candidate_q\() begin\)$/\1\2/
