`timescale 1ns / 1ps

module control_x_tb;

  localparam real CORE_PERIOD_NS = 1.176;
  localparam real RING_PERIOD_NS = 0.909;
  localparam int RESET_CYCLES = 8;
  localparam int CHECKED_CYCLES = 64;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;

  // the resets fall at time 0, so that the synchronizers clear at once
  logic core_rst_n;
  logic ring_rst_n;

  logic score_ready;
  logic status_idle;
  logic status_done;
  logic status_error;
  logic status_dropped;
  logic [7:0] status_frame;
  logic [9:0] status_stat;
  logic [1:0] status_stat_sel;
  logic arc_axi_arvalid;
  logic arc_axi_rready;
  logic bp_axi_awvalid;
  logic bp_axi_wvalid;
  logic bp_axi_bready;

  // the block idles: no score beat, no response, every ready high
  foehn_dec dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(),
    .score_valid(1'b0),
    .score_cfg(1'b0),
    .score_last(1'b0),
    .score_data('0),
    .score_ready(score_ready),
    .status_idle(status_idle),
    .status_done(status_done),
    .status_error(status_error),
    .status_dropped(status_dropped),
    .status_frame(status_frame),
    .status_stat(status_stat),
    .status_stat_sel(status_stat_sel),
    .arc_axi_arid(),
    .arc_axi_araddr(),
    .arc_axi_arlen(),
    .arc_axi_arvalid(arc_axi_arvalid),
    .arc_axi_arready(1'b1),
    .arc_axi_rid('0),
    .arc_axi_rdata('0),
    .arc_axi_rresp('0),
    .arc_axi_rlast(1'b0),
    .arc_axi_rvalid(1'b0),
    .arc_axi_rready(arc_axi_rready),
    .bp_axi_awaddr(),
    .bp_axi_awlen(),
    .bp_axi_awvalid(bp_axi_awvalid),
    .bp_axi_awready(1'b1),
    .bp_axi_wdata(),
    .bp_axi_wstrb(),
    .bp_axi_wlast(),
    .bp_axi_wvalid(bp_axi_wvalid),
    .bp_axi_wready(1'b1),
    .bp_axi_bresp('0),
    .bp_axi_bvalid(1'b0),
    .bp_axi_bready(bp_axi_bready),
    .ring_e_in('0),
    .ring_e_out(),
    .ring_w_in('0),
    .ring_w_out()
  );

  localparam int OUTPUTS = 13;
  string names [OUTPUTS] = '{"score_ready", "status_idle", "status_done", "status_error", "status_dropped",
                             "status_frame", "status_stat", "status_stat_sel", "arc_axi_arvalid",
                             "arc_axi_rready", "bp_axi_awvalid", "bp_axi_wvalid", "bp_axi_bready"};
  logic [9:0] values [OUTPUTS];
  int widths [OUTPUTS] = '{1, 1, 1, 1, 1, 8, 10, 2, 1, 1, 1, 1, 1};
  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];

  always_comb begin
    values[0] = 10'(score_ready);
    values[1] = 10'(status_idle);
    values[2] = 10'(status_done);
    values[3] = 10'(status_error);
    values[4] = 10'(status_dropped);
    values[5] = 10'(status_frame);
    values[6] = 10'(status_stat);
    values[7] = 10'(status_stat_sel);
    values[8] = 10'(arc_axi_arvalid);
    values[9] = 10'(arc_axi_rready);
    values[10] = 10'(bp_axi_awvalid);
    values[11] = 10'(bp_axi_wvalid);
    values[12] = 10'(bp_axi_bready);
  end

  // Outputs are judged from the third core edge of the reset on, when the
  // synchronizers and the synchronous resets have acted, through the reset
  // and for CHECKED_CYCLES after its release.
  int cycle;
  int failed;

  // +unknown_reset drives both resets unknown throughout, for the check's
  // own test
  bit unknown_reset;

  initial begin
    unknown_reset = $test$plusargs("unknown_reset");
    if (!unknown_reset) begin
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
    end
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown[i] = 0;
      first_unknown[i] = -1;
    end

    for (cycle = 0; cycle < RESET_CYCLES + CHECKED_CYCLES; cycle++) begin
      @(posedge core_clk);
      if (cycle == RESET_CYCLES && !unknown_reset) begin
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
      end
      @(negedge core_clk);
      if (cycle >= 2) begin
        for (int i = 0; i < OUTPUTS; i++) begin
          if ($isunknown(values[i] & ((10'd1 << widths[i]) - 10'd1))) begin
            unknown[i]++;
            if (first_unknown[i] < 0) begin
              first_unknown[i] = cycle;
            end
          end
        end
      end
    end

    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] == 0) begin
        $display("PASS %s known in all %0d cycles from reset edge 2 to %0d cycles after release", names[i],
                 RESET_CYCLES + CHECKED_CYCLES - 2, CHECKED_CYCLES);
      end else begin
        $display("FAIL %s unknown in %0d of %0d cycles, first in cycle %0d (release at %0d)", names[i],
                 unknown[i], RESET_CYCLES + CHECKED_CYCLES - 2, first_unknown[i], RESET_CYCLES);
        failed++;
      end
    end
    if (failed > 0) begin
      $error("%0d of %0d control outputs unknown after reset", failed, OUTPUTS);
    end
    $finish;
  end

endmodule
