`timescale 1ns / 1ps

module foehn_ring_check (
  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic [271:0] ring_e_in,
  output logic [271:0] ring_w_in,
  input  logic [271:0] ring_e_out,
  input  logic [271:0] ring_w_out
);
  import foehn_model::*;

  // reference stages and synchronizer
  logic sync_first;
  logic sync_out;
  logic [271:0] east_first;
  logic [271:0] east_second;
  logic [271:0] west_first;
  logic [271:0] west_second;
  logic armed = 1'b0;
  longint checks = 0;
  int errors = 0;
  rng random;

  initial begin
    ring_e_in = '0;
    ring_w_in = '0;
    random = new(64'h21A6);
  end

  function automatic void fail(string text);
    errors++;
    if (errors < 10)
      $display("ERROR ring: %s", text);
  endfunction

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      sync_first <= 1'b0;
      sync_out <= 1'b0;
    end else begin
      sync_first <= 1'b1;
      sync_out <= sync_first;
    end
  end

  always @(posedge ring_clk) begin
    if (!sync_out) begin
      east_first <= '0;
      east_second <= '0;
      west_first <= '0;
      west_second <= '0;
    end else begin
      east_first <= ring_e_in;
      east_second <= east_first;
      west_first <= ring_w_in;
      west_second <= west_first;
    end
  end

  always @(negedge ring_clk) begin
    if (armed) begin
      checks++;
      if (ring_e_out !== east_second)
        fail($sformatf("ring_e_out %h, expected %h", ring_e_out[31:0], east_second[31:0]));
      if (ring_w_out !== west_second)
        fail($sformatf("ring_w_out %h, expected %h", ring_w_out[31:0], west_second[31:0]));
    end
    ring_e_in = wide_random();
    ring_w_in = wide_random();
  end

  function automatic logic [271:0] wide_random();
    bit [319:0] value;
    for (int i = 0; i < 5; i++)
      value[64*i +: 64] = random.next();
    return value[271:0];
  endfunction

  // judged once a reset has acted
  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      armed <= 1'b1;
  end

endmodule
