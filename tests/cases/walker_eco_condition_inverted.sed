# ------------------------------------------------------------------
# walker_eco_condition_inverted.sed: checkpoint clamp condition inverted
# ------------------------------------------------------------------
s/^\(          if (\)\(\$signed(highest_superseding - cp_head) < 0 \&\& !candidate_q\)\() begin\)$/\1!(\2)\3/
