# ------------------------------------------------------------------
# walker_synth_candidate_ignored.sed: synthesized clamp term without candidate
# ------------------------------------------------------------------

# In the synthesis of the patched RTL, the AND2 cell _138611_ forms the
# checkpoint clamp's sign term, the kept number behind the head, with
# the QN output of u_walker.candidate_q, and the limit state joins it in
# the cells after. Tied high, the kept number is set back at every
# checkpoint limit, candidate or not. A layout of that netlist keeps the
# instance name, though it may resize the AND2 master and swap its two
# inputs: the routed netlist has the candidate on pin B, which the edit
# ties. The synthesis of the frozen RTL has another cell under that
# name, which the master excludes.
/^ *AND2x[0-9]*_ASAP7_75t_[A-Z]* _138611_ (/,/;/s/\.B([^)]*)/.B(1'b1)/
