module foehn_dec
  import foehn_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic          core_clk,
  input  logic          ring_clk,
  input  logic          core_rst_n,
  input  logic          ring_rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,

  input  logic          score_valid,
  input  logic          score_cfg,
  input  logic          score_last,
  input  logic [255:0]  score_data,
  output logic          score_ready,

  output logic          status_idle,
  output logic          status_done,
  output logic          status_error,
  output logic          status_dropped,
  output logic [7:0]    status_frame,
  output logic [9:0]    status_stat,
  output logic [1:0]    status_stat_sel,

  output logic [8:0]    arc_axi_arid,
  output logic [39:0]   arc_axi_araddr,
  output logic [7:0]    arc_axi_arlen,
  output logic          arc_axi_arvalid,
  input  logic          arc_axi_arready,
  input  logic [8:0]    arc_axi_rid,
  input  logic [255:0]  arc_axi_rdata,
  input  logic [1:0]    arc_axi_rresp,
  input  logic          arc_axi_rlast,
  input  logic          arc_axi_rvalid,
  output logic          arc_axi_rready,

  output logic [39:0]   bp_axi_awaddr,
  output logic [7:0]    bp_axi_awlen,
  output logic          bp_axi_awvalid,
  input  logic          bp_axi_awready,
  output logic [255:0]  bp_axi_wdata,
  output logic [31:0]   bp_axi_wstrb,
  output logic          bp_axi_wlast,
  output logic          bp_axi_wvalid,
  input  logic          bp_axi_wready,
  input  logic [1:0]    bp_axi_bresp,
  input  logic          bp_axi_bvalid,
  output logic          bp_axi_bready,

  input  logic [271:0]  ring_e_in,
  output logic [271:0]  ring_e_out,
  input  logic [271:0]  ring_w_in,
  output logic [271:0]  ring_w_out
);

  logic rst_sync_n;
  logic score_rst_n;
  logic arc_rst_n;
  logic bp_rst_n;
  logic rst_n;
  logic ring_rst_sync_n;
  logic arc_arvalid_reg;
  logic arc_rready_reg;
  logic bp_awvalid_reg;
  logic bp_wvalid_reg;
  logic bp_bready_reg;

  // ingress and score buffer
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [7:0]   beat_index;
  logic         beat_write;
  logic         beat_set;
  logic         beat_last;
  logic         beat_ready;
  logic         ready_reg;
  config_t      shadow_cfg [2];
  config_t      work_cfg;
  logic         utt_end_valid;
  logic         utt_end_set;
  logic         utt_end_none;
  logic [1:0]   set_full;
  logic [1:0]   set_release;
  logic         read_set;

  // lanes
  logic [LANES-1:0]       score_req_valid;
  logic [SCORE_IDX_W-1:0] score_req_index [LANES];
  logic [LANES-1:0]       score_grant;
  logic [SCORE_W-1:0]     score_out [LANES];
  logic [LANES-1:0]       arc_valid;
  logic [STATE_W-1:0]     arc_src_state [LANES];
  logic [COST_W-1:0]      arc_src_cost [LANES];
  arc_t                   arc_word [LANES];
  logic [LANES-1:0]       arc_credit;
  logic [LANES-1:0]       eps_valid;
  logic [STATE_W-1:0]     eps_src_state;
  logic [COST_W-1:0]      eps_src_cost;
  arc_t                   eps_arc [LANES];
  logic [LANES-1:0]       eps_room;
  logic [LANES-1:0]       eps_slack;
  logic [LANES-1:0]       lane_busy;
  logic [LANES-1:0]       lane_relax;
  logic [LANES-1:0]       upd_valid;
  update_t [LANES-1:0]    upd;
  logic [LANES-1:0]       upd_ready;

  // token store
  logic                        seed_valid;
  logic [STATE_W-1:0]          seed_state;
  logic                        seed_ready;
  logic [BANKS-1:0]            walk_valid;
  logic [BANKS-1:0][6:0]       walk_row;
  logic [BANKS-1:0]            walk_ready;
  logic [BANKS-1:0]            walk_rsp_valid;
  token_t [BANKS-1:0]          walk_rsp_token;
  logic [BANKS-1:0][SLOT_W-1:0] walk_rsp_slot;
  logic [BANKS-1:0][127:0]     walk_live;
  logic                        pop_valid;
  logic [SLOT_W-1:0]           pop_slot;
  logic                        pop_ready;
  logic                        pop_rsp_valid;
  token_t                      pop_rsp_token;
  logic                        pop_rsp_live;
  logic [SLOT_W-1:0]           pop_rsp_slot;
  logic [BANKS-1:0]            push_valid;
  logic [BANKS-1:0][SLOT_W-1:0] push_slot;
  logic [BANKS-1:0][COST_W-1:0] push_cost;
  logic [BANKS-1:0][STATE_W-1:0] push_state;
  logic [BANKS-1:0]            push_ready;
  logic                        rec_valid;
  logic [REC_IDX_W-1:0]        rec_entry;
  record_t                     rec_data;
  logic                        rec_ready;
  logic [BANKS-1:0]            rec_drop;
  logic [BANKS-1:0]            hist_inc_valid;
  logic [BANKS-1:0][COST_W-1:0] hist_inc_cost;
  logic [BANKS-1:0]            hist_dec_valid;
  logic [BANKS-1:0][COST_W-1:0] hist_dec_cost;
  logic                        clear_start;
  logic                        clear_busy;
  logic [COST_W-1:0]           best_next;
  logic [COST_W-1:0]           hist_cut;
  logic [COST_W-1:0]           lane_best [LANES];
  logic [9:0]                  evictions;
  logic                        store_busy;

  // epsilon queue
  logic              eq_best_valid;
  logic              eq_pop_valid;
  logic              eq_pop_rsp_valid;
  logic [SLOT_W-1:0] eq_pop_rsp_slot;
  logic [5:0]        eq_pop_rsp_line;
  logic [3:0]        eq_pop_rsp_bucket;
  logic              eq_empty;
  logic              eq_idle;
  logic [10:0]       eq_count;

  // arc cache
  logic                  emit_valid;
  logic [STATE_W-1:0]    emit_state;
  logic                  emit_ready;
  logic                  emit_rsp_valid;
  logic [LINE_W-1:0]     emit_rsp_line;
  logic                  emit_rsp_wait;
  logic                  cache_pop_read_valid;
  logic [5:0]            cache_pop_read_index;
  logic                  cache_pop_valid;
  logic [STATE_W-1:0]    cache_pop_state;
  logic                  cache_pop_hit;
  logic [255:0]          cache_pop_data;
  logic                  cache_pop_miss_valid;
  logic                  cache_pop_miss_retry;
  logic [LINE_W-1:0]     cache_pop_miss_line;
  logic [1:0]            rd_valid;
  logic [1:0][LINE_W-1:0] rd_line;
  logic [1:0]            rd_last;
  logic [1:0]            rd_ready;
  logic [1:0]            rd_pending;
  logic [1:0]            rd_data_valid;
  logic [1:0][255:0]     rd_data;
  logic                  fill_done_valid;
  logic [LINE_W-1:0]     fill_done_line;
  logic [9:0]            eps_miss_count;
  logic                  read_error;
  logic                  fetch_idle;

  // frame control, histogram, backpointers
  config_t            run_cfg;
  logic               cur_half;
  logic [TAG_W-1:0]   cur_tag;
  logic [TAG_W-1:0]   next_tag;
  logic [15:0]        utt_frame;
  logic               frame_start;
  logic               cache_frame_start;
  logic               cache_tag_clear;
  logic               utt_clear;
  logic               hist_start;
  logic               hist_done;
  logic [COST_W-1:0]  cutoff_next;
  logic               start_emit;
  logic               start_closure;
  logic               start_final;
  logic [COST_W-1:0]  cutoff;
  logic [COST_W-1:0]  best;
  logic               pass_done;
  logic               sched_idle;
  logic [9:0]         kept;
  logic               conf_valid;
  logic [REC_IDX_W-1:0] conf_idx;
  logic               conf_ready;
  logic               flush;
  logic               drain_empty;
  logic [9:0]         dropped_count;
  logic               write_error;
  logic               eps_fast_send;
  logic [3:0]         eps_fast_age;

  // resets
  reset_sync u_core_rst_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_sync_n)
  );

  // the logic takes the synchronized reset one register later, so the
  // synchronizer itself drives only this register and the status registers
  always_ff @(posedge core_clk) begin
    rst_n <= rst_sync_n;
  end

  // each interface has its own synchronizer beside its pins, which drives
  // only its port gates and pin registers, so that the asserting edge of
  // core_rst_n reaches those ports through a short path. A port synchronizer
  // that releases one cycle after the main one still releases no later than
  // rst_n, so the pin registers are never behind the logic.
  reset_sync u_score_rst_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(score_rst_n)
  );

  reset_sync u_arc_rst_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(arc_rst_n)
  );

  reset_sync u_bp_rst_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(bp_rst_n)
  );

  reset_sync u_ring_rst_sync (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_rst_sync_n)
  );

  // chains are stitched after placement
  assign scan_out = '0;

  ring_pipe u_ring (
    .ring_clk(ring_clk),
    .rst_n(ring_rst_sync_n),
    .ring_e_in(ring_e_in),
    .ring_e_out(ring_e_out),
    .ring_w_in(ring_w_in),
    .ring_w_out(ring_w_out)
  );

  // score stream
  score_ingress u_ingress (
    .clk(core_clk),
    .rst_n(rst_n),
    .pin_rst_n(score_rst_n),
    .scan_en(scan_en),
    .score_valid(score_valid),
    .score_data(score_data),
    .score_cfg(score_cfg),
    .score_last(score_last),
    .score_ready(ready_reg),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_index(beat_index),
    .beat_write(beat_write),
    .beat_set(beat_set),
    .beat_last(beat_last),
    .beat_ready(beat_ready),
    .shadow_cfg(shadow_cfg),
    .work_cfg(work_cfg),
    .utt_end_valid(utt_end_valid),
    .utt_end_set(utt_end_set),
    .utt_end_none(utt_end_none)
  );

  // ready and valid ports are low from the asserting edge of the core reset
  assign score_ready = ready_reg & score_rst_n;
  assign arc_axi_arvalid = arc_arvalid_reg & arc_rst_n;
  assign arc_axi_rready = arc_rready_reg & arc_rst_n;
  assign bp_axi_awvalid = bp_awvalid_reg & bp_rst_n;
  assign bp_axi_wvalid = bp_wvalid_reg & bp_rst_n;
  assign bp_axi_bready = bp_bready_reg & bp_rst_n;

  score_buffer #(
    .LANES(LANES)
  ) u_scores (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_index(beat_index),
    .beat_write(beat_write),
    .beat_set(beat_set),
    .beat_last(beat_last),
    .beat_ready(beat_ready),
    .set_full(set_full),
    .set_release(set_release),
    .read_set(read_set),
    .req_valid(score_req_valid),
    .req_index(score_req_index),
    .grant(score_grant),
    .score_out(score_out)
  );

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    relax_lane u_lane (
      .clk(core_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .arc_valid(arc_valid[l]),
      .arc_src_state(arc_src_state[l]),
      .arc_src_cost(arc_src_cost[l]),
      .arc_word(arc_word[l]),
      .arc_credit(arc_credit[l]),
      .eps_valid(eps_valid[l]),
      .eps_src_state(eps_src_state),
      .eps_src_cost(eps_src_cost),
      .eps_arc(eps_arc[l]),
      .eps_room(eps_room[l]),
      .eps_slack(eps_slack[l]),
      .score_req_valid(score_req_valid[l]),
      .score_req_index(score_req_index[l]),
      .score_grant(score_grant[l]),
      .score_in(score_out[l]),
      .beam(run_cfg.beam),
      .hist_cut(hist_cut),
      .frame_start(frame_start),
      .best(lane_best[l]),
      .upd_valid(upd_valid[l]),
      .upd(upd[l]),
      .upd_ready(upd_ready[l]),
      .busy(lane_busy[l]),
      .relax(lane_relax[l])
    );
  end

  // lowest cost of the frame over the lanes, two lanes a stage
  logic [COST_W-1:0] best_pair [(LANES + 1) / 2];

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < (LANES + 1) / 2; i++) begin
      if ((2 * i + 1 < LANES) && (lane_best[(2 * i + 1) % LANES] < lane_best[2 * i])) begin
        best_pair[i] <= lane_best[(2 * i + 1) % LANES];
      end else begin
        best_pair[i] <= lane_best[2 * i];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    logic [COST_W-1:0] low;
    low = best_pair[0];
    for (int i = 1; i < (LANES + 1) / 2; i++) begin
      if (best_pair[i] < low) begin
        low = best_pair[i];
      end
    end
    best_next <= low;
  end

  token_scheduler #(
    .LANES(LANES)
  ) u_sched (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start_emit(start_emit),
    .start_closure(start_closure),
    .start_final(start_final),
    .cur_tag(cur_tag),
    .cutoff(cutoff),
    .best(best),
    .lookahead(run_cfg.lookahead),
    .pass_done(pass_done),
    .idle(sched_idle),
    .kept(kept),
    .walk_valid(walk_valid),
    .walk_row(walk_row),
    .walk_ready(walk_ready),
    .walk_rsp_valid(walk_rsp_valid),
    .walk_rsp_token(walk_rsp_token),
    .walk_live(walk_live),
    .pop_valid(pop_valid),
    .pop_slot(pop_slot),
    .pop_ready(pop_ready),
    .pop_rsp_valid(pop_rsp_valid),
    .pop_rsp_token(pop_rsp_token),
    .pop_rsp_live(pop_rsp_live),
    .store_busy(store_busy),
    .eq_pop_valid(eq_pop_valid),
    .eq_best_valid(eq_best_valid),
    .eq_pop_rsp_valid(eq_pop_rsp_valid),
    .eq_pop_rsp_slot(eq_pop_rsp_slot),
    .eq_pop_rsp_line(eq_pop_rsp_line),
    .eq_pop_rsp_bucket(eq_pop_rsp_bucket),
    .eq_empty(eq_empty),
    .eq_idle(eq_idle),
    .emit_valid(emit_valid),
    .emit_state(emit_state),
    .emit_ready(emit_ready),
    .emit_rsp_valid(emit_rsp_valid),
    .emit_rsp_line(emit_rsp_line),
    .cache_pop_read_valid(cache_pop_read_valid),
    .cache_pop_read_index(cache_pop_read_index),
    .cache_pop_valid(cache_pop_valid),
    .cache_pop_state(cache_pop_state),
    .cache_pop_hit(cache_pop_hit),
    .cache_pop_data(cache_pop_data),
    .cache_pop_miss_valid(cache_pop_miss_valid),
    .cache_pop_miss_retry(cache_pop_miss_retry),
    .cache_pop_miss_line(cache_pop_miss_line),
    .rd_valid(rd_valid),
    .rd_line(rd_line),
    .rd_last(rd_last),
    .rd_ready(rd_ready),
    .rd_pending(rd_pending),
    .fill_done_valid(fill_done_valid),
    .fill_done_line(fill_done_line),
    .rd_data_valid(rd_data_valid),
    .rd_data(rd_data),
    .conf_valid(conf_valid),
    .conf_idx(conf_idx),
    .conf_ready(conf_ready),
    .arc_valid(arc_valid),
    .arc_src_state(arc_src_state),
    .arc_src_cost(arc_src_cost),
    .arc_word(arc_word),
    .arc_credit(arc_credit),
    .eps_valid(eps_valid),
    .eps_src_state(eps_src_state),
    .eps_src_cost(eps_src_cost),
    .eps_arc(eps_arc),
    .eps_room(eps_room),
    .eps_slack(eps_slack),
    .lane_busy(lane_busy),
    .eps_fast_send(eps_fast_send),
    .eps_fast_age(eps_fast_age)
  );

  token_store #(
    .LANES(LANES)
  ) u_store (
    .clk(core_clk),
    .rst_n(rst_n),
    .upd_valid(upd_valid),
    .upd(upd),
    .upd_ready(upd_ready),
    .seed_valid(seed_valid),
    .seed_state(seed_state),
    .seed_ready(seed_ready),
    .walk_valid(walk_valid),
    .walk_row(walk_row),
    .walk_ready(walk_ready),
    .walk_rsp_valid(walk_rsp_valid),
    .walk_rsp_token(walk_rsp_token),
    .walk_rsp_slot(walk_rsp_slot),
    .walk_live(walk_live),
    .pop_valid(pop_valid),
    .pop_slot(pop_slot),
    .pop_ready(pop_ready),
    .pop_rsp_valid(pop_rsp_valid),
    .pop_rsp_token(pop_rsp_token),
    .pop_rsp_live(pop_rsp_live),
    .pop_rsp_slot(pop_rsp_slot),
    .push_valid(push_valid),
    .push_slot(push_slot),
    .push_cost(push_cost),
    .push_state(push_state),
    .push_ready(push_ready),
    .rec_valid(rec_valid),
    .rec_entry(rec_entry),
    .rec_data(rec_data),
    .rec_ready(rec_ready),
    .rec_drop(rec_drop),
    .hist_inc_valid(hist_inc_valid),
    .hist_inc_cost(hist_inc_cost),
    .hist_dec_valid(hist_dec_valid),
    .hist_dec_cost(hist_dec_cost),
    .cur_half(cur_half),
    .cur_tag(cur_tag),
    .next_tag(next_tag),
    .utt_frame(utt_frame),
    .frame_start(frame_start),
    .clear_start(clear_start),
    .bucket_shift(run_cfg.bucket_shift),
    .cutoff(cutoff),
    .clear_busy(clear_busy),
    .evictions(evictions),
    .busy(store_busy)
  );

  eps_queue u_epsq (
    .clk(core_clk),
    .rst_n(rst_n),
    .clear(utt_clear),
    .bucket_shift(run_cfg.bucket_shift),
    .push_valid(push_valid),
    .push_slot(push_slot),
    .push_cost(push_cost),
    .push_state(push_state),
    .push_ready(push_ready),
    .best_valid(eq_best_valid),
    .pop_valid(eq_pop_valid),
    .pop_rsp_valid(eq_pop_rsp_valid),
    .pop_rsp_slot(eq_pop_rsp_slot),
    .pop_rsp_line(eq_pop_rsp_line),
    .pop_rsp_bucket(eq_pop_rsp_bucket),
    .empty(eq_empty),
    .idle(eq_idle),
    .count(eq_count)
  );

  score_histogram u_hist (
    .clk(core_clk),
    .rst_n(rst_n),
    .clear(frame_start),
    .bucket_shift(run_cfg.bucket_shift),
    .max_active(run_cfg.max_active),
    .beam(run_cfg.beam),
    .best_next(best_next),
    .hist_cut(hist_cut),
    .inc_valid(hist_inc_valid),
    .inc_cost(hist_inc_cost),
    .dec_valid(hist_dec_valid),
    .dec_cost(hist_dec_cost),
    .compute_start(hist_start),
    .cutoff_next(cutoff_next),
    .done(hist_done)
  );

  arc_cache u_cache (
    .clk(core_clk),
    .rst_n(rst_n),
    .pin_rst_n(arc_rst_n),
    .wfst_base(run_cfg.wfst_base),
    .frame_start(cache_frame_start),
    .tag_clear(cache_tag_clear),
    .emit_valid(emit_valid),
    .emit_state(emit_state),
    .emit_ready(emit_ready),
    .emit_rsp_valid(emit_rsp_valid),
    .emit_rsp_line(emit_rsp_line),
    .emit_rsp_wait(emit_rsp_wait),
    .pop_read_valid(cache_pop_read_valid),
    .pop_read_index(cache_pop_read_index),
    .pop_valid(cache_pop_valid),
    .pop_state(cache_pop_state),
    .pop_hit(cache_pop_hit),
    .pop_data(cache_pop_data),
    .pop_miss_valid(cache_pop_miss_valid),
    .pop_miss_retry(cache_pop_miss_retry),
    .pop_miss_line(cache_pop_miss_line),
    .push_valid(push_valid & push_ready),
    .push_state(push_state),
    .rd_valid(rd_valid),
    .rd_line(rd_line),
    .rd_last(rd_last),
    .rd_ready(rd_ready),
    .rd_pending(rd_pending),
    .rd_data_valid(rd_data_valid),
    .rd_data(rd_data),
    .fill_done_valid(fill_done_valid),
    .fill_done_line(fill_done_line),
    .eps_miss_count(eps_miss_count),
    .rd_error(read_error),
    .fetch_idle(fetch_idle),
    .arc_axi_arid(arc_axi_arid),
    .arc_axi_araddr(arc_axi_araddr),
    .arc_axi_arlen(arc_axi_arlen),
    .arc_axi_arvalid(arc_arvalid_reg),
    .arc_axi_arready(arc_axi_arready),
    .arc_axi_rid(arc_axi_rid),
    .arc_axi_rdata(arc_axi_rdata),
    .arc_axi_rresp(arc_axi_rresp),
    .arc_axi_rlast(arc_axi_rlast),
    .arc_axi_rvalid(arc_axi_rvalid),
    .arc_axi_rready(arc_rready_reg)
  );

  bp_unit u_bp (
    .clk(core_clk),
    .rst_n(rst_n),
    .pin_rst_n(bp_rst_n),
    .frame_parity(cur_half),
    .utt_start(utt_clear),
    .bp_base(run_cfg.bp_base),
    .rec_valid(rec_valid),
    .rec_entry(rec_entry),
    .rec_data(rec_data),
    .rec_ready(rec_ready),
    .rec_drop(rec_drop),
    .conf_valid(conf_valid),
    .conf_idx(conf_idx),
    .conf_ready(conf_ready),
    .flush(flush),
    .drain_empty(drain_empty),
    .dropped_count(dropped_count),
    .wr_error(write_error),
    .bp_axi_awaddr(bp_axi_awaddr),
    .bp_axi_awlen(bp_axi_awlen),
    .bp_axi_awvalid(bp_awvalid_reg),
    .bp_axi_awready(bp_axi_awready),
    .bp_axi_wdata(bp_axi_wdata),
    .bp_axi_wstrb(bp_axi_wstrb),
    .bp_axi_wlast(bp_axi_wlast),
    .bp_axi_wvalid(bp_wvalid_reg),
    .bp_axi_wready(bp_axi_wready),
    .bp_axi_bresp(bp_axi_bresp),
    .bp_axi_bvalid(bp_axi_bvalid),
    .bp_axi_bready(bp_bready_reg)
  );

  frame_ctrl u_frame (
    .clk(core_clk),
    .rst_n(rst_n),
    .pin_rst_n(rst_sync_n),
    .set_full(set_full),
    .set_release(set_release),
    .read_set(read_set),
    .shadow_cfg(shadow_cfg),
    .utt_end_valid(utt_end_valid),
    .utt_end_set(utt_end_set),
    .utt_end_none(utt_end_none),
    .run_cfg(run_cfg),
    .cur_half(cur_half),
    .cur_tag(cur_tag),
    .next_tag(next_tag),
    .utt_frame(utt_frame),
    .frame_start(frame_start),
    .cache_frame_start(cache_frame_start),
    .cache_tag_clear(cache_tag_clear),
    .utt_clear(utt_clear),
    .clear_start(clear_start),
    .clear_busy(clear_busy),
    .seed_valid(seed_valid),
    .seed_state(seed_state),
    .seed_ready(seed_ready),
    .store_busy(store_busy),
    .best_next(best_next),
    .evictions(evictions),
    .hist_start(hist_start),
    .hist_done(hist_done),
    .cutoff_next(cutoff_next),
    .start_emit(start_emit),
    .start_closure(start_closure),
    .start_final(start_final),
    .cutoff(cutoff),
    .best(best),
    .pass_done(pass_done),
    .sched_idle(sched_idle),
    .kept(kept),
    .flush(flush),
    .drain_empty(drain_empty),
    .dropped_count(dropped_count),
    .eps_misses(eps_miss_count),
    .read_error(read_error),
    .write_error(write_error),
    .status_idle(status_idle),
    .status_done(status_done),
    .status_error(status_error),
    .status_dropped(status_dropped),
    .status_frame(status_frame),
    .status_stat(status_stat),
    .status_stat_sel(status_stat_sel)
  );

  // Epsilon bound. A pop that hits and meets no wait lands in the lanes four
  // cycles on, its update is offered on the fifth and taken at once, and the
  // bank pushes the improved destination three cycles after taking it. The
  // pop's age is carried along and checked at the push.
  logic [3:0]         offer_valid;
  logic [STATE_W-1:0] offer_dest [4];
  logic [3:0]         offer_age [4];
  logic [BANKS-1:0]   taken_valid [4];
  logic [STATE_W-1:0] taken_dest [BANKS][4];
  logic [3:0]         taken_age [BANKS][4];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      offer_valid <= '0;
      for (int s = 0; s < 4; s++) begin
        taken_valid[s] <= '0;
      end
    end else begin
      for (int l = 0; l < 4; l++) begin
        offer_valid[l] <= eps_fast_send & eps_valid[l] & ~upd_valid[l];
        offer_dest[l] <= eps_arc[l].dest;
        offer_age[l] <= eps_fast_age + 4'd1;
      end
      taken_valid[0] <= '0;
      for (int l = 0; l < 4; l++) begin
        if (offer_valid[l] & upd_valid[l] & upd_ready[l] & (upd[l].dest == offer_dest[l])) begin
          taken_valid[0][upd[l].slot[2:0]] <= 1'b1;
          taken_dest[upd[l].slot[2:0]][0] <= offer_dest[l];
          taken_age[upd[l].slot[2:0]][0] <= offer_age[l];
        end
      end
      for (int s = 1; s < 4; s++) begin
        taken_valid[s] <= taken_valid[s - 1];
        for (int b = 0; b < BANKS; b++) begin
          taken_dest[b][s] <= taken_dest[b][s - 1];
          taken_age[b][s] <= taken_age[b][s - 1] + 4'd1;
        end
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_eps_bound
    property epsilon_pop_to_push;
      @(posedge core_clk) disable iff (!rst_n)
      (taken_valid[2][b] & push_valid[b] & (push_state[b] == taken_dest[b][2])) |-> ((taken_age[b][2] + 4'd1) <= 4'd8);
    endproperty
    assert property (epsilon_pop_to_push);
  end

endmodule
