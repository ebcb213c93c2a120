// ------------------------------------------------------------------
// lre_walker_check.sv: walker superseding numbers lie before the tail
// ------------------------------------------------------------------

`timescale 1ns/100fs

module lre_walker_check
  import lre_pkg::*;
  import lre_tb_pkg::fail;
(
  input logic             clk,
  input logic             rst_n,
  input logic             superseded_q,
  input logic [SEQ_W-1:0] entry_ahead_q,
  input logic [SEQ_W-1:0] superseded_record_q,
  input logic [SEQ_W-1:0] tail_seq
);

  logic [SEQ_W-1:0] record_to_tail;
  logic [SEQ_W-1:0] entry_to_tail;
  logic             evaluated;

  assign record_to_tail = tail_seq - superseded_record_q;
  assign entry_to_tail  = record_to_tail - entry_ahead_q;
  assign evaluated      = superseded_q && (entry_ahead_q != '0);

  // Superseding entry before the tail
  // The walker reads entry_before_tail only for a superseded result with
  // a newer entry. That entry was allocated by the intake before its
  // table write, so it always lies below the tail and the tail compare
  // never drops a candidate. The compare is taken modulo 2^32.
  property entry_before_tail;
    @(posedge clk) disable iff (!rst_n)
      evaluated |-> (entry_ahead_q < record_to_tail);
  endproperty

  assert property (entry_before_tail)
    else fail($sformatf("walker: superseding entry %0d of record %0d is not before the tail %0d",
                        $sampled(superseded_record_q + entry_ahead_q), $sampled(superseded_record_q),
                        $sampled(tail_seq)));

  // Evaluation counts. A record numbered above the tail lies below the wrap
  // with the tail above it, and an entry numbered below its record lies
  // above the wrap with the record below it.
  longint           evaluations  = 0;
  longint           across_tail  = 0;
  longint           across_entry = 0;
  logic [SEQ_W-1:0] least_to_tail = '1;
  logic [SEQ_W-1:0] entry_seq;

  assign entry_seq = superseded_record_q + entry_ahead_q;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && evaluated === 1'b1) begin
      evaluations++;
      if (superseded_record_q > tail_seq) across_tail++;
      if (entry_seq < superseded_record_q) across_entry++;
      if (entry_to_tail < least_to_tail) least_to_tail = entry_to_tail;
    end
  end

  final begin
    if (evaluations == 0) begin
      $display("PROPERTY entry_before_tail: never evaluated");
    end else begin
      $display("PROPERTY entry_before_tail: %0d evaluations, %0d across the wrap (%0d with the entry above it), nearest entry %0d below the tail",
               evaluations, across_tail, across_entry, least_to_tail);
    end
  end

endmodule

bind lre_walker lre_walker_check u_entry_check (
  .clk                 (clk),
  .rst_n               (rst_n),
  .superseded_q        (superseded_q),
  .entry_ahead_q       (entry_ahead_q),
  .superseded_record_q (superseded_record_q),
  .tail_seq            (tail_seq)
);
