// ------------------------------------------------------------------
// lre_netlist_walker.sv: netlist walker registers under the RTL name
// ------------------------------------------------------------------

`timescale 1ns/100fs

// The age probe binds into lre_walker and forces its
// highest_superseding, candidate_q and candidate_entry_q. In a netlist
// run this module takes that name, so that the probe binds to it
// unchanged. Its signals are the walker's registers read at the QN pins
// of their flops.
module lre_walker;

  import lre_pkg::*;

  localparam logic [2:0] PHASE_OPEN = 3'd6;

  lre_netlist_walker_pins u_pins ();

  wire                   clk                  = u_pins.clk;
  wire                   rst_n                = u_pins.rst_n;
  wire                   engine_open          = u_pins.phase == PHASE_OPEN;
  wire [2:0]             cp_state             = u_pins.cp_state;
  wire                   host_header_accepted = u_pins.host_header_accepted;
  wire [SEQ_W-1:0]       commit_seq           = u_pins.commit_seq;
  wire [SEQ_W-1:0]       cp_head              = u_pins.cp_head;
  wire [SEQ_W-1:0]       cp_limit             = u_pins.cp_limit;
  wire [SEQ_W-1:0]       head                 = u_pins.head;
  wire [SEQ_W-1:0]       saved_head           = u_pins.saved_head;
  wire [SEQ_W-1:0]       tail_seq             = u_pins.tail_seq;
  wire [SEQ_W-1:0]       log_size_q           = u_pins.log_size_q;
  logic                  candidate_q;
  logic [SEQ_W-1:0]      candidate_entry_q;
  logic [SEQ_W-1:0]      highest_superseding;

  assign candidate_q         = u_pins.candidate_q;
  assign candidate_entry_q   = u_pins.candidate_entry_q;
  assign highest_superseding = u_pins.highest_superseding;

  // ==================================================================
  // Forces carried to the flops
  // ==================================================================

  // A forced register of the RTL keeps its value after the release, and
  // the next edge acts on it. A flop with only a QN output holds its
  // state through its D input, so the probe's value is forced on the QN
  // pins until the flops have taken the next rising edge, which serves a
  // force of at most one clock. The probe forces away from the rising
  // edges, when no flop changes, so a difference from the flops 1 ps
  // after a change is its force.
  localparam real SETTLE_NS = 0.001;
  localparam real TAKEN_NS  = 0.02;

  bit carry_highest;
  bit carry_candidate;
  bit carry_entry;

  initial begin
    forever begin
      @(highest_superseding or candidate_q or candidate_entry_q);
      #(SETTLE_NS);
      carry_highest   = highest_superseding !== u_pins.highest_superseding;
      carry_candidate = candidate_q !== u_pins.candidate_q;
      carry_entry     = candidate_entry_q !== u_pins.candidate_entry_q;
      if (carry_highest || carry_candidate || carry_entry) begin
        if (carry_highest) begin
          u_pins.hold_highest_superseding(highest_superseding);
          $display("PROBE netlist: %h forced on the QN pins of u_walker.highest_superseding at %0.3f ns",
                   highest_superseding, $realtime);
        end
        if (carry_candidate) begin
          u_pins.hold_candidate_q(candidate_q);
          $display("PROBE netlist: %b forced on the QN pin of u_walker.candidate_q at %0.3f ns",
                   candidate_q, $realtime);
        end
        if (carry_entry) begin
          u_pins.hold_candidate_entry_q(candidate_entry_q);
          $display("PROBE netlist: %h forced on the QN pins of u_walker.candidate_entry_q at %0.3f ns",
                   candidate_entry_q, $realtime);
        end
        @(posedge clk);
        #(TAKEN_NS);
        if (carry_highest) u_pins.free_highest_superseding();
        if (carry_candidate) u_pins.free_candidate_q();
        if (carry_entry) u_pins.free_candidate_entry_q();
        #(SETTLE_NS);
        $display("PROBE netlist: the flops hold %h after the edge, at %0.3f ns", u_pins.highest_superseding,
                 $realtime);
      end
    end
  end

endmodule
