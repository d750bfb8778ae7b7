module token_bank
  import foehn_pkg::*;
#(
  parameter logic [2:0] BANK = 3'd0
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               lane_valid,
  input  update_t            lane_upd,
  input  logic [1:0]         lane_label,
  output logic               lane_room,

  input  logic               walk_valid,
  input  logic [6:0]         walk_row,
  output logic               walk_ready,
  output logic               walk_rsp_valid,
  output token_t             walk_rsp_token,
  output logic [6:0]         walk_rsp_row,

  input  logic               pop_valid,
  input  logic [6:0]         pop_row,
  output logic               pop_ready,
  output logic               pop_rsp_valid,
  output token_t             pop_rsp_token,
  output logic               pop_rsp_live,

  input  logic               cur_half,
  input  logic [TAG_W-1:0]   cur_tag,
  input  logic [TAG_W-1:0]   next_tag,
  input  logic               frame_start,
  input  logic               clear_start,
  output logic               clearing,
  input  logic [3:0]         bin_shift,
  input  logic               half_flip,
  input  logic [7:0]         walk_allow,
  output logic [127:0]       walk_live,

  output logic               push_valid,
  output logic [SLOT_W-1:0]  push_slot,
  output logic [COST_W-1:0]  push_cost,
  output logic [STATE_W-1:0] push_state,
  input  logic               push_ready,

  output logic               rec_valid,
  output logic [4:0]         rec_index,
  output logic [1:0]         rec_label,
  output logic [STATE_W-1:0] rec_dest,
  input  logic               rec_ready,
  output logic               rec_drop,
  output logic               label_free,
  output logic [1:0]         label_free_index,

  output logic               hist_inc_valid,
  output logic [COST_W-1:0]  hist_inc_cost,
  output logic               hist_dec_valid,
  output logic [COST_W-1:0]  hist_dec_cost,
  output logic               evict,
  output logic               busy
);

  typedef enum logic [1:0] {
    OP_UPDATE = 2'd0,
    OP_POP = 2'd1,
    OP_WALK = 2'd2
  } op_t;

  typedef struct packed {
    logic [STATE_W-1:0] state;
    logic [COST_W-1:0] cost;
    logic dest_eps;
    logic word_end;
    logic [1:0] label;
    logic [6:0] row;
    logic [1:0] probe;
    logic [SLOT_BIN_W-1:0] bin;
    logic [SIGNATURE_W-1:0] signature;
  } request_t;

  // Four request entries serve as queue, retry buffer and push and record buffers. An entry is held
  // from the lane handshake until its push and record have left, so none of these can overflow.
  request_t entry [4];
  logic [3:0] entry_used;
  logic [3:0] entry_retry;
  logic [3:0] entry_push;
  logic [3:0] entry_rec;
  logic [3:0] entry_take;
  logic [3:0] entry_done;
  logic [1:0] free_index;
  logic [1:0] retry_index;

  // arrival order of lane requests
  logic [1:0] arrival [4];
  logic [1:0] arrival_read;
  logic [1:0] arrival_write;
  logic [2:0] arrival_count;
  logic arrival_push;
  logic arrival_pop;

  // push and record order
  logic [1:0] push_order [4];
  logic [1:0] push_read;
  logic [1:0] push_write;
  logic [2:0] push_count;
  logic [1:0] push_index;
  logic push_leave;
  logic [6:0] rec_order [4];
  logic [1:0] rec_read;
  logic [1:0] rec_write;
  logic [2:0] rec_count;
  logic [1:0] rec_entry;
  logic rec_leave;
  logic [5:0] rec_alloc;

  // slot state: bin and signature of every next-half row, and the current-half rows that the walk
  // has still to read
  logic [SLOT_BIN_W-1:0] next_bin [128];
  logic [SIGNATURE_W-1:0] next_signature [128];
  logic [127:0] next_live;
  logic [127:0] walk_left;
  logic next_clear;

  // probes passed over at the lane
  logic [SIGNATURE_W-1:0] lane_signature;
  logic [127:0] lane_pass;
  logic [6:0] lane_row0;
  logic [1:0] lane_probe;
  logic [6:0] lane_row;

  // scrub rows
  logic [7:0] scrub_row [2];
  logic [1:0] scrub_want;
  logic scrub_read;
  logic [6:0] scrub_next [2];

  // macro registers
  logic ram_ce;
  logic ram_we;
  logic [7:0] ram_addr;
  token_t ram_wdata;
  token_t ram_rdata;
  logic ram_ce_d;
  logic ram_we_d;
  logic [7:0] ram_addr_d;
  token_t ram_wdata_d;
  logic [7:0] clear_row;

  // pipeline
  logic m_valid;
  op_t m_op;
  logic [1:0] m_index;
  logic [7:0] m_row;
  logic c_valid;
  op_t c_op;
  logic [1:0] c_index;
  logic [7:0] c_row;
  logic c_forward;
  logic m_tentative;
  logic m_lost;

  // grant
  logic c_reserve;
  logic scrub_pending;
  logic blocked;
  logic tentative;
  logic update_open;
  logic lane_take;
  logic grant_retry;
  logic grant_pop;
  logic grant_walk;
  logic grant_lane;
  logic grant_fire;
  logic bypass;
  op_t grant_op;
  logic [1:0] grant_index;
  logic [7:0] grant_row;
  logic [7:0] forward_row;
  logic forward_source;

  // compare and decide
  request_t request;
  token_t resident;
  logic live;
  logic same_state;
  logic lower;
  logic last_probe;
  logic is_update;
  logic collide;
  logic update_write;
  logic retry_now;
  logic evict_now;
  logic inq_keep;
  logic push_now;
  logic rec_room;
  logic rec_take;
  logic c_write;
  logic scrub_done;
  token_t new_token;
  token_t popped;
  token_t c_wdata;

  sram_256x64 u_ram (
    .clk(clk),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

  // free and retrying entries
  always_comb begin
    free_index = 2'd0;
    retry_index = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (!entry_used[i]) begin
        free_index = 2'(i);
      end
      if (entry_retry[i]) begin
        retry_index = 2'(i);
      end
    end
  end

  assign lane_room = entry_used != 4'b1111;
  assign lane_take = lane_valid && lane_room;

  // grant, in priority order: retry, pop, walk, lanes
  assign c_reserve = c_valid && c_op != OP_WALK;
  assign scrub_pending = scrub_want != 2'd0;
  assign blocked = clearing || c_reserve || scrub_pending;

  // An update in C decides its write too late to steer the grant, so a retry or lane update may take
  // its W cycle tentatively and goes back as a retry when C writes. Pops and walks answer at fixed
  // times and never go tentatively.
  assign tentative = is_update && !clearing && !scrub_pending;
  assign update_open = !blocked || tentative;

  assign grant_retry = update_open && entry_retry != 4'd0;
  assign pop_ready = !blocked && entry_retry == 4'd0;
  assign grant_pop = pop_valid && pop_ready;
  assign walk_ready = pop_ready && !pop_valid;
  assign grant_walk = walk_valid && walk_ready;
  assign grant_lane = update_open && entry_retry == 4'd0 && (tentative || (!pop_valid && !walk_valid))
    && (arrival_count != 3'd0 || lane_take);
  assign grant_fire = grant_retry || grant_pop || grant_walk || grant_lane;

  assign bypass = grant_lane && arrival_count == 3'd0;
  assign arrival_push = lane_take && !bypass;
  assign arrival_pop = grant_lane && arrival_count != 3'd0;

  always_comb begin
    if (grant_retry) begin
      grant_index = retry_index;
    end else if (arrival_count != 3'd0) begin
      grant_index = arrival[arrival_read];
    end else begin
      grant_index = free_index;
    end
  end

  always_comb begin
    if (grant_pop) begin
      grant_op = OP_POP;
      grant_row = {~cur_half, pop_row};
    end else if (grant_walk) begin
      grant_op = OP_WALK;
      grant_row = {cur_half, walk_row};
    end else if (bypass) begin
      grant_op = OP_UPDATE;
      grant_row = {~cur_half, lane_row};
    end else begin
      grant_op = OP_UPDATE;
      grant_row = {~cur_half, entry[grant_index].row};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_read <= 2'd0;
      arrival_write <= 2'd0;
      arrival_count <= 3'd0;
    end else begin
      if (arrival_push) begin
        arrival_write <= arrival_write + 2'd1;
      end
      if (arrival_pop) begin
        arrival_read <= arrival_read + 2'd1;
      end
      arrival_count <= arrival_count + {2'd0, arrival_push} - {2'd0, arrival_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_push) begin
      arrival[arrival_write] <= free_index;
    end
  end

  // macro port: clear, write of C, scrub, then the new grant
  always_comb begin
    ram_ce_d = 1'b0;
    ram_we_d = 1'b0;
    ram_addr_d = grant_row;
    ram_wdata_d = '0;
    if (clearing) begin
      ram_ce_d = 1'b1;
      ram_we_d = 1'b1;
      ram_addr_d = clear_row;
    end else if (c_reserve) begin
      ram_ce_d = c_write || grant_fire;
      ram_we_d = c_write;
      ram_addr_d = c_write ? c_row : grant_row;
      ram_wdata_d = c_wdata;
    end else if (scrub_pending) begin
      ram_ce_d = 1'b1;
      ram_we_d = 1'b1;
      ram_addr_d = scrub_row[scrub_read];
    end else if (grant_fire) begin
      ram_ce_d = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= ram_ce_d;
      ram_we <= ram_we_d;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr <= ram_addr_d;
    ram_wdata <= ram_wdata_d;
  end

  // clear of all 256 rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_row <= 8'd0;
    end else if (clear_start) begin
      clearing <= 1'b1;
      clear_row <= 8'd0;
    end else if (clearing) begin
      clearing <= clear_row != 8'hff;
      clear_row <= clear_row + 8'd1;
    end
  end

  // stage m
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      m_tentative <= 1'b0;
    end else begin
      m_valid <= grant_fire;
      m_tentative <= grant_fire && c_reserve;
    end
  end

  always_ff @(posedge clk) begin
    m_op <= grant_op;
    m_index <= grant_index;
    m_row <= grant_row;
  end

  assign m_lost = m_tentative && ram_we;

  // the row written in the next cycle, which stage c must take instead of the macro output
  assign forward_source = !clearing && (c_reserve || scrub_pending);
  assign forward_row = c_reserve ? c_row : scrub_row[scrub_read];

  // stage c
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= m_valid && !m_lost;
    end
  end

  always_ff @(posedge clk) begin
    c_op <= m_op;
    c_index <= m_index;
    c_row <= m_row;
    c_forward <= forward_source && m_row == forward_row;
  end

  assign request = entry[c_index];
  assign resident = c_forward && ram_we ? ram_wdata : ram_rdata;
  assign live = next_live[c_row[6:0]];
  assign same_state = resident.state == request.state;
  assign lower = request.cost < resident.cost;
  assign last_probe = request.probe == 2'(PROBES - 1);
  assign is_update = c_valid && c_op == OP_UPDATE;
  assign collide = live && !same_state;

  // merge rules
  assign update_write = is_update && (!live || (same_state && lower) || (last_probe && lower));
  assign retry_now = is_update && collide && !last_probe;
  assign evict_now = is_update && collide && last_probe;
  assign inq_keep = live && resident.inq;
  assign push_now = update_write && request.dest_eps && !inq_keep;
  assign rec_room = !rec_alloc[5];
  assign rec_take = update_write && request.word_end && rec_room;
  assign c_write = update_write || (c_valid && c_op == OP_POP);

  assign new_token = '{
    tag: next_tag,
    valid: 1'b1,
    inq: inq_keep || request.dest_eps,
    eps: request.dest_eps,
    rec_valid: request.word_end && rec_room,
    rec_idx: {BANK, rec_alloc[4:0]},
    zero: 4'd0,
    state: request.state,
    cost: request.cost
  };

  always_comb begin
    popped = resident;
    popped.inq = 1'b0;
  end

  assign c_wdata = c_op == OP_POP ? popped : new_token;

  assign pop_rsp_valid = c_valid && c_op == OP_POP;
  assign pop_rsp_token = popped;
  assign pop_rsp_live = live && resident.eps;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_rsp_valid <= 1'b0;
    end else begin
      walk_rsp_valid <= c_valid && c_op == OP_WALK;
    end
  end

  always_ff @(posedge clk) begin
    walk_rsp_token <= resident;
    walk_rsp_row <= c_row[6:0];
  end

  // entries: written by a lane, moved to the next probe by a retry
  assign push_index = push_order[push_read];
  assign rec_entry = rec_order[rec_read][6:5];
  assign push_leave = push_valid && push_ready;
  assign rec_leave = rec_valid && rec_ready;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      entry_take[i] = lane_take && free_index == 2'(i);
      entry_done[i] = (is_update && c_index == 2'(i) && !retry_now && !push_now && !rec_take)
        || (push_leave && push_index == 2'(i) && (!entry_rec[i] || (rec_leave && rec_entry == 2'(i))))
        || (rec_leave && rec_entry == 2'(i) && !entry_push[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_used <= 4'd0;
      entry_retry <= 4'd0;
      entry_push <= 4'd0;
      entry_rec <= 4'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        entry_used[i] <= entry_take[i] || (entry_used[i] && !entry_done[i]);
        entry_retry[i] <= (retry_now && c_index == 2'(i)) || (m_lost && m_index == 2'(i))
          || (entry_retry[i] && !(grant_retry && retry_index == 2'(i)));
        entry_push[i] <= (push_now && c_index == 2'(i)) || (entry_push[i] && !(push_leave && push_index == 2'(i)));
        entry_rec[i] <= (rec_take && c_index == 2'(i)) || (entry_rec[i] && !(rec_leave && rec_entry == 2'(i)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (entry_take[i]) begin
        entry[i] <= '{
          state: lane_upd.dest,
          cost: lane_upd.cost,
          dest_eps: lane_upd.dest_eps,
          word_end: lane_upd.word_end,
          label: lane_label,
          row: lane_row,
          probe: lane_probe,
          bin: slot_bin(lane_upd.cost, bin_shift),
          signature: lane_signature
        };
      end else if (retry_now && c_index == 2'(i)) begin
        entry[i].row <= c_row[6:0] + 7'd1;
        entry[i].probe <= request.probe + 2'd1;
      end
    end
  end

  // Walks read only live slots, so a word that is not written again keeps its tag. Every frame
  // start zeroes two rows of the current half that the walk will not read, so every row is visited
  // within 128 frames and no stale tag comes round.
  assign scrub_done = !clearing && !c_reserve && scrub_pending;
  assign scrub_read = !scrub_want[0];

  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      scrub_want <= 2'd0;
      scrub_next[0] <= 7'd0;
      scrub_next[1] <= 7'd0;
    end else if (frame_start) begin
      scrub_want[0] <= !walk_left[scrub_next[cur_half]];
      scrub_want[1] <= !walk_left[scrub_next[cur_half] + 7'd1];
      scrub_next[cur_half] <= scrub_next[cur_half] + 7'd2;
    end else if (scrub_done) begin
      scrub_want[scrub_read] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      scrub_row[0] <= {cur_half, scrub_next[cur_half]};
      scrub_row[1] <= {cur_half, scrub_next[cur_half] + 7'd1};
    end
  end

  // At a parity flip the next half becomes the current one: its rows within reach of the new
  // cutoff are left for the walk, and its bins are cleared for the new next half.
  assign next_clear = !rst_n || clear_start || half_flip;
  assign walk_live = walk_left;

  always_comb begin
    for (int r = 0; r < 128; r++) begin
      next_live[r] = next_bin[r] != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 128; r++) begin
      if (next_clear) begin
        next_bin[r] <= '0;
        next_signature[r] <= '0;
      end else if (update_write && c_row[6:0] == 7'(r)) begin
        next_bin[r] <= request.bin;
        next_signature[r] <= request.signature;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 128; r++) begin
      if (!rst_n || clear_start) begin
        walk_left[r] <= 1'b0;
      end else if (half_flip) begin
        walk_left[r] <= walk_allow[next_bin[r]];
      end else if (grant_walk && walk_row == 7'(r)) begin
        walk_left[r] <= 1'b0;
      end
    end
  end

  // A live next-half slot whose signature differs holds another state, which can change only by an
  // eviction at probe 3, so probes 0 to 2 on such slots are passed over without a read.
  assign lane_signature = state_signature(lane_upd.dest);
  assign lane_row0 = lane_upd.slot[SLOT_W-1:3];

  always_comb begin
    for (int r = 0; r < 128; r++) begin
      lane_pass[r] = next_live[r] && next_signature[r] != lane_signature;
    end
  end

  always_comb begin
    if (!lane_pass[lane_row0]) begin
      lane_probe = 2'd0;
    end else if (!lane_pass[lane_row0 + 7'd1]) begin
      lane_probe = 2'd1;
    end else if (!lane_pass[lane_row0 + 7'd2]) begin
      lane_probe = 2'd2;
    end else begin
      lane_probe = 2'd3;
    end
  end

  assign lane_row = lane_row0 + 7'(lane_probe);

  // pushes in decision order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_read <= 2'd0;
      push_write <= 2'd0;
      push_count <= 3'd0;
    end else begin
      if (push_now) begin
        push_write <= push_write + 2'd1;
      end
      if (push_leave) begin
        push_read <= push_read + 2'd1;
      end
      push_count <= push_count + {2'd0, push_now} - {2'd0, push_leave};
    end
  end

  always_ff @(posedge clk) begin
    if (push_now) begin
      push_order[push_write] <= c_index;
    end
  end

  assign push_valid = push_count != 3'd0;
  assign push_slot = {entry[push_index].row, BANK};
  assign push_cost = entry[push_index].cost;
  assign push_state = entry[push_index].state;

  // records: a region of 32 entries per frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_alloc <= 6'd0;
    end else if (frame_start) begin
      rec_alloc <= 6'd0;
    end else if (rec_take) begin
      rec_alloc <= rec_alloc + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_read <= 2'd0;
      rec_write <= 2'd0;
      rec_count <= 3'd0;
    end else begin
      if (rec_take) begin
        rec_write <= rec_write + 2'd1;
      end
      if (rec_leave) begin
        rec_read <= rec_read + 2'd1;
      end
      rec_count <= rec_count + {2'd0, rec_take} - {2'd0, rec_leave};
    end
  end

  always_ff @(posedge clk) begin
    if (rec_take) begin
      rec_order[rec_write] <= {c_index, rec_alloc[4:0]};
    end
  end

  assign rec_valid = rec_count != 3'd0;
  assign rec_index = rec_order[rec_read][4:0];
  assign rec_label = entry[rec_entry].label;
  assign rec_dest = entry[rec_entry].state;

  // histogram and eviction events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_inc_valid <= 1'b0;
      hist_dec_valid <= 1'b0;
      evict <= 1'b0;
      rec_drop <= 1'b0;
      label_free <= 1'b0;
    end else begin
      hist_inc_valid <= update_write;
      hist_dec_valid <= update_write && live;
      evict <= evict_now;
      rec_drop <= update_write && request.word_end && !rec_room;
      label_free <= is_update && request.word_end && !retry_now && !rec_take;
    end
  end

  // a word-end update that ends without a record hands its labels back
  always_ff @(posedge clk) begin
    hist_inc_cost <= request.cost;
    hist_dec_cost <= resident.cost;
    label_free_index <= request.label;
  end

  assign busy = entry_used != 4'd0 || arrival_count != 3'd0 || scrub_pending || m_valid || c_valid || ram_ce
    || clearing || hist_inc_valid || hist_dec_valid || evict || rec_drop || label_free;

  // grant to write-back is 3 cycles for a grant that keeps the port, and the write slot is free when it comes
  logic grant_update;

  assign grant_update = grant_fire && grant_op == OP_UPDATE;

  update_reaches_compare: assert property (@(posedge clk) disable iff (!rst_n)
    $past(grant_update, 2) && !$past(m_lost) |-> c_valid && c_op == OP_UPDATE && c_row == $past(grant_row, 2));

  grant_to_write: assert property (@(posedge clk) disable iff (!rst_n)
    $past(grant_update, 3) && hist_inc_valid |-> ram_we && ram_addr == $past(grant_row, 3));

  write_slot_free: assert property (@(posedge clk) disable iff (!rst_n)
    c_reserve |-> !grant_fire || (tentative && grant_op == OP_UPDATE));

  // a grant that loses the port never reads and comes back as a retry
  lost_grant_kept: assert property (@(posedge clk) disable iff (!rst_n)
    m_lost |-> m_op == OP_UPDATE && entry_used[m_index]);

  lost_grant_retried: assert property (@(posedge clk) disable iff (!rst_n)
    $past(m_lost) |-> entry_retry[$past(m_index)]);

  write_lands: assert property (@(posedge clk) disable iff (!rst_n)
    c_write && !clearing |=> ram_we && ram_addr == $past(c_row) && ram_wdata == $past(c_wdata));

  // a live next-half row never gets a higher cost within the window in which an older write can be missed
  for (genvar d = 1; d <= 4; d++) begin : cost_order
    cost_never_rises: assert property (@(posedge clk) disable iff (!rst_n)
      ram_we && ram_addr[7] == ~cur_half && ram_wdata.valid && ram_wdata.tag == next_tag
      && $past(ram_we, d) && $past(ram_addr, d) == ram_addr
      && $past(ram_wdata.valid, d) && $past(ram_wdata.tag, d) == ram_wdata.tag
      |-> ram_wdata.cost <= $past(ram_wdata.cost, d) || evict);
  end

  // pushes, records and retries always find their entry, so none is lost
  push_kept: assert property (@(posedge clk) disable iff (!rst_n)
    push_now |-> push_count != 3'd4 && entry_used[c_index]);

  record_kept: assert property (@(posedge clk) disable iff (!rst_n)
    rec_take |-> rec_count != 3'd4 && entry_used[c_index]);

  retry_kept: assert property (@(posedge clk) disable iff (!rst_n)
    is_update |-> entry_used[c_index] && !entry_retry[c_index]);

  // a scrub writes a current-half row that the walk does not read, and a walk reads only rows left
  // for it
  scrub_current: assert property (@(posedge clk) disable iff (!rst_n)
    scrub_done |-> scrub_row[scrub_read][7] == cur_half && !walk_left[scrub_row[scrub_read][6:0]]);

  walk_left_only: assert property (@(posedge clk) disable iff (!rst_n)
    grant_walk |-> walk_left[walk_row]);

  // the slot state and the word agree on every live slot that an update or pop reads
  live_word: assert property (@(posedge clk) disable iff (!rst_n)
    c_valid && c_op != OP_WALK && live |-> resident.valid && resident.tag == next_tag);

  walk_word: assert property (@(posedge clk) disable iff (!rst_n)
    c_valid && c_op == OP_WALK |-> resident.valid && resident.tag == cur_tag);

  arrival_kept: assert property (@(posedge clk) disable iff (!rst_n)
    lane_take |-> !entry_used[free_index]);

endmodule
