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
  output logic [COST_W-1:0]            hist_cut,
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

  // The bins are scanned four a cycle, over and over, while the frame runs.
  // A scan reads each bin at a different time, but a token only ever moves
  // to a lower bin, so every sum it forms is at most the frame's final one
  // and its cutoff is never below the final cutoff. The last scan starts
  // once the events have drained and gives the next frame's cutoff.
  logic waiting;
  logic finishing;
  logic final_scan;
  logic final_reading;
  logic [2:0] read_step;
  logic [2:0] step;
  logic scan_first;
  logic scan_last;
  logic scan_done;
  logic [11:0] room_in;
  logic [11:0] room;
  logic [4:0] keep_in;
  logic [4:0] keep_bin;
  logic [4:0] keep_scan;
  logic [COST_W-1:0] best_beam;
  logic [COST_W:0] best_beam_sum;
  logic [3:0][10:0] group_bins;
  logic [3:0][12:0] prefix;
  logic [3:0] fits;
  logic [3:0] lowest;
  logic empty_in;
  logic empty_below;
  logic [COST_W-1:0] cutoff_hist;
  logic [5:0] bins_kept;

  assign group_bins = bin_count[4 * read_step +: 4];

  always_ff @(posedge clk) begin
    prefix[0] <= {2'd0, group_bins[0]};
    prefix[1] <= {2'd0, group_bins[0]} + {2'd0, group_bins[1]};
    prefix[2] <= {2'd0, group_bins[0]} + {2'd0, group_bins[1]} + {2'd0, group_bins[2]};
    prefix[3] <= {2'd0, group_bins[0]} + {2'd0, group_bins[1]} + {2'd0, group_bins[2]} + {2'd0, group_bins[3]};
    step <= read_step;
  end

  // room is what max_active leaves after the bins already scanned; its top
  // bit marks a deficit, after which no later bin fits
  assign scan_first = step == 3'd0;
  assign scan_last = step == 3'd7;
  assign room_in = scan_first ? {2'd0, max_active} : room;
  assign keep_in = scan_first ? 5'd0 : keep_bin;

  // a bin with no token below it is kept even when it alone passes the cap
  assign empty_in = scan_first || empty_below;
  assign lowest[0] = empty_in;

  for (genvar j = 1; j < 4; j++) begin : below
    assign lowest[j] = empty_in && prefix[j - 1] == '0;
  end

  for (genvar j = 0; j < 4; j++) begin : limits
    assign fits[j] = lowest[j] || (!room_in[11] && prefix[j] <= {2'd0, room_in[10:0]});
  end

  always_comb begin
    keep_scan = keep_in;
    if (fits[3]) begin
      keep_scan = {step, 2'd3};
    end else if (fits[2]) begin
      keep_scan = {step, 2'd2};
    end else if (fits[1]) begin
      keep_scan = {step, 2'd1};
    end else if (fits[0]) begin
      keep_scan = {step, 2'd0};
    end
  end

  always_ff @(posedge clk) begin
    room <= room_in[11] || prefix[3] > {2'd0, room_in[10:0]} ? 12'h800 : room_in - prefix[3][11:0];
    keep_bin <= keep_scan;
    empty_below <= empty_in && prefix[3] == '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      bin_count <= '0;
    end else if (finishing) begin
      bin_count <= '0;
    end else if (events_seen) begin
      for (int k = 0; k < BINS; k++) begin
        bin_count[k] <= bin_count[k] + {7'd0, ups[k]} - {7'd0, downs[k]};
      end
    end
  end

  // the last scan waits for the event pipeline to drain
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      waiting <= 1'b0;
      final_scan <= 1'b0;
      final_reading <= 1'b0;
      finishing <= 1'b0;
      done <= 1'b0;
      read_step <= 3'd0;
    end else begin
      read_step <= read_step + 3'd1;
      final_reading <= final_scan;
      finishing <= 1'b0;
      if (compute_start) begin
        waiting <= 1'b1;
        done <= 1'b0;
      end else if (waiting && !events_seen) begin
        waiting <= 1'b0;
        final_scan <= 1'b1;
        read_step <= 3'd0;
      end else if (final_reading && scan_last) begin
        final_scan <= 1'b0;
        final_reading <= 1'b0;
        finishing <= 1'b1;
      end else if (finishing) begin
        done <= 1'b1;
      end
    end
  end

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

  // running cutoff for pruning, lowered a cycle after every scan
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      scan_done <= 1'b0;
    end else begin
      scan_done <= scan_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear || finishing) begin
      hist_cut <= COST_MAX;
    end else if (scan_done && cutoff_hist < hist_cut) begin
      hist_cut <= cutoff_hist;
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
    token_total <= 16'd1024);

  quiet_while_computing: assert property (@(posedge clk) disable iff (!rst_n)
    waiting || final_scan || finishing |-> inc_valid == '0 && dec_valid == '0);

endmodule
