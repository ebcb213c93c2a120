// ------------------------------------------------------------------
// lre_tb_port_check.sv: valid and payload hold checker
// ------------------------------------------------------------------

`timescale 1ns/100fs

module lre_tb_port_check
  import lre_tb_pkg::*;
#(
  parameter int    WIDTH = 8,
  parameter string NAME  = "port"
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] payload
);

  logic             held;
  logic [WIDTH-1:0] held_payload;
  longint           transfers;
  longint           cycles;

  initial held = 1'b0;

  logic reset_seen;

  initial reset_seen = 1'b0;

  // A reset that falls at an edge is checked from the next edge on
  always @(posedge clk) begin
    cycles++;
    if (!rst_n) begin
      if (reset_seen && valid !== 1'b0) fail($sformatf("%s valid is not low in reset", NAME));
      held <= 1'b0;
    end else begin
      if ($isunknown(valid)) fail($sformatf("%s valid is unknown", NAME));
      if (held) begin
        if (valid !== 1'b1) fail($sformatf("%s valid fell before its transfer", NAME));
        else if (payload !== held_payload) fail($sformatf("%s payload changed before its transfer", NAME));
      end
      if (valid && ready) transfers++;
      held <= valid && !ready;
      held_payload <= payload;
    end
    reset_seen = !rst_n;
  end

endmodule
