module bp_unit
  import foehn_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pin_rst_n,
  input  logic frame_parity,
  input  logic utt_start,
  input  logic [39:0] bp_base,

  input  logic rec_valid,
  input  logic [REC_IDX_W-1:0] rec_entry,
  input  record_t rec_data,
  output logic rec_ready,
  input  logic [BANKS-1:0] rec_drop,

  input  logic conf_valid,
  input  logic [REC_IDX_W-1:0] conf_idx,
  output logic conf_ready,

  input  logic flush,
  output logic drain_empty,
  output logic [9:0] dropped_count,
  output logic wr_error,

  output logic [39:0] bp_axi_awaddr,
  output logic [7:0] bp_axi_awlen,
  output logic bp_axi_awvalid,
  input  logic bp_axi_awready,
  output logic [255:0] bp_axi_wdata,
  output logic [31:0] bp_axi_wstrb,
  output logic bp_axi_wlast,
  output logic bp_axi_wvalid,
  input  logic bp_axi_wready,
  input  logic [1:0] bp_axi_bresp,
  input  logic bp_axi_bvalid,
  output logic bp_axi_bready
);

  localparam int ROWS = 4;
  localparam int MAX_BURSTS = 15;

  logic rec_accept;
  logic conf_accept;

  // record buffer pins
  logic [1:0] ram_ce;
  logic [1:0] ram_we;
  logic [1:0][7:0] ram_addr;
  logic [63:0] ram_wdata;
  logic [1:0][63:0] ram_rdata;

  assign rec_accept = rec_valid && rec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_ready <= 1'b0;
      ram_ce <= '0;
      ram_we <= '0;
    end else begin
      rec_ready <= 1'b1;
      for (int b = 0; b < 2; b++) begin
        ram_ce[b] <= rec_accept && frame_parity == 1'(b) || conf_accept && frame_parity != 1'(b);
        ram_we[b] <= rec_accept && frame_parity == 1'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rec_accept && frame_parity == 1'(b))
        ram_addr[b] <= rec_entry;
      else if (conf_accept && frame_parity != 1'(b))
        ram_addr[b] <= conf_idx;
    end
    if (rec_accept)
      ram_wdata <= rec_data;
  end

  sram_256x64 u_buffer0 (
    .clk(clk),
    .ce(ram_ce[0]),
    .we(ram_we[0]),
    .addr(ram_addr[0]),
    .wdata(ram_wdata),
    .rdata(ram_rdata[0])
  );

  sram_256x64 u_buffer1 (
    .clk(clk),
    .ce(ram_ce[1]),
    .we(ram_we[1]),
    .addr(ram_addr[1]),
    .wdata(ram_wdata),
    .rdata(ram_rdata[1])
  );

  // an utterance holds at most 65,536 frames of 256 records, so 24 bits count them
  logic [23:0] record_count;
  logic [39:0] next_addr;
  logic [39:0] addr_same;
  logic [39:0] addr_after;
  logic [34:0] next_block;
  logic [1:0] next_lane;

  // both sums are formed ahead of the late conf_accept
  assign addr_same = bp_base + {13'd0, record_count, 3'b000};
  assign addr_after = addr_same + 40'd8;
  assign next_block = next_addr[39:5];
  assign next_lane = next_addr[4:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_count <= '0;
      next_addr <= '0;
    end else if (utt_start) begin
      record_count <= '0;
      next_addr <= bp_base;
    end else begin
      record_count <= record_count + 24'(conf_accept);
      next_addr <= conf_accept ? addr_after : addr_same;
    end
  end

  // drain rows, one per aligned 32-byte block
  logic [63:0] row_data [ROWS][4];
  logic [34:0] row_block [ROWS];
  logic [3:0] row_claim [ROWS];
  logic [3:0] row_fill [ROWS];
  logic [ROWS-1:0] row_closed;
  logic [ROWS-1:0] row_follows;
  logic [1:0] row_head;
  logic [2:0] row_count;
  logic [1:0] row_tail;
  logic [1:0] row_new;
  logic tail_open;
  logic tail_full;
  logic [39:0] base_seen;
  logic tail_break;
  logic same_block;
  logic open_row;
  logic [1:0] conf_row;
  logic row_free;
  logic flush_close;

  assign row_tail = row_head + row_count[1:0] - 2'd1;
  assign row_new = row_head + row_count[1:0];
  // records arrive at consecutive addresses, so an open tail row takes every
  // record until a block starts, and a new base or a new utterance closes the row
  assign same_block = tail_open && next_lane != 2'd0;
  assign open_row = !same_block;
  assign conf_row = same_block ? row_tail : row_new;
  assign conf_ready = rec_ready && (same_block || row_count != 3'(ROWS));
  assign conf_accept = conf_valid && conf_ready;
  assign tail_break = utt_start || bp_base != base_seen;
  assign flush_close = tail_open && (tail_break || flush && !conf_accept);

  // record pipeline to the buffer output
  logic [1:0] pipe_valid;
  logic [1:0][1:0] pipe_row;
  logic [1:0][1:0] pipe_lane;
  logic [1:0] pipe_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pipe_valid <= '0;
    else
      pipe_valid <= {pipe_valid[0], conf_accept};
  end

  always_ff @(posedge clk) begin
    pipe_row[0] <= conf_row;
    pipe_lane[0] <= next_lane;
    pipe_buffer[0] <= !frame_parity;
    pipe_row[1] <= pipe_row[0];
    pipe_lane[1] <= pipe_lane[0];
    pipe_buffer[1] <= pipe_buffer[0];
  end

  always_ff @(posedge clk) begin
    if (pipe_valid[1])
      row_data[pipe_row[1]][pipe_lane[1]] <= ram_rdata[pipe_buffer[1]];
    if (conf_accept && open_row) begin
      row_block[row_new] <= next_block;
      row_follows[row_new] <= tail_full && next_lane == 2'd0 && next_block[1:0] != 2'b00;
    end
  end

  // burst of consecutive finished rows inside one 128-byte window
  logic [ROWS-1:0] row_ready;
  logic [2:0] burst_rows;
  logic [1:0] burst_end;
  logic burst_send;
  logic [1:0] first_lane;
  logic [2:0] rows_left;
  logic [3:0] bursts_open;
  logic aw_load;
  logic w_load;

  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      row_ready[i] = 3'(i) < row_count && row_closed[row_head + 2'(i)]
        && row_fill[row_head + 2'(i)] == row_claim[row_head + 2'(i)];
    end
    burst_rows = row_ready[0] ? 3'd1 : 3'd0;
    for (int i = 1; i < ROWS; i++) begin
      if (burst_rows == 3'(i) && row_ready[i] && row_follows[row_head + 2'(i)])
        burst_rows = 3'(i + 1);
    end
    burst_end = row_head + burst_rows[1:0] - 2'd1;
    burst_send = row_ready[0] && (row_block[burst_end][1:0] == 2'b11 || flush
      || burst_rows < row_count && !row_follows[burst_end + 2'd1]);
    first_lane = 2'd3;
    for (int j = 3; j >= 0; j--) begin
      if (row_claim[row_head][j])
        first_lane = 2'(j);
    end
  end

  // a registered plan stays valid, because rows only leave while a burst is sent
  logic plan_valid;
  logic [2:0] plan_rows;
  logic [39:0] plan_addr;

  always_ff @(posedge clk) begin
    if (!rst_n)
      plan_valid <= 1'b0;
    else
      plan_valid <= burst_send && rows_left == 3'd0 && !aw_load;
  end

  always_ff @(posedge clk) begin
    plan_rows <= burst_rows;
    plan_addr <= {row_block[row_head], first_lane, 3'b000};
  end

  assign aw_load = plan_valid && rows_left == 3'd0 && (!bp_axi_awvalid || bp_axi_awready)
    && bursts_open != 4'(MAX_BURSTS);
  assign w_load = rows_left != 3'd0 && (!bp_axi_wvalid || bp_axi_wready);
  assign row_free = w_load;

  // tail row state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_open <= 1'b0;
      tail_full <= 1'b0;
    end else if (tail_break || flush_close) begin
      tail_open <= 1'b0;
      tail_full <= 1'b0;
    end else if (conf_accept) begin
      tail_open <= next_lane != 2'd3;
      tail_full <= next_lane == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    base_seen <= bp_base;
  end

  // row bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_head <= '0;
      row_count <= '0;
      row_closed <= '0;
      for (int r = 0; r < ROWS; r++) begin
        row_claim[r] <= '0;
        row_fill[r] <= '0;
      end
    end else begin
      if (conf_accept) begin
        if (open_row) begin
          if (tail_open)
            row_closed[row_tail] <= 1'b1;
          row_claim[row_new] <= 4'b0001 << next_lane;
          row_fill[row_new] <= '0;
          row_closed[row_new] <= next_lane == 2'd3 || tail_break;
        end else begin
          row_claim[row_tail][next_lane] <= 1'b1;
          if (next_lane == 2'd3 || tail_break)
            row_closed[row_tail] <= 1'b1;
        end
      end
      if (flush_close)
        row_closed[row_tail] <= 1'b1;
      if (pipe_valid[1])
        row_fill[pipe_row[1]][pipe_lane[1]] <= 1'b1;
      if (row_free)
        row_head <= row_head + 2'd1;
      row_count <= row_count + 3'(conf_accept && open_row) - 3'(row_free);
    end
  end

  // AW and W port registers
  logic aw_valid_q;
  logic w_valid_q;
  logic b_ready_q;

  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      aw_valid_q <= 1'b0;
      w_valid_q <= 1'b0;
    end else begin
      if (aw_load)
        aw_valid_q <= 1'b1;
      else if (bp_axi_awready)
        aw_valid_q <= 1'b0;
      if (w_load)
        w_valid_q <= 1'b1;
      else if (bp_axi_wready)
        w_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_left <= '0;
    end else begin
      if (aw_load)
        rows_left <= plan_rows;
      else if (w_load)
        rows_left <= rows_left - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      bp_axi_awaddr <= plan_addr;
      bp_axi_awlen[1:0] <= plan_rows[1:0] - 2'd1;
    end
    if (w_load) begin
      for (int j = 0; j < 4; j++) begin
        bp_axi_wdata[64 * j +: 64] <= row_data[row_head][j];
        bp_axi_wstrb[8 * j +: 8] <= {8{row_claim[row_head][j]}};
      end
      bp_axi_wlast <= rows_left == 3'd1;
    end
  end

  assign bp_axi_awlen[7:2] = '0;
  assign bp_axi_awvalid = aw_valid_q;
  assign bp_axi_wvalid = w_valid_q;
  assign bp_axi_bready = b_ready_q;

  // B responses
  logic b_accept;

  assign b_accept = bp_axi_bvalid && bp_axi_bready;

  always_ff @(posedge clk) begin
    if (!pin_rst_n)
      b_ready_q <= 1'b0;
    else
      b_ready_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bursts_open <= '0;
      wr_error <= 1'b0;
    end else begin
      bursts_open <= bursts_open + 4'(aw_load) - 4'(b_accept);
      wr_error <= b_accept && bp_axi_bresp != 2'b00;
    end
  end

  // drain status and dropped records
  logic [3:0] drop_events;

  always_comb begin
    drop_events = '0;
    for (int b = 0; b < BANKS; b++)
      drop_events = drop_events + 4'(rec_drop[b]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_empty <= 1'b1;
      dropped_count <= '0;
    end else begin
      drain_empty <= row_count == 3'd0 && pipe_valid == 2'b00 && !conf_accept && !aw_valid_q && !w_valid_q && !plan_valid
        && rows_left == 3'd0 && bursts_open == 4'd0;
      if (utt_start)
        dropped_count <= '0;
      else if (11'(dropped_count) + 11'(drop_events) > 11'd1023)
        dropped_count <= 10'h3FF;
      else
        dropped_count <= dropped_count + 10'(drop_events);
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) bursts_open <= 4'(MAX_BURSTS));
  assert property (@(posedge clk) disable iff (!rst_n) row_count <= 3'(ROWS));
  assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) b_accept |-> bursts_open != 4'd0);
  assert property (@(posedge clk) disable iff (!rst_n) pipe_valid[1] |-> row_claim[pipe_row[1]][pipe_lane[1]]);
  assert property (@(posedge clk) disable iff (!rst_n) tail_open == (row_count != 3'd0 && !row_closed[row_tail]));
  assert property (@(posedge clk) disable iff (!rst_n) conf_accept && same_block |-> row_block[row_tail] == next_block);

endmodule
