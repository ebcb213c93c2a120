// ------------------------------------------------------------------
// lre_netlist_walker_age_tb.sv: walker age probe on a netlist
// ------------------------------------------------------------------

`timescale 1ns/100fs

module lre_netlist_walker_age_tb;

  lre_tb u_bench ();

  lre_walker u_walker ();

endmodule
