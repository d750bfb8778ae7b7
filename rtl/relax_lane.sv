module relax_lane
  import foehn_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   arc_valid,
  input  logic [STATE_W-1:0]     arc_src_state,
  input  logic [COST_W-1:0]      arc_src_cost,
  input  arc_t                   arc_word,
  output logic                   arc_credit,

  input  logic                   eps_valid,
  input  logic [STATE_W-1:0]     eps_src_state,
  input  logic [COST_W-1:0]      eps_src_cost,
  input  arc_t                   eps_arc,
  output logic                   eps_room,
  output logic                   eps_slack,

  output logic                   score_req_valid,
  output logic [SCORE_IDX_W-1:0] score_req_index,
  input  logic                   score_grant,
  input  logic [SCORE_W-1:0]     score_in,

  input  logic [COST_W-1:0]      beam,
  input  logic [COST_W-1:0]      hist_cut,
  input  logic                   frame_start,
  output logic [COST_W-1:0]      best,

  output logic                   upd_valid,
  output update_t                upd,
  input  logic                   upd_ready,

  output logic                   busy,
  output logic                   relax
);

  localparam int OUT_DEPTH = 5;

  typedef struct packed {
    logic [STATE_W-1:0]     src_state;
    logic [COST_W-1:0]      src_cost;
    logic [STATE_W-1:0]     dest;
    logic [15:0]            weight;
    logic [SCORE_IDX_W-1:0] ilabel;
    logic                   dest_eps;
    logic                   word_end;
    logic [15:0]            olabel;
  } entry_t;

  typedef struct packed {
    logic [STATE_W-1:0] src_state;
    logic [15:0]        weight;
    logic [COST_W-1:0]  part;
    logic [STATE_W-1:0] dest;
    logic               dest_eps;
    logic               word_end;
    logic [15:0]        olabel;
  } flight_t;

  // cost plus a 16-bit weight or score, saturating, with the upper half chosen by the
  // carry of the lower half so that no carry ripples through all 24 bits
  function automatic logic [COST_W-1:0] add_weight(input logic [COST_W-1:0] cost, input logic [15:0] weight);
    logic [12:0] low;
    logic [12:0] high_plain;
    logic [12:0] high_carry;
    logic [12:0] high;
    low = {1'b0, cost[11:0]} + {1'b0, weight[11:0]};
    high_plain = {1'b0, cost[23:12]} + {9'd0, weight[15:12]};
    high_carry = {1'b0, cost[23:12]} + {9'd0, weight[15:12]} + 13'd1;
    high = low[12] ? high_carry : high_plain;
    add_weight = high[12] ? COST_MAX : {high[11:0], low[11:0]};
  endfunction

  // input fifo, two entries
  entry_t      in_first;
  entry_t      in_second;
  logic [1:0]  in_valid;
  logic        in_rd;
  logic        in_wr;
  entry_t      head;
  entry_t      arriving;

  // score wait stages
  logic [2:0]  stage_valid;
  flight_t     stage [3];
  logic [SCORE_W-1:0] score_q;
  logic [COST_W-1:0]  margin;
  logic               margin_fit;
  logic               beam_open;
  logic [COST_W-1:0]  cut_margin;
  logic               cut_fit;
  logic               cut_open;

  // update queue
  update_t     out_entry [OUT_DEPTH-1];
  logic [2:0]  out_count;
  logic [2:0]  spare_count;
  logic [1:0]  out_rd_ptr;
  logic [1:0]  out_wr_ptr;
  logic        out_take;
  logic        out_wr;
  logic        out_try;
  logic        head_load;
  logic        head_takes;
  logic        head_from_new;
  logic        spare_wr;
  logic        spare_rd;
  logic        head_clk;
  update_t     head_update;
  update_t     out_new;

  logic [1:0]  in_load;
  logic [1:0]  in_clk;
  logic        stage_clk;
  logic [OUT_DEPTH-2:0] out_clk;
  logic [2:0]  in_flight;
  logic        room;
  logic        emit_go;
  logic [COST_W-1:0] emit_cost;
  logic        emit_pass;
  logic [COST_W-1:0] eps_cost;
  logic        eps_pass;
  logic        emit_keep;
  logic        eps_keep;
  logic        pruned;
  logic [COST_W-1:0] pruned_cost;
  logic        emit_seen;
  logic        eps_seen;
  logic [COST_W-1:0] emit_seen_cost;
  logic [COST_W-1:0] eps_seen_cost;
  logic [COST_W-1:0] seen_low;
  logic [3:0]  reserved;
  logic        hold_valid;
  logic        hold_load;
  logic        hold_clk;
  update_t     hold_update;
  update_t     eps_update;

  assign arriving.src_state = arc_src_state;
  assign arriving.src_cost = arc_src_cost;
  assign arriving.dest = arc_word.dest;
  assign arriving.weight = arc_word.weight;
  assign arriving.ilabel = arc_word.ilabel;
  assign arriving.dest_eps = arc_word.dest_eps;
  assign arriving.word_end = arc_word.word_end;
  assign arriving.olabel = arc_word.olabel;

  assign head = in_first;
  assign out_take = upd_valid & upd_ready;

  // room in the update queue for everything already past the score request,
  // registered from next cycle's counts to keep the request early, and
  // counting a candidate before its beam test
  assign in_flight = {2'b00, emit_go} + {2'b00, stage_valid[0]} + {2'b00, stage_valid[1]};

  // emitting arcs wait for their score, and the source cost and weight are
  // added while the score is read
  assign score_req_valid = in_valid[0] & room;
  assign score_req_index = head.ilabel;
  assign emit_go = score_req_valid & score_grant;
  assign in_rd = emit_go;
  assign in_wr = arc_valid;

  // Epsilon arcs add and test in the cycle they arrive. One that meets an
  // emitting arc at the queue input waits in the hold register, so the
  // scheduler sends one only while the hold is free and the queue has room
  // for it beside every emitting arc that may be past its score request.
  assign reserved = {1'b0, out_count} + {3'd0, stage_valid[0]} + {3'd0, stage_valid[1]} + {3'd0, stage_valid[2]}
    + {3'd0, in_valid[0] & room};
  assign eps_room = ~hold_valid & (reserved < 4'(OUT_DEPTH));
  assign eps_slack = ~hold_valid & (reserved < 4'(OUT_DEPTH - 2));
  assign eps_cost = add_weight(eps_src_cost, eps_arc.weight);

  // cost + weight <= beam holds when cost + weight + ~beam has no carry out
  // of 24 bits. It is found in two halves beside the sum itself, the upper
  // half tested for each carry the lower half can give. A full beam passes
  // everything, saturated or not.
  always_comb begin
    logic [13:0] low;
    logic [13:0] high;
    logic [2:0]  fits;
    low = {2'b00, eps_src_cost[11:0]} + {2'b00, eps_arc.weight[11:0]} + {2'b00, ~beam[11:0]};
    high = {2'b00, eps_src_cost[23:12]} + {10'd0, eps_arc.weight[15:12]} + {2'b00, ~beam[23:12]};
    fits[0] = high[13:12] == 2'b00;
    fits[1] = fits[0] & (high[11:0] != 12'hFFF);
    fits[2] = fits[1] & (high[11:0] != 12'hFFE);
    eps_pass = (beam == COST_MAX) | fits[low[13:12]];
  end

  // the same test against the running cutoff, which prunes an arc that
  // passed the beam
  always_comb begin
    logic [13:0] low;
    logic [13:0] high;
    logic [2:0]  fits;
    low = {2'b00, eps_src_cost[11:0]} + {2'b00, eps_arc.weight[11:0]} + {2'b00, ~hist_cut[11:0]};
    high = {2'b00, eps_src_cost[23:12]} + {10'd0, eps_arc.weight[15:12]} + {2'b00, ~hist_cut[23:12]};
    fits[0] = high[13:12] == 2'b00;
    fits[1] = fits[0] & (high[11:0] != 12'hFFF);
    fits[2] = fits[1] & (high[11:0] != 12'hFFE);
    eps_keep = (hist_cut == COST_MAX) | fits[low[13:12]];
  end

  // input fifo
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 2'b00;
      arc_credit <= 1'b0;
    end else begin
      arc_credit <= in_rd;
      case ({in_rd, in_wr})
        2'b01: begin
          if (in_valid[0]) begin
            in_valid[1] <= 1'b1;
          end else begin
            in_valid[0] <= 1'b1;
          end
        end
        2'b10: begin
          in_valid[0] <= in_valid[1];
          in_valid[1] <= 1'b0;
        end
        default: begin
        end
      endcase
    end
  end

  // the first entry takes the arriving arc or the second, the second only
  // the arriving arc
  assign in_load[0] = (in_wr & ~in_valid[0]) | in_rd;
  assign in_load[1] = in_wr & in_valid[0] & (~in_rd | in_valid[1]);

  for (genvar e = 0; e < 2; e++) begin : g_in
    clock_gate u_gate (
      .clk(clk),
      .enable(in_load[e] | ~rst_n),
      .test_enable(scan_en),
      .gclk(in_clk[e])
    );
  end

  always_ff @(posedge in_clk[0]) begin
    if (in_rd & in_valid[1]) begin
      in_first <= in_second;
    end else begin
      in_first <= arriving;
    end
  end

  always_ff @(posedge in_clk[1]) begin
    in_second <= arriving;
  end

  // score wait stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 3'b000;
    end else begin
      stage_valid <= {stage_valid[1:0], emit_go};
    end
  end

  clock_gate u_stage_gate (
    .clk(clk),
    .enable(emit_go | stage_valid[0] | stage_valid[1] | ~rst_n),
    .test_enable(scan_en),
    .gclk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage[0].src_state <= head.src_state;
    stage[0].weight <= head.weight;
    stage[0].part <= head.src_cost;
    stage[0].dest <= head.dest;
    stage[0].dest_eps <= head.dest_eps;
    stage[0].word_end <= head.word_end;
    stage[0].olabel <= head.olabel;
    stage[1] <= stage[0];
    stage[1].part <= add_weight(stage[0].part, stage[0].weight);
    stage[2] <= stage[1];
    score_q <= score_in;
    {margin_fit, margin} <= {1'b1, beam} - {1'b0, stage[1].part};
    beam_open <= beam == COST_MAX;
    {cut_fit, cut_margin} <= {1'b1, hist_cut} - {1'b0, stage[1].part};
    cut_open <= hist_cut == COST_MAX;
  end

  // The beam test of an emitting arc compares its score with what the beam
  // leaves over the partial sum, found a cycle earlier, so the test runs
  // beside the add instead of after it.
  assign emit_cost = add_weight(stage[2].part, score_q);
  assign emit_pass = beam_open | (margin_fit & (margin >= {8'h00, score_q}));
  assign emit_keep = cut_open | (cut_fit & (cut_margin >= {8'h00, score_q}));

  assign out_try = stage_valid[2] | hold_valid | eps_valid;

  assign eps_update.dest = eps_arc.dest;
  assign eps_update.slot = slot_hash(eps_arc.dest);
  assign eps_update.cost = eps_cost;
  assign eps_update.dest_eps = eps_arc.dest_eps;
  assign eps_update.word_end = eps_arc.word_end;
  assign eps_update.olabel = eps_arc.olabel;
  assign eps_update.src = eps_src_state;

  always_comb begin
    out_wr = 1'b0;
    out_new.dest = stage[2].dest;
    out_new.slot = slot_hash(stage[2].dest);
    out_new.cost = emit_cost;
    out_new.dest_eps = stage[2].dest_eps;
    out_new.word_end = stage[2].word_end;
    out_new.olabel = stage[2].olabel;
    out_new.src = stage[2].src_state;
    if (stage_valid[2]) begin
      out_wr = emit_pass & emit_keep;
    end else if (hold_valid) begin
      out_wr = 1'b1;
      out_new = hold_update;
    end else if (eps_valid) begin
      out_wr = eps_pass & eps_keep;
      out_new = eps_update;
    end
  end

  // arcs that passed the beam but not the running cutoff
  assign pruned = (stage_valid[2] & emit_pass & ~emit_keep) | (eps_valid & eps_pass & ~eps_keep);
  assign pruned_cost = (stage_valid[2] & emit_pass & ~emit_keep) ? emit_cost : eps_cost;

  // lowest cost of every arc that passed the beam, pruned or not, taken a
  // cycle late to keep the compare off the add
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_seen <= 1'b0;
      eps_seen <= 1'b0;
    end else begin
      emit_seen <= stage_valid[2] & emit_pass;
      eps_seen <= eps_valid & eps_pass;
    end
  end

  always_ff @(posedge clk) begin
    emit_seen_cost <= emit_cost;
    eps_seen_cost <= eps_cost;
  end

  always_comb begin
    seen_low = best;
    if (emit_seen && emit_seen_cost < seen_low) begin
      seen_low = emit_seen_cost;
    end
    if (eps_seen && eps_seen_cost < seen_low) begin
      seen_low = eps_seen_cost;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      best <= COST_MAX;
    end else begin
      best <= seen_low;
    end
  end

  // epsilon hold, only for arcs that passed the beam
  assign hold_load = eps_valid & stage_valid[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (hold_load) begin
      hold_valid <= eps_pass & eps_keep;
    end else if (~stage_valid[2]) begin
      hold_valid <= 1'b0;
    end
  end

  clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_load | ~rst_n),
    .test_enable(scan_en),
    .gclk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_update <= eps_update;
  end

  // The head of the update queue is a register of its own, so the store sees
  // the update straight from a flip-flop. The gates open for every candidate,
  // which keeps the beam test off their enables.
  assign head_load = ~upd_valid | out_take;
  assign spare_rd = head_load & (spare_count != '0);
  assign head_from_new = head_load & (spare_count == '0) & out_wr;
  assign spare_wr = out_wr & ~head_from_new;
  assign head_takes = head_load & (spare_count == '0);
  assign out_count = {2'b00, upd_valid} + spare_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
      spare_count <= '0;
      out_rd_ptr <= '0;
      out_wr_ptr <= '0;
      relax <= 1'b0;
      room <= 1'b1;
    end else begin
      room <= ({1'b0, in_flight} + {1'b0, out_count} + {3'b000, stage_valid[2]} + {3'b000, hold_valid}
        + {3'b000, eps_valid} - {3'b000, out_take}) < 4'(OUT_DEPTH);
      relax <= stage_valid[2] | eps_valid;
      if (head_load) begin
        upd_valid <= spare_rd | head_from_new;
      end
      spare_count <= spare_count + {2'b00, spare_wr} - {2'b00, spare_rd};
      if (spare_wr) begin
        out_wr_ptr <= out_wr_ptr + 2'd1;
      end
      if (spare_rd) begin
        out_rd_ptr <= out_rd_ptr + 2'd1;
      end
    end
  end

  clock_gate u_head_gate (
    .clk(clk),
    .enable(spare_rd | (head_takes & out_try) | ~rst_n),
    .test_enable(scan_en),
    .gclk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_update <= spare_rd ? out_entry[out_rd_ptr] : out_new;
  end

  for (genvar e = 0; e < OUT_DEPTH - 1; e++) begin : g_out
    update_t entry_q;

    assign out_entry[e] = entry_q;

    clock_gate u_gate (
      .clk(clk),
      .enable((out_try & ~head_takes & (out_wr_ptr == 2'(e))) | ~rst_n),
      .test_enable(scan_en),
      .gclk(out_clk[e])
    );

    always_ff @(posedge out_clk[e]) begin
      entry_q <= out_new;
    end
  end

  assign upd = head_update;
  assign busy = (in_valid != 2'b00) | (stage_valid != 3'b000) | (out_count != '0) | hold_valid;

  // epsilon arcs only into an idle lane with room
  property eps_into_room;
    @(posedge clk) disable iff (!rst_n)
    eps_valid |-> eps_room;
  endproperty
  assert property (eps_into_room);

  property fifo_never_overrun;
    @(posedge clk) disable iff (!rst_n)
    arc_valid |-> ~in_valid[1];
  endproperty
  assert property (fifo_never_overrun);

  // a pruned arc costs more than the running cutoff
  property pruned_above_cut;
    @(posedge clk) disable iff (!rst_n)
    pruned |-> (pruned_cost > hist_cut);
  endproperty
  assert property (pruned_above_cut);

  property queue_never_overrun;
    @(posedge clk) disable iff (!rst_n)
    out_wr |-> ((out_count < 3'(OUT_DEPTH)) | out_take);
  endproperty
  assert property (queue_never_overrun);

endmodule
