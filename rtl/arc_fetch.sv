module arc_fetch
  import foehn_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pin_rst_n,
  input  logic [39:0] wfst_base,

  input  logic emit_req_valid,
  input  logic [LINE_W-1:0] emit_req_line,
  input  logic [STATE_W-1:0] emit_req_state,
  input  logic eps_req_valid,
  input  logic [LINE_W-1:0] eps_req_line,
  input  logic [STATE_W-1:0] eps_req_state,
  output logic emit_room,
  output logic eps_room,

  output logic fill_valid,
  output logic [LINE_W-1:0] fill_line,
  output logic [255:0] fill_data,
  input  logic fill_ready,

  output logic rd_error,
  output logic idle,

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

  localparam int QUEUE_DEPTH = 4;
  localparam int MAX_READS = 64;

  // request queues
  logic [LINE_W-1:0] emit_queue_line [QUEUE_DEPTH];
  logic [STATE_W-1:0] emit_queue_state [QUEUE_DEPTH];
  logic [1:0] emit_head;
  logic [1:0] emit_tail;
  logic [2:0] emit_count;
  logic [LINE_W-1:0] eps_queue_line [QUEUE_DEPTH];
  logic [STATE_W-1:0] eps_queue_state [QUEUE_DEPTH];
  logic [1:0] eps_head;
  logic [1:0] eps_tail;
  logic [2:0] eps_count;

  logic ar_valid_q;
  logic [8:0] ar_id_q;
  logic [39:0] ar_addr_q;
  logic ar_load;
  logic take_eps;
  logic take_emit;
  logic take;
  logic skid_valid;
  logic [8:0] skid_id;
  logic [39:0] skid_addr;
  logic [8:0] next_id;
  logic next_eps;
  logic bus_room;
  logic [6:0] outstanding;
  logic [STATE_W-1:0] next_state;
  logic [34:0] next_block;

  // a request leaves the queues whenever the skid register is free, so that
  // arready loads only the AR port register and the skid register
  assign bus_room = outstanding != 7'(MAX_READS);
  assign take_eps = !skid_valid && bus_room && eps_count != 3'd0;
  assign take_emit = !skid_valid && bus_room && eps_count == 3'd0 && emit_count != 3'd0;
  assign take = take_eps || take_emit;
  assign next_eps = eps_count != 3'd0;
  assign next_state = next_eps ? eps_queue_state[eps_head] : emit_queue_state[emit_head];
  assign next_block = wfst_base[39:5] + ((next_eps ? EPS_TABLE_OFFSET[39:5] : 35'd0) | {19'd0, next_state});
  assign next_id = next_eps ? eps_queue_line[eps_head] : emit_queue_line[emit_head];

  // the AR port register reloads when empty or when its beat leaves
  assign ar_load = !ar_valid_q || arc_axi_arready;

  always_ff @(posedge clk) begin
    if (emit_req_valid) begin
      emit_queue_line[emit_tail] <= emit_req_line;
      emit_queue_state[emit_tail] <= emit_req_state;
    end
    if (eps_req_valid) begin
      eps_queue_line[eps_tail] <= eps_req_line;
      eps_queue_state[eps_tail] <= eps_req_state;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_head <= '0;
      emit_tail <= '0;
      emit_count <= '0;
      eps_head <= '0;
      eps_tail <= '0;
      eps_count <= '0;
    end else begin
      if (emit_req_valid)
        emit_tail <= emit_tail + 2'd1;
      if (take_emit)
        emit_head <= emit_head + 2'd1;
      emit_count <= emit_count + {2'd0, emit_req_valid} - {2'd0, take_emit};
      if (eps_req_valid)
        eps_tail <= eps_tail + 2'd1;
      if (take_eps)
        eps_head <= eps_head + 2'd1;
      eps_count <= eps_count + {2'd0, eps_req_valid} - {2'd0, take_eps};
    end
  end

  // AR port and skid registers
  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      ar_valid_q <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (ar_load)
        ar_valid_q <= skid_valid || take;
      skid_valid <= !ar_load && (skid_valid || take);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      skid_id <= next_id;
      skid_addr <= {next_block, 5'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load && (skid_valid || take)) begin
      ar_id_q <= skid_valid ? skid_id : next_id;
      ar_addr_q <= skid_valid ? skid_addr : {next_block, 5'd0};
    end
  end

  assign arc_axi_arvalid = ar_valid_q;
  assign arc_axi_arid = ar_id_q;
  assign arc_axi_araddr = ar_addr_q;
  assign arc_axi_arlen = 8'd0;

  // R skid buffer, written straight from the pins
  logic [LINE_W-1:0] r_line [2];
  logic [255:0] r_data [2];
  logic r_write;
  logic r_read;
  logic [1:0] r_count;
  logic r_head;
  logic r_tail;
  logic r_ready_q;
  logic [1:0] r_count_next;

  assign r_write = arc_axi_rvalid && arc_axi_rready;
  assign r_read = fill_valid && fill_ready;
  assign r_count_next = r_count + {1'b0, r_write} - {1'b0, r_read};

  always_ff @(posedge clk) begin
    if (r_write) begin
      r_line[r_tail] <= arc_axi_rid;
      r_data[r_tail] <= arc_axi_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      r_count <= '0;
      r_head <= 1'b0;
      r_tail <= 1'b0;
      r_ready_q <= 1'b0;
    end else begin
      r_count <= r_count_next;
      if (r_write)
        r_tail <= !r_tail;
      if (r_read)
        r_head <= !r_head;
      r_ready_q <= r_count_next <= 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      rd_error <= 1'b0;
    else
      rd_error <= r_write && (arc_axi_rresp != 2'b00 || !arc_axi_rlast);
  end

  assign arc_axi_rready = r_ready_q;
  assign fill_valid = r_count != 2'd0;
  assign fill_line = r_line[r_head];
  assign fill_data = r_data[r_head];

  // a read counts as outstanding from leaving its queue until its beat is written
  logic [2:0] emit_count_next;
  logic [2:0] eps_count_next;

  assign emit_count_next = emit_count + {2'd0, emit_req_valid} - {2'd0, take_emit};
  assign eps_count_next = eps_count + {2'd0, eps_req_valid} - {2'd0, take_eps};

  // an emitting lookup accepted now pushes its request one cycle later, while
  // the lookup before it may push in between, hence two entries of margin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      emit_room <= 1'b0;
      eps_room <= 1'b0;
      idle <= 1'b1;
    end else begin
      outstanding <= outstanding + {6'd0, take} - {6'd0, r_read};
      emit_room <= emit_count_next <= 3'd2;
      eps_room <= eps_count_next <= 3'd3;
      idle <= emit_count_next == 3'd0 && eps_count_next == 3'd0
        && outstanding + {6'd0, take} - {6'd0, r_read} == 7'd0;
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) outstanding <= 7'(MAX_READS));
  assert property (@(posedge clk) disable iff (!rst_n || !pin_rst_n) arc_axi_rvalid && arc_axi_rready |-> outstanding != 7'd0);
  assert property (@(posedge clk) disable iff (!rst_n) emit_req_valid |-> emit_count < 3'(QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) eps_req_valid |-> eps_count < 3'(QUEUE_DEPTH));

endmodule
