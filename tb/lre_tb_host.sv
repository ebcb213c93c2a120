// ------------------------------------------------------------------
// lre_tb_host.sv: foreground host model on the forwarded clock
// ------------------------------------------------------------------

`timescale 1ns/100fs

module lre_tb_host
  import lre_tb_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst_n,

  output logic         fg_req_valid,
  input  logic         fg_req_ready,
  output logic         fg_req_write,
  output logic [33:0]  fg_req_addr,
  output logic [7:0]   fg_req_tag,
  output logic [255:0] fg_req_data,
  output logic [31:0]  fg_req_ecc,

  input  logic         fg_rsp_valid,
  output logic         fg_rsp_ready,
  input  logic [7:0]   fg_rsp_tag,
  input  logic [255:0] fg_rsp_data,
  input  logic [31:0]  fg_rsp_ecc
);

  // ==================================================================
  // Request queue and knobs
  // ==================================================================

  typedef struct {
    bit     write;
    line_t  line;
    data_t  data;
    ecc_t   ecc;
    int     inject;
    longint not_before;
  } request_t;

  request_t queue[$];
  request_t current;
  bit       presenting;
  bit       tag_reserved [256];
  int       valid_percent = 100;
  int       ready_percent = 100;
  bit       ready_hold;

  longint   cycle;
  longint   taken_writes;
  longint   taken_reads;
  longint   responses;
  longint   last_take_cycle;
  realtime  last_take_time;
  realtime  last_response_time;
  int       last_write_id;
  bit       reset_seen;

  // Edges at which requests were taken, kept while a directed case asks for them
  bit       take_log_enable;
  longint   take_log[$];

  initial begin
    fg_req_valid = 1'b0;
    fg_req_write = 1'b0;
    fg_req_addr = '0;
    fg_req_tag = '0;
    fg_req_data = '0;
    fg_req_ecc = '0;
    fg_rsp_ready = 1'b0;
    presenting = 1'b0;
    last_write_id = -1;
  end

  // ==================================================================
  // Requests from the test
  // ==================================================================

  function automatic void write_line(line_t line, int inject = INJ_NONE, longint not_before = 0);
    request_t request;
    data_t data;
    int position;
    data = rand_data();
    request.write = 1'b1;
    request.line = line;
    request.data = data;
    request.ecc = line_check(data);
    request.inject = inject;
    request.not_before = not_before;
    if (inject == INJ_HOST_SINGLE) begin
      position = urange(0, 255);
      request.data[position] = ~request.data[position];
    end
    queue.push_back(request);
  endfunction

  function automatic void read_line(line_t line, longint not_before = 0);
    request_t request;
    request.write = 1'b0;
    request.line = line;
    request.data = rand_data();
    request.ecc = request.data[31:0];
    request.inject = INJ_NONE;
    request.not_before = not_before;
    queue.push_back(request);
  endfunction

  function automatic int outstanding_reads();
    int count;
    count = 0;
    for (int tag = 0; tag < 256; tag++) if (read_busy[tag]) count++;
    return count;
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && !presenting && outstanding_reads() == 0;
  endfunction

  // Power failure: reads in flight are dropped, queued requests stay
  function automatic void drop_in_flight();
    for (int tag = 0; tag < 256; tag++) begin
      if (!(presenting && !current.write && fg_req_tag == tag[7:0])) tag_reserved[tag] = 1'b0;
    end
  endfunction

  // Requests not yet taken are withdrawn
  function automatic void flush();
    queue.delete();
  endfunction

  function automatic int free_tag();
    int start;
    start = urange(0, 255);
    for (int i = 0; i < 256; i++) begin
      if (!tag_reserved[(start + i) % 256] && !read_busy[(start + i) % 256]) return (start + i) % 256;
    end
    return -1;
  endfunction

  // ==================================================================
  // Port behaviour
  // ==================================================================

  always @(posedge clk) begin
    int tag;
    cycle++;

    // A transfer at the edge where the core reset falls is dropped with the engine state
    if (fg_req_valid && fg_req_ready && !core_rst_n && reset_seen) fail("request taken while the core is in reset");
    if (fg_req_valid && fg_req_ready && core_rst_n) begin
      if (phase != PH_OPEN) fail("request taken before the recovery checkpoint was accepted");
      if (current.write) begin
        last_write_id = sb_host_write(current.line, current.data, current.ecc, current.inject);
        taken_writes++;
      end else begin
        sb_host_read(fg_req_tag, current.line);
        tag_reserved[fg_req_tag] = 1'b0;
        taken_reads++;
      end
      last_take_cycle = cycle;
      last_take_time = $realtime;
      if (take_log_enable) take_log.push_back(cycle);
      presenting = 1'b0;
    end

    if (fg_rsp_valid && fg_rsp_ready && !core_rst_n && reset_seen) fail("read data offered while the core is in reset");
    if (fg_rsp_valid && fg_rsp_ready && core_rst_n) begin
      sb_check_read(fg_rsp_tag, fg_rsp_data, fg_rsp_ecc);
      responses++;
      last_response_time = $realtime;
    end

    if (!presenting && queue.size() > 0 && queue[0].not_before <= cycle && chance(valid_percent)) begin
      tag = 0;
      if (!queue[0].write) tag = free_tag();
      if (tag >= 0) begin
        current = queue.pop_front();
        presenting = 1'b1;
        if (!current.write) tag_reserved[tag] = 1'b1;
        fg_req_valid <= 1'b1;
        fg_req_write <= current.write;
        fg_req_addr <= current.line;
        fg_req_tag <= current.write ? 8'(urange(0, 255)) : 8'(tag);
        fg_req_data <= current.data;
        fg_req_ecc <= current.ecc;
      end
    end
    if (!presenting) begin
      fg_req_valid <= 1'b0;
      fg_req_write <= 1'(urange(0, 1));
      fg_req_addr <= 34'(rand64());
    end

    fg_rsp_ready <= !ready_hold && chance(ready_percent);
    reset_seen = !core_rst_n;
  end

endmodule
