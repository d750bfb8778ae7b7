module score_histogram
  import foehn_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         clear,
  input  logic [3:0]                   bucket_shift,
  input  logic [9:0]                   max_active,
  input  logic [COST_W-1:0]            beam,
  input  logic [COST_W-1:0]            best_next,

  input  logic [BANKS-1:0]             inc_valid,
  input  logic [BANKS-1:0][COST_W-1:0] inc_cost,
  input  logic [BANKS-1:0]             dec_valid,
  input  logic [BANKS-1:0][COST_W-1:0] dec_cost,

  input  logic                         compute_start,
  output logic [COST_W-1:0]            cutoff_next,
  output logic                         done
);

  function automatic logic [4:0] bin_of(input logic [COST_W-1:0] cost, input logic [3:0] shift);
    logic [COST_W-1:0] scaled;
    scaled = cost >> shift;
    bin_of = scaled[COST_W-1:5] != '0 ? 5'd31 : scaled[4:0];
  endfunction

  // bins count up to 1,024 tokens
  logic [BINS-1:0][10:0] bin_count;

  // stage 1: bin of every event
  logic [BANKS-1:0] inc_seen;
  logic [BANKS-1:0] dec_seen;
  logic [BANKS-1:0][4:0] inc_bin;
  logic [BANKS-1:0][4:0] dec_bin;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      inc_seen <= '0;
      dec_seen <= '0;
    end else begin
      inc_seen <= inc_valid;
      dec_seen <= dec_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      inc_bin[b] <= bin_of(inc_cost[b], bucket_shift);
      dec_bin[b] <= bin_of(dec_cost[b], bucket_shift);
    end
  end

  // stage 2: every bin takes its net change, -8 to +8
  logic [BINS-1:0][3:0] ups;
  logic [BINS-1:0][3:0] downs;
  logic events_seen;

  always_comb begin
    for (int k = 0; k < BINS; k++) begin
      ups[k] = 4'd0;
      downs[k] = 4'd0;
      for (int b = 0; b < BANKS; b++) begin
        ups[k] = ups[k] + {3'd0, inc_seen[b] && inc_bin[b] == 5'(k)};
        downs[k] = downs[k] + {3'd0, dec_seen[b] && dec_bin[b] == 5'(k)};
      end
    end
  end

  assign events_seen = inc_seen != '0 || dec_seen != '0;

  // cutoff: four bins a cycle for 8 cycles, the bins shifting down by four
  logic waiting;
  logic running;
  logic finishing;
  logic [2:0] step;
  logic [11:0] room;
  logic [4:0] keep_bin;
  logic [COST_W-1:0] best_beam;
  logic [COST_W:0] best_beam_sum;
  logic [3:0][10:0] group_bins;
  logic [3:0][12:0] prefix;
  logic [3:0] fits;
  logic [COST_W-1:0] cutoff_hist;
  logic [5:0] bins_kept;

  // the sums of the next four bins are formed a cycle ahead: the bins that
  // step k reads sit four places higher during step k - 1, and in the cycle
  // before the first step no event changes them
  assign group_bins = running ? bin_count[7:4] : bin_count[3:0];

  always_ff @(posedge clk) begin
    prefix[0] <= {2'd0, group_bins[0]};
    prefix[1] <= {2'd0, group_bins[0]} + {2'd0, group_bins[1]};
    prefix[2] <= {2'd0, group_bins[0]} + {2'd0, group_bins[1]} + {2'd0, group_bins[2]};
    prefix[3] <= {2'd0, group_bins[0]} + {2'd0, group_bins[1]} + {2'd0, group_bins[2]} + {2'd0, group_bins[3]};
  end

  // room is what max_active leaves after the bins already scanned; its top
  // bit marks a deficit, after which no later bin fits
  for (genvar j = 0; j < 4; j++) begin : limits
    assign fits[j] = !room[11] && prefix[j] <= {2'd0, room[10:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      bin_count <= '0;
    end else if (running) begin
      for (int k = 0; k < BINS - 4; k++) begin
        bin_count[k] <= bin_count[k + 4];
      end
      for (int k = BINS - 4; k < BINS; k++) begin
        bin_count[k] <= 11'd0;
      end
    end else if (events_seen) begin
      for (int k = 0; k < BINS; k++) begin
        bin_count[k] <= bin_count[k] + {7'd0, ups[k]} - {7'd0, downs[k]};
      end
    end
  end

  // the computation waits for the event pipeline to drain
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      waiting <= 1'b0;
      running <= 1'b0;
      finishing <= 1'b0;
      done <= 1'b0;
    end else begin
      if (compute_start) begin
        waiting <= 1'b1;
        done <= 1'b0;
      end else if (waiting && !events_seen) begin
        waiting <= 1'b0;
        running <= 1'b1;
      end else if (running && step == 3'd7) begin
        running <= 1'b0;
        finishing <= 1'b1;
      end else if (finishing) begin
        finishing <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!running) begin
      step <= 3'd0;
      room <= {2'd0, max_active};
      keep_bin <= 5'd0;
    end else begin
      step <= step + 3'd1;
      room <= room[11] || prefix[3] > {2'd0, room[10:0]} ? 12'h800 : room - prefix[3][11:0];
      if (fits[3]) begin
        keep_bin <= {step, 2'd3};
      end else if (fits[2]) begin
        keep_bin <= {step, 2'd2};
      end else if (fits[1]) begin
        keep_bin <= {step, 2'd1};
      end else if (fits[0]) begin
        keep_bin <= {step, 2'd0};
      end
    end
  end

  // keep_bin stays 0 when bin 0 alone is over the limit
  assign bins_kept = {1'b0, keep_bin} + 6'd1;
  // every bin under the limit: no histogram cut, so the catch-all bin keeps its tokens
  assign cutoff_hist = (keep_bin == 5'd31) ? COST_MAX : (COST_W'(bins_kept) << bucket_shift) - COST_W'(1);
  assign best_beam_sum = {1'b0, best_next} + {1'b0, beam};

  always_ff @(posedge clk) begin
    best_beam <= best_beam_sum[COST_W] ? COST_MAX : best_beam_sum[COST_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (finishing) begin
      cutoff_next <= cutoff_hist < best_beam ? cutoff_hist : best_beam;
    end
  end

  // the bins hold every live next-half token exactly
  logic [15:0] token_total;

  always_comb begin
    token_total = 16'd0;
    for (int k = 0; k < BINS; k++) begin
      token_total = token_total + {5'd0, bin_count[k]};
    end
  end

  tokens_bounded: assert property (@(posedge clk) disable iff (!rst_n)
    !running |-> token_total <= 16'd1024);

  quiet_while_computing: assert property (@(posedge clk) disable iff (!rst_n)
    waiting || running || finishing |-> inc_valid == '0 && dec_valid == '0);

endmodule
