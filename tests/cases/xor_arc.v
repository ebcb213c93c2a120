// ------------------------------------------------------------------
// xor_arc.v: one XOR cell for the arc check case
// ------------------------------------------------------------------

module xor_arc (a, b, y);
  input a;
  input b;
  output y;

  XOR2_CASE u_xor (.A(a), .B(b), .Y(y));
endmodule
