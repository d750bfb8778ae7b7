module eps_queue
  import foehn_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          clear,
  input  logic [3:0]                    bucket_shift,

  input  logic [BANKS-1:0]              push_valid,
  input  logic [BANKS-1:0][SLOT_W-1:0]  push_slot,
  input  logic [BANKS-1:0][COST_W-1:0]  push_cost,
  input  logic [BANKS-1:0][STATE_W-1:0] push_state,
  output logic [BANKS-1:0]              push_ready,

  output logic                          best_valid,
  input  logic                          pop_valid,
  output logic                          pop_rsp_valid,
  output logic [SLOT_W-1:0]             pop_rsp_slot,
  output logic [5:0]                    pop_rsp_line,
  output logic [3:0]                    pop_rsp_bucket,

  output logic                          empty,
  output logic                          idle,
  output logic [10:0]                   count
);

  // an entry is the slot and the low six bits of its state (the epsilon line)
  typedef struct packed {
    logic [5:0] line;
    logic [SLOT_W-1:0] slot;
  } entry_t;

  function automatic logic [3:0] home_bucket(input logic [COST_W-1:0] cost, input logic [3:0] shift);
    logic [COST_W-1:0] scaled;
    scaled = cost >> shift;
    home_bucket = scaled[COST_W-1:4] != '0 ? 4'd15 : scaled[3:0];
  endfunction

  // nearest bucket with room: home+1, home-1, home+2, home-2, ...
  function automatic logic [3:0] nearest_room(input logic [3:0] home, input logic [15:0] room);
    logic [15:0] reversed;
    logic [31:0] above;
    logic [31:0] below;
    logic [29:0] order;
    logic [4:0] first;
    logic [3:0] distance;
    for (int i = 0; i < 16; i++) begin
      reversed[i] = room[15 - i];
    end
    above = {16'd0, room} >> ({1'b0, home} + 5'd1);
    below = {16'd0, reversed} >> (5'd16 - {1'b0, home});
    for (int d = 0; d < 15; d++) begin
      order[2 * d] = above[d];
      order[2 * d + 1] = below[d];
    end
    first = 5'd0;
    for (int i = 29; i >= 0; i--) begin
      if (order[i]) begin
        first = 5'(i);
      end
    end
    distance = first[4:1] + 4'd1;
    nearest_room = first[0] ? home - distance : home + distance;
  endfunction

  // bucket state
  logic [3:0] best_bucket;
  logic [BUCKETS-1:0][6:0] fill;
  logic [BUCKETS-1:0][5:0] head;
  logic [BUCKETS-1:0][5:0] tail;
  logic [15:0] room;
  logic [15:0] fill_nonzero;
  logic [15:0] fill_one;

  // macros
  logic [1:0] wen;
  logic [1:0][6:0] waddr;
  logic [1:0][1:0] wlane;
  entry_t [1:0] wentry;
  logic [1:0][63:0] rdata;
  logic [6:0] raddr;
  logic [1:0] rlane;
  logic [1:0] ren;

  for (genvar m = 0; m < 2; m++) begin : macros
    logic [63:0] wmask;

    for (genvar j = 0; j < 4; j++) begin : lanes
      assign wmask[16 * j +: 16] = {16{wlane[m] == 2'(j)}};
    end

    sram_128x64_1r1w u_ram (
      .clk(clk),
      .ren(ren[m]),
      .raddr(raddr),
      .rdata(rdata[m]),
      .wen(wen[m]),
      .waddr(waddr[m]),
      .wdata({4{16'(wentry[m])}}),
      .wmask(wmask)
    );
  end

  // push intake: one push with an even home bucket and one with an odd one
  logic [BANKS-1:0][3:0] home;
  logic [1:0][BANKS-1:0] parity_request;
  logic [1:0][BANKS-1:0] parity_mask;
  logic [1:0][BANKS-1:0] parity_grant;
  logic [1:0] lane_valid;
  logic [1:0][3:0] lane_bucket;
  entry_t [1:0] lane_entry;
  logic [1:0] lane_full;
  logic [1:0] lane_goes;
  logic [1:0] lane_free;
  logic [1:0] lane_take;
  logic [1:0][3:0] take_bucket;
  entry_t [1:0] take_entry;

  for (genvar i = 0; i < BANKS; i++) begin : homes
    assign home[i] = home_bucket(push_cost[i], bucket_shift);
    assign parity_request[0][i] = push_valid[i] && !home[i][0];
    assign parity_request[1][i] = push_valid[i] && home[i][0];
  end

  for (genvar p = 0; p < 2; p++) begin : intake
    logic [BANKS-1:0] masked;

    assign masked = parity_request[p] & parity_mask[p];
    assign parity_grant[p] = masked != '0 ? masked & (~masked + 8'd1)
      : parity_request[p] & (~parity_request[p] + 8'd1);
    assign lane_take[p] = parity_request[p] != '0 && lane_free[p];

    always_comb begin
      take_bucket[p] = '0;
      take_entry[p] = '0;
      for (int i = 0; i < BANKS; i++) begin
        take_bucket[p] = take_bucket[p] | (parity_grant[p][i] ? home[i] : 4'd0);
        take_entry[p] = take_entry[p] | (parity_grant[p][i] ? {push_state[i][5:0], push_slot[i]} : 16'd0);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        parity_mask[p] <= '1;
      end else if (lane_take[p]) begin
        parity_mask[p] <= ~(parity_grant[p] | (parity_grant[p] - 8'd1));
      end
    end
  end

  always_comb begin
    push_ready = '0;
    for (int p = 0; p < 2; p++) begin
      push_ready = push_ready | (lane_take[p] ? parity_grant[p] : '0);
    end
  end

  // lane 1 waits when a redirection sends both lanes to one macro
  assign lane_full[0] = fill[lane_bucket[0]][6];
  assign lane_full[1] = fill[lane_bucket[1]][6];
  assign lane_goes[0] = lane_valid[0] && !lane_full[0];
  assign lane_goes[1] = lane_valid[1] && !lane_full[1] && !(lane_goes[0] && lane_bucket[0][0] == lane_bucket[1][0]);
  assign lane_free[0] = !lane_valid[0] || lane_goes[0];
  assign lane_free[1] = !lane_valid[1] || lane_goes[1];

  for (genvar p = 0; p < 2; p++) begin : lanes
    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        lane_valid[p] <= 1'b0;
      end else if (lane_free[p]) begin
        lane_valid[p] <= lane_take[p];
      end
    end

    always_ff @(posedge clk) begin
      if (lane_free[p]) begin
        lane_bucket[p] <= take_bucket[p];
        lane_entry[p] <= take_entry[p];
      end else if (lane_full[p]) begin
        lane_bucket[p] <= nearest_room(lane_bucket[p], room);
      end
    end
  end

  // macro writes, registered at the pins
  logic [1:0] write_from;
  logic [1:0] write_go;
  logic [15:0] push_bucket;
  logic pop_fire;
  logic [15:0] pop_bucket;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      write_go[m] = 1'b0;
      write_from[m] = 1'b0;
      if (lane_goes[0] && lane_bucket[0][0] == m[0]) begin
        write_go[m] = 1'b1;
      end else if (lane_goes[1] && lane_bucket[1][0] == m[0]) begin
        write_go[m] = 1'b1;
        write_from[m] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      wen <= 2'b00;
    end else begin
      wen <= write_go;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      waddr[m] <= {lane_bucket[write_from[m]][3:1], tail[lane_bucket[write_from[m]]][5:2]};
      wlane[m] <= tail[lane_bucket[write_from[m]]][1:0];
      wentry[m] <= lane_entry[write_from[m]];
    end
  end

  always_comb begin
    push_bucket = '0;
    for (int p = 0; p < 2; p++) begin
      if (lane_goes[p]) begin
        push_bucket[lane_bucket[p]] = 1'b1;
      end
    end
  end

  // bucket pointers and fill
  assign pop_fire = pop_valid && best_valid;
  assign pop_bucket = pop_fire ? 16'd1 << best_bucket : 16'd0;

  for (genvar b = 0; b < BUCKETS; b++) begin : buckets
    assign room[b] = !fill[b][6];
    assign fill_nonzero[b] = fill[b] != 7'd0;
    assign fill_one[b] = fill[b] == 7'd1;

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        fill[b] <= 7'd0;
        head[b] <= 6'd0;
        tail[b] <= 6'd0;
      end else begin
        fill[b] <= fill[b] + {6'd0, push_bucket[b]} - {6'd0, pop_bucket[b]};
        head[b] <= head[b] + {5'd0, pop_bucket[b]};
        tail[b] <= tail[b] + {5'd0, push_bucket[b]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= 11'd0;
    end else begin
      count <= count + {10'd0, lane_goes[0]} + {10'd0, lane_goes[1]} - {10'd0, pop_fire};
    end
  end

  // best bucket for the next cycle: an entry allocated this cycle is written only in the next one,
  // so the fill before this cycle's pushes, less this cycle's pop, is what can be read then
  logic [15:0] readable;
  logic [3:0] best_next;
  logic best_valid_next;
  logic [5:0] best_head;

  assign readable = fill_nonzero & ~(pop_bucket & fill_one);

  always_comb begin
    best_next = 4'd0;
    for (int b = 15; b >= 0; b--) begin
      if (readable[b]) begin
        best_next = 4'(b);
      end
    end
  end

  assign best_valid_next = readable != '0;
  assign best_head = head[best_next] + {5'd0, pop_bucket[best_next]};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= best_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    best_bucket <= best_next;
    raddr <= {best_next[3:1], best_head[5:2]};
    rlane <= best_head[1:0];
  end

  assign ren[0] = pop_fire && !best_bucket[0];
  assign ren[1] = pop_fire && best_bucket[0];

  // pop response
  logic rsp_macro;
  logic [1:0] rsp_lane;
  logic [63:0] rsp_word;
  entry_t rsp_entry;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pop_rsp_valid <= 1'b0;
    end else begin
      pop_rsp_valid <= pop_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_fire) begin
      rsp_macro <= best_bucket[0];
      rsp_lane <= rlane;
      pop_rsp_bucket <= best_bucket;
    end
  end

  assign rsp_word = rdata[rsp_macro];
  assign rsp_entry = entry_t'(rsp_word[16 * rsp_lane +: 16]);
  assign pop_rsp_slot = rsp_entry.slot;
  assign pop_rsp_line = rsp_entry.line;

  assign idle = lane_valid == 2'b00 && wen == 2'b00;
  assign empty = idle && count == 11'd0;

  // the pop takes the lowest bucket that can be read, never an empty one
  logic [15:0] in_flight;

  always_comb begin
    in_flight = '0;
    for (int m = 0; m < 2; m++) begin
      if (wen[m]) begin
        in_flight[{waddr[m][6:4], m[0]}] = 1'b1;
      end
    end
  end

  logic [15:0] readable_now;

  assign readable_now = fill_nonzero & ~(fill_one & in_flight);

  pop_readable: assert property (@(posedge clk) disable iff (!rst_n)
    pop_fire |-> readable_now[best_bucket]);

  pop_best: assert property (@(posedge clk) disable iff (!rst_n)
    pop_fire |-> (readable_now & ((16'd1 << best_bucket) - 16'd1)) == '0);

  best_in_one_cycle: assert property (@(posedge clk) disable iff (!rst_n)
    readable_now != '0 |-> best_valid);

  pop_answers: assert property (@(posedge clk) disable iff (!rst_n)
    pop_fire |=> pop_rsp_valid);

  best_kept: assert property (@(posedge clk) disable iff (!rst_n)
    !pop_valid && best_valid && !clear |=> best_valid);

  never_full: assert property (@(posedge clk) disable iff (!rst_n)
    count <= 11'd1024);

  bucket_room: assert property (@(posedge clk) disable iff (!rst_n)
    (push_bucket & ~room) == '0);

endmodule
