module token_store
  import foehn_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic [LANES-1:0]                upd_valid,
  input  update_t [LANES-1:0]             upd,
  output logic [LANES-1:0]                upd_ready,

  input  logic                            seed_valid,
  input  logic [STATE_W-1:0]              seed_state,
  output logic                            seed_ready,

  input  logic [BANKS-1:0]                walk_valid,
  input  logic [BANKS-1:0][6:0]           walk_row,
  output logic [BANKS-1:0]                walk_ready,
  output logic [BANKS-1:0]                walk_rsp_valid,
  output token_t [BANKS-1:0]              walk_rsp_token,
  output logic [BANKS-1:0][SLOT_W-1:0]    walk_rsp_slot,
  output logic [BANKS-1:0][127:0]         walk_live,

  input  logic                            pop_valid,
  input  logic [SLOT_W-1:0]               pop_slot,
  output logic                            pop_ready,
  output logic                            pop_rsp_valid,
  output token_t                          pop_rsp_token,
  output logic                            pop_rsp_live,
  output logic [SLOT_W-1:0]               pop_rsp_slot,

  output logic [BANKS-1:0]                push_valid,
  output logic [BANKS-1:0][SLOT_W-1:0]    push_slot,
  output logic [BANKS-1:0][COST_W-1:0]    push_cost,
  output logic [BANKS-1:0][STATE_W-1:0]   push_state,
  input  logic [BANKS-1:0]                push_ready,

  output logic                            rec_valid,
  output logic [REC_IDX_W-1:0]            rec_entry,
  output record_t                         rec_data,
  input  logic                            rec_ready,
  output logic [BANKS-1:0]                rec_drop,

  output logic [BANKS-1:0]                hist_inc_valid,
  output logic [BANKS-1:0][COST_W-1:0]    hist_inc_cost,
  output logic [BANKS-1:0]                hist_dec_valid,
  output logic [BANKS-1:0][COST_W-1:0]    hist_dec_cost,

  input  logic                            cur_half,
  input  logic [TAG_W-1:0]                cur_tag,
  input  logic [TAG_W-1:0]                next_tag,
  input  logic [15:0]                     utt_frame,
  input  logic                            frame_start,
  input  logic                            clear_start,
  input  logic [3:0]                      bucket_shift,
  input  logic [COST_W-1:0]               cutoff,
  output logic                            clear_busy,
  output logic [9:0]                      evictions,
  output logic                            busy
);

  // lane requests, with the start token on lane 0
  logic [LANES-1:0] lane_valid;
  update_t [LANES-1:0] lane_upd;
  update_t seed_upd;
  logic [SLOT_W-1:0] seed_slot;

  // the hash is taken a cycle ahead, so seed_state must be steady a cycle before seed_valid
  always_ff @(posedge clk) begin
    seed_slot <= slot_hash(seed_state);
  end

  assign seed_upd = '{
    dest: seed_state,
    slot: seed_slot,
    cost: '0,
    dest_eps: 1'b0,
    word_end: 1'b0,
    olabel: '0,
    src: '0
  };

  always_comb begin
    lane_valid = upd_valid;
    lane_upd = upd;
    if (seed_valid) begin
      lane_valid[0] = 1'b1;
      lane_upd[0] = seed_upd;
    end
  end

  // Word ends are rare, so their olabel and src wait in four label slots shared by all banks and
  // only the slot number crosses to the bank. One word-end update is taken per cycle, lowest lane first.
  logic [LANES-1:0] lane_ready;
  logic [LANES-1:0] word_request;
  logic [LANES-1:0] word_owner;
  logic [LANES-1:0] eligible;
  logic [3:0] label_used;
  logic [1:0] label_next;
  logic [3:0][15:0] label_olabel;
  logic [3:0][STATE_W-1:0] label_src;
  logic [3:0] label_take;
  logic [3:0] label_release;
  logic [15:0] word_olabel;
  logic [STATE_W-1:0] word_src;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      word_request[l] = lane_valid[l] && lane_upd[l].word_end;
    end
  end

  always_comb begin
    label_next = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (!label_used[i]) begin
        label_next = 2'(i);
      end
    end
  end

  assign word_owner = label_used != 4'b1111 ? word_request & (~word_request + LANES'(1)) : '0;
  assign eligible = lane_valid & (~word_request | word_owner);

  always_comb begin
    word_olabel = '0;
    word_src = '0;
    for (int l = 0; l < LANES; l++) begin
      word_olabel = word_olabel | (word_owner[l] ? lane_upd[l].olabel : 16'd0);
      word_src = word_src | (word_owner[l] ? lane_upd[l].src : 16'd0);
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      label_take[i] = (word_owner & lane_ready) != '0 && label_next == 2'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      label_used <= 4'd0;
    end else begin
      label_used <= label_take | (label_used & ~label_release);
    end
  end

  // the free slot is written whether or not the bank takes the update, to keep the crossbar off this enable
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (word_owner != '0 && label_next == 2'(i)) begin
        label_olabel[i] <= word_olabel;
        label_src[i] <= word_src;
      end
    end
  end

  // update crossbar, round robin per bank
  logic [BANKS-1:0][LANES-1:0] bank_request;
  logic [BANKS-1:0][LANES-1:0] bank_grant;
  logic [BANKS-1:0][LANES-1:0] rr_mask;
  logic [BANKS-1:0] bank_lane_valid;
  logic [BANKS-1:0] bank_lane_room;
  update_t [BANKS-1:0] bank_lane_upd;

  for (genvar b = 0; b < BANKS; b++) begin : crossbar
    logic [LANES-1:0] masked;
    logic [LANES-1:0] first_masked;
    logic [LANES-1:0] first_any;

    for (genvar l = 0; l < LANES; l++) begin : target
      assign bank_request[b][l] = eligible[l] && lane_upd[l].slot[2:0] == 3'(b);
    end

    assign masked = bank_request[b] & rr_mask[b];
    assign first_masked = masked & (~masked + LANES'(1));
    assign first_any = bank_request[b] & (~bank_request[b] + LANES'(1));
    assign bank_grant[b] = masked != '0 ? first_masked : first_any;
    assign bank_lane_valid[b] = bank_request[b] != '0;

    always_comb begin
      bank_lane_upd[b] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (bank_grant[b][l]) begin
          bank_lane_upd[b].dest = bank_lane_upd[b].dest | lane_upd[l].dest;
          bank_lane_upd[b].slot = bank_lane_upd[b].slot | lane_upd[l].slot;
          bank_lane_upd[b].cost = bank_lane_upd[b].cost | lane_upd[l].cost;
          bank_lane_upd[b].dest_eps = bank_lane_upd[b].dest_eps | lane_upd[l].dest_eps;
          bank_lane_upd[b].word_end = bank_lane_upd[b].word_end | lane_upd[l].word_end;
        end
      end
    end

    // the lanes above the one taken go first next time
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rr_mask[b] <= '1;
      end else if (bank_lane_valid[b] && bank_lane_room[b]) begin
        rr_mask[b] <= ~(bank_grant[b] | (bank_grant[b] - LANES'(1)));
      end
    end
  end

  always_comb begin
    lane_ready = '0;
    for (int b = 0; b < BANKS; b++) begin
      lane_ready = lane_ready | (bank_lane_room[b] ? bank_grant[b] : '0);
    end
  end

  always_comb begin
    upd_ready = lane_ready;
    upd_ready[0] = lane_ready[0] && !seed_valid;
  end

  assign seed_ready = lane_ready[0] && seed_valid;

  // At a parity flip the new cutoff and the shift of the frame that wrote the bins are both in
  // place, so the rows within reach are picked in that cycle.
  logic half_seen;
  logic half_flip;
  logic [COST_W-1:0] walk_scaled;
  logic [2:0] walk_top;
  logic [7:0] walk_allow;

  assign half_flip = cur_half != half_seen;
  assign walk_scaled = cutoff >> (5'(bucket_shift) + 5'd2);
  assign walk_top = walk_scaled > COST_W'(6) ? 3'd6 : 3'(walk_scaled);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_seen <= 1'b0;
    end else begin
      half_seen <= cur_half;
    end
  end

  always_comb begin
    walk_allow = '0;
    for (int c = 1; c < 8; c++) begin
      walk_allow[c] = 3'(c - 1) <= walk_top;
    end
  end

  // banks
  logic [BANKS-1:0] bank_pop_valid;
  logic [BANKS-1:0] bank_pop_ready;
  logic [BANKS-1:0] bank_pop_rsp_valid;
  token_t [BANKS-1:0] bank_pop_rsp_token;
  logic [BANKS-1:0] bank_pop_rsp_live;
  logic [BANKS-1:0] bank_clearing;
  logic [BANKS-1:0] bank_rec_valid;
  logic [BANKS-1:0] bank_rec_ready;
  logic [BANKS-1:0][4:0] bank_rec_index;
  logic [BANKS-1:0][1:0] bank_rec_label;
  logic [BANKS-1:0][STATE_W-1:0] bank_rec_dest;
  logic [BANKS-1:0] bank_label_free;
  logic [BANKS-1:0][1:0] bank_label_free_index;
  logic [BANKS-1:0] bank_evict;
  logic [BANKS-1:0] bank_busy;
  logic [BANKS-1:0][6:0] walk_rsp_row;

  for (genvar b = 0; b < BANKS; b++) begin : banks
    assign bank_pop_valid[b] = pop_valid && pop_slot[2:0] == 3'(b);
    assign walk_rsp_slot[b] = {walk_rsp_row[b], 3'(b)};

    token_bank #(
      .BANK(3'(b))
    ) u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .lane_valid(bank_lane_valid[b]),
      .lane_upd(bank_lane_upd[b]),
      .lane_label(label_next),
      .lane_room(bank_lane_room[b]),
      .walk_valid(walk_valid[b]),
      .walk_row(walk_row[b]),
      .walk_ready(walk_ready[b]),
      .walk_rsp_valid(walk_rsp_valid[b]),
      .walk_rsp_token(walk_rsp_token[b]),
      .walk_rsp_row(walk_rsp_row[b]),
      .pop_valid(bank_pop_valid[b]),
      .pop_row(pop_slot[SLOT_W-1:3]),
      .pop_ready(bank_pop_ready[b]),
      .pop_rsp_valid(bank_pop_rsp_valid[b]),
      .pop_rsp_token(bank_pop_rsp_token[b]),
      .pop_rsp_live(bank_pop_rsp_live[b]),
      .cur_half(cur_half),
      .cur_tag(cur_tag),
      .next_tag(next_tag),
      .frame_start(frame_start),
      .clear_start(clear_start),
      .clearing(bank_clearing[b]),
      .bin_shift(bucket_shift),
      .half_flip(half_flip),
      .walk_allow(walk_allow),
      .walk_live(walk_live[b]),
      .push_valid(push_valid[b]),
      .push_slot(push_slot[b]),
      .push_cost(push_cost[b]),
      .push_state(push_state[b]),
      .push_ready(push_ready[b]),
      .rec_valid(bank_rec_valid[b]),
      .rec_index(bank_rec_index[b]),
      .rec_label(bank_rec_label[b]),
      .rec_dest(bank_rec_dest[b]),
      .rec_ready(bank_rec_ready[b]),
      .rec_drop(rec_drop[b]),
      .label_free(bank_label_free[b]),
      .label_free_index(bank_label_free_index[b]),
      .hist_inc_valid(hist_inc_valid[b]),
      .hist_inc_cost(hist_inc_cost[b]),
      .hist_dec_valid(hist_dec_valid[b]),
      .hist_dec_cost(hist_dec_cost[b]),
      .evict(bank_evict[b]),
      .busy(bank_busy[b])
    );
  end

  // pop port
  logic [SLOT_W-1:0] pop_slot_m;

  assign pop_ready = bank_pop_ready[pop_slot[2:0]];

  always_ff @(posedge clk) begin
    pop_slot_m <= pop_slot;
    pop_rsp_slot <= pop_slot_m;
  end

  always_comb begin
    pop_rsp_token = '0;
    for (int b = 0; b < BANKS; b++) begin
      pop_rsp_token = pop_rsp_token | (bank_pop_rsp_valid[b] ? bank_pop_rsp_token[b] : '0);
    end
  end

  assign pop_rsp_valid = bank_pop_rsp_valid != '0;
  assign pop_rsp_live = (bank_pop_rsp_valid & bank_pop_rsp_live) != '0;

  // records, one per cycle, round robin over the banks
  logic [BANKS-1:0] rec_mask;
  logic [BANKS-1:0] rec_masked;
  logic [BANKS-1:0] rec_pick;
  logic rec_load;
  logic [2:0] rec_pick_bank;

  assign rec_masked = bank_rec_valid & rec_mask;
  assign rec_pick = rec_masked != '0 ? rec_masked & (~rec_masked + 8'd1) : bank_rec_valid & (~bank_rec_valid + 8'd1);
  assign rec_load = !rec_valid || rec_ready;
  assign bank_rec_ready = rec_load ? rec_pick : '0;

  always_comb begin
    rec_pick_bank = 3'd0;
    for (int b = 0; b < BANKS; b++) begin
      if (rec_pick[b]) begin
        rec_pick_bank = 3'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_mask <= '1;
    end else if (rec_load) begin
      rec_valid <= bank_rec_valid != '0;
      if (bank_rec_valid != '0) begin
        rec_mask <= ~(rec_pick | (rec_pick - 8'd1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rec_load) begin
      rec_entry <= {rec_pick_bank, bank_rec_index[rec_pick_bank]};
      rec_data <= '{
        frame: utt_frame,
        word: label_olabel[bank_rec_label[rec_pick_bank]],
        src: label_src[bank_rec_label[rec_pick_bank]],
        dest: bank_rec_dest[rec_pick_bank]
      };
    end
  end

  // label slots come back when their record leaves for the output register or the update ends without one
  always_comb begin
    label_release = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_label_free[b]) begin
        label_release[bank_label_free_index[b]] = 1'b1;
      end
    end
    if (rec_load && bank_rec_valid != '0) begin
      label_release[bank_rec_label[rec_pick_bank]] = 1'b1;
    end
  end

  // evictions in the frame, saturating
  logic [3:0] evict_count;
  logic [3:0] evict_sum;
  logic [10:0] evict_total;

  always_comb begin
    evict_count = 4'd0;
    for (int b = 0; b < BANKS; b++) begin
      evict_count = evict_count + {3'd0, bank_evict[b]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_sum <= 4'd0;
    end else begin
      evict_sum <= evict_count;
    end
  end

  assign evict_total = {1'b0, evictions} + {7'd0, evict_sum};

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      evictions <= 10'd0;
    end else begin
      evictions <= evict_total[10] ? 10'h3ff : evict_total[9:0];
    end
  end

  // busy lasts until the minimum tree and the eviction sum have settled
  logic [3:0] busy_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_tail <= 4'd0;
    end else begin
      busy_tail <= {busy_tail[2:0], bank_busy != '0};
    end
  end

  assign busy = bank_busy != '0 || busy_tail != 4'd0 || rec_valid;

  // label slots are taken only when free and all come back once the banks are idle
  label_slot_free: assert property (@(posedge clk) disable iff (!rst_n)
    (label_take & label_used) == '0);

  label_slot_returned: assert property (@(posedge clk) disable iff (!rst_n)
    bank_busy == '0 && !rec_valid && $past(bank_busy == '0) |-> label_used == '0);
  assign clear_busy = bank_clearing[0];

endmodule
