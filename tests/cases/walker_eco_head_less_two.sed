# ------------------------------------------------------------------
# walker_eco_head_less_two.sed: checkpoint clamp to two below the head
# ------------------------------------------------------------------
s/^\(            highest_superseding <= cp_head - \)1'b1;$/\12'd2;/
