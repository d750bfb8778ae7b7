`timescale 1ns / 1ps

module foehn_arc_memory (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic [8:0] arc_axi_arid,
  input  logic [39:0] arc_axi_araddr,
  input  logic [7:0] arc_axi_arlen,
  input  logic arc_axi_arvalid,
  output logic arc_axi_arready,
  output logic [8:0] arc_axi_rid,
  output logic [255:0] arc_axi_rdata,
  output logic [1:0] arc_axi_rresp,
  output logic arc_axi_rlast,
  output logic arc_axi_rvalid,
  input  logic arc_axi_rready
);
  import foehn_model::*;

  typedef struct {
    bit [8:0] id;
    bit [39:0] address;
    longint due;
  } read_t;

  line_memory memory;
  read_t outstanding[$];
  bit [39:0] fetched[$];
  bit [39:0] recent[$];
  int read_count[bit [39:0]];
  bit presenting = '0;
  int presented = 0;
  int arready_percent = 100;
  int latency = 60;
  int latency_spread = 20;
  int slow_percent = 0;
  bit offer_in_reset = 1'b1;
  int most_outstanding = 0;
  longint reads = 0;
  longint beats = 0;
  longint unmapped = 0;
  int errors = 0;
  longint cycle = 0;
  rng random;

  initial begin
    arc_axi_arready = 1'b0;
    arc_axi_rid = '0;
    arc_axi_rdata = '0;
    arc_axi_rresp = '0;
    arc_axi_rlast = 1'b0;
    arc_axi_rvalid = 1'b0;
    random = new(64'hA2C);
  end

  function automatic void fail(string text);
    errors++;
    $display("ERROR arc read port: %s", text);
  endfunction

  function automatic void accept(bit [8:0] id, bit [39:0] address, bit [7:0] length);
    read_t r;
    foreach (outstanding[i])
      if (outstanding[i].id == id)
        fail($sformatf("arid %0d reused while outstanding", id));
    if (length != 0)
      fail($sformatf("arlen %0d", length));
    if (address[4:0] != 0)
      fail($sformatf("araddr %h not 32-byte aligned", address));
    if (!memory.mapped(address)) begin
      unmapped++;
      fail($sformatf("araddr %h outside the WFST image", address));
    end
    r.id = id;
    r.address = address;
    r.due = cycle + latency + random.below(latency_spread + 1);
    if (random.chance(slow_percent))
      r.due += random.below(200);
    outstanding.push_back(r);
    fetched.push_back(address);
    recent.push_back(address);
    read_count[address] = read_count.exists(address) ? read_count[address] + 1 : 1;
    if (recent.size() > 64)
      void'(recent.pop_front());
    reads++;
    if (outstanding.size() > most_outstanding)
      most_outstanding = outstanding.size();
    if (outstanding.size() > 64)
      fail($sformatf("%0d reads outstanding", outstanding.size()));
  endfunction

  always @(negedge core_clk) begin
    cycle++;
    if (!core_rst_n) begin
      outstanding.delete();
      presenting = 1'b0;
      arc_axi_arready = 1'b1;
      // stale response offered in reset
      arc_axi_rvalid = offer_in_reset;
      arc_axi_rid = 9'h1FF;
      arc_axi_rdata = '1;
      arc_axi_rresp = 2'b00;
      arc_axi_rlast = 1'b1;
    end else begin
      // responses in any order
      if (!presenting) begin
        int due[$];
        due.delete();
        foreach (outstanding[i])
          if (outstanding[i].due <= cycle)
            due.push_back(i);
        if (due.size() != 0) begin
          presented = due[random.below(due.size())];
          presenting = 1'b1;
          arc_axi_rid = outstanding[presented].id;
          arc_axi_rdata = memory.read(outstanding[presented].address);
          arc_axi_rresp = 2'b00;
          arc_axi_rlast = 1'b1;
        end
      end
      arc_axi_rvalid = presenting;
      if (presenting && arc_axi_rready) begin
        beats++;
        outstanding.delete(presented);
        presenting = 1'b0;
      end

      arc_axi_arready = random.chance(arready_percent);
      if (arc_axi_arvalid && arc_axi_arready)
        accept(arc_axi_arid, arc_axi_araddr, arc_axi_arlen);
    end
  end

  always @(negedge core_rst_n) begin
    #0.001;
    if (arc_axi_arvalid)
      fail("arvalid high at the asserting edge of core_rst_n");
    if (arc_axi_rready)
      fail("rready high at the asserting edge of core_rst_n");
  end

  always @(posedge core_clk) begin
    if (!core_rst_n && (arc_axi_arvalid || arc_axi_rready))
      fail("arvalid or rready high in reset");
  end

endmodule
