`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;
  localparam int EXTRA_SHIFTS = 256;

  // both clock ports run the shift clock
  logic clock = 1'b0;
  always #(PERIOD_NS / 2) clock = ~clock;

  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  foehn_dec dut (
    .core_clk(clock),
    .ring_clk(clock),
    .core_rst_n(1'b1),
    .ring_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .score_valid(1'b0),
    .score_cfg(1'b0),
    .score_last(1'b0),
    .score_data('0),
    .score_ready(),
    .status_idle(),
    .status_done(),
    .status_error(),
    .status_dropped(),
    .status_frame(),
    .status_stat(),
    .status_stat_sel(),
    .arc_axi_arid(),
    .arc_axi_araddr(),
    .arc_axi_arlen(),
    .arc_axi_arvalid(),
    .arc_axi_arready(1'b0),
    .arc_axi_rid('0),
    .arc_axi_rdata('0),
    .arc_axi_rresp('0),
    .arc_axi_rlast(1'b0),
    .arc_axi_rvalid(1'b0),
    .arc_axi_rready(),
    .bp_axi_awaddr(),
    .bp_axi_awlen(),
    .bp_axi_awvalid(),
    .bp_axi_awready(1'b0),
    .bp_axi_wdata(),
    .bp_axi_wstrb(),
    .bp_axi_wlast(),
    .bp_axi_wvalid(),
    .bp_axi_wready(1'b0),
    .bp_axi_bresp('0),
    .bp_axi_bvalid(1'b0),
    .bp_axi_bready(),
    .ring_e_in('0),
    .ring_e_out(),
    .ring_w_in('0),
    .ring_w_out()
  );

  // own generator, so that every simulator shifts the same bits
  logic [31:0] state = 32'h1d87_2b41;
  function automatic logic [15:0] next_bits();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[15:0];
  endfunction

  // A bit shifted in ahead of edge k is seen at the scan output ahead of
  // edge k + length. Every scan flop drives QN, so the chain inverts once
  // per flop, and once more for each inverter between flops.
  logic shifted [CHAINS][$];
  int compared [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  int longest;
  int failed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end

    for (int edge_count = 0; edge_count < longest + EXTRA_SHIFTS; edge_count++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        logic expected;
        length = CHAIN_LENGTH[chain];
        if (length > 0 && edge_count >= length && edge_count < length + EXTRA_SHIFTS) begin
          expected = shifted[chain][edge_count - length] ^ length[0] ^ PATH_INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = edge_count;
            end
          end
        end
      end
      scan_in = next_bits();
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted[chain].push_back(scan_in[chain]);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > 0 && wrong[chain] == 0 && compared[chain] == EXTRA_SHIFTS) begin
        $display("PASS scan chain %0d: %0d flops, %0d bits out after %0d shifts at %0.0f MHz, %s", chain,
                 CHAIN_LENGTH[chain], compared[chain], CHAIN_LENGTH[chain], 1000.0 / PERIOD_NS,
                 (CHAIN_LENGTH[chain] + PATH_INVERTED[chain]) % 2 ? "inverted" : "not inverted");
      end else begin
        $display("FAIL scan chain %0d: %0d flops traced, %0d of %0d bits wrong, first at shift %0d", chain,
                 CHAIN_LENGTH[chain], wrong[chain], compared[chain], first_wrong[chain]);
        failed++;
      end
    end
    if (failed > 0) begin
      $error("%0d of %0d scan chains failed", failed, CHAINS);
    end
    $finish;
  end

endmodule
