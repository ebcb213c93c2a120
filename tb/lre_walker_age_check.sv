// ------------------------------------------------------------------
// lre_walker_age_check.sv: aged superseding number against the checkpoint
// ------------------------------------------------------------------

`timescale 1ns/100fs

module lre_walker_age_check
  import lre_pkg::*;
  import lre_tb_pkg::fail;
(
  input logic             clk,
  input logic             rst_n,
  input logic             engine_open,
  input logic [2:0]       cp_state,
  input logic             candidate_q,
  input logic [SEQ_W-1:0] candidate_entry_q,
  input logic             host_header_accepted,
  input logic [SEQ_W-1:0] commit_seq,
  input logic [SEQ_W-1:0] highest_superseding,
  input logic [SEQ_W-1:0] cp_head,
  input logic [SEQ_W-1:0] cp_limit,
  input logic [SEQ_W-1:0] head,
  input logic [SEQ_W-1:0] saved_head,
  input logic [SEQ_W-1:0] tail_seq,
  input logic [SEQ_W-1:0] log_size_q
);

  localparam logic [2:0]       CHECKPOINT_IDLE  = 3'd0;
  localparam logic [2:0]       CHECKPOINT_LIMIT = 3'd1;
  localparam logic [2:0]       CHECKPOINT_WAIT  = 3'd2;
  localparam logic [SEQ_W-1:0] HALF_SPACE       = 32'h8000_0000;

  // Plusargs
  int     margin;
  longint force_after = 0;
  longint wait_limit  = 4096;
  bit     enabled;
  bit     limit_enabled;

  initial begin
    enabled = $value$plusargs("age_superseding=%d", margin);
    if ($value$plusargs("age_after=%d", force_after)) ;
    if ($value$plusargs("age_wait_limit=%d", wait_limit)) ;
    limit_enabled = $test$plusargs("limit_candidate");
  end

  // Headers of the open session
  longint session_headers = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1 || engine_open !== 1'b1) session_headers = 0;
    else if (host_header_accepted === 1'b1) session_headers++;
  end

  // ==================================================================
  // Forced state
  // ==================================================================

  // The number is placed where 2^31 - K accepted headers without a
  // superseded record would leave it. The force lasts one clock, and
  // since the RTL assigns the variable only on a candidate or at the end
  // of recovery, it keeps the value after the release.
  logic [SEQ_W-1:0] forced_value;
  logic [SEQ_W-1:0] forced_commit;
  realtime          forced_time;
  bit               forced = 1'b0;

  initial begin
    #1;
    if (enabled) begin
      forever begin
        @(negedge clk);
        if (rst_n === 1'b1 && engine_open === 1'b1 && cp_state === CHECKPOINT_IDLE && candidate_q === 1'b0
            && session_headers >= force_after) break;
      end
      forced_commit = commit_seq;
      forced_value  = commit_seq - HALF_SPACE + SEQ_W'(margin);
      forced_time   = $realtime;
      force lre_walker.highest_superseding = forced_value;
      @(negedge clk);
      release lre_walker.highest_superseding;
      forced = 1'b1;
      $display("PROBE superseding_age: forced %h at commit %h, head %h, saved head %h, tail %h, %0d headers short of 2^31 behind, at %0.3f ns",
               forced_value, forced_commit, head, saved_head, tail_seq, margin, forced_time);
    end
  end

  // ==================================================================
  // Candidate at a checkpoint limit
  // ==================================================================

  // The case is made at the first checkpoint limit of the open engine
  // whose kept number has its header accepted, with three headers beyond
  // the checkpoint's head accepted and no candidate in flight. For that
  // one cycle the kept number is set back to the saved head less one,
  // where the last checkpoint leaves it when no record is superseded
  // after it, and a candidate is placed with the entry of the last
  // accepted header. That entry lies at least two past the head, so no
  // clamp value from the head less two to the head can stand for it, and
  // a clamp that ignores the candidate loses it. Every number involved
  // has its header accepted, so the limit waits for nothing either way.
  // The forces are released before the edge, and the registers keep
  // their values until the edge acts on them together.
  logic [SEQ_W-1:0] limit_value;
  logic [SEQ_W-1:0] limit_entry;
  logic [SEQ_W-1:0] limit_head;
  bit               limit_forced = 1'b0;
  bit               limit_judged = 1'b0;
  bit               limit_edge   = 1'b0;

  initial begin
    #1;
    if (limit_enabled) begin
      forever begin
        @(negedge clk);
        if (!forced && rst_n === 1'b1 && engine_open === 1'b1 && cp_state === CHECKPOINT_LIMIT
            && candidate_q === 1'b0
            && $signed(commit_seq - highest_superseding) > 0
            && $signed(commit_seq - cp_head) > 2) break;
      end
      limit_value = saved_head - 1'b1;
      limit_entry = commit_seq - 1'b1;
      limit_head  = cp_head;
      $display("PROBE limit_candidate: checkpoint limit of head %h met candidate %h, kept number %h set to %h, saved head %h, commit %h, at %0.3f ns",
               limit_head, limit_entry, highest_superseding, limit_value, saved_head, commit_seq, $realtime);
      limit_edge = 1'b1;
      force lre_walker.highest_superseding = limit_value;
      force lre_walker.candidate_entry_q   = limit_entry;
      force lre_walker.candidate_q         = 1'b1;
      #0.01;
      release lre_walker.highest_superseding;
      release lre_walker.candidate_entry_q;
      release lre_walker.candidate_q;
      limit_forced = 1'b1;
    end
  end

  // ==================================================================
  // Kept number after the force
  // ==================================================================

  // Each change is judged by the state that caused it, sampled at the
  // edge before
  logic [SEQ_W-1:0] kept;
  logic [2:0]       state_before;
  logic             candidate_before;
  bit               crossed  = 1'b0;
  bit               replaced = 1'b0;
  bit               full     = 1'b0;
  bit               reported = 1'b0;
  bit               lost     = 1'b0;
  longint           candidates = 0;
  longint           resets     = 0;
  longint           waiting    = 0;
  longint           longest    = 0;

  logic [SEQ_W-1:0] entry_before;
  logic             open_before;

  always @(posedge clk) begin
    // A candidate newer than the kept number replaces it, whatever the
    // checkpoint does in the same cycle. The edge after the limit force
    // is skipped, since the force set the number under the check.
    if (limit_edge) begin
      limit_edge = 1'b0;
    end else begin
      lost = 1'b0;
      if (rst_n === 1'b1 && open_before === 1'b1 && engine_open === 1'b1 && candidate_before === 1'b1
          && $signed(entry_before - kept) > 0 && highest_superseding !== entry_before) begin
        lost = 1'b1;
        fail($sformatf("walker: candidate %h newer than the kept number %h was lost, kept number %h at the checkpoint of head %h",
                       entry_before, kept, highest_superseding, cp_head));
      end
      if (limit_forced && !limit_judged) begin
        limit_judged = 1'b1;
        if (candidate_before === 1'b1 && entry_before === limit_entry && kept === limit_value
            && highest_superseding === limit_entry) begin
          $display("PROBE limit_candidate: candidate %h taken at the checkpoint limit of head %h, at %0.3f ns",
                   limit_entry, limit_head, $realtime);
        end else begin
          $display("PROBE limit_candidate: candidate %h lost at the checkpoint limit of head %h, kept number %h, at %0.3f ns",
                   limit_entry, limit_head, highest_superseding, $realtime);
          if (!lost) begin
            fail($sformatf("walker: candidate %h newer than the kept number %h was lost at the checkpoint limit of head %h, kept number %h",
                           limit_entry, limit_value, limit_head, highest_superseding));
          end
        end
      end
    end

    if (forced && rst_n === 1'b1) begin
      if (highest_superseding !== kept) begin
        if (candidate_before === 1'b1) begin
          if (!replaced && !crossed && kept == forced_value) begin
            $display("PROBE superseding_age: forced number replaced by candidate %h at commit %h before it aged, at %0.3f ns",
                     highest_superseding, commit_seq, $realtime);
          end
          replaced = 1'b1;
        end else if (state_before === CHECKPOINT_LIMIT) begin
          resets++;
          if (resets == 1) begin
            $display("PROBE superseding_age: kept number %h set to %h at the checkpoint of head %h, commit %h, at %0.3f ns",
                     kept, highest_superseding, cp_head, commit_seq, $realtime);
          end
        end else if (engine_open === 1'b1) begin
          fail($sformatf("walker age probe: kept number changed from %h to %h with no assignment", kept, highest_superseding));
        end
      end
      if (candidate_q === 1'b1) candidates++;

      // Kept number read as ahead of every new header
      if (!crossed && engine_open === 1'b1 && (commit_seq - highest_superseding) >= HALF_SPACE) begin
        crossed = 1'b1;
        $display("PROBE superseding_age: kept number %h is 2^31 behind commit %h, at %0.3f ns",
                 highest_superseding, commit_seq, $realtime);
      end

      // Checkpoint issued within a bound
      if (cp_state === CHECKPOINT_WAIT) waiting++;
      else waiting = 0;
      if (waiting > longest) longest = waiting;
      if (!reported && waiting > wait_limit) begin
        reported = 1'b1;
        fail($sformatf("walker: checkpoint of head %h waits %0d cycles for header %h, commit %h, saved head %h, tail %h",
                       cp_head, waiting, cp_limit, commit_seq, saved_head, tail_seq));
      end
      if (!full && engine_open === 1'b1 && (tail_seq - saved_head) >= log_size_q) begin
        full = 1'b1;
        $display("PROBE superseding_age: log full, tail %h at saved head %h + LOG_SIZE, checkpoint state %0d, at %0.3f ns",
                 tail_seq, saved_head, cp_state, $realtime);
      end
    end
    kept             = highest_superseding;
    state_before     = cp_state;
    candidate_before = candidate_q;
    entry_before     = candidate_entry_q;
    open_before      = engine_open;
  end

  final begin
    if (limit_enabled && !limit_forced) begin
      $display("PROBE limit_candidate: no checkpoint limit met a candidate");
    end
    if (!enabled) begin
    end else if (!forced) begin
      $display("PROBE superseding_age: not forced, no quiet point after %0d headers", force_after);
    end else begin
      $display("PROBE superseding_age: end with kept number %h, commit %h, head %h, saved head %h, tail %h, %0d candidates, %0d checkpoint resets, longest checkpoint wait %0d cycles",
               highest_superseding, commit_seq, head, saved_head, tail_seq, candidates, resets, longest);
    end
  end

endmodule

bind lre_walker lre_walker_age_check u_age_check (
  .clk                  (clk),
  .rst_n                (rst_n),
  .engine_open          (engine_open),
  .cp_state             (cp_state),
  .candidate_q          (candidate_q),
  .candidate_entry_q    (candidate_entry_q),
  .host_header_accepted (host_header_accepted),
  .commit_seq           (commit_seq),
  .highest_superseding  (highest_superseding),
  .cp_head              (cp_head),
  .cp_limit             (cp_limit),
  .head                 (head),
  .saved_head           (saved_head),
  .tail_seq             (tail_seq),
  .log_size_q           (log_size_q)
);
