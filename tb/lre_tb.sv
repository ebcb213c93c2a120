// ------------------------------------------------------------------
// lre_tb.sv: log replay engine top-level testbench
// ------------------------------------------------------------------

`timescale 1ns/100fs

module lre_tb;

  import lre_tb_pkg::*;

  // ==================================================================
  // Clocks and resets
  // ==================================================================

  real period_a_ns = 0.8333;
  real period_b_ns = 1.25;
  real period_h_ns = 2.5;
  real period_s_ns = 10.0;
  real reset_ns    = 40.0;

  // Resets asserted by a test fall between edges
  real off_edge_ns  = 0.2;

  logic clk_pll_a = 1'b0;
  logic clk_pll_b = 1'b0;
  logic hclk      = 1'b0;
  logic scan_clk  = 1'b0;

  // Resets fall at time 0, so that asynchronous resets see an edge
  logic clk_rst_n  = 1'b1;
  logic core_rst_n = 1'b1;
  logic hresetn    = 1'b1;
  logic rate_sel   = 1'b0;
  logic test_mode  = 1'b0;
  logic scan_en    = 1'b0;
  logic [15:0] scan_in = '0;

  // ==================================================================
  // Ports
  // ==================================================================

  logic         core_clk_out;

  logic         fg_req_valid;
  logic         fg_req_ready;
  logic         fg_req_write;
  logic [33:0]  fg_req_addr;
  logic [7:0]   fg_req_tag;
  logic [255:0] fg_req_data;
  logic [31:0]  fg_req_ecc;

  logic         fg_rsp_valid;
  logic         fg_rsp_ready;
  logic [7:0]   fg_rsp_tag;
  logic [255:0] fg_rsp_data;
  logic [31:0]  fg_rsp_ecc;

  logic         mem_cmd_valid;
  logic         mem_cmd_ready;
  logic         mem_cmd_write;
  logic [33:0]  mem_cmd_addr;
  logic [8:0]   mem_cmd_tag;
  logic [255:0] mem_cmd_data;
  logic [31:0]  mem_cmd_ecc;

  logic         mem_rsp_valid;
  logic         mem_rsp_ready;
  logic [8:0]   mem_rsp_tag;
  logic [255:0] mem_rsp_data;
  logic [31:0]  mem_rsp_ecc;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic         ahb_hmastlock;
  logic         ahb_hready;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;
  logic [15:0]  scan_out;

  // ==================================================================
  // Engine
  // ==================================================================

  lre_top dut (
    .clk_pll_a     (clk_pll_a),
    .clk_pll_b     (clk_pll_b),
    .hclk          (hclk),
    .scan_clk      (scan_clk),
    .clk_rst_n     (clk_rst_n),
    .core_rst_n    (core_rst_n),
    .rate_sel      (rate_sel),
    .core_clk_out  (core_clk_out),
    .fg_req_valid  (fg_req_valid),
    .fg_req_ready  (fg_req_ready),
    .fg_req_write  (fg_req_write),
    .fg_req_addr   (fg_req_addr),
    .fg_req_tag    (fg_req_tag),
    .fg_req_data   (fg_req_data),
    .fg_req_ecc    (fg_req_ecc),
    .fg_rsp_valid  (fg_rsp_valid),
    .fg_rsp_ready  (fg_rsp_ready),
    .fg_rsp_tag    (fg_rsp_tag),
    .fg_rsp_data   (fg_rsp_data),
    .fg_rsp_ecc    (fg_rsp_ecc),
    .mem_cmd_valid (mem_cmd_valid),
    .mem_cmd_ready (mem_cmd_ready),
    .mem_cmd_write (mem_cmd_write),
    .mem_cmd_addr  (mem_cmd_addr),
    .mem_cmd_tag   (mem_cmd_tag),
    .mem_cmd_data  (mem_cmd_data),
    .mem_cmd_ecc   (mem_cmd_ecc),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_ready (mem_rsp_ready),
    .mem_rsp_tag   (mem_rsp_tag),
    .mem_rsp_data  (mem_rsp_data),
    .mem_rsp_ecc   (mem_rsp_ecc),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==================================================================
  // Neighbours on the forwarded core clock
  // ==================================================================

  lre_tb_host u_host (
    .clk          (core_clk_out),
    .core_rst_n   (core_rst_n),
    .fg_req_valid (fg_req_valid),
    .fg_req_ready (fg_req_ready),
    .fg_req_write (fg_req_write),
    .fg_req_addr  (fg_req_addr),
    .fg_req_tag   (fg_req_tag),
    .fg_req_data  (fg_req_data),
    .fg_req_ecc   (fg_req_ecc),
    .fg_rsp_valid (fg_rsp_valid),
    .fg_rsp_ready (fg_rsp_ready),
    .fg_rsp_tag   (fg_rsp_tag),
    .fg_rsp_data  (fg_rsp_data),
    .fg_rsp_ecc   (fg_rsp_ecc)
  );

  lre_tb_media u_media (
    .clk           (core_clk_out),
    .core_rst_n    (core_rst_n),
    .mem_cmd_valid (mem_cmd_valid),
    .mem_cmd_ready (mem_cmd_ready),
    .mem_cmd_write (mem_cmd_write),
    .mem_cmd_addr  (mem_cmd_addr),
    .mem_cmd_tag   (mem_cmd_tag),
    .mem_cmd_data  (mem_cmd_data),
    .mem_cmd_ecc   (mem_cmd_ecc),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_ready (mem_rsp_ready),
    .mem_rsp_tag   (mem_rsp_tag),
    .mem_rsp_data  (mem_rsp_data),
    .mem_rsp_ecc   (mem_rsp_ecc)
  );

  // The master leaves reset with hresetn, or a little earlier where a
  // test models a rise that the slave's synchronizer misses
  logic master_released = 1'b0;
  wire  master_hresetn  = hresetn || master_released;

  lre_tb_ahb u_ahb (
    .hclk          (hclk),
    .hresetn       (master_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  // ==================================================================
  // Port checkers
  // ==================================================================

  lre_tb_port_check #(.WIDTH(296), .NAME("fg_rsp")) u_check_fg_rsp (
    .clk     (core_clk_out),
    .rst_n   (core_rst_n),
    .valid   (fg_rsp_valid),
    .ready   (fg_rsp_ready),
    .payload ({fg_rsp_tag, fg_rsp_data, fg_rsp_ecc})
  );

  lre_tb_port_check #(.WIDTH(332), .NAME("mem_cmd")) u_check_mem_cmd (
    .clk     (core_clk_out),
    .rst_n   (core_rst_n),
    .valid   (mem_cmd_valid),
    .ready   (mem_cmd_ready),
    .payload ({mem_cmd_write, mem_cmd_addr, mem_cmd_tag, mem_cmd_data, mem_cmd_ecc})
  );

  lre_tb_clock_check u_clock (
    .clk       (core_clk_out),
    .clk_rst_n (clk_rst_n),
    .test_mode (test_mode)
  );

  // Core ready outputs are forced low once a reset has been seen at an edge
  bit core_reset_seen;

  always @(posedge core_clk_out) begin
    if (!core_rst_n && core_reset_seen) begin
      if (fg_req_ready !== 1'b0) fail("fg_req_ready is not low in core reset");
      if (mem_rsp_ready !== 1'b0) fail("mem_rsp_ready is not low in core reset");
    end
    core_reset_seen = !core_rst_n;
  end

  // The AHB slave keeps HREADYOUT high and HRESP OKAY in fabric reset,
  // judged from the third hclk edge of each reset, when its synchronous
  // reset has acted at power-on too. The first miss of each reset is
  // reported. scan_out is 0 in the RTL and carries the chains once the
  // layout inserts scan, so the same bench cannot judge it on both; the
  // scan shift check covers the chains.
  bit fabric_reset_reported;
  int fabric_reset_edges;

  always @(posedge hclk) begin
    if (!hresetn && fabric_reset_edges >= 2 && !fabric_reset_reported) begin
      if (ahb_hreadyout !== 1'b1) fail($sformatf("ahb_hreadyout is %b in fabric reset, not high", ahb_hreadyout));
      if (ahb_hresp !== 1'b0) fail($sformatf("ahb_hresp is %b in fabric reset, not OKAY", ahb_hresp));
      fabric_reset_reported = ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0;
    end
    if (hresetn) fabric_reset_reported = 1'b0;
    fabric_reset_edges = hresetn ? 0 : fabric_reset_edges + 1;
  end

  // ==================================================================
  // Watchdog
  // ==================================================================

  real watchdog_ns = 300000.0;

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  // ==================================================================
  // Common steps
  // ==================================================================

  localparam int OKAY  = 0;
  localparam int ERROR = 1;

  int    seed = 1;
  bit    hold_recovery;

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk_out);
  endtask

  task automatic hcycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  // The fabric sees the core in reset for up to four hclk cycles after its synchronizer releases
  task automatic after_core_reset();
    cycles(3);
    hcycles(5);
  endtask

  task automatic reg_access_size(bit write, logic [11:0] addr, logic [2:0] size, logic [31:0] wdata,
                                 output logic [31:0] rdata, output int resp);
    u_ahb.request_write = write;
    u_ahb.request_addr = addr;
    u_ahb.request_size = size;
    u_ahb.request_wdata = wdata;
    u_ahb.request = 1'b1;
    wait (!u_ahb.request);
    rdata = u_ahb.answer_rdata;
    resp = u_ahb.answer_resp;
  endtask

  task automatic reg_access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata, output int resp);
    reg_access_size(write, addr, 3'd2, wdata, rdata, resp);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    int resp;
    reg_access(1'b1, addr, data, rdata, resp);
    if (resp != OKAY) fail($sformatf("register write to %h answered %0d", addr, resp));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    int resp;
    reg_access(1'b0, addr, '0, data, resp);
    if (resp != OKAY) fail($sformatf("register read of %h answered %0d", addr, resp));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, string name);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s reads %h, expected %h (mask %h)", name, data, expected, mask));
    end
  endtask

  task automatic wait_host_idle(int limit_cycles, string what);
    int count;
    count = 0;
    while (!u_host.idle()) begin
      @(posedge core_clk_out);
      count++;
      if (count > limit_cycles) begin
        fail($sformatf("host not idle after %0d cycles (%s): %0d queued, %0d reads out", limit_cycles, what,
                       u_host.queue.size(), u_host.outstanding_reads()));
        return;
      end
    end
  endtask

  task automatic wait_status(int bit_index, bit value, int limit_ns, string what);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[bit_index] == value) return;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("STATUS bit %0d did not become %0d within %0d ns (%s), STATUS %h", bit_index, value,
                       limit_ns, what, status));
        return;
      end
      hcycles(8);
    end
  endtask

  function automatic string describe_home(beat_t beat);
    int id;
    if (!key_home.exists(beat.data[63:0])) return "no logged write";
    id = key_home[beat.data[63:0]];
    return $sformatf("write %0d of record %h, live %0d", id, writes[id].seq, writes[id].live);
  endfunction

  // Every line with a live record holds its replayed image
  function automatic void check_home_all(string what, bit before_session);
    beat_t expected;
    int id;
    int checked;
    checked = 0;
    foreach (line_newest[line]) begin
      id = line_newest[line];
      if (!writes[id].logged) continue;
      if (before_session && !seq_before(writes[id].seq, session_start) && phase == PH_OPEN) continue;
      expected = home_image(writes[id].media, writes[id].checks_pass);
      if (mem_read(line) != expected) begin
        fail($sformatf("%s: home line %h holds %h (%s), expected write %0d of record %h (%h)", what, line,
                       mem_read(line).data[63:0], describe_home(mem_read(line)), id, writes[id].seq, expected.data[63:0]));
      end
      checked++;
    end
    note($sformatf("%s: %0d home lines checked", what, checked));
  endfunction

  // Configure, start the recovery walk and wait for the foreground to open
  task automatic open_engine_body(line_t base, int size_code, seq_t head, logic [15:0] pace);
    logic [31:0] data;
    logic [31:0] head_value;
    int effective;
    after_core_reset();
    effective = (size_code < 9 || size_code > 20) ? 9 : size_code;
    if (base != log_base || (1 << effective) != log_size) sb_new_log();
    log_base = base;
    log_size = 1 << effective;
    log_head_cfg = head;
    reg_write(REG_LOG_BASE_LO, base[31:0]);
    reg_write(REG_LOG_BASE_HI, {30'h0, base[33:32]});
    reg_write(REG_LOG_SIZE, size_code);
    reg_write(REG_LOG_HEAD, head);
    reg_write(REG_PACE, {16'h0, pace});
    reg_write(REG_IRQ_ENABLE, 32'h0);
    sb_expect_recovery();
    recovery_checkpoint_done = 1'b0;
    phase = PH_RECOVERY;
    if (hold_recovery) u_media.stall = 1'b1;
    reg_write(REG_CTRL, 32'h1);
    if (hold_recovery) begin
      cycles(50);
      reg_read(REG_STATUS, data);
      if (!data[ST_RECOVERING] || data[ST_OPEN]) fail($sformatf("STATUS %h during a recovery walk", data));
      if (fg_req_ready) fail("fg_req_ready high during a recovery walk");
      u_media.stall = 1'b0;
    end
    wait_status(ST_OPEN, 1'b1, 200000, "open after the recovery walk");
    if (!recovery_checkpoint_done) fail("STATUS.OPEN before the recovery checkpoint was accepted");
    reg_read(REG_STATUS, data);
    if (data[ST_RECOVERING]) fail("STATUS.RECOVERING still set once open");
    if (data[ST_CKPT_FOUND] != expected_checkpoint_found) begin
      fail($sformatf("STATUS.CHECKPOINT_FOUND %0d, expected %0d", data[ST_CKPT_FOUND], expected_checkpoint_found));
    end
    reg_expect(REG_RECOVERY_END, expected_recovery_end, '1, "RECOVERY_END");
    reg_expect(REG_SAVED_HEAD, session_start, '1, "SAVED_HEAD after recovery");

    // Requests waiting at the port are taken as it opens
    reg_read(REG_TAIL, data);
    if (seq_before(data, session_start) || seq_before(session_start + 16, data)) begin
      fail($sformatf("TAIL %h after a recovery to %h", data, session_start));
    end
    reg_read(REG_HEAD, head_value);
    if (seq_before(head_value, session_start) || seq_before(data, head_value)) begin
      fail($sformatf("HEAD %h after a recovery to %h, TAIL %h", head_value, session_start, data));
    end
    reg_expect(REG_CRC_ERRORS, 0, '1, "CRC_ERRORS after recovery");
    reg_expect(REG_ECC_POISONED, expect_poisoned, '1, "ECC_POISONED after recovery");
    reg_read(REG_ECC_CORRECTED, data);
    if (data < injected_recovery_words) begin
      fail($sformatf("ECC_CORRECTED %0d after a recovery over %0d corrected words", data, injected_recovery_words));
    end
    reg_read(REG_IRQ_STATUS, data);
    if (!data[1]) fail("recovery-done interrupt status not set");
    reg_write(REG_IRQ_STATUS, 32'h7);
    reg_expect(REG_IRQ_STATUS, 0, 32'h7, "IRQ_STATUS after clearing");
    reg_write(REG_ECC_CORRECTED, 32'h0);
    reg_write(REG_ECC_POISONED, 32'h0);
    expect_corrected = 0;
    expect_poisoned = 0;
    injected_recovery_words = 0;
    check_home_all("after recovery", 1'b1);
    note($sformatf("open: recovery end %h, tail %h, checkpoint found %0d", expected_recovery_end, next_seq,
                   expected_checkpoint_found));
  endtask

  // Walk everything home and check the state at rest
  task automatic drain_body(string what);
    logic [31:0] pace;
    reg_read(REG_PACE, pace);
    reg_write(REG_PACE, 32'hFFFF);
    wait_host_idle(200000, what);
    wait_status(ST_WALK_EMPTY, 1'b1, 200000, what);
    wait_status(ST_CONFLICT, 1'b0, 20000, what);
    while (!u_media.idle()) @(posedge core_clk_out);
    cycles(40);
    reg_expect(REG_TAIL, next_seq, '1, {"TAIL at rest, ", what});
    reg_expect(REG_HEAD, next_seq, '1, {"HEAD at rest, ", what});
    reg_write(REG_PACE, pace);
    check_home_all(what, 1'b0);
  endtask

  // Core reset at a random moment with the media kept
  task automatic power_fail_body(int tears, int flips, bit check_end);
    seq_t start;
    seq_t seq;
    seq_t first;
    seq_t candidates[$];
    bit found;
    int pick;
    int tear_index;
    seq_t floor;
    bit flipped [int];
    #(urange(50, 950) * 0.001 * period_a_ns);
    core_rst_n = 1'b0;
    u_host.drop_in_flight();

    found = media_checkpoint(start);
    if (!found) start = log_head_cfg;
    first = start;
    if (any_home && !seq_before(last_home_seq, first)) first = last_home_seq + 1;
    if (phase == PH_OPEN) begin
      floor = tear_floor(start);
      for (seq = first; seq_before(seq, next_seq); seq++) begin
        if (records.exists(seq) && !records[seq].home_written) candidates.push_back(seq);
      end
    end
    tear_index = candidates.size();
    if (tears > 0 && candidates.size() > 1) begin
      tear_index = urange(0, candidates.size() - 2);
      while (tear_index < candidates.size() && seq_before(candidates[tear_index], floor)) tear_index++;
    end
    for (int i = 0; i < flips && tear_index > 0; i++) begin
      pick = urange(0, tear_index - 1);
      if (flipped.exists(pick)) continue;
      flipped[pick] = 1'b1;
      seq = candidates[pick];
      sb_flip(header_line(seq), urange(0, 255));
      injected_recovery_words++;
      if (records[seq].kind == KIND_RECORD && writes[records[seq].write_id].inject == INJ_NONE) begin
        sb_flip(header_line(seq) + 1, urange(0, 255));
        injected_recovery_words++;
      end
    end
    if (tear_index < candidates.size()) begin
      sb_tear(candidates[tear_index]);
      note($sformatf("record %h torn, %0d records after it logged, saved head %h, oldest record that may be torn %h",
                     candidates[tear_index], candidates.size() - 1 - tear_index, start, floor));
    end
    begin
      int saved;
      saved = injected_recovery_words;
      sb_power_fail(check_end);
      injected_recovery_words = saved;
    end
    #(reset_ns);
    core_rst_n = 1'b1;
  endtask

  // Clocks and resets at power-on, from a random state of the inputs
  task automatic power_on();
    clk_rst_n = 1'b0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    #(reset_ns);
    clk_rst_n = 1'b1;
    hresetn = 1'b1;
    @(posedge core_clk_out);
    #(reset_ns);
    core_rst_n = 1'b1;
  endtask

  // ==================================================================
  // Step server
  // ==================================================================

  // Long steps run in one process and are called through it, so that
  // each has one copy in the compiled bench
  localparam int STEP_OPEN       = 1;
  localparam int STEP_DRAIN      = 2;
  localparam int STEP_POWER_FAIL = 3;
  localparam int STEP_LATENCY    = 4;

  int          step_op;
  bit          step_busy;
  line_t       step_base;
  int          step_size;
  seq_t        step_head;
  logic [15:0] step_pace;
  string       step_what;
  int          step_tears;
  int          step_flips;
  bit          step_check;
  bit          step_write;
  line_t       step_line;
  int          step_command_cycles;
  int          step_return_cycles;

  task automatic step(int op);
    step_op = op;
    step_busy = 1'b1;
    wait (!step_busy);
  endtask

  task automatic open_engine(line_t base, int size_code, seq_t head, logic [15:0] pace);
    step_base = base;
    step_size = size_code;
    step_head = head;
    step_pace = pace;
    step(STEP_OPEN);
  endtask

  task automatic drain(string what);
    step_what = what;
    step(STEP_DRAIN);
  endtask

  task automatic power_fail(int tears, int flips, bit check_end);
    step_tears = tears;
    step_flips = flips;
    step_check = check_end;
    step(STEP_POWER_FAIL);
  endtask

  task automatic measure_latency(bit write, line_t line, output int command_cycles, output int return_cycles);
    step_write = write;
    step_line = line;
    step(STEP_LATENCY);
    command_cycles = step_command_cycles;
    return_cycles = step_return_cycles;
  endtask

  initial begin
    forever begin
      wait (step_busy);
      case (step_op)
        STEP_OPEN:       open_engine_body(step_base, step_size, step_head, step_pace);
        STEP_DRAIN:      drain_body(step_what);
        STEP_POWER_FAIL: power_fail_body(step_tears, step_flips, step_check);
        STEP_LATENCY:    measure_latency_body(step_write, step_line, step_command_cycles, step_return_cycles);
        default:         fail($sformatf("unknown step %0d", step_op));
      endcase
      step_busy = 1'b0;
    end
  end

  // ==================================================================
  // Traffic
  // ==================================================================

  function automatic line_t make_line(int tag, int index, int slice);
    return {23'(tag), 7'(index), 4'(slice)};
  endfunction

  line_t pool[$];

  function automatic void pool_random(int count, int tags, int indices, int slices);
    pool.delete();
    for (int i = 0; i < count; i++) pool.push_back(make_line(urange(1, tags), urange(0, indices - 1), urange(0, slices - 1)));
  endfunction

  function automatic void add_request(int write_percent, int inject_percent);
    line_t line;
    line = pool[urange(0, pool.size() - 1)];
    if (chance(write_percent)) u_host.write_line(line, chance(inject_percent) ? INJ_HOST_SINGLE : INJ_NONE, 0);
    else u_host.read_line(line, 0);
  endfunction

  // Keeps the host queue topped up for a number of cycles
  task automatic traffic(int count_cycles, int depth, int write_percent, int inject_percent);
    repeat (count_cycles) begin
      @(posedge core_clk_out);
      while (u_host.queue.size() < depth) add_request(write_percent, inject_percent);
    end
  endtask

  // A line of the same slice and set as another, with a tag from a range of its own
  function automatic line_t same_set(line_t line, int tag_low);
    return {23'(urange(tag_low, tag_low + 999)), line[10:0]};
  endfunction

  // No-op records that name a line in this session
  function automatic int noops_of(line_t line);
    int count;
    count = 0;
    foreach (records[seq]) begin
      if (records[seq].kind == KIND_NOOP && records[seq].line == line && records[seq].session == session_id) count++;
    end
    return count;
  endfunction

  function automatic void start_take_log();
    u_host.take_log.delete();
    u_host.take_log_enable = 1'b1;
  endfunction

  // Directed cases place requests at chosen edges, so each must be taken exactly there
  function automatic void check_takes(string what, int offsets[$]);
    string text;
    bit bad;
    u_host.take_log_enable = 1'b0;
    bad = u_host.take_log.size() != offsets.size();
    foreach (offsets[i]) begin
      if (!bad && u_host.take_log[i] - u_host.take_log[0] != longint'(offsets[i])) bad = 1'b1;
    end
    if (bad) begin
      text = "";
      foreach (u_host.take_log[i]) text = {text, $sformatf(" %0d", u_host.take_log[i] - u_host.take_log[0])};
      fail($sformatf("%s: requests taken at edges%s, planned at %p", what, text, offsets));
    end
  endfunction

  function automatic void media_random();
    u_media.ready_percent = 70;
    u_media.return_percent = 80;
    u_media.delay_min = 1;
    u_media.delay_max = 30;
    u_media.order = 0;
  endfunction

  function automatic void media_fast();
    u_media.ready_percent = 100;
    u_media.return_percent = 100;
    u_media.delay_min = 6;
    u_media.delay_max = 6;
    u_media.order = 1;
  endfunction

  function automatic line_t random_base();
    return 34'h2_0000_0000 + 34'(urange(0, 32'h0FFF_FFFF));
  endfunction

  // ==================================================================
  // Sustained workload
  // ==================================================================

  task automatic test_workload();
    longint commands;
    longint start_cycle;
    realtime start_time;
    real rate;
    media_fast();
    u_host.valid_percent = 100;
    u_host.ready_percent = 100;
    open_engine(random_base(), 12, 32'hFFFF_F000 + urange(0, 255), 16'h5000);
    pool_random(4096, 4096, 128, 16);
    traffic(3000, 8, 80, 0);
    commands = u_media.commands;
    start_cycle = u_media.cycle;
    start_time = $realtime;
    traffic(6000, 8, 80, 0);
    rate = real'(u_media.commands - commands) / real'(u_media.cycle - start_cycle);
    $display("FIGURE media_beats_per_cycle %0.3f", rate);
    $display("FIGURE workload_start_ns %0.1f", start_time);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    if (rate < 0.98) fail($sformatf("media port carries %0.3f beats per cycle under a sustained load, at least 0.98 required", rate));
    drain("workload");
    $display("FIGURE cycles %0d", u_media.cycle);
  endtask

  // ==================================================================
  // Read stream, latency
  // ==================================================================

  task automatic measure_latency_body(bit write, line_t line, output int command_cycles, output int return_cycles);
    longint responses;
    realtime command_time;
    wait_host_idle(5000, "latency");
    while (!u_media.idle()) @(posedge core_clk_out);
    cycles(30);
    responses = u_host.responses;
    u_media.mark = 1'b1;
    if (write) u_host.write_line(line, INJ_NONE, 0);
    else u_host.read_line(line, 0);
    while (u_media.mark) @(posedge core_clk_out);
    command_time = u_media.mark_time;
    command_cycles = int'((command_time - u_host.last_take_time) / period_a_ns);
    if (command_cycles > 7) note($sformatf("request taken at %0.3f ns, first command taken at %0.3f ns", u_host.last_take_time, command_time));
    return_cycles = 0;
    if (!write) begin
      while (u_host.responses == responses) @(posedge core_clk_out);
      // Data taken at the edge after it appears
      return_cycles = int'((u_host.last_response_time - u_media.last_host_return_time) / period_a_ns) - 1;
    end
    cycles(4);
  endtask

  task automatic test_read_stream();
    longint start_cycle;
    longint count_req;
    longint count_cmd;
    longint count_rsp;
    longint count_ret;
    real span;
    int command_cycles;
    int return_cycles;
    int worst_command;
    int worst_return;
    line_t written[$];
    line_t line;

    media_fast();
    open_engine(random_base(), 10, urange(0, 32'hFFFF_FFFF), 16'h0);

    // Latency with no contention, every slice, write, read hit and read miss
    worst_command = 0;
    worst_return = 0;
    for (int slice = 0; slice < 16; slice++) begin
      line = make_line(urange(1, 1000), urange(0, 127), slice);
      measure_latency(1'b1, line, command_cycles, return_cycles);
      if (command_cycles > worst_command) worst_command = command_cycles;
      if (command_cycles > 7) fail($sformatf("write to slice %0d reached the media port after %0d cycles", slice, command_cycles));
      measure_latency(1'b0, line, command_cycles, return_cycles);
      if (command_cycles > worst_command) worst_command = command_cycles;
      if (return_cycles > worst_return) worst_return = return_cycles;
      if (command_cycles > 7) fail($sformatf("read hit in slice %0d reached the media port after %0d cycles", slice, command_cycles));
      if (return_cycles > 2) fail($sformatf("read data of slice %0d offered %0d cycles after the media returned it", slice, return_cycles));
      measure_latency(1'b0, make_line(urange(1001, 2000), urange(0, 127), slice), command_cycles, return_cycles);
      if (command_cycles > worst_command) worst_command = command_cycles;
      if (return_cycles > worst_return) worst_return = return_cycles;
      if (command_cycles > 7) fail($sformatf("read miss in slice %0d reached the media port after %0d cycles", slice, command_cycles));
      if (return_cycles > 2) fail($sformatf("read data of slice %0d offered %0d cycles after the media returned it", slice, return_cycles));
    end
    $display("FIGURE intake_to_command_cycles %0d", worst_command);
    $display("FIGURE read_return_cycles %0d", worst_return);

    // Table reads with the walk stopped, both ways of a set in every slice. Each
    // read comes well after the write has landed, so only the macro word can hit.
    begin
      line_t pair;
      longint homes;
      longint noops;
      homes = count_home_writes;
      noops = count_noops;
      for (int slice = 0; slice < 16; slice++) begin
        // A set that no earlier write has used
        do begin
          line = make_line(urange(5001, 6000), urange(0, 127), slice);
          pair = '0;
          foreach (writes[id]) if (writes[id].line[10:0] == line[10:0]) pair = line;
        end while (pair == line);
        pair = {23'(urange(6001, 7000)), line[10:0]};
        u_host.write_line(line, INJ_NONE, 0);
        u_host.write_line(pair, INJ_NONE, 0);
        wait_host_idle(5000, "table writes");
        cycles(12);
        u_host.read_line(line, 0);
        u_host.read_line(pair, 0);
        wait_host_idle(5000, "table reads");
        u_host.write_line(pair, INJ_NONE, 0);
        u_host.write_line(line, INJ_NONE, 0);
        wait_host_idle(5000, "table rewrites");
        cycles(12);
        u_host.read_line(pair, 0);
        u_host.read_line(line, 0);
        wait_host_idle(5000, "table rereads");
      end
      if (count_noops != noops) fail($sformatf("%0d no-op records for writes to sets with a free way", count_noops - noops));
      if (count_home_writes != homes) fail("home writes with pace 0 and no waiting write");
    end

    // Lines in the log and at home
    for (int i = 0; i < 64; i++) begin
      line = make_line(urange(2001, 3000), urange(0, 127), urange(0, 15));
      written.push_back(line);
      u_host.write_line(line, INJ_NONE, 0);
    end
    wait_host_idle(5000, "read stream writes");
    pool.delete();
    foreach (written[i]) pool.push_back(written[i]);
    for (int i = 0; i < 192; i++) pool.push_back(make_line(urange(3001, 4000), urange(0, 127), urange(0, 15)));

    traffic(300, 16, 0, 0);
    start_cycle = u_media.cycle;
    count_req = u_host.taken_reads;
    count_cmd = u_media.commands;
    count_rsp = u_media.returns;
    count_ret = u_host.responses;
    traffic(2000, 16, 0, 0);
    span = real'(u_media.cycle - start_cycle);
    $display("FIGURE fg_req_beats_per_cycle %0.3f", real'(u_host.taken_reads - count_req) / span);
    $display("FIGURE mem_cmd_beats_per_cycle %0.3f", real'(u_media.commands - count_cmd) / span);
    $display("FIGURE mem_rsp_beats_per_cycle %0.3f", real'(u_media.returns - count_rsp) / span);
    $display("FIGURE fg_rsp_beats_per_cycle %0.3f", real'(u_host.responses - count_ret) / span);
    if (real'(u_host.taken_reads - count_req) / span < 0.98) fail("read stream below 0.98 beats per cycle at fg_req");
    if (real'(u_media.commands - count_cmd) / span < 0.98) fail("read stream below 0.98 beats per cycle at mem_cmd");
    if (real'(u_media.returns - count_rsp) / span < 0.98) fail("read stream below 0.98 beats per cycle at mem_rsp");
    if (real'(u_host.responses - count_ret) / span < 0.98) fail("read stream below 0.98 beats per cycle at fg_rsp");

    // Return buffers full: the port must stop taking reads and lose none
    u_host.ready_hold = 1'b1;
    traffic(400, 16, 0, 0);
    count_req = u_host.taken_reads;
    traffic(200, 16, 0, 0);
    if (u_host.taken_reads != count_req) fail("reads taken with the read return port stopped for 400 cycles");
    u_host.ready_hold = 1'b0;
    u_media.return_percent = 30;
    u_media.order = 0;
    u_media.delay_max = 40;
    traffic(1500, 16, 30, 0);
    media_fast();
    drain("read stream");
  endtask

  // ==================================================================
  // Random mixed traffic
  // ==================================================================

  task automatic test_random(bit derated);
    logic [15:0] paces[4];
    if (derated) begin
      rate_sel = 1'b1;
      cycles(200);
    end
    media_random();
    u_host.valid_percent = 70;
    u_host.ready_percent = 60;
    open_engine(random_base(), urange(9, 11), 32'hFFFF_FF00 + urange(0, 255), 16'h0800);
    pool_random(40, 3, 4, 4);
    for (int i = 0; i < 24; i++) pool.push_back(make_line(urange(100, 100000), urange(0, 127), urange(0, 15)));
    paces[0] = 16'h0000;
    paces[1] = 16'h1000;
    paces[2] = 16'h8000;
    paces[3] = 16'hFFFF;
    for (int round = 0; round < 8; round++) begin
      reg_write(REG_PACE, {16'h0, paces[urange(0, 3)]});
      u_media.order = urange(0, 2);
      traffic(1200, 6, 60, 5);
    end
    drain("random traffic");
    reg_expect(REG_CRC_ERRORS, 0, '1, "CRC_ERRORS after clean traffic");
    reg_expect(REG_ECC_POISONED, 0, '1, "ECC_POISONED after clean traffic");
  endtask

  // ==================================================================
  // Same-line hazards
  // ==================================================================

  task automatic test_hazards();
    line_t line_a;
    line_t line_b;
    line_t line_c;

    media_fast();
    open_engine(random_base(), 10, urange(0, 32'hFFFF_FFFF), 16'h0);

    // Lines of one set in consecutive cycles, and reads between them. The
    // low eleven address bits pick the slice and set at either slice count.
    for (int i = 0; i < 12; i++) begin
      line_a = make_line(urange(1, 1000), urange(0, 127), urange(0, 15));
      line_b = {23'(urange(1001, 2000)), line_a[10:0]};
      line_c = {23'(urange(2001, 3000)), line_a[10:0]};
      case (i % 4)
        0: begin
          u_host.write_line(line_a, INJ_NONE, 0);
          u_host.write_line(line_b, INJ_NONE, 0);
          u_host.write_line(line_c, INJ_NONE, 0);
          u_host.read_line(line_a, 0);
          u_host.read_line(line_b, 0);
          u_host.read_line(line_c, 0);
        end
        1: begin
          u_host.write_line(line_a, INJ_NONE, 0);
          u_host.read_line(line_b, 0);
          u_host.read_line(line_a, 0);
        end
        2: begin
          u_host.read_line(line_a, 0);
          u_host.write_line(line_a, INJ_NONE, 0);
          u_host.read_line(line_a, 0);
          u_host.write_line(line_a, INJ_NONE, 0);
          u_host.read_line(line_a, 0);
        end
        3: begin
          u_host.write_line(line_a, INJ_NONE, 0);
          u_host.write_line(line_b, INJ_NONE, 0);
          u_host.write_line(line_c, INJ_NONE, 0);
          u_host.write_line(line_a, INJ_NONE, 0);
          u_host.read_line(line_c, 0);
          u_host.read_line(line_b, 0);
          u_host.read_line(line_a, 0);
        end
      endcase
      wait_host_idle(20000, "back-to-back hazards");
    end
    drain("back-to-back hazards");
    if (count_noops == 0) fail("no write met a conflict with three lines on one set");

    // Bursts on both ways of one set with the walk running, so that host lookups
    // and replay lookups and clears of the set meet one and two cycles apart
    reg_write(REG_PACE, 32'hFFFF);
    for (int round = 0; round < 24; round++) begin
      line_t line_x;
      line_a = make_line(urange(5001, 6000), urange(0, 127), urange(0, 15));
      line_b = {23'(urange(6001, 7000)), line_a[10:0]};
      line_c = {23'(urange(7001, 8000)), line_a[10:0]};
      line_x = make_line(urange(8001, 9000), urange(0, 127), urange(0, 15));
      u_host.write_line(line_a, INJ_NONE, 0);
      u_host.write_line(line_b, INJ_NONE, 0);
      for (int k = 0; k < 40; k++) begin
        case (urange(0, 9))
          0, 1: u_host.write_line(line_a, INJ_NONE, 0);
          2, 3: u_host.write_line(line_b, INJ_NONE, 0);
          4, 5: u_host.read_line(line_a, 0);
          6, 7: u_host.read_line(line_b, 0);
          8:    u_host.read_line(line_x, 0);
          default: begin
            if (chance(30)) u_host.write_line(line_c, INJ_NONE, 0);
            else u_host.write_line(line_x, INJ_NONE, 0);
          end
        endcase
      end
      wait_host_idle(20000, "bursts on one set");
    end
    drain("bursts on one set");

    // Back-to-back writes and reads over three sets of one slice, so that the
    // tracker holds writes of different sets when a lookup of one of them follows
    for (int round = 0; round < 32; round++) begin
      line_t lines[3];
      for (int s = 0; s < 3; s++) lines[s] = make_line(urange(9001, 10000), 8 * s + urange(0, 7), round % 16);
      for (int k = 0; k < 16; k++) begin
        if (chance(60)) u_host.write_line(lines[urange(0, 2)], INJ_NONE, 0);
        else u_host.read_line(lines[urange(0, 2)], 0);
      end
      wait_host_idle(20000, "bursts over three sets");
    end
    drain("bursts over three sets");

    // Reads while the replay holds the line between its log read and its home write
    reg_write(REG_PACE, 32'hFFFF);
    for (int i = 0; i < 4; i++) begin
      line_a = make_line(urange(2001, 3000), urange(0, 127), urange(0, 15));
      u_media.walker_extra_delay = 80;
      u_media.watch_enable = 1'b1;
      u_media.watch_seen = 1'b0;
      u_host.write_line(line_a, INJ_NONE, 0);
      while (!u_media.watch_seen) @(posedge core_clk_out);
      for (int k = 0; k < 16; k++) u_host.read_line(line_a, u_host.cycle + 8 * k);
      wait_host_idle(20000, "reads during replay");
      u_media.watch_enable = 1'b0;
      u_media.walker_extra_delay = 0;
      u_media.hold_enable = 1'b1;
      u_media.hold_line = line_a;
      u_media.hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
      u_media.hold_seen = 1'b0;
      u_host.write_line(line_a, INJ_NONE, 0);
      while (!u_media.hold_seen) @(posedge core_clk_out);
      for (int k = 0; k < 8; k++) u_host.read_line(line_a, u_host.cycle + 2 * k);
      u_media.hold_until = u_media.cycle + 40;
      for (int k = 0; k < 24; k++) u_host.read_line(line_a, u_host.cycle + 40 + k);
      wait_host_idle(20000, "reads around the home write");
      u_media.hold_enable = 1'b0;
    end
    drain("reads during replay");

    case_write_around_clear(-12, 12);

    // Header and data returns in both orders
    for (int order = 0; order < 3; order++) begin
      u_media.order = order;
      u_media.delay_min = 1;
      u_media.delay_max = 24;
      for (int i = 0; i < 40; i++) u_host.write_line(make_line(urange(4001, 5000), urange(0, 127), urange(0, 15)), INJ_NONE, 0);
      drain("returns in both orders");
    end

    media_fast();
    case_tracker_rows();
    case_back_to_back();
  endtask

  // TC-P1: a host write in each cycle around the replay clear of its line
  task automatic case_write_around_clear(int first_offset, int last_offset);
    line_t line_a;
    longint offset;
    longint release_cycle;
    int measured[$];

    reg_write(REG_PACE, 32'hFFFF);
    for (int k = first_offset; k <= last_offset; k++) begin
      line_a = make_line(urange(3001, 4000), urange(0, 127), urange(0, 15));
      u_media.hold_enable = 1'b1;
      u_media.hold_line = line_a;
      u_media.hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
      u_media.hold_seen = 1'b0;
      u_media.hold_accept_cycle = 0;
      // Every other case puts the line in way 1 behind a line of its set
      if (k % 2 != 0) u_host.write_line({23'(urange(4001, 5000)), line_a[10:0]}, INJ_NONE, 0);
      u_host.write_line(line_a, INJ_NONE, 0);
      while (!u_media.hold_seen) @(posedge core_clk_out);
      @(negedge core_clk_out);
      offset = u_media.cycle - u_host.cycle;
      release_cycle = u_media.cycle + 30;
      u_media.hold_until = release_cycle;
      u_host.write_line(line_a, INJ_NONE, release_cycle - offset + k);
      u_host.read_line(line_a, release_cycle - offset + k + 1);
      u_host.read_line(line_a, release_cycle - offset + k + 6);
      wait_host_idle(20000, "write around a clear");
      if (u_host.last_write_id >= 0) measured.push_back(int'(u_host.last_take_cycle + offset - u_media.hold_accept_cycle));
      u_media.hold_enable = 1'b0;
      cycles(60);
    end
    begin
      string text;
      text = "";
      foreach (measured[i]) text = {text, $sformatf(" %0d", measured[i])};
      note({"write offsets from the accepted home write:", text});
    end
    drain("writes around a clear");
  endtask

  // Three table writes in a row in one slice, then lookups of their lines. As the third
  // is decided the tracker holds the first write as old and the second as new, and the
  // lookup one cycle behind must still take the second write's number. Every other round
  // puts a read in the third place, since every lookup loads a tracker entry's fields.
  task automatic case_tracker_rows();
    reg_write(REG_PACE, 32'h0);
    for (int round = 0; round < 16; round++) begin
      line_t lines[3];
      longint start;
      int slice;
      slice = round % 8 + 8 * urange(0, 1);
      for (int s = 0; s < 3; s++) lines[s] = make_line(urange(11001, 12000), 20 * s + urange(0, 19), slice);
      wait_host_idle(5000, "tracker rows");
      cycles(10);
      start_take_log();
      start = u_host.cycle + 2;
      u_host.write_line(lines[0], INJ_NONE, start);
      u_host.write_line(lines[1], INJ_NONE, start);
      if (round % 2 == 0) begin
        u_host.write_line(lines[2], INJ_NONE, start);
        u_host.read_line(lines[1], start);
      end else begin
        u_host.read_line(lines[2], start);
        u_host.read_line(lines[1], start);
        u_host.write_line(lines[2], INJ_NONE, start);
      end
      u_host.read_line(lines[2], start);
      u_host.read_line(lines[0], start);
      wait_host_idle(5000, "tracker rows");
      if (round % 2 == 0) check_takes($sformatf("tracker rows in slice %0d", slice), '{0, 1, 2, 3, 4, 5});
      else check_takes($sformatf("tracker rows in slice %0d", slice), '{0, 1, 2, 3, 4, 5, 6});
    end
    drain("tracker rows");
  endtask

  // TC-P2: back-to-back requests to one index. Line C holds the set's other way, so that
  // B meets the conflict that the one-way model finds.
  task automatic case_back_to_back();
    line_t line_a;
    line_t line_b;
    line_t line_c;
    longint start;
    int id;

    reg_write(REG_PACE, 32'h0);
    for (int round = 0; round < 4; round++) begin
      line_c = make_line(urange(12001, 13000), urange(0, 63), urange(0, 15));
      line_a = same_set(line_c, 13001);
      line_b = same_set(line_c, 14001);
      u_host.write_line(line_c, INJ_NONE, 0);
      wait_host_idle(2000, "TC-P2 set-up");
      cycles(10);

      // Write A and write B one edge apart
      start_take_log();
      start = u_host.cycle + 2;
      u_host.write_line(line_a, INJ_NONE, start);
      u_host.write_line(line_b, INJ_NONE, start + 1);
      wait_host_idle(5000, "TC-P2 writes");
      check_takes("TC-P2 writes", '{0, 1});
      drain("TC-P2 writes");
      if (noops_of(line_b) != 1) fail($sformatf("TC-P2: write of B one edge behind A left %0d no-op records", noops_of(line_b)));
      reg_write(REG_PACE, 32'h0);

      // Write A and read A one edge apart; the walk is stopped, so x can come only from the log
      start_take_log();
      start = u_host.cycle + 2;
      u_host.write_line(line_a, INJ_NONE, start);
      u_host.read_line(line_a, start + 1);
      wait_host_idle(5000, "TC-P2 read");
      check_takes("TC-P2 read", '{0, 1});
      if (writes[newest_write(line_a)].home_written) fail("TC-P2: home write with the walk stopped");
      drain("TC-P2 read");
    end

    // A write of A at each of the 12 edges after the header of u, so that the walker's
    // lookup of u falls one cycle behind it in one of them
    for (int k = 0; k < 12; k++) begin
      line_a = make_line(urange(15001, 16000), urange(0, 127), urange(0, 15));
      reg_write(REG_PACE, 32'hFFFF);
      u_host.write_line(line_a, INJ_NONE, 0);
      id = -1;
      while (id < 0 || !writes[id].logged) begin
        @(posedge core_clk_out);
        id = newest_write(line_a);
      end
      start_take_log();
      u_host.write_line(line_a, INJ_NONE, u_host.cycle + k);
      u_host.read_line(line_a, 0);
      wait_host_idle(5000, "TC-P2 write behind u");
      check_takes("TC-P2 write behind u", '{0, 1});
      drain("TC-P2 write behind u");
    end
  endtask

  // ==================================================================
  // Conflicts and the conflict queue
  // ==================================================================

  function automatic int newest_write(line_t line);
    return line_newest.exists(line) ? line_newest[line] : -1;
  endfunction

  task automatic test_conflicts();
    line_t line_a;
    line_t line_b;
    line_t line_d;
    longint noops;
    line_t others[$];
    int id_b;
    longint taken;
    logic [31:0] status;
    bit ready_seen;

    media_fast();
    open_engine(random_base(), 10, urange(0, 32'hFFFF_FFFF), 16'h0);

    // A waiting write and later writes to a line that holds an entry
    for (int round = 0; round < 6; round++) begin
      line_a = make_line(urange(1, 1000), urange(0, 127), urange(0, 15));
      line_b = {23'(urange(1001, 2000)), line_a[10:0]};
      line_d = {23'(urange(2001, 3000)), line_a[10:0]};
      noops = count_noops;
      u_host.write_line(line_a, INJ_NONE, 0);
      u_host.write_line(line_d, INJ_NONE, 0);
      wait_host_idle(2000, "entry write");
      cycles(urange(0, 20));
      u_host.write_line(line_b, INJ_NONE, 0);
      for (int k = 0; k < 3 + 6 * round; k++) u_host.write_line(line_a, INJ_NONE, 0);
      u_host.read_line(line_b, 0);
      u_host.read_line(line_a, 0);
      wait_host_idle(20000, "writes behind a conflict");
      id_b = newest_write(line_b);
      for (int id = id_b + 1; id < writes.size(); id++) begin
        if (writes[id].line == line_a && writes[id].logged && writes[id_b].logged && seq_before(writes[id].seq, writes[id_b].seq)) begin
          fail($sformatf("write to %h taken after the waiting write to %h was logged before it", line_a, line_b));
        end
      end
      if (!writes[id_b].logged) fail($sformatf("waiting write to %h not logged", line_b));
      if (count_noops == noops) fail($sformatf("write to %h met no conflict with both ways held", line_b));
    end
    drain("waiting writes");

    // A full conflict queue with the media stopped
    for (int round = 0; round < 2; round++) begin
      line_a = make_line(urange(1, 1000), urange(0, 127), urange(0, 15));
      line_d = {23'(urange(40001, 50000)), line_a[10:0]};
      u_host.write_line(line_a, INJ_NONE, 0);
      u_host.write_line(line_d, INJ_NONE, 0);
      wait_host_idle(2000, "entry write");
      cycles(20);
      u_media.stall = 1'b1;
      taken = u_host.taken_writes + u_host.taken_reads;
      others.delete();
      for (int k = 0; k < 10; k++) begin
        line_b = {23'(urange(1001 + 1000 * k, 2000 + 1000 * k)), line_a[10:0]};
        others.push_back(line_b);
        if (k == 4 || k == 7) u_host.read_line(line_a, 0);
        else u_host.write_line(line_b, INJ_NONE, 0);
      end
      cycles(150);
      ready_seen = 1'b0;
      for (int c = 0; c < 60; c++) begin
        @(posedge core_clk_out);
        if (fg_req_ready) ready_seen = 1'b1;
      end
      if (u_host.taken_writes + u_host.taken_reads - taken > 8) begin
        fail($sformatf("%0d conflicting requests taken, the conflict queue holds 8", u_host.taken_writes + u_host.taken_reads - taken));
      end
      if (ready_seen) fail("fg_req_ready high with a full conflict queue and the media stopped");
      reg_read(REG_STATUS, status);
      if (!status[ST_CONFLICT]) fail("STATUS.CONFLICT_WAITING clear with requests waiting");
      note($sformatf("conflict queue: %0d requests taken with the media stopped", u_host.taken_writes + u_host.taken_reads - taken));
      u_media.stall = 1'b0;
      wait_host_idle(40000, "conflict queue drain");
      for (int k = 1; k < others.size(); k++) begin
        int id_prev;
        int id_next;
        id_prev = newest_write(others[k - 1]);
        id_next = newest_write(others[k]);
        if (id_prev >= 0 && id_next >= 0 && writes[id_prev].logged && writes[id_next].logged
            && seq_before(writes[id_next].seq, writes[id_prev].seq)) begin
          fail("requests to one index logged out of order");
        end
      end
    end
    drain("conflict queue");

    // Waiting requests to eight sets of one slice at once. The sets are filled in
    // forward or reverse order, with other records between them, so that the
    // clears come far apart and the newest waiting write waits longest or least.
    for (int round = 0; round < 8; round++) begin
      line_t firsts[$];
      line_t seconds[$];
      line_t thirds[$];
      int slice;
      reg_write(REG_PACE, 32'h0);
      slice = round + 8 * urange(0, 1);
      for (int s = 0; s < 8; s++) begin
        do begin
          line_a = make_line(urange(60001, 61000), urange(0, 127), slice);
          line_b = '0;
          foreach (writes[id]) if (writes[id].line[10:0] == line_a[10:0]) line_b = line_a;
          foreach (firsts[i]) if (firsts[i][10:0] == line_a[10:0]) line_b = line_a;
        end while (line_b == line_a);
        firsts.push_back(line_a);
        seconds.push_back({23'(urange(61001, 62000)), line_a[10:0]});
        thirds.push_back({23'(urange(62001, 63000)), line_a[10:0]});
      end
      for (int i = 0; i < 8; i++) begin
        int s;
        s = round % 2 == 0 ? i : 7 - i;
        u_host.write_line(firsts[s], INJ_NONE, 0);
        u_host.write_line(seconds[s], INJ_NONE, 0);
        for (int k = 0; k < 6; k++) u_host.write_line(make_line(urange(63001, 64000), urange(0, 127), urange(0, 15)), INJ_NONE, 0);
      end
      wait_host_idle(5000, "sets filled");
      cycles(20);
      for (int s = 0; s < 8; s++) u_host.write_line(thirds[s], INJ_NONE, 0);
      u_host.read_line(thirds[7], 0);
      u_host.read_line(thirds[6], 0);
      for (int k = 0; k < 24; k++) begin
        int s;
        s = urange(0, 7);
        case (urange(0, 3))
          0:       u_host.write_line(thirds[s], INJ_NONE, 0);
          1:       u_host.read_line(firsts[s], 0);
          default: u_host.read_line(thirds[s], 0);
        endcase
      end
      wait_host_idle(40000, "waiting requests on several sets");
      wait_status(ST_CONFLICT, 1'b0, 20000, "waiting requests on several sets");
      cycles(20);
      foreach (thirds[s]) begin
        if (!writes[newest_write(thirds[s])].logged) fail($sformatf("waiting write to %h not logged", thirds[s]));
      end
    end
    drain("several sets");

    // A read of a waiting write's line one cycle behind a walker lookup of its set.
    // Superseded records of the set keep the walker looking it up in every cycle.
    for (int round = 0; round < 32; round++) begin
      reg_write(REG_PACE, 32'h0);
      do begin
        line_a = make_line(urange(64001, 65000), urange(0, 127), round % 16);
        line_b = '0;
        foreach (writes[id]) if (writes[id].line[10:0] == line_a[10:0]) line_b = line_a;
      end while (line_b == line_a);
      line_b = {23'(urange(65001, 66000)), line_a[10:0]};
      line_d = {23'(urange(66001, 67000)), line_a[10:0]};
      for (int k = 0; k < 10; k++) u_host.write_line(line_a, INJ_NONE, 0);
      u_host.write_line(line_b, INJ_NONE, 0);
      wait_host_idle(2000, "superseded records");
      cycles(20);
      u_host.write_line(line_d, INJ_NONE, 0);
      u_host.read_line(line_d, u_host.cycle + urange(4, 16));
      u_host.read_line(line_d, u_host.cycle + 30);
      wait_host_idle(20000, "read behind walker lookups");
      wait_status(ST_CONFLICT, 1'b0, 20000, "read behind walker lookups");
    end
    drain("reads behind walker lookups");

    // A waiting write is retried once per effective clear of its set. The clear of a
    // record that a newer write superseded after its lookup has no effect, so the
    // write must leave exactly one no-op. Reads ahead of the waiting write move it
    // through the first conflict queue entries. Most rounds use set 0 of slice 0.
    for (int round = 0; round < 8; round++) begin
      int noops;
      line_a = make_line(urange(70001, 71000), round < 6 ? 0 : urange(0, 127), round < 6 ? 0 : urange(0, 15));
      line_b = {23'(urange(71001, 72000)), line_a[10:0]};
      line_d = {23'(urange(72001, 73000)), line_a[10:0]};
      reg_write(REG_PACE, 32'h0);
      u_host.write_line(line_a, INJ_NONE, 0);
      u_host.write_line(line_b, INJ_NONE, 0);
      wait_host_idle(2000, "set filled");
      u_media.hold_enable = 1'b1;
      u_media.hold_line = line_a;
      u_media.hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
      u_media.hold_seen = 1'b0;
      reg_write(REG_PACE, 32'hFFFF);
      while (!u_media.hold_seen) @(posedge core_clk_out);
      reg_write(REG_PACE, 32'h0);
      u_host.write_line(line_a, INJ_NONE, 0);
      for (int k = 0; k < round % 6; k++) u_host.read_line(make_line(urange(73001, 74000), urange(0, 127), urange(1, 7)), 0);
      u_host.write_line(line_d, INJ_NONE, 0);
      // The held home write stops the media port, so only the intake is waited for
      while (u_host.queue.size() > 0 || u_host.presenting) @(posedge core_clk_out);
      cycles(30);
      u_media.hold_until = u_media.cycle + 10;
      wait_host_idle(20000, "waiting write");
      u_media.hold_enable = 1'b0;
      wait_status(ST_CONFLICT, 1'b0, 20000, "waiting write retried");
      cycles(20);
      noops = 0;
      foreach (records[seq]) begin
        if (records[seq].kind == KIND_NOOP && records[seq].line == line_d && records[seq].session == session_id) noops++;
      end
      note($sformatf("write to %h waited across a clear without effect, %0d no-op records", line_d, noops));
      if (noops != 1) fail($sformatf("write to %h met one conflict and left %0d no-op records", line_d, noops));
      if (!writes[newest_write(line_d)].logged) fail($sformatf("waiting write to %h not logged", line_d));
      drain("no-op count");
    end

    // Conflict-heavy random traffic, with and without a pace
    media_random();
    u_host.valid_percent = 80;
    u_host.ready_percent = 70;
    pool.delete();
    for (int index = 0; index < 2; index++) begin
      for (int tag = 1; tag <= 6; tag++) pool.push_back(make_line(tag, 17 + index, 5));
    end
    for (int round = 0; round < 6; round++) begin
      reg_write(REG_PACE, (round % 3 == 0) ? 32'h0 : (round % 3 == 1) ? 32'h100 : 32'h4000);
      traffic(1000, 6, 65, 0);
    end
    drain("conflict traffic");

    media_fast();
    u_host.valid_percent = 100;
    u_host.ready_percent = 100;
    case_blocked_list_full();
    case_blocked_timing();
    case_clear_near_conflict();
  endtask

  // Eight waiting requests of one slice fill its blocked list, the last of them a conflict
  // on a set of its own. A read of that line must wait behind it, and once everything has
  // drained no set of the slice may still be blocked.
  task automatic case_blocked_list_full();
    for (int round = 0; round < 8; round++) begin
      line_t line_a;
      line_t line_d;
      line_t line_b;
      line_t line_e;
      line_t line_f;
      line_t line_g;
      longint taken;
      longint noops;
      int slice;
      slice = round + 8 * urange(0, 1);
      reg_write(REG_PACE, 32'h0);
      line_a = make_line(urange(81001, 82000), urange(1, 30), slice);
      line_d = same_set(line_a, 82001);
      line_b = same_set(line_a, 83001);
      line_f = make_line(urange(84001, 85000), urange(32, 62), slice);
      line_g = same_set(line_f, 85001);
      line_e = same_set(line_f, 86001);

      // Records of another slice come first in the log, so that the walker's lookups
      // stay off this slice while the requests are decided
      for (int k = 0; k < 8; k++) u_host.write_line(make_line(urange(87001, 88000), k, (slice + 1) % 16), INJ_NONE, 0);
      u_host.write_line(line_a, INJ_NONE, 0);
      u_host.write_line(line_d, INJ_NONE, 0);
      for (int k = 0; k < 40; k++) u_host.write_line(make_line(urange(88001, 89000), k, (slice + 2) % 16), INJ_NONE, 0);
      u_host.write_line(line_f, INJ_NONE, 0);
      u_host.write_line(line_g, INJ_NONE, 0);
      wait_host_idle(5000, "blocked list set-up");
      cycles(20);

      // Seven requests to the first set and a conflict on the second, taken while the media is stopped
      u_media.stall = 1'b1;
      taken = u_host.taken_writes + u_host.taken_reads;
      u_host.write_line(line_b, INJ_NONE, 0);
      u_host.read_line(line_a, 0);
      u_host.read_line(line_d, 0);
      u_host.read_line(line_b, 0);
      u_host.read_line(line_a, 0);
      u_host.read_line(line_d, 0);
      u_host.read_line(line_b, 0);
      u_host.write_line(line_e, INJ_NONE, 0);
      u_host.read_line(line_e, 0);
      u_host.read_line(line_f, 0);
      cycles(60);
      if (u_host.taken_writes + u_host.taken_reads - taken != 8) begin
        fail($sformatf("blocked list: %0d requests taken with the media stopped, the case needs 8",
                       u_host.taken_writes + u_host.taken_reads - taken));
      end
      u_media.stall = 1'b0;
      wait_host_idle(20000, "blocked list full");
      wait_status(ST_CONFLICT, 1'b0, 20000, "blocked list full");
      if (!writes[newest_write(line_e)].logged) fail($sformatf("waiting write to %h not logged", line_e));
      drain("blocked list full");

      // A write to every set of the slice, with nothing waiting, is accepted. The set is
      // taken from address bits [9:3], as eight slices place it.
      noops = count_noops;
      for (int set = 0; set < 128; set++) begin
        u_host.write_line({23'(urange(89001, 90000)), 1'b0, set[6:0], slice[2:0]}, INJ_NONE, 0);
      end
      drain("every set of the slice");
      if (count_noops != noops) fail($sformatf("%0d no-op records for writes to free sets of slice %0d", count_noops - noops, slice));
    end
  endtask

  // TC-P3: a read of B at each edge from 4 to 10 behind a write of B at edge 3 that meets a
  // conflict. Line C holds the set's other way.
  task automatic case_blocked_timing();
    reg_write(REG_PACE, 32'h0);
    for (int n = 4; n <= 10; n++) begin
      line_t line_a;
      line_t line_b;
      line_t line_c;
      longint start;
      line_c = make_line(urange(91001, 92000), urange(0, 63), urange(0, 15));
      line_a = same_set(line_c, 92001);
      line_b = same_set(line_c, 93001);
      u_host.write_line(line_c, INJ_NONE, 0);
      wait_host_idle(2000, "TC-P3 set-up");
      cycles(10);
      start_take_log();
      start = u_host.cycle + 2;
      u_host.write_line(line_a, INJ_NONE, start);
      u_host.write_line(line_b, INJ_NONE, start + 3);
      u_host.read_line(line_b, start + n);
      wait_host_idle(20000, "TC-P3");
      check_takes($sformatf("TC-P3 read at edge %0d", n), '{0, 3, n});
      drain("TC-P3");
      if (noops_of(line_b) != 1) fail($sformatf("TC-P3: write of B left %0d no-op records, expected 1", noops_of(line_b)));
    end
  endtask

  // TC-P5: a write of B that meets a conflict around the clear that frees its set. The home
  // write of A is accepted at each edge from 6 before to 6 after B is taken, and the home
  // write of C is held meanwhile, so only the clear of A can let B in.
  task automatic case_clear_near_conflict();
    int conflicts;
    int passes;
    string text;
    conflicts = 0;
    passes = 0;
    text = "";
    for (int k = -6; k <= 6; k++) begin
      line_t line_a;
      line_t line_b;
      line_t line_c;
      longint offset;
      longint release_cycle;
      int noops;
      reg_write(REG_PACE, 32'h0);
      line_a = make_line(urange(94001, 95000), urange(0, 127), urange(0, 15));
      line_c = same_set(line_a, 95001);
      line_b = same_set(line_a, 96001);
      u_host.write_line(line_a, INJ_NONE, 0);
      u_host.write_line(line_c, INJ_NONE, 0);
      wait_host_idle(2000, "TC-P5 set-up");
      u_media.hold_enable = 1'b1;
      u_media.hold_line = line_a;
      u_media.hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
      u_media.hold_seen = 1'b0;
      u_media.hold_accept_cycle = 0;
      u_media.park_enable = 1'b1;
      u_media.park_line = line_c;
      u_media.park_seen = 1'b0;
      reg_write(REG_PACE, 32'hFFFF);
      while (!u_media.hold_seen) @(posedge core_clk_out);
      @(negedge core_clk_out);
      offset = u_media.cycle - u_host.cycle;
      release_cycle = u_media.cycle + 30;
      u_media.hold_until = release_cycle;
      u_host.write_line(line_b, INJ_NONE, release_cycle - offset + k);
      while (!u_media.park_seen) @(posedge core_clk_out);
      cycles(40);
      wait_status(ST_CONFLICT, 1'b0, 400, "TC-P5 write retried after the clear of A");
      text = {text, $sformatf(" %0d", u_host.last_take_cycle + offset - u_media.hold_accept_cycle)};
      u_media.park_enable = 1'b0;
      u_media.hold_enable = 1'b0;
      wait_host_idle(5000, "TC-P5");
      drain("TC-P5");
      noops = noops_of(line_b);
      if (noops > 1) fail($sformatf("TC-P5: write of B left %0d no-op records", noops));
      if (noops == 1) conflicts++;
      else passes++;
      if (!writes[newest_write(line_b)].logged) fail("TC-P5: write of B not logged");
    end
    note($sformatf("TC-P5: B taken at%s edges from the home write of A, %0d conflicts, %0d accepted", text, conflicts, passes));
    if (conflicts == 0 || passes == 0) fail("TC-P5: the cases do not reach both sides of the clear");
  endtask

  // ==================================================================
  // Walk queue full, pace and log wrap
  // ==================================================================

  task automatic check_pace(logic [15:0] pace, int span);
    logic [31:0] head_before;
    logic [31:0] head_after;
    longint cycle_before;
    real expected;
    reg_write(REG_PACE, {16'h0, pace});
    reg_read(REG_HEAD, head_before);
    cycle_before = u_media.cycle;
    cycles(span);
    reg_read(REG_HEAD, head_after);
    expected = real'(u_media.cycle - cycle_before) * real'(pace) / 65536.0;
    note($sformatf("pace %h: %0d records retired in %0d cycles, %0.1f strobes", pace, head_after - head_before,
                   u_media.cycle - cycle_before, expected));
    if (real'(head_after - head_before) > expected + 4.0 || real'(head_after - head_before) < expected - 4.0) begin
      fail($sformatf("pace %h retired %0d records in %0d cycles, expected %0.1f", pace, head_after - head_before,
                     u_media.cycle - cycle_before, expected));
    end
  endtask

  task automatic test_walk_full();
    longint taken;
    longint replay;
    longint commands;
    logic [31:0] head;
    logic [31:0] status;
    seq_t start;
    real share;

    media_fast();
    open_engine(random_base(), 10, 32'hFFFF_FE00 + urange(0, 511), 16'h0);
    drain("start-up requests");
    reg_write(REG_PACE, 32'h0);
    start = next_seq;

    // Pace 0: 512 records fill the walk queue and the port stays closed
    replay = u_media.replay_commands;
    taken = u_host.taken_writes;
    for (int i = 0; i < 530; i++) u_host.write_line(make_line(1 + i / 2048, (i / 16) % 128, i % 16), INJ_NONE, 0);
    u_host.read_line(make_line(5000, 3, 3), 0);
    cycles(2500);
    if (u_host.taken_writes - taken != 512) fail($sformatf("%0d writes taken with pace 0, the walk queue holds 512", u_host.taken_writes - taken));
    taken = u_host.taken_writes + u_host.taken_reads;
    cycles(400);
    if (u_host.taken_writes + u_host.taken_reads != taken) fail("request taken with a full walk queue");
    if (u_media.replay_commands != replay) fail("replay traffic with pace 0 and no waiting write");
    reg_expect(REG_HEAD, start, '1, "HEAD with pace 0");
    reg_expect(REG_TAIL, start + 512, '1, "TAIL with a full walk queue");
    reg_read(REG_STATUS, status);
    if (status[ST_WALK_EMPTY]) fail("STATUS.WALK_EMPTY with 512 records unreplayed");

    // Replay share of the media port against a foreground backlog
    reg_write(REG_PACE, 32'h4000);
    pool_random(2048, 64, 128, 16);
    traffic(500, 8, 100, 0);
    commands = u_media.commands;
    replay = u_media.replay_commands;
    traffic(3000, 8, 100, 0);
    share = real'(u_media.replay_commands - replay) / real'(u_media.commands - commands);
    $display("FIGURE replay_share_pace_4000 %0.3f", share);
    if (share < 0.25 - 0.02) fail($sformatf("replay took %0.3f of the media commands at pace 4000", share));
    wait_host_idle(40000, "pace share");

    // Pace accumulator against a standing backlog
    drain("pace share");
    reg_write(REG_PACE, 32'h0);
    for (int i = 0; i < 400; i++) u_host.write_line(make_line(200 + i / 2048, (i / 16) % 128, i % 16), INJ_NONE, 0);
    wait_host_idle(40000, "backlog");
    check_pace(16'h0100, 3000);
    check_pace(16'h1000, 1000);
    check_pace(16'h2AAA, 600);
    drain("walk queue");

    // Log wrap on the smallest log
    #(off_edge_ns);
    core_rst_n = 1'b0;
    sb_power_fail(1'b1);
    #(reset_ns);
    core_rst_n = 1'b1;
    open_engine(random_base(), 9, 32'h7FFF_FF00 + urange(0, 255), 16'h8000);
    pool_random(300, 4, 128, 16);
    traffic(7000, 8, 90, 0);
    reg_write(REG_PACE, 32'h0);
    traffic(1500, 8, 90, 0);
    reg_write(REG_PACE, 32'hC000);
    traffic(2000, 8, 90, 0);
    drain("log wrap");
    reg_read(REG_SAVED_HEAD, head);
    if (head != checkpoint_seq) fail($sformatf("SAVED_HEAD %h, last checkpoint on the media %h", head, checkpoint_seq));
    if (seq_before(head + 64, next_seq)) fail($sformatf("saved head %h more than 64 behind the head %h at rest", head, next_seq));
    note($sformatf("log wrap: %0d records, %0d checkpoints", next_seq - session_start, count_checkpoints));
  endtask

  // ==================================================================
  // Recovery
  // ==================================================================

  task automatic restart(int tears, int flips);
    power_fail(tears, flips, 1'b1);
    open_engine(log_base, $clog2(log_size), log_head_cfg, 16'h2000);
  endtask

  task automatic test_recovery();
    line_t line_b;
    line_t lines[$];
    int id;
    seq_t head;
    bit found;

    media_random();
    u_host.valid_percent = 80;
    open_engine(random_base(), 9, 32'hFFFF_FF80 + urange(0, 127), 16'h2000);
    pool_random(200, 8, 128, 16);

    // Mid-traffic power failure over single-bit errors and a torn record
    traffic(1500, 6, 85, 10);
    restart(1, 6);
    traffic(1500, 6, 85, 10);
    restart(0, 4);

    // Stale records past the end of a wrapped log
    reg_write(REG_PACE, 32'h8000);
    traffic(4000, 6, 95, 5);
    wait_host_idle(20000, "before a stale end");
    cycles(urange(0, 300));
    restart(0, 2);

    // No checkpoint: the walk starts at LOG_HEAD
    traffic(800, 6, 85, 0);
    #(off_edge_ns);
    core_rst_n = 1'b0;
    u_host.drop_in_flight();
    found = media_checkpoint(head);
    log_head_cfg = head;
    sb_flip(checkpoint_line(), 70);
    sb_flip(checkpoint_line(), 71);
    sb_power_fail(1'b1);
    #(reset_ns);
    core_rst_n = 1'b1;
    open_engine(log_base, $clog2(log_size), log_head_cfg, 16'h2000);
    if (!found) fail("no checkpoint on the media before it was corrupted");

    // A checkpoint line with a correct CRC under the record marker is no checkpoint
    traffic(600, 6, 85, 0);
    #(off_edge_ns);
    core_rst_n = 1'b0;
    u_host.drop_in_flight();
    found = media_checkpoint(head);
    log_head_cfg = head;
    mem[checkpoint_line()] = make_header(MARK_RECORD, '0, head + 32'h0001_0000, '0);
    sb_power_fail(1'b1);
    #(reset_ns);
    core_rst_n = 1'b1;
    open_engine(log_base, $clog2(log_size), log_head_cfg, 16'h2000);
    if (!found) fail("no checkpoint on the media before its marker was changed");

    case_uncorrectable_header();

    // A second power failure after a discarded record
    drain("before the second failure");
    reg_write(REG_PACE, 32'h0);
    lines.delete();
    for (int i = 0; i < 6; i++) begin
      lines.push_back(make_line(urange(9000, 9999), urange(0, 127), urange(0, 15)));
      u_host.write_line(lines[i], INJ_NONE, 0);
    end
    line_b = lines[5];
    wait_host_idle(5000, "records before a tear");
    cycles(50);
    #(off_edge_ns);
    core_rst_n = 1'b0;
    u_host.drop_in_flight();
    id = newest_write(lines[4]);
    sb_tear(writes[id].seq);
    sb_power_fail(1'b1);
    #(reset_ns);
    core_rst_n = 1'b1;
    open_engine(log_base, $clog2(log_size), log_head_cfg, 16'h0);
    if (newest_write(line_b) >= 0) fail("the record after the torn one survived the recovery");
    u_host.read_line(line_b, 0);
    u_host.write_line(line_b, INJ_NONE, 0);
    u_host.read_line(line_b, 0);
    wait_host_idle(5000, "write after a tear");
    cycles(50);
    restart(0, 0);
    u_host.read_line(line_b, 0);
    wait_host_idle(5000, "read after the second failure");
    drain("recovery");

    media_fast();
    u_host.valid_percent = 100;
    case_noop_at_conflict(1'b0);
    case_noop_at_conflict(1'b1);
    case_checkpoint_wait();
  endtask

  // TC-M1: an uncorrectable header word ends the log, and the next recovery renumbers
  task automatic case_uncorrectable_header();
    line_t line_a;
    line_t line_b;
    seq_t seq;

    drain("before an uncorrectable header");
    reg_write(REG_PACE, 32'h0);
    line_a = make_line(urange(9000, 9999), urange(0, 127), urange(0, 15));
    line_b = make_line(urange(9000, 9999), urange(0, 127), urange(0, 15));
    u_host.write_line(line_a, INJ_NONE, 0);
    u_host.write_line(line_b, INJ_NONE, 0);
    wait_host_idle(5000, "records before an uncorrectable header");
    cycles(50);
    #(off_edge_ns);
    core_rst_n = 1'b0;
    u_host.drop_in_flight();
    seq = writes[newest_write(line_a)].seq;
    sb_flip(header_line(seq), 64 + urange(0, 31));
    sb_flip(header_line(seq), 96 + urange(0, 31));
    records[seq].torn = 1'b1;
    sb_power_fail(1'b1);
    #(reset_ns);
    core_rst_n = 1'b1;
    open_engine(log_base, $clog2(log_size), log_head_cfg, 16'h0);
    reg_expect(REG_RECOVERY_END, seq, '1, "RECOVERY_END at an uncorrectable header");
    reg_expect(REG_TAIL, seq + seq_t'(log_size), '1, "TAIL after an uncorrectable header");
    if (newest_write(line_b) >= 0) fail("the record after the uncorrectable header survived the recovery");
    u_host.write_line(line_a, INJ_NONE, 0);
    wait_host_idle(5000, "rewrite after an uncorrectable header");
    cycles(50);
    restart(0, 0);
    u_host.read_line(line_a, 0);
    u_host.read_line(line_b, 0);
    wait_host_idle(5000, "reads after the renumbered recovery");
  endtask

  // TC-M3: a write of B that meets a conflict leaves a no-op record, and is logged once
  // after the clear of A. Line C holds the set's other way with a record before A's, which
  // is superseded, and one after it, so that the clear of A is the set's first effective
  // clear as in the one-way model. With power_fail_after_noop set, the core is reset just
  // after the no-op header is accepted.
  task automatic case_noop_at_conflict(bit power_fail_after_noop);
    line_t line_a;
    line_t line_b;
    line_t line_c;
    longint start;
    int first;
    int id_x;
    int id_b;
    seq_t noop_seq;
    int wait_cycles;

    reg_write(REG_PACE, 32'h0);
    line_c = make_line(urange(17001, 18000), urange(0, 63), urange(0, 15));
    line_a = same_set(line_c, 18001);
    line_b = same_set(line_c, 19001);
    u_host.write_line(line_c, INJ_NONE, 0);
    wait_host_idle(2000, "TC-M3 set-up");
    cycles(10);
    first = writes.size();
    start_take_log();
    start = u_host.cycle + 2;
    u_host.write_line(line_a, INJ_NONE, start);
    u_host.write_line(line_c, INJ_NONE, start + 4);
    u_host.write_line(line_b, INJ_NONE, start + 8);
    u_host.write_line(line_a, INJ_NONE, start + 9);
    u_host.read_line(line_b, start + 10);

    if (power_fail_after_noop) begin
      wait_cycles = 0;
      while (noops_of(line_b) == 0 && wait_cycles < 2000) begin
        @(posedge core_clk_out);
        wait_cycles++;
      end
      if (noops_of(line_b) == 0) fail("TC-M3: write of B left no no-op record");
      check_takes("TC-M3 before a power failure", '{0, 4, 8, 9, 10});
      noop_seq = '0;
      foreach (records[seq]) begin
        if (records[seq].kind == KIND_NOOP && records[seq].line == line_b && records[seq].session == session_id) noop_seq = seq;
      end
      power_fail(0, 0, 1'b1);
      open_engine(log_base, $clog2(log_size), log_head_cfg, 16'h0);
      if (!seq_before(noop_seq, expected_recovery_end)) begin
        fail($sformatf("TC-M3: recovery ended at %h, not past the no-op record %h", expected_recovery_end, noop_seq));
      end
      u_host.read_line(line_a, 0);
      u_host.read_line(line_b, 0);
      wait_host_idle(5000, "TC-M3 reads after recovery");
      drain("TC-M3 after recovery");
      return;
    end

    // B's record must follow the home write of A's record x
    id_x = -1;
    id_b = -1;
    wait_cycles = 0;
    while ((id_b < 0 || !writes[id_b].logged) && wait_cycles < 5000) begin
      @(posedge core_clk_out);
      wait_cycles++;
      for (int id = first; id < writes.size(); id++) begin
        if (writes[id].line == line_a && id_x < 0) id_x = id;
        if (writes[id].line == line_b) id_b = id;
      end
    end
    if (id_b < 0 || !writes[id_b].logged) fail("TC-M3: write of B not logged");
    else if (id_x < 0 || !writes[id_x].home_written) fail($sformatf("TC-M3: B logged as record %h before the home write of A", writes[id_b].seq));
    wait_host_idle(5000, "TC-M3");
    check_takes("TC-M3", '{0, 4, 8, 9, 10});
    drain("TC-M3");
    if (noops_of(line_b) != 1) fail($sformatf("TC-M3: write of B left %0d no-op records, expected 1", noops_of(line_b)));
    if (noops_of(line_a) == 0) fail("TC-M3: the write of A behind the waiting write of B left no no-op record");
  endtask

  // TC-M2: a checkpoint taken past a skipped record waits for the header of the write that
  // superseded it. The 63 records ahead of u are writes of one line G, and G and B are
  // written again while the media is stopped, so every record up to u is skipped without
  // media traffic and the head passes u while the header of v waits at the port.
  task automatic case_checkpoint_wait();
    for (int trial = 0; trial < 2; trial++) begin
      line_t line_b;
      line_t line_g;
      int id_v;
      seq_t start;
      longint checkpoints;
      logic [31:0] head;
      int wait_cycles;

      restart(0, 0);
      reg_write(REG_PACE, 32'h0);
      start = next_seq;
      line_b = make_line(urange(20001, 21000), urange(0, 63), urange(0, 15));
      line_g = make_line(urange(21001, 22000), urange(64, 127), urange(0, 15));
      for (int i = 0; i < 63; i++) u_host.write_line(line_g, INJ_NONE, 0);
      u_host.write_line(line_b, INJ_NONE, 0);
      wait_host_idle(5000, "TC-M2 records");
      cycles(20);

      u_media.stall = 1'b1;
      u_host.write_line(line_g, INJ_NONE, 0);
      u_host.write_line(line_b, INJ_NONE, 0);
      while (u_host.queue.size() > 0 || u_host.presenting) @(posedge core_clk_out);
      cycles(10);
      id_v = newest_write(line_b);
      checkpoints = count_checkpoints;
      reg_write(REG_PACE, 32'hFFFF);
      cycles(150);
      reg_read(REG_HEAD, head);
      if (head != start + 64) fail($sformatf("TC-M2: HEAD %h with the media stopped, expected %h past u", head, start + 64));

      u_media.burst_percent = 30;
      u_media.stall = 1'b0;
      wait_cycles = 0;
      while (count_checkpoints == checkpoints && wait_cycles < 5000) begin
        @(posedge core_clk_out);
        wait_cycles++;
      end
      u_media.burst_percent = 0;
      if (count_checkpoints == checkpoints) fail("TC-M2: no checkpoint after the head passed u");
      else if (!writes[id_v].logged) fail("TC-M2: checkpoint accepted before the header of B=v");
      else if (checkpoint_seq != start + 64) fail($sformatf("TC-M2: checkpoint of head %h, expected %h", checkpoint_seq, start + 64));

      power_fail(0, 0, 1'b1);
      open_engine(log_base, $clog2(log_size), log_head_cfg, 16'h0);
      if (newest_write(line_b) != id_v) fail("TC-M2: B=v did not survive the power failure");
      u_host.read_line(line_b, 0);
      u_host.read_line(line_g, 0);
      wait_host_idle(5000, "TC-M2 reads");
    end
    drain("TC-M2");
  endtask

  // ==================================================================
  // CRC and ECC errors in normal operation
  // ==================================================================

  task automatic check_counters(string what);
    reg_expect(REG_CRC_ERRORS, expect_crc_errors, '1, {"CRC_ERRORS ", what});
    reg_expect(REG_ECC_CORRECTED, expect_corrected, '1, {"ECC_CORRECTED ", what});
    reg_expect(REG_ECC_POISONED, expect_poisoned, '1, {"ECC_POISONED ", what});
    if (expect_crc_errors > 0) begin
      reg_expect(REG_CRC_ADDR_LO, expect_crc_line[31:0], '1, {"CRC_ERR_ADDR_LO ", what});
      reg_expect(REG_CRC_ADDR_HI, {30'h0, expect_crc_line[33:32]}, 32'h3, {"CRC_ERR_ADDR_HI ", what});
      reg_expect(REG_CRC_SEQ, expect_crc_seq, '1, {"CRC_ERR_SEQ ", what});
    end
  endtask

  task automatic test_errors();
    line_t lines[$];
    line_t line;
    logic [31:0] data;
    int kinds[7];

    media_fast();
    open_engine(random_base(), 10, urange(0, 32'hFFFF_FFFF), 16'h0);
    kinds[0] = INJ_LOG_SINGLE;
    kinds[1] = INJ_LOG_CHECK2;
    kinds[2] = INJ_LOG_DATA2;
    kinds[3] = INJ_LOG_CRC;
    kinds[4] = INJ_HDR_SINGLE;
    kinds[5] = INJ_HDR_MARKER;
    kinds[6] = INJ_HOST_SINGLE;

    // Each kind alone, read from the log and then from home
    foreach (kinds[k]) begin
      for (int i = 0; i < 2; i++) begin
        line = make_line(urange(1, 1000), urange(0, 127), urange(0, 15));
        lines.push_back(line);
        u_host.write_line(line, kinds[k], 0);
        u_host.write_line(make_line(urange(1001, 2000), urange(0, 127), urange(0, 15)), INJ_NONE, 0);
        u_host.read_line(line, 0);
        wait_host_idle(5000, "error record");
        reg_write(REG_PACE, 32'hFFFF);
        wait_status(ST_WALK_EMPTY, 1'b1, 20000, "error record replay");
        reg_write(REG_PACE, 32'h0);
        u_host.read_line(line, 0);
        wait_host_idle(5000, "read of an error line");
        check_counters($sformatf("after injection %0d", kinds[k]));
      end
    end
    check_home_all("after single errors", 1'b0);

    // Interrupts, write-one-to-clear and write-to-zero
    reg_read(REG_IRQ_STATUS, data);
    if (data[2:0] != 3'b101) fail($sformatf("IRQ_STATUS %h after CRC and poison errors, expected 5", data));
    hcycles(6);
    if (ahb_irq) fail("ahb_irq high with no interrupt enabled");
    reg_write(REG_IRQ_ENABLE, 32'h4);
    hcycles(6);
    if (!ahb_irq) fail("ahb_irq low with the poison interrupt enabled and set");
    reg_write(REG_IRQ_STATUS, 32'h1);
    hcycles(6);
    if (!ahb_irq) fail("ahb_irq fell when another status bit was cleared");
    reg_expect(REG_IRQ_STATUS, 32'h4, 32'h7, "IRQ_STATUS after clearing bit 0");
    reg_write(REG_IRQ_STATUS, 32'h0);
    reg_expect(REG_IRQ_STATUS, 32'h4, 32'h7, "IRQ_STATUS after writing 0");
    reg_write(REG_IRQ_STATUS, 32'h4);
    hcycles(6);
    if (ahb_irq) fail("ahb_irq high after its status bit was cleared");
    reg_write(REG_CRC_ERRORS, 32'h1234_5678);
    reg_write(REG_ECC_CORRECTED, 32'hFFFF_FFFF);
    reg_write(REG_ECC_POISONED, 32'h1);
    expect_crc_errors = 0;
    expect_corrected = 0;
    expect_poisoned = 0;
    reg_expect(REG_CRC_ERRORS, 0, '1, "CRC_ERRORS after a write");
    reg_expect(REG_ECC_CORRECTED, 0, '1, "ECC_CORRECTED after a write");
    reg_expect(REG_ECC_POISONED, 0, '1, "ECC_POISONED after a write");

    // A poisoned record mid-traffic, then enough writes to fill the walk queue twice
    reg_write(REG_IRQ_ENABLE, 32'h1);
    reg_write(REG_PACE, 32'h6000);
    pool_random(1500, 400, 128, 16);
    traffic(400, 6, 90, 0);
    line = make_line(urange(1, 1000), urange(0, 127), urange(0, 15));
    u_host.write_line(line, INJ_LOG_CRC, 0);
    u_host.write_line({23'(urange(1001, 2000)), line[10:0]}, INJ_NONE, 0);
    u_host.write_line({23'(urange(2001, 3000)), line[10:0]}, INJ_NONE, 0);
    u_host.read_line(line, 0);
    traffic(6000, 6, 95, 0);
    drain("after a poisoned record");
    check_counters("after traffic");
    hcycles(6);
    if (!ahb_irq) fail("ahb_irq low with the CRC interrupt enabled after a CRC error");
    reg_write(REG_IRQ_STATUS, 32'h7);
    hcycles(6);
    if (ahb_irq) fail("ahb_irq high after clearing");
  endtask

  // ==================================================================
  // Register port
  // ==================================================================

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] rdata;
    int resp;
    bit          writes_list [];
    logic [11:0] addrs [];
    logic [2:0]  sizes [];
    logic [31:0] wdatas [];
    logic [31:0] rdatas [];
    int          resps [];
    logic [11:0] unlisted [6];

    // Reset values while closed
    reg_expect(REG_ID, ID_VALUE, '1, "ID");
    reg_expect(REG_CTRL, 0, '1, "CTRL");
    reg_expect(REG_STATUS, 0, 32'h1B, "STATUS in the closed state");
    reg_expect(REG_PACE, 0, 32'hFFFF, "PACE");
    reg_expect(REG_LOG_BASE_LO, 0, '1, "LOG_BASE_LO");
    reg_expect(REG_LOG_BASE_HI, 0, 32'h3, "LOG_BASE_HI");
    reg_expect(REG_LOG_SIZE, 9, 32'h1F, "LOG_SIZE");
    reg_expect(REG_LOG_HEAD, 0, '1, "LOG_HEAD");
    reg_expect(REG_HEAD, 0, '1, "HEAD");
    reg_expect(REG_TAIL, 0, '1, "TAIL");
    reg_expect(REG_SAVED_HEAD, 0, '1, "SAVED_HEAD");
    reg_expect(REG_CRC_ERRORS, 0, '1, "CRC_ERRORS");
    reg_expect(REG_CRC_ADDR_LO, 0, '1, "CRC_ERR_ADDR_LO");
    reg_expect(REG_CRC_ADDR_HI, 0, 32'h3, "CRC_ERR_ADDR_HI");
    reg_expect(REG_CRC_SEQ, 0, '1, "CRC_ERR_SEQ");
    reg_expect(REG_ECC_CORRECTED, 0, '1, "ECC_CORRECTED");
    reg_expect(REG_ECC_POISONED, 0, '1, "ECC_POISONED");
    reg_expect(REG_IRQ_STATUS, 0, 32'h7, "IRQ_STATUS");
    reg_expect(REG_IRQ_ENABLE, 0, 32'h7, "IRQ_ENABLE");
    reg_expect(REG_RECOVERY_END, 0, '1, "RECOVERY_END");

    // Read and write registers
    for (int i = 0; i < 4; i++) begin
      value = 32'(rand64());
      reg_write(REG_PACE, value);
      reg_expect(REG_PACE, value, 32'hFFFF, "PACE");
      value = 32'(rand64());
      reg_write(REG_LOG_BASE_LO, value);
      reg_expect(REG_LOG_BASE_LO, value, '1, "LOG_BASE_LO");
      value = 32'(rand64());
      reg_write(REG_LOG_BASE_HI, value);
      reg_expect(REG_LOG_BASE_HI, value, 32'h3, "LOG_BASE_HI");
      value = urange(9, 20);
      reg_write(REG_LOG_SIZE, value);
      reg_expect(REG_LOG_SIZE, value, 32'h1F, "LOG_SIZE");
      value = 32'(rand64());
      reg_write(REG_LOG_HEAD, value);
      reg_expect(REG_LOG_HEAD, value, '1, "LOG_HEAD");
      value = 32'(rand64());
      reg_write(REG_IRQ_ENABLE, value);
      reg_expect(REG_IRQ_ENABLE, value, 32'h7, "IRQ_ENABLE");
    end
    reg_write(REG_IRQ_ENABLE, 0);

    // Read-only registers ignore writes
    reg_write(REG_ID, 32'(rand64()));
    reg_expect(REG_ID, ID_VALUE, '1, "ID after a write");
    reg_write(REG_HEAD, 32'(rand64()));
    reg_write(REG_TAIL, 32'(rand64()));
    reg_write(REG_SAVED_HEAD, 32'(rand64()));
    reg_write(REG_RECOVERY_END, 32'(rand64()));
    reg_write(REG_CRC_SEQ, 32'(rand64()));
    reg_write(REG_CRC_ADDR_LO, 32'(rand64()));
    reg_expect(REG_HEAD, 0, '1, "HEAD after a write");
    reg_expect(REG_TAIL, 0, '1, "TAIL after a write");
    reg_expect(REG_SAVED_HEAD, 0, '1, "SAVED_HEAD after a write");
    reg_expect(REG_RECOVERY_END, 0, '1, "RECOVERY_END after a write");
    reg_expect(REG_CRC_SEQ, 0, '1, "CRC_ERR_SEQ after a write");
    reg_expect(REG_CRC_ADDR_LO, 0, '1, "CRC_ERR_ADDR_LO after a write");
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    reg_expect(REG_CTRL, 0, '1, "CTRL after a write");
    reg_expect(REG_STATUS, 0, 32'h1B, "STATUS after a write to CTRL without START");

    // Unlisted offsets
    unlisted[0] = 12'h050;
    unlisted[1] = 12'h054;
    unlisted[2] = 12'h080;
    unlisted[3] = 12'h100;
    unlisted[4] = 12'h7FC;
    unlisted[5] = 12'hFFC;
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], 32'(rand64()));
      reg_expect(unlisted[i], 0, '1, $sformatf("unlisted offset %h", unlisted[i]));
    end

    // Sizes other than 32 bits
    reg_write(REG_PACE, 32'h1234);
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      reg_access_size(1'b1, REG_PACE, 3'(size), 32'h0000_4321, rdata, resp);
      if (resp != ERROR) fail($sformatf("write with size %0d answered %0d, expected ERROR", size, resp));
      reg_access_size(1'b0, REG_PACE, 3'(size), 32'h0, rdata, resp);
      if (resp != ERROR) fail($sformatf("read with size %0d answered %0d, expected ERROR", size, resp));
    end
    reg_expect(REG_PACE, 32'h1234, 32'hFFFF, "PACE after writes of the wrong size");

    // Back-to-back transfers take effect once, in order
    writes_list = new[8];
    addrs = new[8];
    sizes = new[8];
    wdatas = new[8];
    writes_list[0] = 1; addrs[0] = REG_PACE;     wdatas[0] = 32'h0000_A5A5;
    writes_list[1] = 0; addrs[1] = REG_PACE;     wdatas[1] = 0;
    writes_list[2] = 1; addrs[2] = REG_PACE;     wdatas[2] = 32'h0000_5A5A;
    writes_list[3] = 0; addrs[3] = REG_PACE;     wdatas[3] = 0;
    writes_list[4] = 0; addrs[4] = REG_ID;       wdatas[4] = 0;
    writes_list[5] = 1; addrs[5] = REG_LOG_HEAD; wdatas[5] = 32'hCAFE_0001;
    writes_list[6] = 0; addrs[6] = REG_LOG_HEAD; wdatas[6] = 0;
    writes_list[7] = 1; addrs[7] = 12'h0C0;      wdatas[7] = 32'h1;
    foreach (sizes[i]) sizes[i] = 3'd2;
    u_ahb.pipeline(8, writes_list, addrs, sizes, wdatas, rdatas, resps);
    foreach (resps[i]) if (resps[i] != OKAY) fail($sformatf("pipelined transfer %0d answered %0d", i, resps[i]));
    if (rdatas[1][15:0] != 16'hA5A5) fail($sformatf("pipelined read of PACE gave %h", rdatas[1]));
    if (rdatas[3][15:0] != 16'h5A5A) fail($sformatf("pipelined read of PACE gave %h", rdatas[3]));
    if (rdatas[4] != ID_VALUE) fail($sformatf("pipelined read of ID gave %h", rdatas[4]));
    if (rdatas[6] != 32'hCAFE_0001) fail($sformatf("pipelined read of LOG_HEAD gave %h", rdatas[6]));

    // Access while the core is in reset
    #(off_edge_ns);
    core_rst_n = 1'b0;
    hcycles(4);
    reg_access(1'b1, REG_LOG_HEAD, 32'h7777_7777, rdata, resp);
    if (resp != ERROR) fail($sformatf("write while the core is in reset answered %0d", resp));
    reg_access(1'b0, REG_ID, 0, rdata, resp);
    if (resp != ERROR) fail($sformatf("read while the core is in reset answered %0d", resp));
    #(reset_ns);
    core_rst_n = 1'b1;
    after_core_reset();
    reg_expect(REG_LOG_HEAD, 0, '1, "LOG_HEAD after a write in core reset and the reset");
    reg_expect(REG_PACE, 0, 32'hFFFF, "PACE after the core reset");

    // A LOG_SIZE out of range is taken as 9, and STATUS during the walk
    media_fast();
    hold_recovery = 1'b1;
    open_engine(random_base(), 25, urange(0, 32'hFFFF_FFFF), 16'h0);
    hold_recovery = 1'b0;
    reg_expect(REG_LOG_SIZE, 9, 32'h1F, "LOG_SIZE written as 25");
    for (int i = 0; i < 20; i++) u_host.write_line(make_line(urange(1, 1000), urange(0, 127), urange(0, 15)), INJ_NONE, 0);
    drain("LOG_SIZE 25");

    // Configuration locked once open, START ignored
    reg_write(REG_IRQ_ENABLE, 32'h2);
    reg_read(REG_LOG_BASE_LO, data);
    reg_write(REG_LOG_BASE_LO, ~data);
    reg_expect(REG_LOG_BASE_LO, data, '1, "LOG_BASE_LO written while open");
    reg_read(REG_LOG_BASE_HI, data);
    reg_write(REG_LOG_BASE_HI, ~data);
    reg_expect(REG_LOG_BASE_HI, data, 32'h3, "LOG_BASE_HI written while open");
    reg_read(REG_LOG_SIZE, data);
    reg_write(REG_LOG_SIZE, 32'd12);
    reg_expect(REG_LOG_SIZE, data, 32'h1F, "LOG_SIZE written while open");
    reg_read(REG_LOG_HEAD, data);
    reg_write(REG_LOG_HEAD, ~data);
    reg_expect(REG_LOG_HEAD, data, '1, "LOG_HEAD written while open");
    reg_write(REG_CTRL, 32'h1);
    cycles(200);
    reg_expect(REG_STATUS, 32'h5, 32'h1F, "STATUS after START while open");
    reg_expect(REG_RECOVERY_END, expected_recovery_end, '1, "RECOVERY_END after START while open");

    // Recovery-done interrupt
    reg_write(REG_IRQ_ENABLE, 32'h2);
    #(off_edge_ns);
    core_rst_n = 1'b0;
    sb_power_fail(1'b1);
    #(reset_ns);
    core_rst_n = 1'b1;
    after_core_reset();
    reg_write(REG_LOG_BASE_LO, log_base[31:0]);
    reg_write(REG_LOG_BASE_HI, {30'h0, log_base[33:32]});
    reg_write(REG_LOG_HEAD, log_head_cfg);
    reg_write(REG_IRQ_ENABLE, 32'h2);
    sb_expect_recovery();
    phase = PH_RECOVERY;
    reg_write(REG_CTRL, 32'h1);
    wait_status(ST_OPEN, 1'b1, 100000, "reopen");
    hcycles(6);
    if (!ahb_irq) fail("ahb_irq low after the recovery with its interrupt enabled");
    reg_write(REG_IRQ_STATUS, 32'h5);
    reg_expect(REG_IRQ_STATUS, 32'h2, 32'h7, "IRQ_STATUS after clearing other bits");
    reg_write(REG_IRQ_STATUS, 32'h2);
    hcycles(6);
    if (ahb_irq) fail("ahb_irq high after the recovery-done status was cleared");
    for (int i = 0; i < 20; i++) u_host.write_line(make_line(urange(1, 1000), urange(0, 127), urange(0, 15)), INJ_NONE, 0);
    drain("registers");
  endtask

  // ==================================================================
  // Resets
  // ==================================================================

  // Waits until the engine no longer needs the core clock stopped
  task automatic hold_core_reset_after_clock();
    @(posedge core_clk_out);
    #(reset_ns);
  endtask

  // Register write in flight while one or more resets hit a given cycle
  task automatic reset_in_transfer(int which, int at_cycle);
    logic [31:0] rdata;
    logic [31:0] previous;
    logic [31:0] value;
    int resp;
    reg_read(REG_PACE, previous);
    value = {16'h0, 16'(urange(1, 65535))};
    fork
      reg_access(1'b1, REG_PACE, value, rdata, resp);
      begin
        hcycles(at_cycle + 1);
        if (which[0]) clk_rst_n = 1'b0;
        if (which[1]) core_rst_n = 1'b0;
        if (which[2]) hresetn = 1'b0;
        if (which[1]) sb_power_fail(1'b0);
        #(reset_ns);
        if (which[0]) clk_rst_n = 1'b1;
        if (which[2]) hresetn = 1'b1;
        if (which[1]) begin
          if (which[0]) hold_core_reset_after_clock();
          core_rst_n = 1'b1;
        end
      end
    join
    if (resp == 3) fail($sformatf("register write timed out with resets %0d at cycle %0d", which, at_cycle));
    if (which == 1 && resp != OKAY) fail($sformatf("register write answered %0d across a clock mux reset", resp));
    if (which[2] == 0 && resp == 2) fail("register write abandoned without a fabric reset");
    wait (clk_rst_n && core_rst_n && hresetn);
    after_core_reset();
    reg_read(REG_PACE, rdata);
    if (which[1]) begin
      if (resp == ERROR && rdata[15:0] != 0) fail($sformatf("PACE %h after an ERROR write and a core reset", rdata));
      if (rdata[15:0] != 0 && rdata[15:0] != value[15:0]) fail($sformatf("PACE %h after a core reset", rdata));
    end else if (which[2]) begin
      if (rdata[15:0] != previous[15:0] && rdata[15:0] != value[15:0]) fail($sformatf("PACE %h after a fabric reset in a write", rdata));
    end else begin
      if (rdata[15:0] != value[15:0]) fail($sformatf("PACE %h after a clock mux reset, written %h", rdata, value));
    end
  endtask

  task automatic test_resets();
    logic [31:0] rdata;
    int resp;
    longint taken;
    int span;

    media_random();
    u_host.valid_percent = 80;
    u_host.ready_percent = 70;
    open_engine(random_base(), 10, urange(0, 32'hFFFF_FFFF), 16'h3000);
    pool_random(120, 6, 32, 16);

    // Core reset alone in mid-traffic, then a request and a register access in its first cycle
    traffic(800, 6, 70, 0);
    fork
      power_fail(0, 0, 1'b1);
      begin
        #(5.0);
        reg_access(1'b0, REG_ID, 0, rdata, resp);
        if (resp != ERROR) fail($sformatf("register read in core reset answered %0d", resp));
      end
    join
    add_request(70, 0);
    reg_access(1'b0, REG_STATUS, 0, rdata, resp);
    if (resp == OKAY && rdata[ST_OPEN]) fail("STATUS.OPEN set in the first cycle after a core reset");
    if (resp != OKAY && resp != ERROR) fail($sformatf("register read after a core reset answered %0d", resp));
    cycles(100);
    if (fg_req_ready) fail("fg_req_ready high after a core reset before START");
    open_engine(log_base, $clog2(log_size), log_head_cfg, 16'h3000);

    // Fabric reset alone in mid-traffic and in a register write
    traffic(300, 6, 70, 0);
    taken = u_host.taken_writes + u_host.taken_reads;
    fork
      traffic(200, 6, 70, 0);
      begin
        #(urange(50, 2450) * 0.001);
        hresetn = 1'b0;
        #(reset_ns);
        hresetn = 1'b1;
        reg_read(REG_PACE, rdata);
        if (rdata[15:0] != 16'h3000) fail($sformatf("PACE %h after a fabric reset", rdata));
      end
    join
    if (u_host.taken_writes + u_host.taken_reads == taken) fail("foreground stopped during a fabric reset");

    // Clock mux reset alone in mid-traffic, at either rate
    for (int rate = 0; rate < 2; rate++) begin
      wait_host_idle(20000, "before a rate change");
      drain("before a rate change");
      rate_sel = rate[0];
      cycles(200);
      fork
        traffic(300, 6, 70, 0);
        begin
          #(urange(50, 2450) * 0.001);
          clk_rst_n = 1'b0;
          #(reset_ns);
          clk_rst_n = 1'b1;
          reg_read(REG_PACE, rdata);
          if (rdata[15:0] != 16'h3000) fail($sformatf("PACE %h after a clock mux reset", rdata));
        end
      join
      cycles(300);
      if (rate == 1 && (u_clock.last_period < period_b_ns - 0.01 || u_clock.last_period > period_b_ns + 0.01)) begin
        fail($sformatf("core clock period %0.4f ns after a clock mux reset with rate_sel 1", u_clock.last_period));
      end
    end

    // Core reset of the minimum length at the derated rate
    traffic(300, 6, 70, 0);
    power_fail(0, 0, 1'b1);
    open_engine(log_base, $clog2(log_size), log_head_cfg, 16'h3000);
    traffic(300, 6, 70, 0);
    drain("derated core reset");
    rate_sel = 1'b0;
    cycles(200);

    // All resets together in mid-traffic
    traffic(400, 6, 70, 0);
    #(urange(50, 2450) * 0.001);
    clk_rst_n = 1'b0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    u_host.drop_in_flight();
    sb_power_fail(1'b1);
    #(reset_ns);
    clk_rst_n = 1'b1;
    hresetn = 1'b1;
    hold_core_reset_after_clock();
    core_rst_n = 1'b1;
    reg_access(1'b0, REG_ID, 0, rdata, resp);
    if (resp == OKAY && rdata != ID_VALUE) fail($sformatf("ID %h in the first cycle after the resets", rdata));
    open_engine(log_base, $clog2(log_size), log_head_cfg, 16'h3000);

    // Core and fabric resets together, released together
    traffic(300, 6, 70, 0);
    #(off_edge_ns);
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    u_host.drop_in_flight();
    sb_power_fail(1'b1);
    #(reset_ns);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    open_engine(log_base, $clog2(log_size), log_head_cfg, 16'h3000);
    traffic(300, 6, 70, 0);
    drain("resets");

    // Each reset in each cycle of a register write
    reg_access(1'b1, REG_PACE, 32'h1, rdata, resp);
    span = u_ahb.last_waits + 3;
    note($sformatf("register write takes %0d wait states", u_ahb.last_waits));
    for (int which = 1; which < 8; which++) begin
      for (int at_cycle = 0; at_cycle <= span; at_cycle++) reset_in_transfer(which, at_cycle);
    end
    media_fast();
    open_engine(log_base, $clog2(log_size), log_head_cfg, 16'h3000);
    for (int i = 0; i < 50; i++) add_request(70, 0);
    drain("after resets in transfers");
  endtask

  // ==================================================================
  // Fabric reset behind an interconnect
  // ==================================================================

  localparam int WINDOW_WRITE_FIRST = 0;
  localparam int WINDOW_READ_FIRST  = 1;
  localparam int WINDOW_SIZE        = 2;
  localparam int WINDOW_CORE_RESET  = 3;

  string window_names [4] = '{"write first", "read first", "wrong size", "core in reset"};

  // PACE as the window's transfers leave it, and the last value read
  logic [31:0] window_pace;
  int          window_served [4];
  int          window_refused [4];

  function automatic string register_name(logic [11:0] addr);
    return (addr == REG_ID) ? "ID" : "PACE";
  endfunction

  // hresetn, and core_rst_n for the core case, held for the minimum
  // length with the master idle, then released at a phase after an hclk
  // rising edge. Edge 1 is the first rising edge after the release, and
  // the first address phase is taken at address_edge. For a missed
  // release the master leaves reset 50 ps before edge 1 and hresetn
  // reaches the slave 10 ps after it. That stands for a rise in the
  // synchronizer's setup window that it resolves low, so its output
  // rises at edge 3.
  task automatic fabric_window_case(int kind, real release_phase, bit missed, int address_edge);
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] pace;
    logic [31:0] expected;
    logic [31:0] data;
    bit          writes [];
    logic [11:0] addrs [];
    logic [2:0]  sizes [];
    logic [31:0] wdatas [];
    logic [31:0] rdatas [];
    int          resps [];
    int          write_resp;
    bit          idle_selected;
    string       where;
    string       what;

    where = $sformatf("fabric release, %s, %s, address phase at edge %0d", window_names[kind],
                      missed ? "rise 10 ps after edge 1" : $sformatf("rise %0.3f ns after an hclk edge", release_phase),
                      address_edge);
    previous = window_pace;
    do value = 32'(urange(1, 65535)); while (value == previous);

    // Transfers of the window, pipelined
    case (kind)
      WINDOW_WRITE_FIRST: begin
        writes = '{1'b1, 1'b0, 1'b0};
        addrs = '{REG_PACE, REG_PACE, REG_ID};
        sizes = '{3'd2, 3'd2, 3'd2};
      end
      WINDOW_READ_FIRST: begin
        writes = '{1'b0, 1'b0, 1'b1, 1'b0};
        addrs = '{REG_ID, REG_PACE, REG_PACE, REG_PACE};
        sizes = '{3'd2, 3'd2, 3'd2, 3'd2};
      end
      WINDOW_SIZE: begin
        writes = '{1'b1, 1'b0, 1'b0};
        addrs = '{REG_PACE, REG_PACE, REG_PACE};
        sizes = '{3'(urange(0, 1)), 3'(urange(3, 7)), 3'd2};
      end
      default: begin
        writes = '{1'b1, 1'b0};
        addrs = '{REG_PACE, REG_ID};
        sizes = '{3'd2, 3'd2};
      end
    endcase
    wdatas = new[writes.size()];
    foreach (wdatas[i]) wdatas[i] = writes[i] ? value : 32'(rand64());

    // Reset with no transfer outstanding
    hcycles(urange(1, 3));
    #(off_edge_ns + urange(0, 2000) * 0.001);
    hresetn = 1'b0;
    if (kind == WINDOW_CORE_RESET) core_rst_n = 1'b0;
    #(reset_ns);
    @(posedge hclk);
    if (missed) begin
      #(period_h_ns - 0.05);
      master_released = 1'b1;
      fork
        begin
          @(posedge hclk);
          #(0.01);
          hresetn = 1'b1;
          #(u_ahb.drive_delay);
          master_released = 1'b0;
        end
      join_none
    end else begin
      if (release_phase > 0.0) #(release_phase);
      hresetn = 1'b1;
      if (release_phase == 0.0) #(u_ahb.drive_delay);
    end

    // The edges before the address phase carry IDLE, selected in half the cases
    idle_selected = chance(50);
    wait (master_hresetn);
    if (address_edge == 1) begin
      u_ahb.pipeline(writes.size(), writes, addrs, sizes, wdatas, rdatas, resps, 1'b1);
    end else begin
      u_ahb.ahb_hsel = idle_selected;
      repeat (address_edge - 2) @(posedge hclk);
      u_ahb.pipeline(writes.size(), writes, addrs, sizes, wdatas, rdatas, resps);
    end
    if (kind == WINDOW_CORE_RESET) begin
      core_rst_n = 1'b1;
      after_core_reset();
    end

    // Each transfer served or refused with ERROR, in order
    pace = previous;
    write_resp = -1;
    foreach (resps[i]) begin
      what = $sformatf("%s of %s with size %0d", writes[i] ? "write" : "read", register_name(addrs[i]), sizes[i]);
      if (writes[i] && sizes[i] == 3'd2) write_resp = resps[i];
      if (i == 0 && resps[i] == OKAY) window_served[kind]++;
      if (i == 0 && resps[i] == ERROR) window_refused[kind]++;
      if (resps[i] != OKAY && resps[i] != ERROR) begin
        fail($sformatf("%s: %s ended with status %0d", where, what, resps[i]));
      end else if ((sizes[i] != 3'd2 || kind == WINDOW_CORE_RESET) && resps[i] != ERROR) begin
        fail($sformatf("%s: %s answered OKAY, expected ERROR", where, what));
      end else if (resps[i] == OKAY && writes[i]) begin
        pace = wdatas[i];
      end else if (resps[i] == OKAY) begin
        expected = (addrs[i] == REG_ID) ? ID_VALUE : {16'h0, pace[15:0]};
        if (rdatas[i] !== expected) begin
          fail($sformatf("%s: %s answered OKAY with %h, expected %h%s", where, what, rdatas[i], expected,
                         (rdatas[i] === previous) ? ", the value read before the reset" : ""));
        end
      end
    end

    // A core reset clears PACE whatever the window did
    if (kind == WINDOW_CORE_RESET) pace = 0;
    reg_read(REG_PACE, data);
    if (data[15:0] !== pace[15:0]) begin
      if (write_resp == OKAY && data[15:0] === previous[15:0]) begin
        fail($sformatf("%s: write of PACE answered OKAY without effect, PACE reads %h, written %h", where, data, value));
      end else if (write_resp == ERROR && data[15:0] === value[15:0]) begin
        fail($sformatf("%s: write of PACE answered ERROR and took effect", where));
      end else begin
        fail($sformatf("%s: PACE reads %h after the window, expected %h", where, data, pace));
      end
    end
    window_pace = data;
  endtask

  // Every window case with hresetn rising on an hclk edge, at a random
  // phase, 50 ps before edge 1 and 10 ps after it
  task automatic test_fabric_release();
    reg_write(REG_PACE, 32'(urange(1, 65535)));
    reg_read(REG_PACE, window_pace);
    for (int address_edge = 1; address_edge <= 3; address_edge++) begin
      for (int kind = 0; kind < 4; kind++) begin
        fabric_window_case(kind, 0.0, 1'b0, address_edge);
        fabric_window_case(kind, urange(50, 2400) * 0.001, 1'b0, address_edge);
        fabric_window_case(kind, period_h_ns - 0.05, 1'b0, address_edge);
        fabric_window_case(kind, 0.0, 1'b1, address_edge);
      end
    end
    foreach (window_names[kind]) begin
      note($sformatf("fabric release, %s: first transfer served %0d times, answered ERROR %0d times", window_names[kind],
                     window_served[kind], window_refused[kind]));
    end

    // The requests offered at power-on are taken once the engine opens
    media_fast();
    open_engine(random_base(), 9, urange(0, 32'hFFFF_FFFF), 16'h0);
  endtask

  // Outputs of the AHB slave while hresetn is low, checked 50 ps after
  // its fall, at every hclk edge and at every change of either output.
  // The 50 ps cover the 10 ps that a flop of the netlist models takes
  // from its clear to its output.
  localparam real reset_settle_ns = 0.05;

  bit    reset_watch;
  bit    reset_reported;
  string reset_situation;
  int    reset_pulses;

  function automatic void check_reset_outputs();
    if (!reset_reported && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      fail($sformatf("fabric reset %s: ahb_hreadyout %b and ahb_hresp %b while hresetn is low, expected 1 and 0",
                     reset_situation, ahb_hreadyout, ahb_hresp));
      reset_reported = 1'b1;
    end
  endfunction

  always @(ahb_hreadyout or ahb_hresp or hclk) begin
    if (reset_watch && !hresetn) check_reset_outputs();
  end

  task automatic fabric_reset_pulse(string situation);
    reset_situation = situation;
    reset_reported = 1'b0;
    hresetn = 1'b0;
    #(reset_settle_ns);
    check_reset_outputs();
    reset_watch = 1'b1;
    #(reset_ns - reset_settle_ns);
    check_reset_outputs();
    reset_watch = 1'b0;
    hresetn = 1'b1;
    reset_pulses++;
  endtask

  // A fabric reset in a transfer: for a word, in the wait state that
  // follows a given number of data phase edges; for another size, in the
  // first cycle of its ERROR response
  task automatic fabric_reset_in_transfer(bit write, logic [2:0] size, int data_edges, string situation);
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] rdata;
    int resp;
    bit asserted;
    reg_read(REG_PACE, previous);
    do value = 32'(urange(1, 65535)); while (value == previous);
    asserted = 1'b0;
    fork
      reg_access_size(write, REG_PACE, size, value, rdata, resp);
      begin
        do @(posedge hclk); while (!(ahb_hsel && ahb_htrans[1] && ahb_hready));
        if (size == 3'd2) repeat (data_edges) @(posedge hclk);
        else wait (ahb_hresp === 1'b1);
        #(urange(50, 2000) * 0.001);
        if (ahb_hreadyout === 1'b0 && ahb_hresp === (size != 3'd2)) begin
          asserted = 1'b1;
          fabric_reset_pulse(situation);
        end
      end
    join
    if (!asserted) fail($sformatf("fabric reset %s: the cycle had passed before the reset", situation));
    if (resp != 2) fail($sformatf("fabric reset %s: the transfer answered %0d, expected to be abandoned", situation, resp));
    reg_read(REG_PACE, rdata);
    if (rdata[15:0] !== previous[15:0] && !(write && size == 3'd2 && rdata[15:0] === value[15:0])) begin
      fail($sformatf("fabric reset %s: PACE %h after the reset, was %h, written %h", situation, rdata, previous, value));
    end
  endtask

  task automatic test_fabric_reset();
    logic [31:0] pace;
    media_fast();
    pace = 32'(urange(1, 65535));
    open_engine(random_base(), 9, urange(0, 32'hFFFF_FFFF), 16'(pace));

    // In normal operation with no transfer to the slave, the master idle
    // with and without HSEL
    for (int i = 0; i < 6; i++) begin
      hcycles(urange(1, 4));
      #(urange(50, 2450) * 0.001);
      fabric_reset_pulse("with no transfer");
      reg_expect(REG_PACE, pace, 32'hFFFF, "PACE after a fabric reset");
    end

    // In a wait state of a write and of a read, at the first and second data phase edge
    for (int i = 0; i < 4; i++) begin
      fabric_reset_in_transfer(i[0], 3'd2, i / 2, $sformatf("in a wait state of a %s", i[0] ? "write" : "read"));
    end

    // In the first cycle of an ERROR response
    for (int i = 0; i < 2; i++) begin
      fabric_reset_in_transfer(i[0], 3'(urange(0, 1)), 0, $sformatf("in the first cycle of an ERROR response to a %s",
                                                                    i[0] ? "write" : "read"));
    end
    note($sformatf("fabric reset: %0d resets with HREADYOUT and HRESP checked throughout", reset_pulses));
  endtask

  // A new hresetn in the data phase of a write taken before the fabric
  // synchronizer releases. The write's address phase is taken at edge 2,
  // and hresetn falls again before edge 3, 4 or 5 while the master drives
  // random HWDATA. The register must then hold its old value or the
  // written one.
  bit   reassert_watch;
  int   reassert_busy_edges;
  int   reassert_kept [3:5];
  int   reassert_taken [3:5];
  int   reassert_most_busy [3:5];

  always @(posedge hclk) begin
    if (reassert_watch && !hresetn && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) reassert_busy_edges++;
  end

  task automatic fabric_reassert_case(logic [11:0] addr, bit missed, int reset_edge, real offset,
                                      inout logic [31:0] pace, inout logic [31:0] irq_enable);
    logic [31:0] mask;
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] other;
    logic [11:0] other_addr;
    logic [31:0] other_expected;
    logic [31:0] other_mask;
    bit          writes [];
    logic [11:0] addrs [];
    logic [2:0]  sizes [];
    logic [31:0] wdatas [];
    logic [31:0] rdatas [];
    int          resps [];
    real         release_phase;
    bit          taken;
    string       name;
    string       other_name;
    string       where;

    name = (addr == REG_PACE) ? "PACE" : "IRQ_ENABLE";
    mask = (addr == REG_PACE) ? 32'hFFFF : 32'h7;
    other_addr = (addr == REG_PACE) ? REG_IRQ_ENABLE : REG_PACE;
    other_name = (addr == REG_PACE) ? "IRQ_ENABLE" : "PACE";
    other_mask = (addr == REG_PACE) ? 32'h7 : 32'hFFFF;
    release_phase = urange(50, 2400) * 0.001;
    where = $sformatf("fabric reassert, new reset %0.3f ns before edge %0d, release at edge %0d (%s)", offset,
                      reset_edge, missed ? 3 : 2,
                      missed ? "rise 10 ps after edge 1" : $sformatf("rise %0.3f ns after an hclk edge", release_phase));

    // Known values
    reg_expect(REG_PACE, pace, 32'hFFFF, "PACE before a fabric reassert case");
    reg_expect(REG_IRQ_ENABLE, irq_enable, 32'h7, "IRQ_ENABLE before a fabric reassert case");
    previous = (addr == REG_PACE) ? pace : irq_enable;
    other_expected = (addr == REG_PACE) ? irq_enable : pace;
    do value = 32'(rand64()); while ((value & mask) == (previous & mask) || (addr == REG_PACE && value[15:0] == 16'h0));
    writes = '{1'b1};
    addrs = '{addr};
    sizes = '{3'd2};
    wdatas = '{value};

    // Reset with no transfer outstanding
    hcycles(urange(1, 3));
    #(off_edge_ns + urange(0, 2000) * 0.001);
    hresetn = 1'b0;
    #(reset_ns);
    @(posedge hclk);
    if (missed) begin
      #(period_h_ns - 0.05);
      master_released = 1'b1;
    end else begin
      #(release_phase);
      hresetn = 1'b1;
    end
    u_ahb.ahb_hsel = chance(50);

    // The write, and the new reset in its data phase
    taken = 1'b0;
    fork
      u_ahb.pipeline(1, writes, addrs, sizes, wdatas, rdatas, resps);
      begin
        @(posedge hclk);
        if (missed) begin
          #(0.01);
          hresetn = 1'b1;
          #(u_ahb.drive_delay);
          master_released = 1'b0;
        end
        @(posedge hclk);
        taken = ahb_hsel && ahb_htrans == 2'b10 && ahb_hwrite && ahb_hready && ahb_haddr == addr;
        repeat (reset_edge - 3) @(posedge hclk);
        #(period_h_ns - offset);
        u_ahb.reset_wdata_mask = mask;
        u_ahb.reset_wdata_avoid = '{previous, value};
        u_ahb.reset_wdata_random = 1'b1;
        reassert_busy_edges = 0;
        reassert_watch = 1'b1;
        hresetn = 1'b0;
        #(reset_ns);
        hresetn = 1'b1;
        reassert_watch = 1'b0;
        u_ahb.reset_wdata_random = 1'b0;
      end
    join
    if (!taken) fail($sformatf("%s: the address phase of the write of %s was not taken at edge 2", where, name));
    if (resps[0] != 2) fail($sformatf("%s: the write of %s answered %0d, expected to be abandoned", where, name, resps[0]));

    // Old or written value, the other register untouched
    hcycles(20);
    reg_read(addr, data);
    reg_read(other_addr, other);
    if ((data & mask) === (previous & mask)) begin
      reassert_kept[reset_edge]++;
    end else if ((data & mask) === (value & mask)) begin
      reassert_taken[reset_edge]++;
    end else begin
      fail($sformatf("%s: %s reads %h, neither the old value nor the written one (old %h, written %h)", where, name, data,
                     previous, value));
    end
    if ((other & other_mask) !== (other_expected & other_mask)) begin
      fail($sformatf("%s: %s reads %h after a write of %s, expected %h", where, other_name, other, name, other_expected));
    end
    if (reassert_busy_edges > 2) begin
      fail($sformatf("%s: ahb_hreadyout low or ahb_hresp high at %0d hclk edges of the reset, at most 2", where,
                     reassert_busy_edges));
    end
    if (reassert_busy_edges > reassert_most_busy[reset_edge]) reassert_most_busy[reset_edge] = reassert_busy_edges;
    if (addr == REG_PACE) pace = data;
    else irq_enable = data;
  endtask

  // Both registers, both releases, each of the three edges and three
  // offsets in the cycle
  task automatic test_fabric_reassert();
    logic [31:0] pace;
    logic [31:0] irq_enable;
    real offsets [3];
    media_fast();
    pace = 32'(urange(1, 65535));
    open_engine(random_base(), 9, urange(0, 32'hFFFF_FFFF), 16'(pace));
    irq_enable = 32'(urange(1, 7));
    reg_write(REG_IRQ_ENABLE, irq_enable);
    for (int target = 0; target < 2; target++) begin
      for (int reset_edge = 3; reset_edge <= 5; reset_edge++) begin
        for (int missed = 0; missed < 2; missed++) begin
          // The earliest fall is 0.2 ns after the edge before, once the
          // master has driven the write's HWDATA at 0.1 ns
          // Element by element: one simulator takes a product with an
          // integer inside an assignment pattern as an integer
          offsets[0] = 0.25;
          offsets[1] = period_h_ns - off_edge_ns;
          offsets[2] = urange(300, 2200) * 0.001;
          foreach (offsets[i]) begin
            fabric_reassert_case(target ? REG_IRQ_ENABLE : REG_PACE, missed[0], reset_edge, offsets[i], pace, irq_enable);
          end
        end
      end
    end
    for (int reset_edge = 3; reset_edge <= 5; reset_edge++) begin
      note($sformatf("fabric reassert, new reset before edge %0d: %0d kept the old value, %0d took the written one",
                     reset_edge, reassert_kept[reset_edge], reassert_taken[reset_edge]));
      note($sformatf("fabric reassert, new reset before edge %0d: at most %0d hclk edges with a busy slave", reset_edge,
                     reassert_most_busy[reset_edge]));
    end
  endtask

  // ==================================================================
  // Rate switching
  // ==================================================================

  task automatic test_rate_switch();
    logic [31:0] rdata;
    int resp;
    bit target;
    real expected;

    media_random();
    u_host.valid_percent = 90;
    u_host.ready_percent = 90;
    open_engine(random_base(), 10, urange(0, 32'hFFFF_FFFF), 16'h4000);
    pool_random(200, 4, 128, 16);
    target = 1'b0;
    for (int i = 0; i < 24; i++) begin
      traffic(150, 4, 60, 0);
      wait_host_idle(20000, "before a switch");
      wait_status(ST_WALK_EMPTY, 1'b1, 50000, "before a switch");
      while (!u_media.idle()) @(posedge core_clk_out);

      // Requests offered across the hand-over
      for (int k = 0; k < 4; k++) begin
        line_t line;
        line = pool[urange(0, pool.size() - 1)];
        if (chance(60)) u_host.write_line(line, INJ_NONE, u_host.cycle + urange(0, 6));
        else u_host.read_line(line, u_host.cycle + urange(0, 6));
      end
      #(urange(50, 2450) * 0.001);
      target = !target;
      fork
        begin
          rate_sel = target;
          if (chance(40)) begin
            #(urange(0, 8000) * 0.001);
            rate_sel = !target;
            if (chance(50)) begin
              #(urange(0, 8000) * 0.001);
              rate_sel = target;
            end else begin
              target = !target;
            end
          end
        end
        begin
          reg_access(1'b0, REG_PACE, 0, rdata, resp);
          if (resp != OKAY || rdata[15:0] != 16'h4000) fail($sformatf("PACE read during a rate switch: %0d %h", resp, rdata));
        end
      join
      #(60.0);
      cycles(20);
      expected = target ? period_b_ns : period_a_ns;
      if (u_clock.last_period < expected - 0.002 || u_clock.last_period > expected + 0.002) begin
        fail($sformatf("core clock period %0.4f ns after switching to rate %0d", u_clock.last_period, target));
      end
    end
    drain("rate switching");
    $display("FIGURE shortest_core_phase_ps %0.1f", u_clock.shortest * 1000.0);

    // Test mode puts the scan clock on the core, then the engine restarts
    #(off_edge_ns);
    test_mode = 1'b1;
    #(4.0 * period_s_ns);
    if (u_clock.last_period < period_s_ns - 0.01 || u_clock.last_period > period_s_ns + 0.01) begin
      fail($sformatf("core clock period %0.4f ns in test mode", u_clock.last_period));
    end
    test_mode = 1'b0;
    #(4.0 * period_s_ns);
    power_fail(0, 0, 1'b1);
    open_engine(log_base, $clog2(log_size), log_head_cfg, 16'h4000);
    traffic(300, 4, 60, 0);
    drain("after test mode");
  endtask

  // ==================================================================
  // Sequence number wrap
  // ==================================================================

  // Heads of the accepted checkpoints, recovery checkpoints included
  seq_t   checkpoint_heads[$];
  longint checkpoints_listed;

  always @(posedge core_clk_out) begin
    if (count_checkpoints != checkpoints_listed) begin
      checkpoints_listed = count_checkpoints;
      checkpoint_heads.push_back(checkpoint_seq);
    end
  end

  // Numbers of a run near the wrap lie within 2^20 of it
  function automatic bit below_wrap(seq_t seq);
    return seq[31];
  endfunction

  line_t wrap_singles[$];
  line_t wrap_triples[$];

  // Sixteen lines of sets of their own, and four sets of three lines each
  function automatic void wrap_lines();
    wrap_singles.delete();
    wrap_triples.delete();
    for (int j = 0; j < 16; j++) wrap_singles.push_back(make_line(urange(30001, 31000), 64 + j, j));
    for (int t = 0; t < 4; t++) begin
      wrap_triples.push_back(make_line(urange(31001, 32000), 100 + t, 4 * t));
      for (int k = 1; k < 3; k++) wrap_triples.push_back(same_set(wrap_triples[3 * t], 32001 + 1000 * k));
    end
  endfunction

  // A fresh log on a new region, opened so that its first record is numbered first.
  // The region holds no checkpoint, so the opening walk ends at LOG_HEAD and the tail
  // starts at LOG_HEAD + LOG_SIZE.
  task automatic wrap_session(int size_code, seq_t first, logic [15:0] pace);
    seq_t head;
    head = first - seq_t'(1 << size_code);
    if (phase == PH_OPEN) begin
      drain("before a new log");
      #(off_edge_ns);
      core_rst_n = 1'b0;
      sb_power_fail(1'b1);
      #(reset_ns);
      core_rst_n = 1'b1;
    end
    open_engine(random_base(), size_code, head, pace);
    if (expected_checkpoint_found) fail("wrap: a checkpoint found on a fresh log region");
    if (expected_recovery_end != head) fail($sformatf("wrap: opening walk ended at %h, LOG_HEAD %h", expected_recovery_end, head));
    if (session_start != first) fail($sformatf("wrap: first record %h, planned %h", session_start, first));
  endtask

  // Register reads in traffic. Each register may only move forward, and since
  // SAVED_HEAD, HEAD and TAIL are read in that order, each read may not pass
  // the next one. TAIL is allocated before its header reaches the media.
  task automatic wrap_watch_registers(int count, output int straddling);
    logic [31:0] head;
    logic [31:0] tail;
    logic [31:0] saved;
    logic [31:0] head_before;
    logic [31:0] tail_before;
    logic [31:0] saved_before;
    seq_t logged;
    straddling = 0;
    for (int i = 0; i < count; i++) begin
      reg_read(REG_SAVED_HEAD, saved);
      reg_read(REG_HEAD, head);
      logged = next_seq;
      reg_read(REG_TAIL, tail);
      if (i > 0) begin
        if (seq_before(head, head_before)) fail($sformatf("wrap: HEAD %h went back from %h", head, head_before));
        if (seq_before(tail, tail_before)) fail($sformatf("wrap: TAIL %h went back from %h", tail, tail_before));
        if (seq_before(saved, saved_before)) fail($sformatf("wrap: SAVED_HEAD %h went back from %h", saved, saved_before));
      end
      if (seq_before(head, saved)) fail($sformatf("wrap: HEAD %h behind SAVED_HEAD %h read before it", head, saved));
      if (seq_before(tail, head)) fail($sformatf("wrap: TAIL %h behind HEAD %h read before it", tail, head));
      if (seq_before(tail, logged)) fail($sformatf("wrap: TAIL %h behind the logged record %h", tail, logged - 1));
      if (below_wrap(head) && !below_wrap(tail)) straddling++;
      head_before = head;
      tail_before = tail;
      saved_before = saved;
    end
  endtask

  // Mixed traffic below the wrap, the walk queue full across it, and the walk
  // across it against a foreground backlog with checkpoints on both sides
  task automatic wrap_walk_queue();
    seq_t first;
    seq_t start;
    int below;
    int straddling;
    int across;
    int heads_below;
    int heads_above;
    longint taken;
    longint replay;
    longint commands;
    real share;
    logic [31:0] status;

    media_random();
    u_host.valid_percent = 80;
    u_host.ready_percent = 70;
    first = 32'hFFFF_FDA0 + urange(0, 31);
    wrap_session(10, first, 16'h2000);
    pool.delete();
    foreach (wrap_singles[j]) pool.push_back(wrap_singles[j]);
    foreach (wrap_triples[j]) pool.push_back(wrap_triples[j]);
    while (seq_before(next_seq, first + 200)) traffic(100, 6, 70, 5);
    drain("below the wrap");
    reg_expect(REG_SAVED_HEAD, checkpoint_seq, '1, "SAVED_HEAD below the wrap");
    if (!seq_before(first, checkpoint_seq) || !below_wrap(checkpoint_seq)) begin
      fail($sformatf("wrap: checkpoint %h, expected one past the first record %h below the wrap", checkpoint_seq, first));
    end
    if (count_noops == 0) fail("wrap: no write met a conflict below the wrap");

    // Pace 0: the walk queue fills from below the wrap to above it. The lines of
    // their own sets are written on both sides, and no set holds a third line, so
    // every write takes the next number.
    media_fast();
    u_host.valid_percent = 100;
    u_host.ready_percent = 100;
    reg_write(REG_PACE, 32'h0);
    start = next_seq;
    below = int'(-start);
    if (below < 100 || below > 412) fail($sformatf("wrap: walk queue starts at %h, too far from the wrap", start));
    replay = u_media.replay_commands;
    taken = u_host.taken_writes;
    for (int k = 0; k < 530; k++) begin
      int j;
      j = -1;
      if (k >= below - 96 && k < below - 16 && (k - below + 96) % 5 == 0) j = (k - below + 96) / 5;
      if (k >= below + 16 && k < below + 96 && (k - below - 16) % 5 == 0) j = (k - below - 16) / 5;
      if (j >= 0) u_host.write_line(wrap_singles[j], INJ_NONE, 0);
      else u_host.write_line(make_line(1, (k / 16) % 64, k % 16), INJ_NONE, 0);
    end
    u_host.read_line(wrap_singles[0], 0);
    cycles(2500);
    if (u_host.taken_writes - taken != 512) fail($sformatf("wrap: %0d writes taken with pace 0, the walk queue holds 512", u_host.taken_writes - taken));
    taken = u_host.taken_writes + u_host.taken_reads;
    cycles(400);
    if (u_host.taken_writes + u_host.taken_reads != taken) fail("wrap: request taken with a full walk queue");
    if (u_media.replay_commands != replay) fail("wrap: replay traffic with pace 0 and no waiting write");
    if (next_seq != start + 512) fail($sformatf("wrap: walk queue filled to %h, expected %h", next_seq, start + 512));
    reg_expect(REG_HEAD, start, '1, "HEAD below the wrap with a full walk queue");
    reg_expect(REG_TAIL, start + 512, '1, "TAIL above the wrap with a full walk queue");
    reg_expect(REG_SAVED_HEAD, checkpoint_seq, '1, "SAVED_HEAD below the wrap with a full walk queue");
    reg_read(REG_STATUS, status);
    if (status[ST_WALK_EMPTY]) fail("wrap: STATUS.WALK_EMPTY with 512 records unreplayed");
    if (!below_wrap(start) || below_wrap(start + 512)) fail($sformatf("wrap: walk queue %h to %h does not cross the wrap", start, start + 511));
    note($sformatf("wrap: walk queue full with records %h to %h, saved head %h", start, start + 511, checkpoint_seq));
    across = 0;
    foreach (wrap_singles[j]) begin
      bit low;
      bit high;
      low = 1'b0;
      high = 1'b0;
      foreach (writes[id]) begin
        if (writes[id].line != wrap_singles[j] || !writes[id].logged || seq_before(writes[id].seq, start)) continue;
        if (below_wrap(writes[id].seq)) low = 1'b1;
        else high = 1'b1;
      end
      if (low && high) across++;
    end
    if (across != 16) fail($sformatf("wrap: %0d of 16 lines logged on both sides of the wrap", across));

    // The walk crosses the wrap against a backlog, with register reads throughout
    reg_write(REG_PACE, 32'h4000);
    traffic(200, 8, 100, 0);
    commands = u_media.commands;
    replay = u_media.replay_commands;
    fork
      traffic(2000, 8, 100, 0);
      wrap_watch_registers(24, straddling);
    join
    share = real'(u_media.replay_commands - replay) / real'(u_media.commands - commands);
    note($sformatf("wrap: replay share %0.3f at pace 4000, %0d register reads with HEAD below and TAIL above the wrap",
                   share, straddling));
    if (share < 0.25 - 0.02) fail($sformatf("wrap: replay took %0.3f of the media commands at pace 4000", share));
    if (straddling == 0) fail("wrap: no register read with HEAD below and TAIL above the wrap");
    pool.delete();
    foreach (wrap_singles[j]) pool.push_back(wrap_singles[j]);
    foreach (wrap_triples[j]) pool.push_back(wrap_triples[j]);
    media_random();
    traffic(1500, 6, 70, 0);
    drain("across the wrap");
    reg_expect(REG_SAVED_HEAD, checkpoint_seq, '1, "SAVED_HEAD above the wrap");
    if (below_wrap(checkpoint_seq)) fail($sformatf("wrap: last checkpoint %h below the wrap", checkpoint_seq));
    heads_below = 0;
    heads_above = 0;
    foreach (checkpoint_heads[i]) begin
      if (checkpoint_heads[i] == first) continue;
      if (!seq_before(first, checkpoint_heads[i]) || seq_before(next_seq, checkpoint_heads[i])) continue;
      if (below_wrap(checkpoint_heads[i])) heads_below++;
      else heads_above++;
    end
    note($sformatf("wrap: records %h to %h, %0d checkpoints below the wrap and %0d above", first, next_seq - 1,
                   heads_below, heads_above));
    if (heads_below == 0 || heads_above == 0) fail("wrap: checkpoints not taken on both sides of the wrap");
  endtask

  // CRC errors in records just below and just above the wrap, each walked home alone
  task automatic wrap_crc_errors();
    line_t line_low;
    line_t line_high;
    line_t fillers[4];
    logic [31:0] data;

    media_fast();
    wrap_session(9, 32'hFFFF_FFFD, 16'h0);
    line_low = make_line(urange(34001, 35000), 1, 1);
    line_high = make_line(urange(34001, 35000), 2, 2);
    for (int i = 0; i < 4; i++) fillers[i] = make_line(urange(35001, 36000), 3 + i, 3 + i);
    u_host.write_line(line_low, INJ_LOG_CRC, 0);
    u_host.write_line(fillers[0], INJ_NONE, 0);
    u_host.read_line(line_low, 0);
    wait_host_idle(5000, "CRC error below the wrap");
    drain("CRC error below the wrap");
    u_host.read_line(line_low, 0);
    wait_host_idle(5000, "read below the wrap");
    if (writes[newest_write(line_low)].seq != 32'hFFFF_FFFD) fail($sformatf("wrap: CRC error in record %h, planned FFFFFFFD", writes[newest_write(line_low)].seq));
    check_counters("with a CRC error below the wrap");

    for (int i = 1; i < 4; i++) u_host.write_line(fillers[i], INJ_NONE, 0);
    u_host.write_line(line_high, INJ_LOG_CRC, 0);
    u_host.write_line(fillers[1], INJ_NONE, 0);
    u_host.read_line(line_high, 0);
    u_host.read_line(fillers[1], 0);
    wait_host_idle(5000, "CRC error above the wrap");
    drain("CRC error above the wrap");
    u_host.read_line(line_high, 0);
    wait_host_idle(5000, "read above the wrap");
    if (writes[newest_write(line_high)].seq != 32'h0000_0002) fail($sformatf("wrap: CRC error in record %h, planned 00000002", writes[newest_write(line_high)].seq));
    check_counters("with a CRC error above the wrap");
    reg_read(REG_IRQ_STATUS, data);
    if (!data[0]) fail("wrap: CRC error interrupt status not set");
    reg_write(REG_IRQ_STATUS, 32'h7);

    // A recovery would end at the first CRC error, so a checkpoint must pass both
    // before the next power failure
    for (int i = 0; i < 70; i++) u_host.write_line(fillers[2], INJ_NONE, 0);
    drain("past the CRC errors");
    if (!seq_before(32'h0000_0002, checkpoint_seq)) fail($sformatf("wrap: checkpoint %h not past the CRC errors", checkpoint_seq));
  endtask

  // A power failure with the saved head below the wrap and the end of the log above it
  task automatic wrap_recovery();
    seq_t first;
    seq_t start;
    seq_t floor;
    seq_t tear;
    seq_t candidates[$];
    bit found;
    int low_flips;
    int high_flips;

    media_random();
    u_host.valid_percent = 80;
    u_host.ready_percent = 70;
    first = 32'hFFFF_FF00 + urange(0, 31);
    wrap_session(9, first, 16'h4000);
    pool.delete();
    foreach (wrap_singles[j]) pool.push_back(wrap_singles[j]);
    foreach (wrap_triples[j]) pool.push_back(wrap_triples[j]);
    while (seq_before(next_seq, first + 120)) traffic(50, 6, 70, 0);
    drain("saved head below the wrap");
    if (!below_wrap(checkpoint_seq) || checkpoint_seq == first) fail($sformatf("wrap: saved head %h, expected one below the wrap", checkpoint_seq));

    // Pace 0 and no conflicts, so the head and the saved head stay below the wrap
    reg_write(REG_PACE, 32'h0);
    pool.delete();
    foreach (wrap_singles[j]) pool.push_back(wrap_singles[j]);
    for (int i = 0; i < 16; i++) pool.push_back(make_line(urange(36001, 37000), 80 + i, i));
    while (below_wrap(next_seq) || next_seq < 32'h60) traffic(50, 6, 80, 0);

    // Tear a record above the wrap, with single-bit errors on both sides of it
    #(off_edge_ns);
    core_rst_n = 1'b0;
    u_host.drop_in_flight();
    found = media_checkpoint(start);
    if (!found || !below_wrap(start)) fail($sformatf("wrap: checkpoint %h on the media at the power failure, expected one below the wrap", start));
    floor = tear_floor(start);
    for (seq_t seq = start; seq_before(seq, next_seq); seq++) begin
      if (records.exists(seq) && !records[seq].home_written) candidates.push_back(seq);
    end
    tear = '0;
    foreach (candidates[i]) begin
      if (tear == '0 && !below_wrap(candidates[i]) && candidates[i] >= 32'h20 && !seq_before(candidates[i], floor)) tear = candidates[i];
    end
    if (tear == '0) fail($sformatf("wrap: no record above the wrap may be torn, floor %h", floor));
    low_flips = 0;
    high_flips = 0;
    foreach (candidates[i]) begin
      seq_t seq;
      seq = candidates[i];
      if (!seq_before(seq, tear) || i % 12 != 5) continue;
      sb_flip(header_line(seq), urange(0, 255));
      injected_recovery_words++;
      if (records[seq].kind == KIND_RECORD && writes[records[seq].write_id].inject == INJ_NONE) begin
        sb_flip(header_line(seq) + 1, urange(0, 255));
        injected_recovery_words++;
      end
      if (below_wrap(seq)) low_flips++;
      else high_flips++;
    end
    sb_tear(tear);
    begin
      int saved;
      saved = injected_recovery_words;
      sb_power_fail(1'b1);
      injected_recovery_words = saved;
    end
    #(reset_ns);
    core_rst_n = 1'b1;
    note($sformatf("wrap: power failure with saved head %h, record %h torn, tail %h, %0d records with bit errors below the wrap and %0d above",
                   start, tear, next_seq, low_flips, high_flips));
    if (low_flips == 0 || high_flips == 0) fail("wrap: bit errors not placed on both sides of the wrap");
    open_engine(log_base, 9, log_head_cfg, 16'h4000);
    if (!expected_checkpoint_found) fail("wrap: recovery found no checkpoint");
    if (expected_recovery_end != tear) fail($sformatf("wrap: recovery ended at %h, record %h was torn", expected_recovery_end, tear));
    foreach (wrap_singles[j]) u_host.read_line(wrap_singles[j], 0);
    traffic(400, 6, 70, 0);
    drain("after a recovery across the wrap");
  endtask

  task automatic test_wrap();
    wrap_lines();

    // Traffic, a full walk queue and checkpoints across the wrap
    wrap_walk_queue();

    // CRC_ERR_SEQ on either side
    wrap_crc_errors();

    // Directed cases placed across the wrap, each on a fresh log. The first record
    // of each is chosen so that the wrap falls inside its sweep or between its
    // superseded record and the write that supersedes it.
    media_fast();
    u_host.valid_percent = 100;
    u_host.ready_percent = 100;
    for (int k = -12; k <= 6; k++) begin
      wrap_session(9, (k % 2 != 0) ? 32'hFFFF_FFFE : 32'hFFFF_FFFF, 16'h0);
      case_write_around_clear(k, k);
    end
    wrap_session(9, 32'hFFFF_FFFD, 16'h0);
    case_back_to_back();
    wrap_session(9, 32'hFFFF_FFF2, 16'h0);
    case_blocked_timing();
    wrap_session(9, 32'hFFFF_FFE2, 16'h0);
    case_clear_near_conflict();
    wrap_session(9, 32'hFFFF_FFFC, 16'h0);
    case_noop_at_conflict(1'b0);
    wrap_session(9, 32'hFFFF_FFFC, 16'h0);
    case_noop_at_conflict(1'b1);
    wrap_session(9, 32'hFFFF_FFE0 - 32'd512, 16'h0);
    case_checkpoint_wait();

    // Recoveries across the wrap
    wrap_recovery();
    media_fast();
    u_host.valid_percent = 100;
    u_host.ready_percent = 100;
    wrap_session(9, 32'hFFFF_FFFF - urange(0, 7), 16'h0);
    case_uncorrectable_header();
    drain("wrap");
  endtask

  // ==================================================================
  // Test selection
  // ==================================================================

  initial begin
    string name;
    real value;
    if ($value$plusargs("period_ns=%f", value)) period_a_ns = value;
    if ($value$plusargs("seed=%d", seed)) ;
    if (!$value$plusargs("test=%s", name)) name = "random";
    test_name = name;
    rng_seed(longint'(seed) * 1000 + longint'(name.len()));
    init_salt = rand64();
    codes_init();
    codes_self_test();
    rate_sel = 1'b0;
    u_ahb.shared_bus = name == "fabric_release" || name == "fabric_reset" || name == "fabric_reassert";

    // Free-running clocks with random phases
    fork
      begin
        #(urange(0, 1000) * 0.001);
        forever #(period_a_ns / 2.0) clk_pll_a = ~clk_pll_a;
      end
      begin
        #(urange(0, 1000) * 0.001);
        forever #(period_b_ns / 2.0) clk_pll_b = ~clk_pll_b;
      end
      begin
        #(urange(0, 2000) * 0.001);
        forever #(period_h_ns / 2.0) hclk = ~hclk;
      end
      begin
        #(urange(0, 5000) * 0.001);
        forever #(period_s_ns / 2.0) scan_clk = ~scan_clk;
      end
    join_none

    // Random inputs during reset, and requests waiting for the port to open
    rate_sel = 1'(urange(0, 1));
    scan_in = 16'(urange(0, 65535));
    u_host.write_line(make_line(urange(1, 100), urange(0, 127), urange(0, 15)), INJ_NONE, 0);
    u_host.read_line(make_line(urange(1, 100), urange(0, 127), urange(0, 15)), 0);
    power_on();
    scan_in = '0;
    if (name != "rate_switch" && name != "random_derated") rate_sel = 1'b0;
    cycles(100);
    if (fg_req_ready) fail("fg_req_ready high before START");
    note($sformatf("test %s, seed %0d, core period %0.4f ns, core clock edges %0d, last period %0.4f ns", name, seed,
                   period_a_ns, u_clock.edges, u_clock.last_period));

    case (name)
      "workload":        test_workload();
      "read_stream":     test_read_stream();
      "random":          test_random(1'b0);
      "random_derated":  test_random(1'b1);
      "hazards":         test_hazards();
      "conflicts":       test_conflicts();
      "walk_full":       test_walk_full();
      "recovery":        test_recovery();
      "errors":          test_errors();
      "registers":       test_registers();
      "resets":          test_resets();
      "rate_switch":     test_rate_switch();
      "wrap":            test_wrap();
      "fabric_release":  test_fabric_release();
      "fabric_reset":    test_fabric_reset();
      "fabric_reassert": test_fabric_reassert();
      default:           fail($sformatf("unknown test %s", name));
    endcase

    wait_host_idle(20000, "end of test");
    $display("STATS host writes %0d reads %0d responses %0d", u_host.taken_writes, u_host.taken_reads, u_host.responses);
    $display("STATS media commands %0d (host %0d, replay %0d), log writes %0d, home writes %0d, checkpoints %0d",
             u_media.commands, u_media.host_commands, u_media.replay_commands, count_log_writes, count_home_writes,
             count_checkpoints);
    $display("STATS media reads %0d host, %0d walker", count_host_reads, count_walker_reads);
    $display("STATS core cycles %0d, shortest core phase %0.1f ps", u_media.cycle, u_clock.shortest * 1000.0);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d checks failed", errors);
    end
  end

endmodule
