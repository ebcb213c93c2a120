// ------------------------------------------------------------------
// lre_tb_ahb.sv: AHB-Lite master for the register port
// ------------------------------------------------------------------

`timescale 1ns/100fs

module lre_tb_ahb
  import lre_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,

  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [2:0]  ahb_hburst,
  output logic [3:0]  ahb_hprot,
  output logic        ahb_hmastlock,
  output logic        ahb_hready,
  output logic [31:0] ahb_hwdata,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam int RESP_OKAY    = 0;
  localparam int RESP_ERROR   = 1;
  localparam int RESP_ABORTED = 2;
  localparam int RESP_TIMEOUT = 3;

  int      timeout_cycles = 4000;
  bit      trace;
  int      idle_select_percent = 30;
  longint  transfers;
  longint  wait_states;
  int      last_waits;

  // Transfers asked for by the test, one at a time
  bit          request;
  bit          request_write;
  logic [11:0] request_addr;
  logic [2:0]  request_size;
  logic [31:0] request_wdata;
  logic [31:0] answer_rdata;
  int          answer_resp;

  // On a bus of its own the slave's ready is the bus ready. Behind an
  // interconnect the bus ready is high while no data phase is
  // outstanding, and otherwise is the ready of the slave that owns it.
  bit   shared_bus;
  logic data_phase_selected;
  logic data_phase_transfer;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_phase_selected <= 1'b0;
      data_phase_transfer <= 1'b0;
    end else if (ahb_hready) begin
      data_phase_selected <= ahb_hsel;
      data_phase_transfer <= ahb_hsel && ahb_htrans[1];
    end
  end

  assign ahb_hready = shared_bus ? (!data_phase_selected || ahb_hreadyout) : ahb_hreadyout;

  // An IDLE transfer gets a zero wait state OKAY response
  always @(posedge hclk) begin
    if (shared_bus && hresetn && data_phase_selected && !data_phase_transfer
        && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      fail($sformatf("IDLE data phase answered with HREADYOUT %b and HRESP %b", ahb_hreadyout, ahb_hresp));
    end
  end

  // The master is reset with the fabric, so no address phase is driven
  // while hresetn is low
  always @(negedge hresetn) begin
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
  end

  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = '0;
    ahb_hprot = '0;
    ahb_hmastlock = 1'b0;
    ahb_hwdata = '0;
  end

  // ==================================================================
  // Bus phases
  // ==================================================================

  // Outputs change a little after the edge, so that no simulator sees
  // them at the edge where they are driven
  realtime drive_delay = 0.1;

  // HWDATA in reset. AHB-Lite leaves HWDATA of a master in reset free, so
  // with reset_wdata_random set the master drives a new random word at the
  // fall of hresetn and after every hclk edge until the rise. Each word
  // differs from both reset_wdata_avoid words in the bits of
  // reset_wdata_mask.
  bit          reset_wdata_random;
  logic [31:0] reset_wdata_mask = '1;
  logic [31:0] reset_wdata_avoid [2];

  function automatic logic [31:0] reset_wdata();
    logic [31:0] value;
    do value = 32'(rand64());
    while ((value & reset_wdata_mask) == (reset_wdata_avoid[0] & reset_wdata_mask)
           || (value & reset_wdata_mask) == (reset_wdata_avoid[1] & reset_wdata_mask)
           || value == ahb_hwdata);
    return value;
  endfunction

  always @(negedge hresetn) begin
    if (reset_wdata_random) begin
      ahb_hwdata = reset_wdata();
      while (!hresetn) begin
        @(posedge hclk or posedge hresetn);
        #(drive_delay);
        if (!hresetn) ahb_hwdata = reset_wdata();
      end
    end
  end

  function automatic void drive_address(bit write, logic [11:0] addr, logic [2:0] size);
    ahb_hsel = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = 3'(urange(0, 7));
    ahb_hprot = 4'(urange(0, 15));
    ahb_hmastlock = 1'(urange(0, 1));
  endfunction

  function automatic void drive_idle();
    ahb_hsel = chance(idle_select_percent);
    ahb_htrans = IDLE;
    ahb_haddr = 12'(urange(0, 4095));
    ahb_hwrite = 1'(urange(0, 1));
    ahb_hsize = 3'(urange(0, 7));
    ahb_hmastlock = 1'b0;
  endfunction

  // Pipelined transfers, the address of one in the data phase of the one
  // before. With at_once the first address phase is driven at the call,
  // not after the next edge.
  task automatic pipeline(input int count, input bit write [], input logic [11:0] addr [],
                          input logic [2:0] size [], input logic [31:0] wdata [],
                          output logic [31:0] rdata [], output int resp [], input bit at_once = 1'b0);
    int address_index;
    int data_index;
    int waits;
    bit error_first;
    bit ready_now;
    bit resp_now;
    bit reset_now;
    logic [31:0] rdata_now;
    rdata = new[count];
    resp = new[count];
    foreach (resp[i]) resp[i] = RESP_ABORTED;
    if (!at_once) begin
      @(posedge hclk);
      #(drive_delay);
    end
    address_index = 0;
    data_index = -1;
    error_first = 1'b0;
    waits = 0;
    last_waits = 0;
    if (!hresetn) begin
      drive_idle();
      ahb_hsel = 1'b0;
      return;
    end
    drive_address(write[0], addr[0], size[0]);
    while (address_index >= 0 || data_index >= 0) begin
      @(posedge hclk);
      ready_now = ahb_hready;
      resp_now = ahb_hresp;
      rdata_now = ahb_hrdata;
      reset_now = hresetn;
      #(drive_delay);
      if (!reset_now) begin
        drive_idle();
        ahb_hsel = 1'b0;
        return;
      end
      if (!ready_now) begin
        waits++;
        wait_states++;
        if (data_index >= 0 && resp_now) begin
          if (error_first) fail("ERROR response held low for more than one cycle");
          error_first = 1'b1;
        end else if (error_first) begin
          fail("ERROR response withdrawn after its first cycle");
          error_first = 1'b0;
        end
        if (waits > timeout_cycles) begin
          fail($sformatf("AHB transfer to %h timed out", addr[data_index >= 0 ? data_index : 0]));
          if (data_index >= 0) resp[data_index] = RESP_TIMEOUT;
          drive_idle();
          return;
        end
        continue;
      end
      if (trace) $display("AHB %0.3f ns: data phase %0d addr %h write %0d size %0d rdata %h resp %0d waits %0d", $realtime,
                          data_index, data_index >= 0 ? addr[data_index] : 12'h0, data_index >= 0 ? write[data_index] : 1'b0,
                          data_index >= 0 ? size[data_index] : 3'd0, rdata_now, resp_now, waits);
      if (data_index >= 0) begin
        rdata[data_index] = rdata_now;
        if (resp_now) begin
          resp[data_index] = RESP_ERROR;
          if (!error_first) fail($sformatf("ERROR response to %h without its first cycle", addr[data_index]));
        end else begin
          resp[data_index] = RESP_OKAY;
          if (error_first) fail($sformatf("OKAY after the first cycle of an ERROR response to %h", addr[data_index]));
        end
        transfers++;
      end
      error_first = 1'b0;
      last_waits = waits;
      waits = 0;
      data_index = address_index;
      if (data_index >= 0) ahb_hwdata = wdata[data_index];
      else ahb_hwdata = 32'(rand64());
      if (!hresetn) begin
        drive_idle();
        ahb_hsel = 1'b0;
        address_index = -1;
      end else if (address_index >= 0 && address_index + 1 < count) begin
        address_index++;
        drive_address(write[address_index], addr[address_index], size[address_index]);
      end else begin
        address_index = -1;
        drive_idle();
      end
    end
  endtask

  task automatic transfer(input bit write, input logic [11:0] addr, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, output int resp);
    bit          writes [];
    logic [11:0] addrs [];
    logic [2:0]  sizes [];
    logic [31:0] wdatas [];
    logic [31:0] rdatas [];
    int          resps [];
    writes = new[1];
    addrs = new[1];
    sizes = new[1];
    wdatas = new[1];
    writes[0] = write;
    addrs[0] = addr;
    sizes[0] = size;
    wdatas[0] = wdata;
    pipeline(1, writes, addrs, sizes, wdatas, rdatas, resps);
    rdata = rdatas[0];
    resp = resps[0];
  endtask

  initial begin
    trace = $test$plusargs("ahb_trace");
    forever begin
      wait (request);
      transfer(request_write, request_addr, request_size, request_wdata, answer_rdata, answer_resp);
      request = 1'b0;
    end
  end

endmodule
