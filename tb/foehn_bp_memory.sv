`timescale 1ns / 1ps

module foehn_bp_memory (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic [39:0] bp_axi_awaddr,
  input  logic [7:0] bp_axi_awlen,
  input  logic bp_axi_awvalid,
  output logic bp_axi_awready,
  input  logic [255:0] bp_axi_wdata,
  input  logic [31:0] bp_axi_wstrb,
  input  logic bp_axi_wlast,
  input  logic bp_axi_wvalid,
  output logic bp_axi_wready,
  output logic [1:0] bp_axi_bresp,
  output logic bp_axi_bvalid,
  input  logic bp_axi_bready
);
  import foehn_model::*;

  typedef struct {
    bit [39:0] address;
    bit [7:0] length;
  } burst_t;

  typedef struct {
    bit [255:0] data;
    bit [31:0] strobe;
    bit last;
  } beat_t;

  typedef struct {
    bit [39:0] address;
    bit [63:0] data;
  } written_t;

  burst_t bursts[$];
  beat_t beats[$];
  longint responses[$];
  written_t written[$];
  int beats_done = 0;
  bit presenting = '0;
  int awready_percent = 100;
  int wready_percent = 100;
  int response_delay = 4;
  int error_responses = 0;
  int error_responses_taken = 0;
  bit offer_in_reset = 1'b1;
  bit mid_burst = '0;
  longint records = 0;
  longint bursts_taken = 0;
  int errors = 0;
  longint cycle = 0;
  rng random;

  initial begin
    bp_axi_awready = 1'b0;
    bp_axi_wready = 1'b0;
    bp_axi_bresp = '0;
    bp_axi_bvalid = 1'b0;
    random = new(64'hB9);
  end

  function automatic void fail(string text);
    errors++;
    $display("ERROR backpointer write port: %s", text);
  endfunction

  function automatic bit responses_pending();
    return presenting || responses.size() != 0;
  endfunction

  function automatic void take_burst(bit [39:0] address, bit [7:0] length);
    burst_t b;
    if (length > 3)
      fail($sformatf("awlen %0d", length));
    if (address[2:0] != 0)
      fail($sformatf("awaddr %h not 8-byte aligned", address));
    if ((address >> 7) != (({address[39:5], 5'd0} + 40'd32 * (40'(length) + 40'd1) - 40'd1) >> 7))
      fail($sformatf("burst at %h of %0d beats crosses 128 bytes", address, length + 1));
    b.address = address;
    b.length = length;
    bursts.push_back(b);
    bursts_taken++;
  endfunction

  // W beats to bursts, in order
  function automatic void drain_beats();
    while (bursts.size() != 0 && beats.size() != 0) begin
      burst_t b;
      beat_t w;
      bit [39:0] aligned;
      b = bursts[0];
      w = beats.pop_front();
      aligned = {b.address[39:5], 5'd0} + 40'(beats_done) * 40'd32;
      if (w.last != (beats_done == int'(b.length)))
        fail($sformatf("wlast %0d on beat %0d of a burst of %0d", w.last, beats_done, b.length + 1));
      for (int j = 0; j < 4; j++) begin
        bit [7:0] lanes;
        lanes = w.strobe[8*j +: 8];
        if (lanes != 8'h00 && lanes != 8'hFF)
          fail($sformatf("wstrb %h splits a record", w.strobe));
        if (lanes == 8'hFF) begin
          written_t r;
          if (beats_done == 0 && j < int'(b.address[4:3]))
            fail($sformatf("wstrb %h below awaddr %h", w.strobe, b.address));
          r.address = aligned + 40'(8 * j);
          r.data = w.data[64*j +: 64];
          written.push_back(r);
          records++;
        end
      end
      beats_done++;
      if (beats_done == int'(b.length) + 1) begin
        void'(bursts.pop_front());
        beats_done = 0;
        responses.push_back(cycle + random.below(response_delay + 1));
      end
    end
  endfunction

  always @(negedge core_clk) begin
    cycle++;
    if (!core_rst_n) begin
      bursts.delete();
      beats.delete();
      responses.delete();
      beats_done = 0;
      presenting = 1'b0;
      mid_burst = 1'b0;
      bp_axi_awready = 1'b1;
      bp_axi_wready = 1'b1;
      // stale response offered in reset
      bp_axi_bvalid = offer_in_reset;
      bp_axi_bresp = 2'b00;
    end else begin
      if (!presenting && responses.size() != 0 && responses[0] <= cycle) begin
        void'(responses.pop_front());
        presenting = 1'b1;
        bp_axi_bresp = 2'b00;
        if (error_responses > 0) begin
          error_responses--;
          bp_axi_bresp = 2'b10;
        end
      end
      bp_axi_bvalid = presenting;
      if (presenting && bp_axi_bready) begin
        presenting = 1'b0;
        if (bp_axi_bresp != 2'b00)
          error_responses_taken++;
      end

      bp_axi_awready = random.chance(awready_percent);
      bp_axi_wready = random.chance(wready_percent);
      if (bp_axi_awvalid && bp_axi_awready)
        take_burst(bp_axi_awaddr, bp_axi_awlen);
      if (bp_axi_wvalid && bp_axi_wready) begin
        beat_t w;
        w.data = bp_axi_wdata;
        w.strobe = bp_axi_wstrb;
        w.last = bp_axi_wlast;
        beats.push_back(w);
        mid_burst = !bp_axi_wlast;
      end
      drain_beats();
    end
  end

  always @(negedge core_rst_n) begin
    #0.001;
    if (bp_axi_awvalid || bp_axi_wvalid)
      fail("awvalid or wvalid high at the asserting edge of core_rst_n");
    if (bp_axi_bready)
      fail("bready high at the asserting edge of core_rst_n");
  end

  always @(posedge core_clk) begin
    if (!core_rst_n && (bp_axi_awvalid || bp_axi_wvalid || bp_axi_bready))
      fail("awvalid, wvalid or bready high in reset");
  end

endmodule
