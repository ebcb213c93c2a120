# ------------------------------------------------------------------
# netlist_open_flop.sed: walker commit number flop with its output open
# ------------------------------------------------------------------

/\\u_walker\.commit_seq\[0\]\$_/,/;/s/\.QN([^)]*)/.QN()/
