// Probes bound into the design. The memory probes start at the bench's first reset, as a start
// from random register values drives the pins before it. The macro probes see the memory pins, which every form of the
// design keeps, the RTL one as well as a flattened or synthesized netlist. The others read
// signals inside RTL modules and exist only where those modules are instantiated, so every
// check that rests on them is skipped in a netlist. Each probe samples at the rising edge and
// writes the testbench's variables, which the testbench reads at the falling edge.

// index in brackets after the given text of an instance path, or -1
function automatic int path_index(string path, string text);
  int at;
  int value;
  at = -1;
  for (int i = 0; i + text.len() <= path.len(); i++)
    if (path.substr(i, i + text.len() - 1) == text) begin
      at = i + text.len();
      break;
    end
  if (at < 0)
    return -1;
  value = 0;
  while (at < path.len() && path[at] >= "0" && path[at] <= "9") begin
    value = value * 10 + int'(path[at] - "0");
    at++;
  end
  return value;
endfunction

module foehn_token_ram_probe (
  input logic        clk,
  input logic        ce_in,
  input logic        we_in,
  input logic [7:0]  addr_in,
  input logic [63:0] wd_in
);
  int bank;
  bit armed = 1'b0;

  initial bank = path_index($sformatf("%m"), "banks[");

  always @(posedge clk) begin
    armed |= foehn_tb.in_reset;
    if (armed && bank >= 0 && ce_in === 1'b1)
      foehn_tb.token_access(bank, we_in === 1'b1, addr_in, wd_in);
  end
endmodule

module foehn_cache_ram_probe (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);
  int macro_index;
  bit armed = 1'b0;

  initial macro_index = path_index($sformatf("%m"), "u_cache.u_ram");

  always @(posedge clk) begin
    armed |= foehn_tb.in_reset;
    if (armed && macro_index >= 0 && ce_in === 1'b1)
      foehn_tb.cache_access(macro_index, we_in === 1'b1, addr_in);
  end
endmodule

module foehn_queue_ram_probe (
  input logic        wclk,
  input logic        wen_in,
  input logic [63:0] wdata_in
);
  bit armed = 1'b0;

  always @(posedge wclk) begin
    armed |= foehn_tb.in_reset;
    if (armed && wen_in === 1'b1)
      foehn_tb.queue_write(wdata_in[9:0]);
  end
endmodule

bind fakeram_256x64 foehn_token_ram_probe u_token_ram_probe (.*);
bind fakeram_256x128 foehn_cache_ram_probe u_cache_ram_probe (.*);
bind fakeregfile_128x64 foehn_queue_ram_probe u_queue_ram_probe (.*);

// RTL only

module foehn_sched_probe (
  input logic       clk,
  input logic [1:0] pass_q,
  input logic       closure_empty,
  input logic       eq_pop_valid,
  input logic [7:0] walk_valid,
  input logic [7:0] walk_ready,
  input logic [15:0] arc_valid
);
  always @(posedge clk) begin
    foehn_tb.internal_probes = 1'b1;
    foehn_tb.probe.walk = pass_q == 2'd1;
    foehn_tb.probe.closure = pass_q == 2'd2;
    foehn_tb.probe.pops_busy = eq_pop_valid || !closure_empty;
    foehn_tb.probe.walk_wait = walk_valid & ~walk_ready;
    foehn_tb.probe.arc_valid = arc_valid;
  end
endmodule

module foehn_queue_probe (
  input logic            clk,
  input logic            empty,
  input logic [7:0]      push_valid,
  input logic [7:0]      push_ready,
  input logic [7:0][9:0] push_slot,
  input logic            pop_rsp_valid,
  input logic [9:0]      pop_rsp_slot
);
  always @(posedge clk) begin
    foehn_tb.probe.queue_busy = !empty;
    foehn_tb.probe.push = push_valid & push_ready;
    foehn_tb.probe.push_slot = push_slot;
    foehn_tb.probe.pop = pop_rsp_valid;
    foehn_tb.probe.pop_slot = pop_rsp_slot;
  end
endmodule

module foehn_score_probe (
  input logic        clk,
  input logic [15:0] req_valid,
  input logic [15:0] grant
);
  always @(posedge clk) begin
    foehn_tb.probe.score_request = req_valid;
    foehn_tb.probe.score_grant = grant;
  end
endmodule

module foehn_lane_probe (
  input logic        clk,
  input logic        relax,
  input logic        upd_valid,
  input logic        upd_ready,
  input logic        pruned,
  input logic [23:0] pruned_cost
);
  int lane;

  initial lane = path_index($sformatf("%m"), "g_lane[");

  always @(posedge clk)
    if (lane >= 0) begin
      foehn_tb.probe.relax[lane] = relax;
      foehn_tb.probe.update_wait[lane] = upd_valid && !upd_ready;
      foehn_tb.probe.pruned[lane] = pruned;
      foehn_tb.probe.pruned_cost[lane] = pruned_cost;
    end
endmodule

module foehn_store_probe #(
  parameter int LANES = 6
) (
  input logic                  clk,
  input logic [7:0]            bank_evict,
  input logic [7:0][LANES-1:0] bank_request,
  input logic [7:0][LANES-1:0] bank_grant,
  input logic [7:0]      bank_lane_valid,
  input logic [7:0]      bank_lane_room,
  input logic            seed_valid,
  input logic            busy
);
  always @(posedge clk) begin
    foehn_tb.probe.evictions = bank_evict;
    for (int b = 0; b < 8; b++) begin
      foehn_tb.probe.lane_request[b] = 16'(bank_request[b]);
      foehn_tb.probe.lane_grant[b] = 16'(bank_grant[b]);
    end
    foehn_tb.probe.lane_take = bank_lane_valid & bank_lane_room;
    foehn_tb.probe.seed = seed_valid;
    foehn_tb.probe.store_busy = busy;
  end
endmodule

module foehn_bank_probe (
  input logic       clk,
  input logic [2:0] bank,
  input logic       retry_now,
  input logic       grant_fire,
  input logic [1:0] grant_op,
  input logic [7:0] grant_row,
  input logic       m_lost,
  input logic       ram_we,
  input logic [7:0] ram_addr,
  input logic       hist_inc_valid
);
  always @(posedge clk) begin
    foehn_tb.probe.retries[bank] = retry_now;
    foehn_tb.probe.update_grant[bank] = grant_fire && grant_op == 2'd0;
    foehn_tb.probe.grant_row[bank] = grant_row;
    foehn_tb.probe.yielded[bank] = m_lost;
    foehn_tb.probe.ram_write[bank] = ram_we;
    foehn_tb.probe.ram_row[bank] = ram_addr;
    foehn_tb.probe.writes[bank] = hist_inc_valid;
  end
endmodule

module foehn_cache_probe (
  input logic       clk,
  input logic       eps_miss,
  input logic       eps_retry,
  input logic       eps_wait,
  input logic [1:0] rd_valid,
  input logic [1:0] rd_ready,
  input logic [1:0] pop_here,
  input logic [1:0] rd_pending,
  input logic       fill_valid,
  input logic [8:0] fill_line
);
  always @(posedge clk) begin
    foehn_tb.probe.eps_miss = eps_miss && !eps_retry && !eps_wait;
    foehn_tb.probe.line_read = rd_valid;
    foehn_tb.probe.line_ready = rd_ready;
    foehn_tb.probe.line_pop = pop_here;
    foehn_tb.probe.line_pending = rd_pending;
    foehn_tb.probe.fill = fill_valid;
    foehn_tb.probe.fill_parity = fill_line[0];
  end
endmodule

module foehn_frame_probe (
  input logic        clk,
  input logic [23:0] best,
  input logic [23:0] cutoff
);
  always @(posedge clk) begin
    foehn_tb.design_best = best;
    foehn_tb.design_cutoff = cutoff;
    foehn_tb.best_known = 1'b1;
  end
endmodule

bind token_scheduler foehn_sched_probe u_sched_probe (
  .clk, .pass_q, .closure_empty, .eq_pop_valid, .walk_valid, .walk_ready, .arc_valid(16'(arc_valid))
);
bind eps_queue foehn_queue_probe u_queue_probe (
  .clk, .empty, .push_valid, .push_ready, .push_slot, .pop_rsp_valid, .pop_rsp_slot
);
bind score_buffer foehn_score_probe u_score_probe (.clk, .req_valid(16'(req_valid)), .grant(16'(grant)));
bind relax_lane foehn_lane_probe u_lane_probe (.clk, .relax, .upd_valid, .upd_ready, .pruned, .pruned_cost);
bind token_store foehn_store_probe #(.LANES(LANES)) u_store_probe (
  .clk, .bank_evict, .bank_request, .bank_grant, .bank_lane_valid, .bank_lane_room, .seed_valid, .busy
);
bind token_bank foehn_bank_probe u_bank_probe (
  .clk, .bank(BANK), .retry_now, .grant_fire, .grant_op(2'(grant_op)), .grant_row, .m_lost, .ram_we, .ram_addr,
  .hist_inc_valid
);
bind arc_cache foehn_cache_probe u_cache_probe (
  .clk, .eps_miss, .eps_retry, .eps_wait, .rd_valid, .rd_ready, .pop_here, .rd_pending, .fill_valid, .fill_line(9'(fill_line))
);
bind frame_ctrl foehn_frame_probe u_frame_probe (.clk, .best, .cutoff);
