module token_scheduler
  import foehn_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // frame control
  input  logic                     start_emit,
  input  logic                     start_closure,
  input  logic                     start_final,
  input  logic [TAG_W-1:0]         cur_tag,
  input  logic [COST_W-1:0]        cutoff,
  input  logic [COST_W-1:0]        best,
  input  logic [COST_W-1:0]        lookahead,
  output logic                     pass_done,
  output logic                     idle,
  output logic [9:0]               kept,

  // token store walk
  output logic [BANKS-1:0]         walk_valid,
  output logic [BANKS-1:0][6:0]    walk_row,
  input  logic [BANKS-1:0]         walk_ready,
  input  logic [BANKS-1:0]         walk_rsp_valid,
  input  token_t [BANKS-1:0]       walk_rsp_token,
  input  logic [BANKS-1:0][127:0]  walk_live,

  // token store pop
  output logic                     pop_valid,
  output logic [SLOT_W-1:0]        pop_slot,
  input  logic                     pop_ready,
  input  logic                     pop_rsp_valid,
  input  token_t                   pop_rsp_token,
  input  logic                     pop_rsp_live,
  input  logic                     store_busy,

  // epsilon queue
  output logic                     eq_pop_valid,
  input  logic                     eq_best_valid,
  input  logic                     eq_pop_rsp_valid,
  input  logic [SLOT_W-1:0]        eq_pop_rsp_slot,
  input  logic [5:0]               eq_pop_rsp_line,
  input  logic [$clog2(BUCKETS)-1:0] eq_pop_rsp_bucket,
  input  logic                     eq_empty,
  input  logic                     eq_idle,

  // arc cache
  output logic                     emit_valid,
  output logic [STATE_W-1:0]       emit_state,
  input  logic                     emit_ready,
  input  logic                     emit_rsp_valid,
  input  logic [LINE_W-1:0]        emit_rsp_line,
  output logic                     cache_pop_read_valid,
  output logic [5:0]               cache_pop_read_index,
  output logic                     cache_pop_valid,
  output logic [STATE_W-1:0]       cache_pop_state,
  input  logic                     cache_pop_hit,
  input  logic [255:0]             cache_pop_data,
  input  logic                     cache_pop_miss_valid,
  input  logic                     cache_pop_miss_retry,
  input  logic [LINE_W-1:0]        cache_pop_miss_line,
  output logic [1:0]               rd_valid,
  output logic [1:0][LINE_W-1:0]   rd_line,
  output logic [1:0]               rd_last,
  input  logic [1:0]               rd_ready,
  input  logic [1:0]               rd_pending,
  input  logic                     fill_done_valid,
  input  logic [LINE_W-1:0]        fill_done_line,
  input  logic [1:0]               rd_data_valid,
  input  logic [1:0][255:0]        rd_data,

  // record confirmation
  output logic                     conf_valid,
  output logic [REC_IDX_W-1:0]     conf_idx,
  input  logic                     conf_ready,

  // lanes
  output logic [LANES-1:0]         arc_valid,
  output logic [STATE_W-1:0]       arc_src_state [LANES],
  output logic [COST_W-1:0]        arc_src_cost [LANES],
  output arc_t                     arc_word [LANES],
  input  logic [LANES-1:0]         arc_credit,
  output logic [LANES-1:0]         eps_valid,
  output logic [STATE_W-1:0]       eps_src_state,
  output logic [COST_W-1:0]        eps_src_cost,
  output arc_t                     eps_arc [LANES],
  input  logic [LANES-1:0]         eps_room,
  input  logic [LANES-1:0]         eps_slack,
  input  logic [LANES-1:0]         lane_busy,

  // epsilon timing, observed by the assertions at the top
  output logic                     eps_fast_send,
  output logic [3:0]               eps_fast_age
);

  localparam int FIFO_DEPTH = 16;
  localparam int FIFO_W = $clog2(FIFO_DEPTH);
  localparam int CONF_DEPTH = 4;
  localparam int ASIDE_DEPTH = 16;
  localparam int LANE_CREDITS = 2;
  localparam int LANE_W = $clog2(LANES);
  localparam int BUCKET_W = $clog2(BUCKETS);
  localparam int ASIDE_W = $clog2(ASIDE_DEPTH);

  typedef enum logic [1:0] {
    PASS_IDLE,
    PASS_EMIT,
    PASS_CLOSE,
    PASS_FINAL
  } pass_t;

  // lowest set bit and the bits above one, as priority chains
  function automatic logic [BANKS-1:0] first_bank(input logic [BANKS-1:0] x);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < BANKS; i++) begin
      first_bank[i] = x[i] & ~seen;
      seen = seen | x[i];
    end
  endfunction

  function automatic logic [BANKS-1:0] above_bank(input logic [BANKS-1:0] x);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < BANKS; i++) begin
      above_bank[i] = seen;
      seen = seen | x[i];
    end
  endfunction

  function automatic logic [BANKS-1:0] rr_pick(input logic [BANKS-1:0] x, input logic [BANKS-1:0] mask);
    rr_pick = ((x & mask) != '0) ? first_bank(x & mask) : first_bank(x);
  endfunction

  function automatic logic [2:0] bank_index(input logic [BANKS-1:0] onehot);
    bank_index = '0;
    for (int i = 0; i < BANKS; i++) begin
      if (onehot[i]) begin
        bank_index = bank_index | 3'(i);
      end
    end
  endfunction

  // saturating sum with the upper half chosen by the carry of the lower half
  function automatic logic [COST_W-1:0] add_split(input logic [COST_W-1:0] a, input logic [COST_W-1:0] b);
    logic [12:0] low;
    logic [12:0] high_plain;
    logic [12:0] high_carry;
    logic [12:0] high;
    low = {1'b0, a[11:0]} + {1'b0, b[11:0]};
    high_plain = {1'b0, a[23:12]} + {1'b0, b[23:12]};
    high_carry = {1'b0, a[23:12]} + {1'b0, b[23:12]} + 13'd1;
    high = low[12] ? high_carry : high_plain;
    add_split = high[12] ? COST_MAX : {high[11:0], low[11:0]};
  endfunction

  // cost over the frame's best, clamped by the borrow of the subtraction
  function automatic logic [COST_W-1:0] relative(input logic [COST_W-1:0] cost, input logic [COST_W-1:0] base);
    logic [COST_W:0] diff;
    diff = {1'b0, cost} - {1'b0, base};
    relative = diff[COST_W] ? '0 : diff[COST_W-1:0];
  endfunction

  pass_t pass_q;
  logic  pass_end;
  logic  emitting;
  logic  closing;
  logic  popping;

  // walk
  logic               walk_on;
  logic [2:0]         walk_wait;
  logic [BANKS-1:0]   row_left;
  logic [6:0]         row_next [BANKS];
  logic [BANKS-1:0]   acc_d1;
  logic [BANKS-1:0]   acc_d2;
  logic [BANKS-1:0]   walk_take;
  logic               walk_busy;
  logic [COST_W-1:0]  conf_limit;
  logic [BANKS-1:0]   w_valid;
  logic [BANKS-1:0]   w_expand;
  logic [BANKS-1:0]   w_confirm;
  logic [BANKS-1:0]   w_beam;
  logic [STATE_W-1:0] w_state [BANKS];
  logic [COST_W-1:0]  w_cost [BANKS];
  logic [REC_IDX_W-1:0] w_rec [BANKS];
  logic [3:0]         kept_add;

  // lookahead fifos
  logic [STATE_W-1:0] la_head_state [BANKS];
  logic [COST_W-1:0]  la_head_cost [BANKS];
  logic [LINE_W-1:0]  la_head_line [BANKS];
  logic [STATE_W-1:0] la_next_state [BANKS];
  logic [FIFO_DEPTH-1:0] la_looked [BANKS];
  logic [FIFO_W:0]    la_wr [BANKS];
  logic [FIFO_W:0]    la_lk [BANKS];
  logic [FIFO_W:0]    la_rd [BANKS];
  logic [FIFO_W:0]    la_count [BANKS];
  logic [BANKS-1:0]   la_pop;

  // confirmation fifos
  logic [REC_IDX_W-1:0] cf_idx [BANKS][CONF_DEPTH];
  logic [2:0]         cf_wr [BANKS];
  logic [2:0]         cf_rd [BANKS];
  logic [2:0]         cf_count [BANKS];
  logic [BANKS-1:0]   cf_pick;
  logic [BANKS-1:0]   cf_mask;
  logic [BANKS-1:0]   cf_any;
  logic               cf_load;
  logic               cf_take;

  // lookups
  logic [BANKS-1:0]   lk_want;
  logic [BANKS-1:0]   lk_avail;
  logic [BANKS-1:0]   lk_pick;
  logic [BANKS-1:0]   lk_mask;
  logic               lk_take;
  logic               lk_load;
  logic               lk_cand_valid;
  logic [2:0]         lk_cand_fifo;
  logic [FIFO_W-1:0]  lk_cand_idx;
  logic [STATE_W-1:0] lk_cand_state;
  logic [2:0]         lk_fifo_d1;
  logic [FIFO_W-1:0]  lk_idx_d1;
  logic               lk_valid_d1;
  logic [2:0]         lk_fifo_d2;
  logic [FIFO_W-1:0]  lk_idx_d2;
  logic               lk_valid_d2;

  // issue: a candidate head per macro pair, chosen a cycle ahead
  logic [1:0]         cand_valid;
  logic [2:0]         cand_fifo [2];
  logic [LINE_W-1:0]  cand_line [2];
  logic [2:0]         cand_start [2];
  logic [BANKS-1:0]   cand_mask [2];
  logic [BANKS-1:0]   presented;
  logic [BANKS-1:0]   head_waits;
  logic [BANKS-1:0]   head_tried;
  logic [BANKS-1:0]   head_filled;
  logic               issue_ok;
  logic [1:0]         is_take;
  logic [1:0]         i1_valid;
  logic [STATE_W-1:0] i1_state [2];
  logic [COST_W-1:0]  i1_cost [2];
  logic [1:0]         i2_valid;
  logic [STATE_W-1:0] i2_state [2];
  logic [COST_W-1:0]  i2_rel [2];

  // arc staging: head a, spares s and r, new pair n
  logic               a_valid;
  logic [7:0]         a_left;
  arc_t               a_arc [8];
  logic [2:0]         a_prefix [8];
  logic [3:0]         a_count;
  logic [LANE_W-1:0]  a_ptr;
  logic               a_round;
  logic [STATE_W-1:0] a_src_state [2];
  logic [COST_W-1:0]  a_src_cost [2];
  logic               s_valid;
  logic [7:0]         s_left;
  arc_t               s_arc [8];
  logic [2:0]         s_prefix [8];
  logic [3:0]         s_count;
  logic [STATE_W-1:0] s_src_state [2];
  logic [COST_W-1:0]  s_src_cost [2];
  logic               r_valid;
  logic [7:0]         r_left;
  arc_t               r_arc [8];
  logic [2:0]         r_prefix [8];
  logic [3:0]         r_count;
  logic [STATE_W-1:0] r_src_state [2];
  logic [COST_W-1:0]  r_src_cost [2];
  logic [7:0]         n_left;
  arc_t               n_arc [8];
  logic [2:0]         n_prefix [8];
  logic [3:0]         n_count;
  logic               n_valid;

  logic [LANE_W-1:0]  x_rot [LANES];
  logic [7:0]         x_late;
  logic [LANE_W-1:0]  x_place [8];
  logic [7:0]         x_sel [LANES];
  logic [LANES-1:0]   x_has;
  logic [LANES-1:0]   x_send;
  logic               a_done;
  logic [LANE_W-1:0]  a_ptr_next;
  logic [7:0]         a_sent;
  logic [1:0]         credit [LANES];
  logic [1:0]         q_count;
  logic               a_load;
  logic               s_load;
  logic               r_load;
  logic               a_clk;
  logic               s_clk;
  logic               r_clk;

  // closure: store pops wait in the hold fifo while their bank is busy
  logic               eq_pend;
  logic [3:0]         tick;
  logic [SLOT_W-1:0]  hold_slot [2];
  logic [5:0]         hold_line [2];
  logic [BUCKET_W-1:0] hold_bucket [2];
  logic [3:0]         hold_stamp [2];
  logic               hold_wr;
  logic               hold_rd;
  logic [1:0]         hold_count;
  logic               pop_from_hold;
  logic               pop_take;
  logic [5:0]         pop_line;
  logic [BUCKET_W-1:0] pop_bucket;
  logic [3:0]         pop_stamp;

  // check pipeline: x1 after the token read or cache read starts, x2 when
  // both answer, x3 lands the arcs, x4 takes the cache's miss answer
  logic               x1_valid;
  logic               x1_fresh;
  logic [ASIDE_W-1:0] x1_aside;
  logic [BUCKET_W-1:0] x1_bucket;
  logic               x1_fast;
  logic [3:0]         x1_stamp;
  logic               x2_valid;
  logic               x2_fresh;
  logic [ASIDE_W-1:0] x2_aside;
  logic [BUCKET_W-1:0] x2_bucket;
  logic               x2_fast;
  logic [3:0]         x2_stamp;
  logic               x2_live;
  logic               x3_valid;
  logic               x3_fresh;
  logic               x3_hit;
  logic [ASIDE_W-1:0] x3_aside;
  logic [STATE_W-1:0] x3_state;
  logic [COST_W-1:0]  x3_cost;
  logic [255:0]       x3_data;
  logic [BUCKET_W-1:0] x3_bucket;
  logic               x3_fast;
  logic [3:0]         x3_stamp;
  logic               x3_load;
  logic               x3_clk;
  logic               x4_valid;
  logic               x4_fresh;
  logic               x4_hit;
  logic [ASIDE_W-1:0] x4_aside;
  logic [STATE_W-1:0] x4_state;
  logic [COST_W-1:0]  x4_cost;
  logic [BUCKET_W-1:0] x4_bucket;

  // waiting aside
  logic [ASIDE_DEPTH-1:0] as_valid;
  logic [ASIDE_DEPTH-1:0] as_read;
  logic [ASIDE_DEPTH-1:0] as_busy;
  logic [STATE_W-1:0] as_state [ASIDE_DEPTH];
  logic [COST_W-1:0]  as_cost [ASIDE_DEPTH];
  logic [BUCKET_W-1:0] as_bucket [ASIDE_DEPTH];
  logic [LINE_W-1:0]  as_line [ASIDE_DEPTH];
  logic [ASIDE_W-1:0] as_free_idx;
  logic [ASIDE_W-1:0] as_op_idx;
  logic               as_op;
  logic               as_op_read;
  logic               as_read_take;
  logic               as_lookup;
  logic [ASIDE_W:0]   as_count;
  logic [ASIDE_DEPTH-1:0] as_mask;
  logic               r1_valid;
  logic [ASIDE_W-1:0] r1_aside;
  logic               r1_pair;
  logic               r2_valid;
  logic [ASIDE_W-1:0] r2_aside;
  logic               r2_pair;

  // landing and the end of the closure
  logic               land;
  logic               land_ok;
  logic [3:0]         land_arcs;
  logic [3:0]         inflight_pops;
  logic               pop_allowed;
  logic               pops_drained;
  logic               quiet;
  logic               closure_empty;
  logic [1:0]         done_count;

  assign emitting = pass_q == PASS_EMIT;
  assign closing = pass_q == PASS_CLOSE;
  assign popping = emitting | closing;

  // walk requests: one per bank and cycle while the fifos have room for
  // every response on its way, to the lowest row that the store has left
  // for the walk
  assign walk_busy = (row_left != '0) | (walk_wait != 3'd0) | (acc_d1 != '0) | (acc_d2 != '0) | (walk_rsp_valid != '0) | (w_valid != '0);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [4:0] pending;
      logic [15:0] group_any;
      logic [2:0]  group_first [16];
      logic [3:0]  group;

      for (int g = 0; g < 16; g++) begin
        group_any[g] = walk_live[b][8*g +: 8] != 8'd0;
        group_first[g] = 3'd0;
        for (int i = 7; i >= 0; i--) begin
          if (walk_live[b][8*g + i]) begin
            group_first[g] = 3'(i);
          end
        end
      end
      group = 4'd0;
      for (int g = 15; g >= 0; g--) begin
        if (group_any[g]) begin
          group = 4'(g);
        end
      end
      row_next[b] = {group, group_first[group]};
      row_left[b] = walk_on & (group_any != 16'd0);

      pending = {4'd0, acc_d1[b]} + {4'd0, acc_d2[b]} + {4'd0, walk_rsp_valid[b]} + {4'd0, w_valid[b]};
      walk_valid[b] = row_left[b]
        & (({1'b0, la_count[b]} + (FIFO_W + 2)'(pending)) < (FIFO_W + 2)'(FIFO_DEPTH))
        & (({2'b00, cf_count[b]} + pending) < 5'(CONF_DEPTH));
      walk_row[b] = row_next[b];
    end
  end

  assign walk_take = walk_valid & walk_ready;

  // The store clears a row as its read is taken, and a pass ends when no
  // row is left. The final pass waits 7 cycles before its first read, so
  // that even a pass that finds no token leaves the last frame's kept count
  // on the status port for two turns of the status rotation.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_on <= 1'b0;
      walk_wait <= 3'd0;
      acc_d1 <= '0;
      acc_d2 <= '0;
    end else begin
      acc_d1 <= walk_take;
      acc_d2 <= acc_d1;
      if (start_final) begin
        walk_wait <= 3'd7;
      end else if (walk_wait != 3'd0) begin
        walk_wait <= walk_wait - 3'd1;
      end
      if (start_emit | (walk_wait == 3'd1)) begin
        walk_on <= 1'b1;
      end else if (row_left == '0) begin
        walk_on <= 1'b0;
      end
    end
  end

  // rows are only taken away while a pass walks
  walk_live_falls: assert property (@(posedge clk) disable iff (!rst_n)
    walk_on && $past(walk_on) |-> (walk_live & ~$past(walk_live)) == '0);

  // walk filters, registered before the fifos; every slot read is live
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= '0;
      w_expand <= '0;
      w_confirm <= '0;
      w_beam <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        logic beam;
        beam = walk_rsp_valid[b] & (walk_rsp_token[b].cost <= cutoff);
        w_valid[b] <= walk_rsp_valid[b];
        w_beam[b] <= beam;
        w_expand[b] <= beam & emitting;
        w_confirm[b] <= beam & walk_rsp_token[b].rec_valid & (walk_rsp_token[b].cost <= conf_limit);
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_walk
    logic                 walk_clk;
    logic [STATE_W-1:0]   state_q;
    logic [COST_W-1:0]    cost_q;
    logic [REC_IDX_W-1:0] rec_q;

    assign w_state[b] = state_q;
    assign w_cost[b] = cost_q;
    assign w_rec[b] = rec_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(walk_rsp_valid[b] | ~rst_n),
      .test_enable(scan_en),
      .gclk(walk_clk)
    );

    always_ff @(posedge walk_clk) begin
      state_q <= walk_rsp_token[b].state;
      cost_q <= walk_rsp_token[b].cost;
      rec_q <= walk_rsp_token[b].rec_idx;
    end
  end

  always_comb begin
    kept_add = '0;
    for (int b = 0; b < BANKS; b++) begin
      kept_add = kept_add + {3'd0, w_beam[b]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept <= '0;
      conf_limit <= '0;
    end else begin
      conf_limit <= add_split(best, lookahead);
      if (start_emit | start_final) begin
        kept <= '0;
      end else if (({1'b0, kept} + {7'd0, kept_add}) > 11'd1023) begin
        kept <= 10'd1023;
      end else begin
        kept <= kept + {6'd0, kept_add};
      end
    end
  end

  // lookahead fifos
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      la_count[b] = la_wr[b] - la_rd[b];
      lk_want[b] = la_lk[b] != la_wr[b];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_la
    logic [STATE_W-1:0] state [FIFO_DEPTH];
    logic [COST_W-1:0]  cost [FIFO_DEPTH];
    logic [LINE_W-1:0]  line [FIFO_DEPTH];

    assign la_head_state[b] = state[la_rd[b][FIFO_W-1:0]];
    assign la_head_cost[b] = cost[la_rd[b][FIFO_W-1:0]];
    assign la_head_line[b] = line[la_rd[b][FIFO_W-1:0]];
    assign la_next_state[b] = state[la_lk[b][FIFO_W-1:0]];

    // one gate per entry and field group, so no entry needs a hold mux
    for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
      logic               token_clk;
      logic               line_clk;
      logic [STATE_W-1:0] state_q;
      logic [COST_W-1:0]  cost_q;
      logic [LINE_W-1:0]  line_q;

      assign state[i] = state_q;
      assign cost[i] = cost_q;
      assign line[i] = line_q;

      clock_gate u_token_gate (
        .clk(clk),
        .enable((w_expand[b] & (la_wr[b][FIFO_W-1:0] == i)) | ~rst_n),
        .test_enable(scan_en),
        .gclk(token_clk)
      );

      clock_gate u_line_gate (
        .clk(clk),
        .enable((emit_rsp_valid & (lk_fifo_d2 == b)) & (lk_idx_d2 == i) | ~rst_n),
        .test_enable(scan_en),
        .gclk(line_clk)
      );

      always_ff @(posedge token_clk) begin
        state_q <= w_state[b];
        cost_q <= w_cost[b];
      end

      always_ff @(posedge line_clk) begin
        line_q <= emit_rsp_line;
      end
    end
  end

  // One lookup per cycle, round robin over the fifos. The state is chosen a
  // cycle ahead from the fifos other than the one being presented.
  always_comb begin
    lk_avail = lk_want;
    if (lk_cand_valid) begin
      lk_avail[lk_cand_fifo] = 1'b0;
    end
  end

  assign lk_pick = rr_pick(lk_avail, lk_mask);
  assign emit_valid = lk_cand_valid;
  assign emit_state = lk_cand_state;
  assign lk_take = emit_valid & emit_ready;
  assign lk_load = ~lk_cand_valid | lk_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_mask <= '1;
      lk_cand_valid <= 1'b0;
      lk_valid_d1 <= 1'b0;
      lk_valid_d2 <= 1'b0;
    end else begin
      if (lk_load) begin
        lk_cand_valid <= lk_avail != '0;
        if (lk_avail != '0) begin
          lk_mask <= above_bank(lk_pick);
        end
      end
      lk_valid_d1 <= lk_take;
      lk_valid_d2 <= lk_valid_d1;
    end
  end

  always_ff @(posedge clk) begin
    if (lk_load) begin
      lk_cand_fifo <= bank_index(lk_pick);
      lk_cand_idx <= '0;
      lk_cand_state <= '0;
      for (int b = 0; b < BANKS; b++) begin
        if (lk_pick[b]) begin
          lk_cand_idx <= la_lk[b][FIFO_W-1:0];
          lk_cand_state <= la_next_state[b];
        end
      end
    end
    lk_fifo_d1 <= lk_cand_fifo;
    lk_idx_d1 <= lk_cand_idx;
    lk_fifo_d2 <= lk_fifo_d1;
    lk_idx_d2 <= lk_idx_d1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        la_wr[b] <= '0;
        la_lk[b] <= '0;
        la_rd[b] <= '0;
        la_looked[b] <= '0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (w_expand[b]) begin
          la_wr[b] <= la_wr[b] + 1'b1;
          la_looked[b][la_wr[b][FIFO_W-1:0]] <= 1'b0;
        end
        if (lk_take & (lk_cand_fifo == 3'(b))) begin
          la_lk[b] <= la_lk[b] + 1'b1;
        end
        if (la_pop[b]) begin
          la_rd[b] <= la_rd[b] + 1'b1;
        end
        if (emit_rsp_valid & (lk_fifo_d2 == 3'(b))) begin
          la_looked[b][lk_idx_d2] <= 1'b1;
        end
      end
    end
  end

  // confirmations, one per cycle to the record buffer
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      cf_any[b] = cf_count[b] != 3'd0;
    end
  end

  // the confirmation leaves from a register of its own
  assign cf_pick = rr_pick(cf_any, cf_mask);
  assign cf_load = ~conf_valid | conf_ready;
  assign cf_take = cf_load & (cf_any != '0);

  always_ff @(posedge clk) begin
    if (cf_load) begin
      conf_idx <= '0;
      for (int b = 0; b < BANKS; b++) begin
        if (cf_pick[b]) begin
          conf_idx <= cf_idx[b][cf_rd[b][1:0]];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      conf_valid <= 1'b0;
      cf_mask <= '1;
      for (int b = 0; b < BANKS; b++) begin
        cf_wr[b] <= '0;
        cf_rd[b] <= '0;
        cf_count[b] <= '0;
      end
    end else begin
      if (cf_load) begin
        conf_valid <= cf_any != '0;
      end
      if (cf_take) begin
        cf_mask <= above_bank(cf_pick);
      end
      for (int b = 0; b < BANKS; b++) begin
        if (w_confirm[b]) begin
          cf_wr[b] <= cf_wr[b] + 3'd1;
        end
        if (cf_take & cf_pick[b]) begin
          cf_rd[b] <= cf_rd[b] + 3'd1;
        end
        cf_count[b] <= cf_count[b] + {2'b00, w_confirm[b]} - {2'b00, cf_take & cf_pick[b]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (w_confirm[b]) begin
        cf_idx[b][cf_wr[b][1:0]] <= w_rec[b];
      end
    end
  end

  // issue: the candidates were picked last cycle from fifos that were not
  // being read, so the cache's ready is the only late signal here
  assign issue_ok = ({1'b0, q_count} - {2'b00, a_done} + {2'b00, |i2_valid} + {2'b00, |i1_valid}) < 3'd3;

  always_comb begin
    presented = '0;
    for (int p = 0; p < 2; p++) begin
      if (cand_valid[p]) begin
        presented[cand_fifo[p]] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      rd_valid[p] = emitting & cand_valid[p] & issue_ok & ~(as_op & as_op_read & (as_line[as_op_idx][0] == p[0]));
      rd_line[p] = cand_line[p];
      is_take[p] = rd_valid[p] & rd_ready[p];
    end
    la_pop = '0;
    for (int p = 0; p < 2; p++) begin
      if (is_take[p]) begin
        la_pop[cand_fifo[p]] = 1'b1;
      end
    end
    if (as_op & as_op_read) begin
      rd_valid[as_line[as_op_idx][0]] = 1'b1;
      rd_line[as_line[as_op_idx][0]] = as_line[as_op_idx];
    end
  end

  // A head whose line was found still on its way is passed over, while
  // other heads are ready, until the fill of that line is seen.
  always_comb begin
    head_tried = '0;
    for (int p = 0; p < 2; p++) begin
      if (cand_valid[p] & rd_pending[p] & ~(as_op & as_op_read & (as_line[as_op_idx][0] == p[0]))) begin
        head_tried[cand_fifo[p]] = 1'b1;
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      head_filled[b] = fill_done_valid & (fill_done_line == la_head_line[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_waits <= '0;
    end else begin
      head_waits <= (head_waits | head_tried) & ~head_filled & ~la_pop;
    end
  end

  // the search starts one bank further every cycle
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        cand_mask[p][b] = 3'(b) >= cand_start[p];
      end
    end
  end

  // every read is the only read of its line for this token
  assign rd_last = 2'b11;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 2'b00;
      cand_start[0] <= 3'd0;
      cand_start[1] <= 3'd4;
    end else begin
      for (int p = 0; p < 2; p++) begin
        logic [BANKS-1:0] ready;
        for (int b = 0; b < BANKS; b++) begin
          ready[b] = (la_count[b] != '0) & la_looked[b][la_rd[b][FIFO_W-1:0]]
            & (la_head_line[b][0] == p[0]) & ~presented[b];
        end
        cand_valid[p] <= emitting & (ready != '0);
        cand_start[p] <= cand_start[p] + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic [BANKS-1:0] ready;
      logic [BANKS-1:0] pick;
      for (int b = 0; b < BANKS; b++) begin
        ready[b] = (la_count[b] != '0) & la_looked[b][la_rd[b][FIFO_W-1:0]]
          & (la_head_line[b][0] == p[0]) & ~presented[b];
      end
      if ((ready & ~head_waits) != '0) begin
        ready = ready & ~head_waits;
      end
      pick = rr_pick(ready, cand_mask[p]);
      cand_fifo[p] <= bank_index(pick);
      cand_line[p] <= '0;
      for (int b = 0; b < BANKS; b++) begin
        if (pick[b]) begin
          cand_line[p] <= la_head_line[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i1_valid <= 2'b00;
      i2_valid <= 2'b00;
    end else begin
      i1_valid <= is_take;
      i2_valid <= i1_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      i1_state[p] <= la_head_state[cand_fifo[p]];
      i1_cost[p] <= la_head_cost[cand_fifo[p]];
      i2_state[p] <= i1_state[p];
      i2_rel[p] <= relative(i1_cost[p], best);
    end
  end

  // compaction: valid arc k of the pair goes to lane (ptr + prefix_k) mod
  // LANES. The prefix counts come from the macro output and the pointer is
  // added at the crossbar.
  always_comb begin
    logic [1:0] pair01;
    logic [1:0] pair23;
    logic [1:0] pair45;
    logic [1:0] pair67;
    logic [2:0] half;
    for (int k = 0; k < 8; k++) begin
      n_arc[k] = rd_data[k / 4][64 * (k % 4) +: 64];
      n_left[k] = i2_valid[k / 4] & n_arc[k].valid;
    end

    // counts as a balanced tree, the macro output being late
    pair01 = {1'b0, n_left[0]} + {1'b0, n_left[1]};
    pair23 = {1'b0, n_left[2]} + {1'b0, n_left[3]};
    pair45 = {1'b0, n_left[4]} + {1'b0, n_left[5]};
    pair67 = {1'b0, n_left[6]} + {1'b0, n_left[7]};
    half = {1'b0, pair01} + {1'b0, pair23};
    n_prefix[0] = 3'd0;
    n_prefix[1] = {2'b00, n_left[0]};
    n_prefix[2] = {1'b0, pair01};
    n_prefix[3] = {1'b0, pair01} + {2'b00, n_left[2]};
    n_prefix[4] = half;
    n_prefix[5] = half + {2'b00, n_left[4]};
    n_prefix[6] = half + {1'b0, pair45};
    n_prefix[7] = half + {1'b0, pair45} + {2'b00, n_left[6]};
    n_count = {1'b0, half} + {2'b00, pair45} + {2'b00, pair67};
    n_valid = n_left != '0;
  end

  // crossbar from the head staging register
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [LANE_W:0] rot;
      rot = (LANE_W + 1)'(l) + (LANE_W + 1)'(LANES) - {1'b0, a_ptr};
      if (rot >= (LANE_W + 1)'(LANES)) begin
        rot = rot - (LANE_W + 1)'(LANES);
      end
      x_rot[l] = rot[LANE_W-1:0];
    end
    for (int k = 0; k < 8; k++) begin
      logic [3:0] place;
      place = {1'b0, a_prefix[k]};
      x_late[k] = place >= 4'(LANES);
      if (x_late[k]) begin
        place = place - 4'(LANES);
      end
      x_place[k] = place[LANE_W-1:0];
    end
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < 8; k++) begin
        x_sel[l][k] = a_valid & a_left[k] & (x_late[k] == a_round) & (x_place[k] == x_rot[l]);
      end
      x_has[l] = x_sel[l] != '0;
    end
    for (int l = 0; l < LANES; l++) begin
      x_send[l] = x_has[l] & (credit[l] != 2'd0);
    end
    for (int k = 0; k < 8; k++) begin
      a_sent[k] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        a_sent[k] = a_sent[k] | (x_sel[l][k] & x_send[l]);
      end
    end
    a_done = a_valid & ((a_left & ~a_sent) == '0);
    for (int l = 0; l < LANES; l++) begin
      arc_valid[l] = x_send[l];
      arc_word[l] = '0;
      for (int k = 0; k < 8; k++) begin
        arc_word[l] = arc_word[l] | ({64{x_sel[l][k]}} & a_arc[k]);
      end
      arc_src_state[l] = (x_sel[l][7:4] != 4'h0) ? a_src_state[1] : a_src_state[0];
      arc_src_cost[l] = (x_sel[l][7:4] != 4'h0) ? a_src_cost[1] : a_src_cost[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      s_valid <= 1'b0;
      r_valid <= 1'b0;
      a_round <= 1'b0;
      a_left <= '0;
      s_left <= '0;
      r_left <= '0;
      a_ptr <= '0;
      for (int l = 0; l < LANES; l++) begin
        credit[l] <= 2'(LANE_CREDITS);
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        credit[l] <= credit[l] + {1'b0, arc_credit[l]} - {1'b0, arc_valid[l]};
      end

      if (a_load) begin
        a_ptr <= a_ptr_next;
      end

      if (a_valid & ~a_done) begin
        a_left <= a_left & ~a_sent;
        a_round <= (a_left & ~a_sent & ~x_late) == '0;
      end
      if (a_load) begin
        a_round <= 1'b0;
        if (r_valid) begin
          a_valid <= 1'b1;
          a_left <= s_left;
          s_left <= r_left;
          r_valid <= n_valid;
          r_left <= n_left;
        end else if (s_valid) begin
          a_valid <= 1'b1;
          a_left <= s_left;
          s_valid <= n_valid;
          s_left <= n_left;
        end else begin
          a_valid <= n_valid;
          a_left <= n_left;
        end
      end else if (n_valid & s_valid) begin
        r_valid <= 1'b1;
        r_left <= n_left;
      end else if (n_valid) begin
        s_valid <= 1'b1;
        s_left <= n_left;
      end
    end
  end

  // The next pair starts on the lane after the last arc of this one. With
  // fewer than eight lanes a pair of eight arcs can wrap the pointer twice.
  always_comb begin
    logic [LANE_W+1:0] sum;
    sum = {2'b00, a_ptr} + (LANE_W + 2)'(a_count);
    if (sum >= (LANE_W + 2)'(2 * LANES)) begin
      sum = sum - (LANE_W + 2)'(2 * LANES);
    end else if (sum >= (LANE_W + 2)'(LANES)) begin
      sum = sum - (LANE_W + 2)'(LANES);
    end
    a_ptr_next = a_valid ? sum[LANE_W-1:0] : a_ptr;
  end

  // staging data: the head takes the first spare or the new pair, the
  // first spare the second or the new pair, the second the new pair
  assign a_load = ~a_valid | a_done;
  assign s_load = (a_load & s_valid) | (~a_load & n_valid & ~s_valid);
  assign r_load = n_valid & s_valid & (r_valid | ~a_load);

  clock_gate u_a_gate (
    .clk(clk),
    .enable(a_load | ~rst_n),
    .test_enable(scan_en),
    .gclk(a_clk)
  );

  clock_gate u_s_gate (
    .clk(clk),
    .enable(s_load | ~rst_n),
    .test_enable(scan_en),
    .gclk(s_clk)
  );

  clock_gate u_r_gate (
    .clk(clk),
    .enable(r_load | ~rst_n),
    .test_enable(scan_en),
    .gclk(r_clk)
  );

  always_ff @(posedge a_clk) begin
    if (s_valid) begin
      a_arc <= s_arc;
      a_prefix <= s_prefix;
      a_count <= s_count;
      a_src_state <= s_src_state;
      a_src_cost <= s_src_cost;
    end else begin
      a_arc <= n_arc;
      a_prefix <= n_prefix;
      a_count <= n_count;
      a_src_state <= i2_state;
      a_src_cost <= i2_rel;
    end
  end

  always_ff @(posedge s_clk) begin
    if (r_valid) begin
      s_arc <= r_arc;
      s_prefix <= r_prefix;
      s_count <= r_count;
      s_src_state <= r_src_state;
      s_src_cost <= r_src_cost;
    end else begin
      s_arc <= n_arc;
      s_prefix <= n_prefix;
      s_count <= n_count;
      s_src_state <= i2_state;
      s_src_cost <= i2_rel;
    end
  end

  always_ff @(posedge r_clk) begin
    r_arc <= n_arc;
    r_prefix <= n_prefix;
    r_count <= n_count;
    r_src_state <= i2_state;
    r_src_cost <= i2_rel;
  end

  assign q_count = {1'b0, a_valid} + {1'b0, s_valid} + {1'b0, r_valid};

  // closure

  // pops in flight, counted against the aside entries they may need
  assign inflight_pops = {3'd0, eq_pend} + {2'd0, hold_count} + {3'd0, x1_valid & x1_fresh}
    + {3'd0, x2_valid & x2_fresh} + {3'd0, x3_valid & x3_fresh} + {3'd0, x4_valid & x4_fresh};

  // pops run beside the walk, always from the best bucket at hand
  assign pop_allowed = popping & eq_best_valid
    & (((ASIDE_W + 2)'(inflight_pops) + (ASIDE_W + 2)'(as_count)) < (ASIDE_W + 2)'(ASIDE_DEPTH))
    & ((hold_count + {1'b0, eq_pend}) < 2'd2);

  assign eq_pop_valid = pop_allowed;

  // Store pops come from the hold fifo first, else straight from the queue.
  // The epsilon line read starts with every attempt and counts for the one
  // taken.
  assign pop_from_hold = hold_count != 2'd0;
  assign pop_valid = pop_from_hold | eq_pend;
  assign pop_slot = pop_from_hold ? hold_slot[hold_rd] : eq_pop_rsp_slot;
  assign pop_line = pop_from_hold ? hold_line[hold_rd] : eq_pop_rsp_line;
  assign pop_bucket = pop_from_hold ? hold_bucket[hold_rd] : eq_pop_rsp_bucket;
  assign pop_stamp = pop_from_hold ? hold_stamp[hold_rd] : tick - 4'd1;
  assign pop_take = pop_valid & pop_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eq_pend <= 1'b0;
      tick <= '0;
      hold_count <= '0;
      hold_wr <= 1'b0;
      hold_rd <= 1'b0;
    end else begin
      eq_pend <= eq_pop_valid & eq_best_valid;
      tick <= tick + 4'd1;
      if (eq_pend & (pop_from_hold | ~pop_take)) begin
        hold_wr <= ~hold_wr;
      end
      if (pop_from_hold & pop_take) begin
        hold_rd <= ~hold_rd;
      end
      case ({pop_from_hold & pop_take, eq_pend & (pop_from_hold | ~pop_take)})
        2'b10: hold_count <= hold_count - 2'd1;
        2'b01: hold_count <= hold_count + 2'd1;
        default: begin
        end
      endcase
    end
  end

  // The queue's answer is written every time, and the pointer keeps it only
  // if the store did not take it at once.
  always_ff @(posedge clk) begin
    if (eq_pop_rsp_valid) begin
      hold_slot[hold_wr] <= eq_pop_rsp_slot;
      hold_line[hold_wr] <= eq_pop_rsp_line;
      hold_bucket[hold_wr] <= eq_pop_rsp_bucket;
      hold_stamp[hold_wr] <= tick - 4'd1;
    end
  end

  // aside work, one per cycle and only in a cycle without a store pop, so
  // each landing slot has one owner: a lookup again, or a read of the line
  // that the cache filled
  always_comb begin
    logic [ASIDE_DEPTH-1:0] ready;
    logic found;
    as_free_idx = '0;
    found = 1'b0;
    for (int i = 0; i < ASIDE_DEPTH; i++) begin
      if (~as_valid[i] & ~found) begin
        as_free_idx = ASIDE_W'(i);
        found = 1'b1;
      end
    end
    // entries take turns, so a read whose line is still being filled does not
    // hold up the others
    for (int i = 0; i < ASIDE_DEPTH; i++) begin
      ready[i] = as_valid[i] & ~as_busy[i];
    end
    if ((ready & as_mask) != '0) begin
      ready = ready & as_mask;
    end
    as_op_idx = '0;
    found = 1'b0;
    for (int i = 0; i < ASIDE_DEPTH; i++) begin
      if (ready[i] & ~found) begin
        as_op_idx = ASIDE_W'(i);
        found = 1'b1;
      end
    end
    as_op_read = as_read[as_op_idx];
    // A read lands three cycles on, and goes back to a lookup when the lanes
    // have no room then. It waits for two entries of slack and while another
    // read or a token answer is on its way.
    as_op = popping & found & ~pop_valid
      & (~as_op_read | ((eps_slack[3:0] == 4'hF) & ~r1_valid & ~r2_valid & ~x1_valid & ~x2_valid));
    as_lookup = as_op & ~as_op_read;
  end

  assign as_read_take = as_op & as_op_read & rd_ready[as_line[as_op_idx][0]];

  // A pop straight from the queue reads its line with every attempt, as its
  // slot comes late from the register file. One from the hold fifo reads it
  // only when the bank takes it, so a waiting pop leaves the pair to the walk.
  assign cache_pop_read_valid = (pop_from_hold ? pop_take : eq_pend) | as_lookup;
  assign cache_pop_read_index = pop_valid ? pop_line : as_state[as_op_idx][5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x1_valid <= 1'b0;
      x2_valid <= 1'b0;
      x3_valid <= 1'b0;
      x4_valid <= 1'b0;
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
    end else begin
      x1_valid <= pop_take | as_lookup;
      x2_valid <= x1_valid;
      x3_valid <= x2_live | r2_valid;
      x4_valid <= x3_valid & ~land;
      r1_valid <= as_read_take;
      r2_valid <= r1_valid;
    end
  end

  // the token answers two cycles after the store took the pop
  assign x2_live = x2_valid & (~x2_fresh | (pop_rsp_valid & pop_rsp_live));
  assign cache_pop_valid = x2_live;
  assign cache_pop_state = x2_fresh ? pop_rsp_token.state : as_state[x2_aside];

  always_ff @(posedge clk) begin
    x1_fresh <= ~as_lookup;
    x1_aside <= as_op_idx;
    x1_bucket <= pop_bucket;
    x1_fast <= ~pop_from_hold;
    x1_stamp <= pop_stamp;
    x2_fresh <= x1_fresh;
    x2_aside <= x1_aside;
    x2_bucket <= x1_bucket;
    x2_fast <= x1_fast;
    x2_stamp <= x1_stamp;
    r1_aside <= as_op_idx;
    r1_pair <= as_line[as_op_idx][0];
    r2_aside <= r1_aside;
    r2_pair <= r1_pair;
  end

  // landing registers, loaded when a token or a line answers
  assign x3_load = x2_valid | r2_valid;

  clock_gate u_x3_gate (
    .clk(clk),
    .enable(x3_load | ~rst_n),
    .test_enable(scan_en),
    .gclk(x3_clk)
  );

  always_ff @(posedge x3_clk) begin
    if (r2_valid) begin
      x3_fresh <= 1'b0;
      x3_hit <= 1'b1;
      x3_aside <= r2_aside;
      x3_state <= as_state[r2_aside];
      x3_cost <= as_cost[r2_aside];
      x3_data <= rd_data[r2_pair];
      x3_bucket <= as_bucket[r2_aside];
      x3_fast <= 1'b0;
      x3_stamp <= tick;
    end else begin
      x3_fresh <= x2_fresh;
      x3_hit <= cache_pop_hit;
      x3_aside <= x2_aside;
      x3_state <= x2_fresh ? pop_rsp_token.state : as_state[x2_aside];
      x3_cost <= x2_fresh ? pop_rsp_token.cost : as_cost[x2_aside];
      x3_data <= cache_pop_data;
      x3_bucket <= x2_bucket;
      x3_fast <= x2_fast & x2_fresh;
      x3_stamp <= x2_stamp;
    end
  end

  always_ff @(posedge clk) begin
    x4_fresh <= x3_fresh;
    x4_hit <= x3_hit;
    x4_aside <= x3_aside;
    x4_state <= x3_state;
    x4_cost <= x3_cost;
    x4_bucket <= x3_bucket;
  end

  // landing: the arcs of a hit, or of a line read for an entry aside
  // arc j of a landing line goes to lane j, which must have room for it
  assign land_arcs = {x3_data[255], x3_data[191], x3_data[127], x3_data[63]};
  assign land_ok = (eps_room[3:0] | ~land_arcs) == 4'hF;
  assign land = x3_valid & x3_hit & land_ok;

  always_comb begin
    eps_src_state = x3_state;
    eps_src_cost = x3_cost;
    for (int l = 0; l < LANES; l++) begin
      eps_valid[l] = 1'b0;
      eps_arc[l] = '0;
      if (l < 4) begin
        eps_arc[l] = x3_data[64 * l +: 64];
        eps_valid[l] = land & x3_data[64 * l + 63];
      end
    end
  end

  assign eps_fast_send = land & x3_fast;
  assign eps_fast_age = tick - x3_stamp;

  // aside entries: a miss reads the line the cache names, a retry or a hit
  // that found no lane room looks up again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      as_valid <= '0;
      as_busy <= '0;
      as_read <= '0;
      as_mask <= '1;
    end else begin
      if (as_op) begin
        as_mask <= ~((ASIDE_DEPTH'(2) << as_op_idx) - ASIDE_DEPTH'(1));
      end
      if (as_lookup | as_read_take) begin
        as_busy[as_op_idx] <= 1'b1;
      end
      if (x3_valid & ~x3_fresh & land) begin
        as_valid[x3_aside] <= 1'b0;
        as_busy[x3_aside] <= 1'b0;
      end
      if (x4_valid) begin
        if (x4_fresh) begin
          as_valid[as_free_idx] <= 1'b1;
          as_busy[as_free_idx] <= 1'b0;
          as_read[as_free_idx] <= ~x4_hit & ~cache_pop_miss_retry;
        end else begin
          as_busy[x4_aside] <= 1'b0;
          as_read[x4_aside] <= ~x4_hit & ~cache_pop_miss_retry;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (x4_valid) begin
      if (x4_fresh) begin
        as_state[as_free_idx] <= x4_state;
        as_cost[as_free_idx] <= x4_cost;
        as_bucket[as_free_idx] <= x4_bucket;
        as_line[as_free_idx] <= cache_pop_miss_line;
      end else begin
        as_line[x4_aside] <= cache_pop_miss_line;
      end
    end
  end

  always_comb begin
    as_count = '0;
    for (int i = 0; i < ASIDE_DEPTH; i++) begin
      as_count = as_count + {{ASIDE_W{1'b0}}, as_valid[i]};
    end
  end

  // pops and aside reads in flight
  assign pops_drained = ~eq_pend & (hold_count == 2'd0) & ~x1_valid & ~x2_valid & ~x3_valid & ~x4_valid
    & ~r1_valid & ~r2_valid;
  assign closure_empty = pops_drained & (as_valid == '0);
  assign quiet = pops_drained & (lane_busy == '0) & ~store_busy & eq_idle;

  // pass control
  always_comb begin
    pass_end = 1'b0;
    case (pass_q)
      PASS_EMIT: begin
        pass_end = ~walk_busy & (la_wr == la_rd) & ~lk_cand_valid & ~lk_valid_d1 & ~lk_valid_d2
          & (i1_valid == 2'b00) & (i2_valid == 2'b00) & ~a_valid & ~s_valid & ~r_valid
          & (lane_busy == '0) & ~store_busy & (cf_any == '0) & ~conf_valid;
      end
      PASS_CLOSE: begin
        pass_end = quiet & (as_valid == '0) & eq_empty & ~eq_best_valid;
      end
      PASS_FINAL: begin
        pass_end = ~walk_busy & (cf_any == '0) & ~conf_valid;
      end
      default: begin
      end
    endcase
  end

  // the end condition must hold three cycles, so a push leaving the store
  // is seen by the queue before the closure ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_q <= PASS_IDLE;
      pass_done <= 1'b0;
      done_count <= '0;
    end else begin
      pass_done <= 1'b0;
      if (start_emit) begin
        pass_q <= PASS_EMIT;
        done_count <= '0;
      end else if (start_closure) begin
        pass_q <= PASS_CLOSE;
        done_count <= '0;
      end else if (start_final) begin
        pass_q <= PASS_FINAL;
        done_count <= '0;
      end else if (pass_end) begin
        if (done_count == 2'd2) begin
          pass_q <= PASS_IDLE;
          pass_done <= 1'b1;
          done_count <= '0;
        end else begin
          done_count <= done_count + 2'd1;
        end
      end else begin
        done_count <= '0;
      end
    end
  end

  assign idle = (pass_q == PASS_IDLE) & ~walk_busy & ~lk_cand_valid & ~lk_valid_d1 & ~lk_valid_d2 & closure_empty
    & (i1_valid == 2'b00) & (i2_valid == 2'b00) & ~a_valid & ~s_valid & ~r_valid;

  // only lines whose lookup answered are read, only when the cache holds
  // them ready, and only their granted data reaches the lanes
  property issue_after_lookup;
    @(posedge clk) disable iff (!rst_n)
    (emitting & (is_take != 2'b00)) |-> (((cand_valid & is_take) == is_take));
  endproperty
  assert property (issue_after_lookup);

  property issue_from_ready_line;
    @(posedge clk) disable iff (!rst_n)
    (emitting & (i2_valid != 2'b00)) |-> ((i2_valid & rd_data_valid) == i2_valid);
  endproperty
  assert property (issue_from_ready_line);

  // the queue answers every pop in the next cycle
  property queue_answers;
    @(posedge clk) disable iff (!rst_n)
    eq_pend == eq_pop_rsp_valid;
  endproperty
  assert property (queue_answers);

  property lookup_answers;
    @(posedge clk) disable iff (!rst_n)
    lk_valid_d2 == emit_rsp_valid;
  endproperty
  assert property (lookup_answers);

  // a new pair always finds a free staging register
  property staging_room;
    @(posedge clk) disable iff (!rst_n)
    n_valid |-> (a_load | ~r_valid);
  endproperty
  assert property (staging_room);

  // the crossbar rotation covers every lane only while the pointer is below LANES
  property pointer_in_range;
    @(posedge clk) disable iff (!rst_n)
    {1'b0, a_ptr} < (LANE_W + 1)'(LANES);
  endproperty
  assert property (pointer_in_range);

  for (genvar l = 0; l < LANES; l++) begin : g_credit_check
    property credit_kept;
      @(posedge clk) disable iff (!rst_n)
      arc_valid[l] |-> (credit[l] != 2'd0);
    endproperty
    assert property (credit_kept);
  end

  // a fresh hit lands four cycles after its pop
  property fast_pop_lands;
    @(posedge clk) disable iff (!rst_n)
    eps_fast_send |-> (eps_fast_age == 4'd4);
  endproperty
  assert property (fast_pop_lands);

  // the cache answers every checked pop without a hit
  property miss_answered;
    @(posedge clk) disable iff (!rst_n)
    (x4_valid & ~x4_hit) |-> cache_pop_miss_valid;
  endproperty
  assert property (miss_answered);

endmodule
