{
  "top": "lre_walker_superseding_eco",
  "inputs": {
    "highest_superseding_n": ["u_walker.highest_superseding", "QN"],
    "cp_head_n":             ["u_walker.cp_head", "QN"],
    "cp_state_n":            ["u_walker.cp_state", "QN"],
    "candidate_n":           ["u_walker.candidate_q", "QN"],
    "reset_n_n":             ["u_core_reset.rst_out_n", "QN"],
    "data":                  ["u_walker.highest_superseding", "D"]
  },
  "outputs": {
    "data_next":             ["u_walker.highest_superseding", "D"]
  }
}
