# ------------------------------------------------------------------
# walker_eco_no_assignment.sed: checkpoint clamp without its assignment
# ------------------------------------------------------------------
/^            highest_superseding <= cp_head - 1'b1;$/d
