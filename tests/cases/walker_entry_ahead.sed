# ------------------------------------------------------------------
# walker_entry_ahead.sed: lookup results name an entry one too new
# ------------------------------------------------------------------
s/^\(    walk_result_entry_seq *<= walk_result_entry_seq_any\);/\1 + 1'b1;/
