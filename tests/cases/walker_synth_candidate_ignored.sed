# ------------------------------------------------------------------
# walker_synth_candidate_ignored.sed: synthesized clamp term without candidate
# ------------------------------------------------------------------

# In the synthesis of the patched RTL, the AND4 cell _137648_ forms the
# checkpoint clamp from the limit state, the sign of the kept number
# against the head and, on pin B, the QN output of
# u_walker.candidate_q. Tied high, the kept number is set back at every
# checkpoint limit, candidate or not. A layout of that netlist keeps the
# instance name, though its AND4 master may be resized. The synthesis of
# the frozen RTL has another cell under that name, which the master
# excludes.
/^ *AND4x[0-9]*_ASAP7_75t_[A-Z]* _137648_ (/,/;/s/\.B([^)]*)/.B(1'b1)/
