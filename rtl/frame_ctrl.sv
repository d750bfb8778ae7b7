module frame_ctrl
  import foehn_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                pin_rst_n,

  // score sets
  input  logic [1:0]          set_full,
  output logic [1:0]          set_release,
  output logic                read_set,
  input  config_t             shadow_cfg [2],
  input  logic                utt_end_valid,
  input  logic                utt_end_set,
  input  logic                utt_end_none,

  // running frame
  output config_t             run_cfg,
  output logic                cur_half,
  output logic [TAG_W-1:0]    cur_tag,
  output logic [TAG_W-1:0]    next_tag,
  output logic [15:0]         utt_frame,
  output logic                frame_start,
  output logic                cache_frame_start,
  output logic                cache_tag_clear,
  output logic                utt_clear,

  // token store
  output logic                clear_start,
  input  logic                clear_busy,
  output logic                seed_valid,
  output logic [STATE_W-1:0]  seed_state,
  input  logic                seed_ready,
  input  logic                store_busy,
  input  logic [COST_W-1:0]   best_next,
  input  logic [9:0]          evictions,

  // histogram
  output logic                hist_start,
  input  logic                hist_done,
  input  logic [COST_W-1:0]   cutoff_next,

  // scheduler
  output logic                start_emit,
  output logic                start_closure,
  output logic                start_final,
  output logic [COST_W-1:0]   cutoff,
  output logic [COST_W-1:0]   best,
  input  logic                pass_done,
  input  logic                sched_idle,
  input  logic [9:0]          kept,

  // backpointers and errors
  output logic                flush,
  input  logic                drain_empty,
  input  logic [9:0]          dropped_count,
  input  logic [9:0]          eps_misses,
  input  logic                read_error,
  input  logic                write_error,

  // status
  output logic                status_idle,
  output logic                status_done,
  output logic                status_error,
  output logic                status_dropped,
  output logic [7:0]          status_frame,
  output logic [9:0]          status_stat,
  output logic [1:0]          status_stat_sel
);

  typedef enum logic [3:0] {
    ST_INIT,
    ST_INIT_WAIT,
    ST_IDLE,
    ST_CLEAR,
    ST_CLEAR_WAIT,
    ST_SEED,
    ST_SEED_WAIT,
    ST_START,
    ST_EMIT,
    ST_CLOSURE,
    ST_END,
    ST_FINAL,
    ST_FINAL_WAIT,
    ST_DRAIN,
    ST_DONE
  } state_t;

  state_t      state;
  logic        take_set;
  logic        in_utt;
  logic [1:0]  end_mark;
  logic        end_now;
  logic        end_here;
  logic [15:0] frame_number;
  logic [7:0]  frames_done;
  logic [39:0] last_wfst_base;
  logic        base_known;
  logic [1:0]  wait_count;
  logic [9:0]  kept_last;
  logic [9:0]  evictions_last;
  logic [9:0]  eps_misses_last;
  logic        utt_done;
  logic        release_now;
  logic        end_arrives;
  logic [1:0]  set_ready;

  assign cur_tag = frame_number[7:0];
  assign next_tag = frame_number[7:0] + 8'd1;
  assign cur_half = frame_number[0];
  assign utt_frame = frame_number;
  assign read_set = take_set;
  assign seed_state = run_cfg.start_state;
  assign flush = state == ST_DRAIN;

  // a set whose release is in flight still reads full for a cycle
  assign set_ready = set_full & ~set_release;

  // an end for the set released in this cycle is taken by the release itself
  assign end_arrives = utt_end_valid & ~utt_end_none;
  assign end_here = end_mark[take_set] | (end_arrives & (utt_end_set == take_set));
  assign release_now = ((state == ST_END) & hist_done & (wait_count == 2'd0))
    | ((state == ST_IDLE) & ~end_now & set_ready[take_set] & sched_idle & ~shadow_cfg[take_set].utt_start & ~in_utt);

  // frame sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_INIT;
      take_set <= 1'b0;
      in_utt <= 1'b0;
      end_mark <= 2'b00;
      end_now <= 1'b0;
      frame_number <= '0;
      frames_done <= '0;
      run_cfg <= CONFIG_RESET;
      last_wfst_base <= '0;
      base_known <= 1'b0;
      cutoff <= '0;
      best <= '0;
      wait_count <= '0;
      kept_last <= '0;
      evictions_last <= '0;
      eps_misses_last <= '0;
      utt_done <= 1'b0;
      set_release <= 2'b00;
      frame_start <= 1'b0;
      cache_frame_start <= 1'b0;
      cache_tag_clear <= 1'b0;
      utt_clear <= 1'b0;
      clear_start <= 1'b0;
      seed_valid <= 1'b0;
      hist_start <= 1'b0;
      start_emit <= 1'b0;
      start_closure <= 1'b0;
      start_final <= 1'b0;
    end else begin
      set_release <= 2'b00;
      frame_start <= 1'b0;
      cache_frame_start <= 1'b0;
      cache_tag_clear <= 1'b0;
      utt_clear <= 1'b0;
      clear_start <= 1'b0;
      hist_start <= 1'b0;
      start_emit <= 1'b0;
      start_closure <= 1'b0;
      start_final <= 1'b0;
      if (wait_count != 2'd0) begin
        wait_count <= wait_count - 2'd1;
      end

      // utterance end: mark the frame it applies to, or end now if that
      // frame has already been decoded
      if (end_arrives & ~(release_now & (utt_end_set == take_set))) begin
        if (set_ready[utt_end_set]) begin
          end_mark[utt_end_set] <= 1'b1;
        end else begin
          end_now <= 1'b1;
        end
      end
      if (utt_end_valid & utt_end_none) begin
        end_now <= 1'b1;
      end

      case (state)
        // stale tokens, records and tags from before the reset
        ST_INIT: begin
          clear_start <= 1'b1;
          utt_clear <= 1'b1;
          cache_tag_clear <= 1'b1;
          wait_count <= 2'd2;
          state <= ST_INIT_WAIT;
        end

        ST_INIT_WAIT: begin
          if ((wait_count == 2'd0) & ~clear_busy) begin
            state <= ST_IDLE;
          end
        end

        ST_IDLE: begin
          if (end_now) begin
            end_now <= 1'b0;
            if (in_utt) begin
              state <= ST_FINAL;
            end else begin
              state <= ST_DONE;
            end
          end else if (set_ready[take_set] & sched_idle) begin
            if (shadow_cfg[take_set].utt_start) begin
              run_cfg <= shadow_cfg[take_set];
              state <= ST_CLEAR;
            end else if (in_utt) begin
              run_cfg <= shadow_cfg[take_set];
              state <= ST_START;
            end else begin
              // no utterance: the frame is consumed unread
              set_release[take_set] <= 1'b1;
              end_mark[take_set] <= 1'b0;
              take_set <= ~take_set;
              if (end_here) begin
                state <= ST_DONE;
              end
            end
          end
        end

        // clear the store, queue, record counters and cache tags
        ST_CLEAR: begin
          clear_start <= 1'b1;
          utt_clear <= 1'b1;
          cache_tag_clear <= 1'b1;
          utt_done <= 1'b0;
          in_utt <= 1'b1;
          frames_done <= '0;
          base_known <= 1'b1;
          last_wfst_base <= run_cfg.wfst_base;
          wait_count <= 2'd2;
          state <= ST_CLEAR_WAIT;
        end

        // the start token goes in as frame -1 writing its next half
        ST_CLEAR_WAIT: begin
          frame_number <= 16'hFFFF;
          if ((wait_count == 2'd0) & ~clear_busy & ~store_busy) begin
            seed_valid <= 1'b1;
            state <= ST_SEED;
          end
        end

        ST_SEED: begin
          if (seed_ready) begin
            seed_valid <= 1'b0;
            wait_count <= 2'd2;
            state <= ST_SEED_WAIT;
          end
        end

        ST_SEED_WAIT: begin
          if ((wait_count == 2'd0) & ~store_busy) begin
            frame_number <= '0;
            best <= '0;
            cutoff <= '0;
            state <= ST_START;
          end
        end

        ST_START: begin
          frame_start <= 1'b1;
          cache_frame_start <= 1'b1;
          if (base_known & (run_cfg.wfst_base[39:5] != last_wfst_base[39:5])) begin
            cache_tag_clear <= 1'b1;
          end
          base_known <= 1'b1;
          last_wfst_base <= run_cfg.wfst_base;
          start_emit <= 1'b1;
          state <= ST_EMIT;
        end

        ST_EMIT: begin
          if (pass_done) begin
            start_closure <= 1'b1;
            state <= ST_CLOSURE;
          end
        end

        ST_CLOSURE: begin
          if (pass_done) begin
            hist_start <= 1'b1;
            wait_count <= 2'd2;
            state <= ST_END;
          end
        end

        // cutoff and best of the next frame, then the set goes back
        ST_END: begin
          if (hist_done & (wait_count == 2'd0)) begin
            best <= best_next;
            cutoff <= cutoff_next;
            kept_last <= kept;
            evictions_last <= evictions;
            eps_misses_last <= eps_misses;
            frame_number <= frame_number + 16'd1;
            frames_done <= frames_done + 8'd1;
            set_release[take_set] <= 1'b1;
            end_mark[take_set] <= 1'b0;
            take_set <= ~take_set;
            if (end_here) begin
              state <= ST_FINAL;
            end else begin
              state <= ST_IDLE;
            end
          end
        end

        // confirmation pass over the last frame's successors
        ST_FINAL: begin
          cache_frame_start <= 1'b1;
          start_final <= 1'b1;
          state <= ST_FINAL_WAIT;
        end

        ST_FINAL_WAIT: begin
          if (pass_done) begin
            kept_last <= kept;
            wait_count <= 2'd3;
            state <= ST_DRAIN;
          end
        end

        ST_DRAIN: begin
          if ((wait_count == 2'd0) & drain_empty) begin
            state <= ST_DONE;
          end
        end

        ST_DONE: begin
          utt_done <= 1'b1;
          in_utt <= 1'b0;
          state <= ST_IDLE;
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // status port registers
  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      status_idle <= 1'b1;
      status_done <= 1'b0;
      status_error <= 1'b0;
      status_dropped <= 1'b0;
      status_frame <= '0;
      status_stat <= '0;
      status_stat_sel <= '0;
    end else begin
      status_idle <= ~in_utt & (state == ST_IDLE | state == ST_INIT | state == ST_INIT_WAIT) & drain_empty;
      status_done <= utt_done;
      if (read_error | write_error) begin
        status_error <= 1'b1;
      end
      status_dropped <= dropped_count != 10'd0;
      status_frame <= frames_done;
      status_stat_sel <= status_stat_sel + 2'd1;
      case (status_stat_sel + 2'd1)
        2'd0: status_stat <= kept_last;
        2'd1: status_stat <= evictions_last;
        2'd2: status_stat <= eps_misses_last;
        default: status_stat <= dropped_count;
      endcase
    end
  end

endmodule
