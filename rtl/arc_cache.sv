module arc_cache
  import foehn_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pin_rst_n,
  input  logic [39:0] wfst_base,
  input  logic frame_start,
  input  logic tag_clear,

  input  logic emit_valid,
  input  logic [STATE_W-1:0] emit_state,
  output logic emit_ready,
  output logic emit_rsp_valid,
  output logic [LINE_W-1:0] emit_rsp_line,
  output logic emit_rsp_wait,

  input  logic pop_read_valid,
  input  logic [5:0] pop_read_index,
  input  logic pop_valid,
  input  logic [STATE_W-1:0] pop_state,
  output logic pop_hit,
  output logic [255:0] pop_data,
  output logic pop_miss_valid,
  output logic pop_miss_retry,
  output logic [LINE_W-1:0] pop_miss_line,

  input  logic [BANKS-1:0] push_valid,
  input  logic [BANKS-1:0][STATE_W-1:0] push_state,

  input  logic [1:0] rd_valid,
  input  logic [1:0][LINE_W-1:0] rd_line,
  input  logic [1:0] rd_last,
  output logic [1:0] rd_ready,
  output logic [1:0] rd_pending,
  output logic [1:0] rd_data_valid,
  output logic [1:0][255:0] rd_data,

  output logic fill_done_valid,
  output logic [LINE_W-1:0] fill_done_line,
  output logic [9:0] eps_miss_count,
  output logic rd_error,
  output logic fetch_idle,

  output logic [8:0] arc_axi_arid,
  output logic [39:0] arc_axi_araddr,
  output logic [7:0] arc_axi_arlen,
  output logic arc_axi_arvalid,
  input  logic arc_axi_arready,
  input  logic [8:0] arc_axi_rid,
  input  logic [255:0] arc_axi_rdata,
  input  logic [1:0] arc_axi_rresp,
  input  logic arc_axi_rlast,
  input  logic arc_axi_rvalid,
  output logic arc_axi_rready
);

  localparam int EMIT_LINES = 384;
  localparam int STREAM_LINES = 64;
  localparam int EPS_LINES = 64;
  localparam int STREAM_BASE = 384;
  localparam int EPS_BASE = 448;
  localparam int PUSH_DEPTH = 8;

  // line flags
  logic [511:0] line_pending;
  logic [EMIT_LINES-1:0] emit_line_valid;
  logic [EMIT_LINES-1:0] emit_line_used;
  logic [7:0] emit_line_tag [EMIT_LINES];
  logic [EPS_LINES-1:0] eps_line_valid;
  logic [EPS_LINES-1:0] eps_line_pinned;
  logic [2:0] eps_line_waiting [EPS_LINES];
  logic [10:0] eps_line_tag [EPS_LINES];
  logic [STREAM_LINES-1:0] stream_free;
  logic [6:0] stream_free_count;

  // fetch interface
  logic emit_req_valid;
  logic [LINE_W-1:0] emit_req_line;
  logic eps_req_valid;
  logic [LINE_W-1:0] eps_req_line;
  logic emit_room;
  logic eps_room;
  logic fill_valid;
  logic [LINE_W-1:0] fill_line;
  logic [255:0] fill_data;
  logic fill_ready;

  // epsilon takes the lowest free stream line and emitting the highest, so both can allocate in one cycle
  logic [5:0] stream_low;
  logic [5:0] stream_high;
  logic stream_any;

  always_comb begin
    stream_low = '0;
    stream_high = '0;
    stream_any = 1'b0;
    for (int i = STREAM_LINES - 1; i >= 0; i--) begin
      if (stream_free[i])
        stream_low = 6'(i);
    end
    for (int i = 0; i < STREAM_LINES; i++) begin
      if (stream_free[i]) begin
        stream_high = 6'(i);
        stream_any = 1'b1;
      end
    end
  end

  // emitting lookup request
  logic emit_stage_valid;
  logic [STATE_W-1:0] emit_stage_state;
  logic [1:0] emit_group;
  logic [7:0] emit_tag;

  // the margin covers the lookup in the stage and an epsilon allocation
  assign emit_ready = emit_room && stream_free_count >= 7'd4;

  always_ff @(posedge clk) begin
    if (!rst_n)
      emit_stage_valid <= 1'b0;
    else
      emit_stage_valid <= emit_valid && emit_ready;
  end

  always_ff @(posedge clk) begin
    if (emit_valid && emit_ready) begin
      emit_stage_state <= emit_state;
      emit_group <= 2'(emit_state[15:7] % 9'd3);
      // the tag is state[15:7] / 3, because the remainder is the line's group
      emit_tag <= 8'(emit_state[15:7] / 9'd3);
    end
  end

  // emitting tag compare and decision
  logic [6:0] emit_offset;
  logic [8:0] emit_index;
  logic emit_hit;
  logic emit_entry_pending;
  logic emit_entry_busy;
  logic emit_replace;
  logic emit_stream;
  logic [7:0] group_tag [3];
  logic [2:0] group_valid;
  logic [2:0] group_used;
  logic [2:0] group_pending;

  assign emit_offset = emit_stage_state[6:0];
  assign emit_index = {emit_group, emit_offset};

  // select inside each 128-line group first, so the mod-3 result only steers the last stage
  always_comb begin
    for (int g = 0; g < 3; g++) begin
      group_tag[g] = emit_line_tag[g * 128 + int'(emit_offset)];
      group_valid[g] = emit_line_valid[g * 128 + int'(emit_offset)];
      group_used[g] = emit_line_used[g * 128 + int'(emit_offset)];
      group_pending[g] = line_pending[g * 128 + int'(emit_offset)];
    end
  end

  assign emit_hit = group_valid[emit_group] && group_tag[emit_group] == emit_tag;
  assign emit_entry_pending = group_pending[emit_group];
  assign emit_entry_busy = group_used[emit_group] || emit_entry_pending;
  assign emit_replace = emit_stage_valid && !emit_hit && !emit_entry_busy;
  assign emit_stream = emit_stage_valid && !emit_hit && emit_entry_busy;

  assign emit_req_valid = emit_replace || emit_stream;
  assign emit_req_line = emit_stream ? 9'(STREAM_BASE) + {3'd0, stream_high} : emit_index;

  always_ff @(posedge clk) begin
    if (!rst_n)
      emit_rsp_valid <= 1'b0;
    else
      emit_rsp_valid <= emit_stage_valid;
  end

  always_ff @(posedge clk) begin
    if (emit_stage_valid) begin
      emit_rsp_line <= emit_req_line;
      emit_rsp_wait <= !emit_hit || emit_entry_pending;
    end
  end

  // the two lowest pushing banks are taken, as the queue accepts two pushes a cycle
  logic [BANKS-1:0] push_rest;
  logic push_first_valid;
  logic push_second_valid;
  logic [STATE_W-1:0] push_first_state;
  logic [STATE_W-1:0] push_second_state;

  always_comb begin
    push_first_valid = 1'b0;
    push_second_valid = 1'b0;
    push_first_state = '0;
    push_second_state = '0;
    push_rest = push_valid;
    for (int b = 0; b < BANKS; b++) begin
      if (push_rest[b] && !push_first_valid) begin
        push_first_valid = 1'b1;
        push_first_state = push_state[b];
        push_rest[b] = 1'b0;
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      if (push_rest[b] && !push_second_valid) begin
        push_second_valid = 1'b1;
        push_second_state = push_state[b];
      end
    end
  end

  logic push_first_q;
  logic push_second_q;
  logic [STATE_W-1:0] push_first_state_q;
  logic [STATE_W-1:0] push_second_state_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_first_q <= 1'b0;
      push_second_q <= 1'b0;
    end else begin
      push_first_q <= push_first_valid;
      push_second_q <= push_second_valid;
    end
  end

  always_ff @(posedge clk) begin
    push_first_state_q <= push_first_state;
    push_second_state_q <= push_second_state;
  end

  // a prefetch that finds the queue full is dropped and costs only a later miss
  logic [STATE_W-1:0] push_queue [PUSH_DEPTH];
  logic [2:0] push_head;
  logic [2:0] push_tail;
  logic [3:0] push_count;
  logic push_take;
  logic push_write0;
  logic push_write1;
  logic [3:0] push_room;

  assign push_room = 4'(PUSH_DEPTH) - push_count;
  assign push_take = !pop_valid && push_count != 4'd0;
  assign push_write0 = push_first_q && push_room != 4'd0;
  assign push_write1 = push_second_q && push_room >= 4'd2;

  always_ff @(posedge clk) begin
    if (push_write0)
      push_queue[push_tail] <= push_first_state_q;
    if (push_write1)
      push_queue[push_tail + 3'd1] <= push_second_state_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_head <= '0;
      push_tail <= '0;
      push_count <= '0;
    end else begin
      push_tail <= push_tail + 3'(push_write0) + 3'(push_write1);
      if (push_take)
        push_head <= push_head + 3'd1;
      push_count <= push_count + 4'(push_write0) + 4'(push_write1) - 4'(push_take);
    end
  end

  // the line is read from the queue entry's state bits two cycles ahead of
  // the popped token, and its flags are captured a cycle later
  logic snap_armed;
  logic [5:0] snap_index;
  logic snap_live;
  logic [5:0] snap_index_q;
  logic snap_valid;
  logic snap_pending;
  logic [10:0] snap_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_armed <= 1'b0;
      snap_live <= 1'b0;
    end else begin
      snap_armed <= pop_read_valid;
      snap_live <= snap_armed;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_read_valid)
      snap_index <= pop_read_index;
    if (snap_armed) begin
      snap_index_q <= snap_index;
      snap_valid <= eps_line_valid[snap_index];
      snap_pending <= line_pending[EPS_BASE + int'(snap_index)];
      snap_tag <= eps_line_tag[snap_index];
    end
  end

  assign pop_hit = pop_valid && snap_live && snap_valid && !snap_pending
    && snap_tag == {pop_state[15:6], pop_state[0]} && snap_index_q == pop_state[5:0];
  assign pop_data = snap_index_q[0] ? rd_data[1] : rd_data[0];

  // epsilon lookup request, pops before prefetches
  logic eps_stage_valid;
  logic eps_stage_pop;
  logic eps_stage_hit;
  logic [STATE_W-1:0] eps_stage_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eps_stage_valid <= 1'b0;
      eps_stage_pop <= 1'b0;
    end else begin
      eps_stage_valid <= pop_valid || push_take;
      eps_stage_pop <= pop_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_valid || push_take) begin
      eps_stage_state <= pop_valid ? pop_state : push_queue[push_head];
      eps_stage_hit <= pop_hit;
    end
  end

  // epsilon lookup decision
  logic [5:0] eps_index;
  logic [4:0] eps_set;
  logic eps_home;
  logic [10:0] eps_tag;
  logic [1:0] eps_way_match;
  logic [1:0] eps_way_free;
  logic eps_way;
  logic eps_match;
  logic eps_free;
  logic eps_miss;
  logic eps_wait;
  logic eps_replace;
  logic eps_stream;
  logic eps_pin;
  logic eps_unpin;
  logic eps_retry;
  logic [8:0] eps_line;

  // Lines s[5:0] and s[5:0] ^ 1 form a set of two ways. A state takes an
  // empty way first, its home line s[5:0] before the other, else a free
  // way, home first, so two states on one index keep both lines. A pop reads
  // only its home line, and one whose line sits in the other way finds it
  // here and reads it from aside, as it would a line on its way.
  assign eps_set = eps_stage_state[5:1];
  assign eps_home = eps_stage_state[0];
  assign eps_tag = {eps_stage_state[15:6], eps_stage_state[0]};

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      eps_way_match[w] = eps_line_valid[{eps_set, 1'(w)}] && eps_line_tag[{eps_set, 1'(w)}] == eps_tag;
      eps_way_free[w] = !line_pending[EPS_BASE + int'({eps_set, 1'(w)})] && !eps_line_pinned[{eps_set, 1'(w)}]
        && eps_line_waiting[{eps_set, 1'(w)}] == 3'd0;
    end
    if (eps_way_match != 2'b00) begin
      eps_way = eps_way_match[1];
    end else if (eps_way_free[eps_home] && !eps_line_valid[{eps_set, eps_home}]) begin
      eps_way = eps_home;
    end else if (eps_way_free[!eps_home] && !eps_line_valid[{eps_set, !eps_home}]) begin
      eps_way = !eps_home;
    end else if (eps_way_free[eps_home]) begin
      eps_way = eps_home;
    end else begin
      eps_way = !eps_home;
    end
  end

  assign eps_index = {eps_set, eps_way};
  assign eps_match = eps_way_match != 2'b00;
  assign eps_free = eps_way_free != 2'b00;

  // a pop that missed waits on its own line when the tag is there, even if
  // the fill landed after the check
  assign eps_miss = eps_stage_valid && eps_stage_pop && !eps_stage_hit;
  assign eps_wait = eps_miss && eps_match;
  assign eps_replace = eps_stage_valid && !eps_stage_hit && !eps_match && eps_free && eps_room;
  assign eps_stream = eps_miss && !eps_match && !eps_free && stream_any && eps_room;
  assign eps_retry = eps_miss && !eps_match && !eps_replace && !eps_stream;
  assign eps_pin = eps_stage_valid && !eps_stage_pop && eps_match;
  assign eps_unpin = eps_stage_valid && eps_stage_pop && eps_match;

  assign eps_line = eps_stream ? 9'(STREAM_BASE) + {3'd0, stream_low} : 9'(EPS_BASE) + {3'd0, eps_index};
  assign eps_req_valid = eps_replace || eps_stream;
  assign eps_req_line = eps_line;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pop_miss_valid <= 1'b0;
    else
      pop_miss_valid <= eps_miss;
  end

  always_ff @(posedge clk) begin
    if (eps_miss) begin
      pop_miss_retry <= eps_retry;
      pop_miss_line <= eps_line;
    end
  end

  // Epsilon misses of the running frame. A pop that meets the read that its
  // push started is not a miss, as its line was asked for in time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eps_miss_count <= '0;
    end else if (frame_start) begin
      eps_miss_count <= '0;
    end else if (eps_miss && !eps_retry && !eps_wait && eps_miss_count != 10'h3FF) begin
      eps_miss_count <= eps_miss_count + 10'd1;
    end
  end

  // pop reads go first, then fills, then line reads
  logic [1:0] pop_here;
  logic [1:0] fill_here;
  logic [1:0] grant;
  logic [1:0] ram_ce;
  logic [1:0] ram_we;
  logic [1:0][7:0] ram_addr;
  logic [255:0] ram_wdata;
  logic [1:0] grant_delay;
  logic [1:0][8:0] read_line;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      read_line[p] = {rd_line[p][8:1], 1'(p)};
      pop_here[p] = pop_read_valid && pop_read_index[0] == 1'(p);
      fill_here[p] = fill_valid && fill_line[0] == 1'(p) && !pop_here[p];
      rd_pending[p] = line_pending[read_line[p]];
      rd_ready[p] = !pop_here[p] && !(fill_valid && fill_line[0] == 1'(p)) && !rd_pending[p];
      grant[p] = rd_valid[p] && rd_ready[p];
    end
  end

  assign fill_ready = fill_valid && !pop_here[fill_line[0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= '0;
      ram_we <= '0;
      grant_delay <= '0;
      rd_data_valid <= '0;
      fill_done_valid <= 1'b0;
    end else begin
      ram_ce <= pop_here | fill_here | grant;
      ram_we <= fill_here;
      grant_delay <= grant;
      rd_data_valid <= grant_delay;
      fill_done_valid <= fill_ready;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (pop_here[p])
        ram_addr[p] <= {3'b111, pop_read_index[5:1]};
      else if (fill_here[p])
        ram_addr[p] <= fill_line[8:1];
      else if (grant[p])
        ram_addr[p] <= rd_line[p][8:1];
    end
    if (fill_ready) begin
      ram_wdata <= fill_data;
      fill_done_line <= fill_line;
    end
  end

  sram_256x128 u_ram0 (
    .clk(clk),
    .ce(ram_ce[0]),
    .we(ram_we[0]),
    .addr(ram_addr[0]),
    .wdata(ram_wdata[127:0]),
    .rdata(rd_data[0][127:0])
  );

  sram_256x128 u_ram1 (
    .clk(clk),
    .ce(ram_ce[0]),
    .we(ram_we[0]),
    .addr(ram_addr[0]),
    .wdata(ram_wdata[255:128]),
    .rdata(rd_data[0][255:128])
  );

  sram_256x128 u_ram2 (
    .clk(clk),
    .ce(ram_ce[1]),
    .we(ram_we[1]),
    .addr(ram_addr[1]),
    .wdata(ram_wdata[127:0]),
    .rdata(rd_data[1][127:0])
  );

  sram_256x128 u_ram3 (
    .clk(clk),
    .ce(ram_ce[1]),
    .we(ram_we[1]),
    .addr(ram_addr[1]),
    .wdata(ram_wdata[255:128]),
    .rdata(rd_data[1][255:128])
  );

  // releases by the last read of a line, applied a cycle later to keep the
  // read address off the free list arithmetic
  logic [1:0] stream_release;
  logic [1:0] eps_release;
  logic [1:0][5:0] release_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_release <= '0;
      eps_release <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        stream_release[p] <= grant[p] && rd_last[p] && read_line[p][8:6] == 3'b110;
        eps_release[p] <= grant[p] && rd_last[p] && read_line[p][8:6] == 3'b111;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++)
      release_index[p] <= read_line[p][5:0];
  end

  // line flag updates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_pending <= '0;
      emit_line_valid <= '0;
      emit_line_used <= '0;
      eps_line_valid <= '0;
      eps_line_pinned <= '0;
      stream_free <= '1;
      stream_free_count <= 7'(STREAM_LINES);
      for (int i = 0; i < EPS_LINES; i++)
        eps_line_waiting[i] <= '0;
    end else begin
      if (fill_ready)
        line_pending[fill_line] <= 1'b0;

      if (emit_replace) begin
        line_pending[emit_index] <= 1'b1;
        emit_line_valid[emit_index] <= 1'b1;
        emit_line_used[emit_index] <= 1'b1;
      end
      if (emit_stage_valid && emit_hit)
        emit_line_used[emit_index] <= 1'b1;
      if (emit_stream) begin
        line_pending[STREAM_BASE + int'(stream_high)] <= 1'b1;
        stream_free[stream_high] <= 1'b0;
      end

      if (eps_replace) begin
        line_pending[EPS_BASE + int'(eps_index)] <= 1'b1;
        eps_line_valid[eps_index] <= 1'b1;
        eps_line_pinned[eps_index] <= !eps_stage_pop;
      end
      if (eps_pin)
        eps_line_pinned[eps_index] <= 1'b1;
      if (eps_unpin)
        eps_line_pinned[eps_index] <= 1'b0;
      if (eps_stream) begin
        line_pending[STREAM_BASE + int'(stream_low)] <= 1'b1;
        stream_free[stream_low] <= 1'b0;
      end

      // a waiting pop keeps its line until its own last read
      for (int i = 0; i < EPS_LINES; i++) begin
        eps_line_waiting[i] <= eps_line_waiting[i]
          + 3'((eps_wait || (eps_replace && eps_stage_pop)) && eps_index == 6'(i))
          - 3'(eps_release[0] && release_index[0] == 6'(i))
          - 3'(eps_release[1] && release_index[1] == 6'(i));
      end

      for (int p = 0; p < 2; p++) begin
        if (stream_release[p])
          stream_free[release_index[p]] <= 1'b1;
      end
      stream_free_count <= stream_free_count
        + 7'(stream_release[0]) + 7'(stream_release[1])
        - 7'(emit_stream) - 7'(eps_stream);

      if (frame_start) begin
        emit_line_used <= '0;
        eps_line_pinned <= '0;
        for (int i = 0; i < EPS_LINES; i++)
          eps_line_waiting[i] <= '0;
      end
      if (tag_clear) begin
        emit_line_valid <= '0;
        eps_line_valid <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit_replace)
      emit_line_tag[emit_index] <= emit_tag;
    if (eps_replace)
      eps_line_tag[eps_index] <= eps_tag;
  end

  arc_fetch u_fetch (
    .clk(clk),
    .rst_n(rst_n),
    .pin_rst_n(pin_rst_n),
    .wfst_base(wfst_base),
    .emit_req_valid(emit_req_valid),
    .emit_req_line(emit_req_line),
    .emit_req_state(emit_stage_state),
    .eps_req_valid(eps_req_valid),
    .eps_req_line(eps_req_line),
    .eps_req_state(eps_stage_state),
    .emit_room(emit_room),
    .eps_room(eps_room),
    .fill_valid(fill_valid),
    .fill_line(fill_line),
    .fill_data(fill_data),
    .fill_ready(fill_ready),
    .rd_error(rd_error),
    .idle(fetch_idle),
    .arc_axi_arid(arc_axi_arid),
    .arc_axi_araddr(arc_axi_araddr),
    .arc_axi_arlen(arc_axi_arlen),
    .arc_axi_arvalid(arc_axi_arvalid),
    .arc_axi_arready(arc_axi_arready),
    .arc_axi_rid(arc_axi_rid),
    .arc_axi_rdata(arc_axi_rdata),
    .arc_axi_rresp(arc_axi_rresp),
    .arc_axi_rlast(arc_axi_rlast),
    .arc_axi_rvalid(arc_axi_rvalid),
    .arc_axi_rready(arc_axi_rready)
  );

  // checks
  assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) arc_axi_rvalid && arc_axi_rready |-> line_pending[arc_axi_rid]);
  assert property (@(posedge clk) disable iff (!rst_n) fill_ready |-> line_pending[fill_line]);
  assert property (@(posedge clk) disable iff (!rst_n) eps_replace |-> !eps_line_pinned[eps_index] && eps_line_waiting[eps_index] == 3'd0);
  assert property (@(posedge clk) disable iff (!rst_n) emit_replace |-> !emit_line_used[emit_index]);
  assert property (@(posedge clk) disable iff (!rst_n) emit_stream |-> stream_any && !(eps_stream && stream_low == stream_high));
  assert property (@(posedge clk) disable iff (!rst_n) eps_release[0] |-> eps_line_waiting[release_index[0]] != 3'd0);
  assert property (@(posedge clk) disable iff (!rst_n) eps_release[1] |-> eps_line_waiting[release_index[1]] != 3'd0);
  assert property (@(posedge clk) disable iff (!rst_n) eps_wait || eps_replace && eps_stage_pop |-> eps_line_waiting[eps_index] != 3'd7);

endmodule
