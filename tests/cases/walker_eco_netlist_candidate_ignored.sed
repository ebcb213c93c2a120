# ------------------------------------------------------------------
# walker_eco_netlist_candidate_ignored.sed: ECO netlist whose checkpoint
# term reads no candidate
# ------------------------------------------------------------------

# The ECO's AND4 cell eco1_cell_91 takes the checkpoint state and, on
# pin B, the inverted output of u_walker.candidate_q. Tied high, the
# kept number is set back at every checkpoint limit, candidate or not.
/ eco1_cell_91 (/,/;/s/\.B([^)]*)/.B(1'b1)/
