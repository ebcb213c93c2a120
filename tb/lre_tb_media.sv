// ------------------------------------------------------------------
// lre_tb_media.sv: media channel model with out-of-order returns
// ------------------------------------------------------------------

`timescale 1ns/100fs

module lre_tb_media
  import lre_tb_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst_n,

  input  logic         mem_cmd_valid,
  output logic         mem_cmd_ready,
  input  logic         mem_cmd_write,
  input  logic [33:0]  mem_cmd_addr,
  input  logic [8:0]   mem_cmd_tag,
  input  logic [255:0] mem_cmd_data,
  input  logic [31:0]  mem_cmd_ecc,

  output logic         mem_rsp_valid,
  input  logic         mem_rsp_ready,
  output logic [8:0]   mem_rsp_tag,
  output logic [255:0] mem_rsp_data,
  output logic [31:0]  mem_rsp_ecc
);

  // ==================================================================
  // Knobs
  // ==================================================================

  localparam int ORDER_RANDOM = 0;
  localparam int ORDER_FIFO   = 1;
  localparam int ORDER_LIFO   = 2;

  int     ready_percent = 100;
  int     return_percent = 100;
  int     delay_min = 4;
  int     delay_max = 4;
  int     walker_extra_delay;
  int     order = ORDER_FIFO;
  bit     stall;

  // Bursts of one to burst_max cycles with ready low, each started at burst_percent
  int     burst_percent;
  int     burst_max = 4;
  int     burst_left;

  // Holds the home write of one line until a given cycle
  bit     hold_enable;
  line_t  hold_line;
  longint hold_until;
  bit     hold_seen;
  longint hold_seen_cycle;
  longint hold_accept_cycle;

  // Holds the home write of a second line for as long as park_enable is set
  bit     park_enable;
  line_t  park_line;
  bit     park_seen;

  // Reports the first walker read of the log
  bit     watch_enable;
  bit     watch_seen;

  // Time of the first command accepted after the mark is set
  bit      mark;
  realtime mark_time;

  // ==================================================================
  // Statistics
  // ==================================================================

  longint cycle;
  longint commands;
  longint host_commands;
  longint replay_commands;
  longint returns;
  realtime last_host_return_time;

  typedef struct {
    logic [8:0] tag;
    beat_t      beat;
    longint     due;
  } pending_t;

  pending_t pending[$];
  bit       presenting;

  // Commands and returns of one line are printed with +trace_line=HEX
  bit     trace_enable;
  line_t  trace_line;

  initial begin
    trace_enable = $value$plusargs("trace_line=%h", trace_line);
    mem_cmd_ready = 1'b0;
    mem_rsp_valid = 1'b0;
    mem_rsp_tag = '0;
    mem_rsp_data = '0;
    mem_rsp_ecc = '0;
    presenting = 1'b0;
  end

  function automatic bit idle();
    return pending.size() == 0 && !presenting;
  endfunction

  function automatic bit replay_command(bit write, line_t addr, logic [8:0] tag);
    if (!write) return tag[8];
    if (addr == checkpoint_line()) return 1'b1;
    return !in_log(addr);
  endfunction

  // ==================================================================
  // Command port
  // ==================================================================

  // Ready is decided half a cycle ahead, so that it can depend on the command shown
  always @(negedge clk) begin
    logic ready;
    ready = chance(ready_percent) && !stall;
    if (burst_left == 0 && burst_percent > 0 && chance(burst_percent)) burst_left = urange(1, burst_max);
    if (burst_left > 0) begin
      ready = 1'b0;
      burst_left--;
    end
    if (hold_enable && mem_cmd_valid && mem_cmd_write && mem_cmd_addr == hold_line && !in_log(mem_cmd_addr)) begin
      if (!hold_seen) begin
        hold_seen = 1'b1;
        hold_seen_cycle = cycle;
      end
      if (cycle < hold_until) ready = 1'b0;
    end
    if (park_enable && mem_cmd_valid && mem_cmd_write && mem_cmd_addr == park_line && !in_log(mem_cmd_addr)) begin
      park_seen = 1'b1;
      ready = 1'b0;
    end
    mem_cmd_ready = ready;
  end

  always @(posedge clk) begin
    beat_t beat;
    int pick;
    int count;
    cycle++;

    if (!core_rst_n) begin
      pending.delete();
      presenting = 1'b0;
      mem_rsp_valid <= 1'b0;
    end else begin

      // Accepted command
      if (mem_cmd_valid && mem_cmd_ready) begin
        commands++;
        if (mark) begin
          mark_time = $realtime;
          mark = 1'b0;
        end
        if (replay_command(mem_cmd_write, mem_cmd_addr, mem_cmd_tag)) replay_commands++;
        else host_commands++;
        if (trace_enable && (mem_cmd_addr == trace_line || (mem_cmd_write && in_log(mem_cmd_addr)
                             && mem_cmd_data[33:0] == trace_line && mem_cmd_data[63:48] != 0))) begin
          $display("TRACE %0.3f ns: %s %h tag %h data %h ecc %h", $realtime, mem_cmd_write ? "write" : "read",
                   mem_cmd_addr, mem_cmd_tag, mem_cmd_data[127:0], mem_cmd_ecc);
        end
        if (mem_cmd_write) begin
          if (mem_cmd_tag != 0) fail($sformatf("media write to %h with tag %h", mem_cmd_addr, mem_cmd_tag));
          if (hold_enable && mem_cmd_addr == hold_line && !in_log(mem_cmd_addr)) hold_accept_cycle = cycle;
          beat = sb_media_write(mem_cmd_addr, make_beat(mem_cmd_data, mem_cmd_ecc));
          mem_prev[mem_cmd_addr] = mem_read(mem_cmd_addr);
          mem[mem_cmd_addr] = beat;
        end else begin
          if (mem_cmd_data != 0 || mem_cmd_ecc != 0) fail($sformatf("media read of %h with nonzero data", mem_cmd_addr));
          if (mem_cmd_tag[8]) begin
            foreach (pending[i]) begin
              if (pending[i].tag == mem_cmd_tag) fail($sformatf("walker tag %h reused while its read is outstanding", mem_cmd_tag));
            end
            if (presenting && mem_rsp_tag == mem_cmd_tag) fail($sformatf("walker tag %h reused while its data is offered", mem_cmd_tag));
            if (watch_enable && !watch_seen && in_log(mem_cmd_addr)) watch_seen = 1'b1;
          end
          sb_media_read(mem_cmd_addr, mem_cmd_tag);
          pending.push_back('{tag: mem_cmd_tag, beat: mem_read(mem_cmd_addr),
                              due: cycle + longint'(urange(delay_min, delay_max))
                                   + (mem_cmd_tag[8] ? longint'(walker_extra_delay) : 0)});
        end
      end

      // Taken return
      if (presenting && mem_rsp_ready) begin
        returns++;
        if (!mem_rsp_tag[8]) begin
          host_returns.push_back('{tag: mem_rsp_tag[7:0], beat: make_beat(mem_rsp_data, mem_rsp_ecc)});
          last_host_return_time = $realtime;
        end
        presenting = 1'b0;
      end

      // Next return
      if (!presenting && chance(return_percent)) begin
        pick = -1;
        count = 0;
        foreach (pending[i]) begin
          if (pending[i].due <= cycle) begin
            count++;
            if (order == ORDER_FIFO && pick < 0) pick = i;
            if (order == ORDER_LIFO) pick = i;
            if (order == ORDER_RANDOM && urange(1, count) == 1) pick = i;
          end
        end
        if (pick >= 0) begin
          mem_rsp_tag <= pending[pick].tag;
          mem_rsp_data <= pending[pick].beat.data;
          mem_rsp_ecc <= pending[pick].beat.ecc;
          pending.delete(pick);
          presenting = 1'b1;
        end
      end
      mem_rsp_valid <= presenting;
    end
  end

endmodule
