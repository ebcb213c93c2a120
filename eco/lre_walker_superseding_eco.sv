// ------------------------------------------------------------------
// lre_walker_superseding_eco.sv: ECO logic of the kept-number drop
// ------------------------------------------------------------------

// The patch adds a last assignment to highest_superseding in the
// walker's state register, under its synchronous reset. The register's
// next state is therefore the frozen one except when the drop applies
// out of reset, where it takes cp_head - 1. This module computes that
// in front of the registers' data pins of the routed start, from the
// inverted outputs that its flip-flops give.
module lre_walker_superseding_eco #(
  parameter int SEQ_W = 32
) (
  input  logic [SEQ_W-1:0] highest_superseding_n,
  input  logic [SEQ_W-1:0] cp_head_n,
  input  logic [2:0]       cp_state_n,
  input  logic             candidate_n,
  input  logic             reset_n_n,
  input  logic [SEQ_W-1:0] data,
  output logic [SEQ_W-1:0] data_next
);

  // Encoding of CP_LIMIT in the walker's checkpoint_state_t
  localparam logic [2:0] CP_LIMIT = 3'd1;

  logic [SEQ_W-1:0] highest_superseding;
  logic [SEQ_W-1:0] cp_head;
  logic [SEQ_W-1:0] behind;
  logic             drop;

  assign highest_superseding = ~highest_superseding_n;
  assign cp_head             = ~cp_head_n;
  assign behind              = highest_superseding - cp_head;

  assign drop      = !reset_n_n && ~cp_state_n == CP_LIMIT && $signed(behind) < 0 && candidate_n;
  assign data_next = drop ? cp_head - 1'b1 : data;

endmodule
