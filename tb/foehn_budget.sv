// Port cycles of every shared memory, channel and lookup, counted per frame of the workload run
// against the 565 cycles that the throughput goal allows. Probes add to the counts of the running
// cycle at the rising edge, and the report moves them into the frame at the falling edge.

package foehn_budget_pkg;

  localparam int FRAME_CYCLES = 565;
  localparam int TOKEN_BANKS = 8;
  localparam int ARC_PAIRS = 2;
  localparam int READS_OUTSTANDING = 64;
  localparam int SCORE_BANKS = 4;
  localparam int FIRST_FRAME = 2;

  typedef enum int {
    TOKEN_WALK,
    TOKEN_UPDATE,
    TOKEN_RETRY,
    TOKEN_WRITE,
    TOKEN_POP_READ,
    TOKEN_POP_WRITE,
    TOKEN_SCRUB,
    TOKEN_CLEAR,
    TOKEN_PINS,
    PAIR_WALK,
    PAIR_EPS_LINE,
    PAIR_FILL,
    PAIR_POP,
    PAIR_PINS,
    LOOKUPS,
    LOOKUP_HITS,
    LOOKUP_PRESENT,
    LOOKUP_WAITS,
    LOOKUP_REFUSED,
    REQUESTS,
    LINES,
    OUTSTANDING,
    LATENCY,
    SCORE_READS,
    SCORE_STALLS,
    RELAXATIONS,
    CYCLES,
    WINDOW,
    WINDOW_SCORE_READS,
    WINDOW_SCORE_STALLS,
    WINDOW_LOOKUPS,
    COUNTERS
  } counter_t;

  longint tick[COUNTERS];
  string dropped = "";

  // scheduler state of the running cycle
  bit emitting;
  bit walk_issued;

  function automatic string counter_name(counter_t c);
    string name;
    name = c.name();
    return name.tolower();
  endfunction

  // A counter named by +budget_drop stays at zero, as it would with its probe cut.
  function automatic void add(counter_t c, longint amount);
    if (dropped != counter_name(c))
      tick[c] += amount;
  endfunction

endpackage

module foehn_budget_token_pin (
  input logic clk,
  input logic ce_in
);
  int bank;

  initial bank = path_index($sformatf("%m"), "banks[");

  always @(posedge clk)
    if (bank >= 0 && ce_in === 1'b1)
      foehn_budget_pkg::add(foehn_budget_pkg::TOKEN_PINS, 1);
endmodule

module foehn_budget_pair_pin (
  input logic clk,
  input logic ce_in
);
  int macro_index;

  initial macro_index = path_index($sformatf("%m"), "u_cache.u_ram");

  // the two macros of a pair share their pins
  always @(posedge clk)
    if (macro_index >= 0 && macro_index % 2 == 0 && ce_in === 1'b1)
      foehn_budget_pkg::add(foehn_budget_pkg::PAIR_PINS, 1);
endmodule

// The kind of the macro access that a token bank sets up in this cycle, which is on the pins in the
// next. The order follows the bank's own port choice: clear, write of the compare stage, scrub, grant.
module foehn_budget_bank (
  input logic       clk,
  input logic       clearing,
  input logic       c_reserve,
  input logic       c_write,
  input logic       c_pop,
  input logic       scrub_pending,
  input logic       grant_fire,
  input logic [1:0] grant_op,
  input logic [1:0] grant_probe
);
  import foehn_budget_pkg::*;

  function automatic void read_kind();
    case (grant_op)
      2'd2: add(TOKEN_WALK, 1);
      2'd1: add(TOKEN_POP_READ, 1);
      default: add(grant_probe == 2'd0 ? TOKEN_UPDATE : TOKEN_RETRY, 1);
    endcase
  endfunction

  always @(posedge clk)
    if (clearing === 1'b1)
      add(TOKEN_CLEAR, 1);
    else if (c_reserve === 1'b1) begin
      if (c_write === 1'b1)
        add(c_pop ? TOKEN_POP_WRITE : TOKEN_WRITE, 1);
      else if (grant_fire === 1'b1)
        read_kind();
    end else if (scrub_pending === 1'b1)
      add(TOKEN_SCRUB, 1);
    else if (grant_fire === 1'b1)
      read_kind();
endmodule

// arc macro pairs, in the cache's order: pop read, fill, line read
module foehn_budget_cache (
  input logic            clk,
  input logic [1:0]      pop_here,
  input logic [1:0]      fill_here,
  input logic [1:0]      grant,
  input logic [1:0][8:0] read_line,
  input logic            lookup,
  input logic            hit,
  input logic            pending,
  input logic            lookup_valid,
  input logic            lookup_ready
);
  import foehn_budget_pkg::*;

  localparam int EPS_FIRST_LINE = 448;

  always @(posedge clk) begin
    for (int p = 0; p < ARC_PAIRS; p++)
      if (pop_here[p] === 1'b1)
        add(PAIR_POP, 1);
      else if (fill_here[p] === 1'b1)
        add(PAIR_FILL, 1);
      else if (grant[p] === 1'b1)
        add(int'(read_line[p]) >= EPS_FIRST_LINE ? PAIR_EPS_LINE : PAIR_WALK, 1);

    if (lookup === 1'b1) begin
      add(LOOKUPS, 1);
      if (hit === 1'b1)
        add(LOOKUP_HITS, 1);
      if (hit === 1'b1 && pending !== 1'b1)
        add(LOOKUP_PRESENT, 1);
    end
    if (lookup_valid === 1'b1 && lookup_ready !== 1'b1)
      add(LOOKUP_REFUSED, 1);
  end
endmodule

module foehn_budget_sched (
  input logic       clk,
  input logic [1:0] pass_q,
  input logic [7:0] walk_take,
  input logic [7:0] lookup_avail,
  input logic       lookup_load
);
  import foehn_budget_pkg::*;

  // fifos with a token to look up that the one lookup a cycle leaves waiting
  always @(posedge clk) begin
    emitting = pass_q == 2'd1;
    walk_issued = walk_take != '0;
    add(LOOKUP_WAITS, $countones(lookup_avail) - ((lookup_load && lookup_avail != '0) ? 1 : 0));
  end
endmodule

module foehn_budget_score (
  input logic        clk,
  input logic [15:0] req_valid,
  input logic [15:0] grant
);
  import foehn_budget_pkg::*;

  always @(posedge clk) begin
    add(SCORE_READS, $countones(req_valid & grant));
    add(SCORE_STALLS, $countones(req_valid & ~grant));
  end
endmodule

module foehn_budget_lane (
  input logic clk,
  input logic relax
);
  always @(posedge clk)
    if (relax === 1'b1)
      foehn_budget_pkg::add(foehn_budget_pkg::RELAXATIONS, 1);
endmodule

// per-frame records and the report, from the block's own ports
module foehn_budget_report #(
  parameter int LANES = 6
) (
  input logic       core_clk,
  input logic       core_rst_n,
  input logic [7:0] status_frame,
  input logic       status_done,
  input logic [8:0] arc_axi_arid,
  input logic [7:0] arc_axi_arlen,
  input logic       arc_axi_arvalid,
  input logic       arc_axi_arready,
  input logic [8:0] arc_axi_rid,
  input logic       arc_axi_rlast,
  input logic       arc_axi_rvalid,
  input logic       arc_axi_rready
);
  import foehn_budget_pkg::*;

  typedef struct {
    int frame;
    longint count[COUNTERS];
    int most_outstanding;
  } record_t;

  record_t frames[$];
  record_t now;
  record_t run;
  bit [7:0] previous_frame;
  bit previous_done;
  bit in_window;
  bit active;
  bit reported;
  string test;
  int seed;

  // read channel
  longint issued[int][$];
  int outstanding;
  longint cycle;

  initial begin
    string name;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("budget_drop=%s", name))
      dropped = name;
    active = test == "workload";
    clear_frame();
    foreach (run.count[c])
      run.count[c] = 0;
  end

  function automatic void clear_frame();
    foreach (now.count[c])
      now.count[c] = 0;
    now.most_outstanding = 0;
    in_window = 1'b0;
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    if (core_rst_n !== 1'b1) begin
      issued.delete();
      outstanding = 0;
    end else begin
      if (arc_axi_arvalid === 1'b1 && arc_axi_arready === 1'b1) begin
        add(REQUESTS, 1);
        issued[int'(arc_axi_arid)].push_back(cycle);
        outstanding++;
      end
      if (arc_axi_rvalid === 1'b1 && arc_axi_rready === 1'b1) begin
        add(LINES, 1);
        if (arc_axi_rlast === 1'b1 && issued.exists(int'(arc_axi_rid)) && issued[int'(arc_axi_rid)].size() != 0) begin
          add(LATENCY, cycle - issued[int'(arc_axi_rid)].pop_front());
          outstanding--;
        end
      end
      add(OUTSTANDING, outstanding);
      add(CYCLES, 1);
    end
  end

  // The walk window of a frame runs from its first walk read to the end of the emitting pass: the
  // cycles in which the walk issues tokens to the lanes.
  always @(negedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      clear_frame();
      frames.delete();
      foreach (tick[c])
        tick[c] = 0;
      previous_frame = '0;
      previous_done = 1'b0;
    end else begin
      if (emitting && walk_issued)
        in_window = 1'b1;
      if (!emitting)
        in_window = 1'b0;
      if (in_window) begin
        tick[WINDOW] = 1;
        tick[WINDOW_SCORE_READS] = tick[SCORE_READS];
        tick[WINDOW_SCORE_STALLS] = tick[SCORE_STALLS];
        tick[WINDOW_LOOKUPS] = tick[LOOKUPS];
      end
      foreach (tick[c]) begin
        now.count[c] += tick[c];
        run.count[c] += tick[c];
        tick[c] = 0;
      end
      if (outstanding > now.most_outstanding)
        now.most_outstanding = outstanding;

      if (status_frame != previous_frame) begin
        if (status_frame == previous_frame + 8'd1) begin
          now.frame = int'(previous_frame);
          frames.push_back(now);
        end
        clear_frame();
      end
      previous_frame = status_frame;

      if (status_done === 1'b1 && !previous_done && active && !reported) begin
        reported = 1'b1;
        report();
      end
      previous_done = status_done === 1'b1;
    end
  end

  function automatic real ratio(longint a, longint b);
    return (b == 0) ? 0.0 : real'(a) / real'(b);
  endfunction

  function automatic longint token_ports(record_t r);
    return r.count[TOKEN_WALK] + r.count[TOKEN_UPDATE] + r.count[TOKEN_RETRY] + r.count[TOKEN_WRITE]
      + r.count[TOKEN_POP_READ] + r.count[TOKEN_POP_WRITE] + r.count[TOKEN_SCRUB] + r.count[TOKEN_CLEAR];
  endfunction

  function automatic longint pair_ports(record_t r);
    return r.count[PAIR_WALK] + r.count[PAIR_EPS_LINE] + r.count[PAIR_FILL] + r.count[PAIR_POP];
  endfunction

  function automatic void print_header();
    $display("budget  frame cycles window | token walk update retry write popread popwrite | pair walk epsline fill pop | lookups/cyc waits refused hit%% present%% | lines reqs outst most latency | score/cyc stalls | lanes%%");
  endfunction

  // counts of a record divided by the frames it holds
  function automatic void print_row(string label, record_t r, int count);
    real n;
    n = real'(count);
    $display("budget %6s %6.0f %6.0f | %5.0f %4.0f %6.0f %5.0f %5.0f %7.0f %8.0f | %4.0f %4.0f %7.0f %4.0f %3.0f | %11.2f %5.0f %7.0f %4.1f %8.1f | %5.0f %4.0f %5.1f %4d %7.1f | %9.2f %6.0f | %6.1f",
             label, r.count[CYCLES] / n, r.count[WINDOW] / n, token_ports(r) / n, r.count[TOKEN_WALK] / n,
             r.count[TOKEN_UPDATE] / n, r.count[TOKEN_RETRY] / n, r.count[TOKEN_WRITE] / n,
             r.count[TOKEN_POP_READ] / n, r.count[TOKEN_POP_WRITE] / n, pair_ports(r) / n, r.count[PAIR_WALK] / n,
             r.count[PAIR_EPS_LINE] / n, r.count[PAIR_FILL] / n, r.count[PAIR_POP] / n,
             ratio(r.count[WINDOW_LOOKUPS], r.count[WINDOW]), r.count[LOOKUP_WAITS] / n, r.count[LOOKUP_REFUSED] / n,
             100.0 * ratio(r.count[LOOKUP_HITS], r.count[LOOKUPS]), 100.0 * ratio(r.count[LOOKUP_PRESENT], r.count[LOOKUPS]),
             r.count[LINES] / n, r.count[REQUESTS] / n, ratio(r.count[OUTSTANDING], r.count[CYCLES]), r.most_outstanding,
             ratio(r.count[LATENCY], r.count[REQUESTS]), ratio(r.count[WINDOW_SCORE_READS], r.count[WINDOW]),
             r.count[WINDOW_SCORE_STALLS] / n, 100.0 * ratio(r.count[RELAXATIONS], longint'(LANES) * r.count[CYCLES]));
  endfunction

  function automatic void print_load(string name, real capacity, real demand);
    $display("budget load %s %0.1f %0.1f %0.1f", name, capacity, demand, 100.0 * demand / capacity);
  endfunction

  function automatic void report();
    record_t total;
    int count;
    real n;
    real window;
    real latency;
    real score_rate;

    foreach (total.count[c])
      total.count[c] = 0;
    total.most_outstanding = 0;
    count = 0;
    print_header();
    foreach (frames[i]) begin
      print_row($sformatf("%0d", frames[i].frame), frames[i], 1);
      if (frames[i].frame < FIRST_FRAME)
        continue;
      count++;
      foreach (total.count[c])
        total.count[c] += frames[i].count[c];
      if (frames[i].most_outstanding > total.most_outstanding)
        total.most_outstanding = frames[i].most_outstanding;
    end
    if (count == 0) begin
      foehn_tb.fail("budget: no frame measured");
      return;
    end
    print_row("mean", total, count);
    n = real'(count);

    // Every macro access is of one kind, and every counter must be seen to move.
    if (token_ports(run) != run.count[TOKEN_PINS])
      foehn_tb.fail($sformatf("budget: %0d token bank port cycles by kind, %0d at the macro pins", token_ports(run),
                              run.count[TOKEN_PINS]));
    if (pair_ports(run) != run.count[PAIR_PINS])
      foehn_tb.fail($sformatf("budget: %0d arc macro pair port cycles by kind, %0d at the macro pins", pair_ports(run),
                              run.count[PAIR_PINS]));
    for (int c = 0; c < COUNTERS; c++)
      if (run.count[c] == 0 && c != TOKEN_SCRUB)
        foehn_tb.fail($sformatf("budget: counter %s never changed in the run", counter_name(counter_t'(c))));

    // Capacities at 565 cycles. The walk window keeps the part of the frame outside it, the channel
    // carries its outstanding reads once for each read latency, and the score banks serve the mean
    // number of distinct banks among LANES requests on random banks.
    window = real'(FRAME_CYCLES) - real'(total.count[CYCLES] - total.count[WINDOW]) / n;
    latency = ratio(total.count[LATENCY], total.count[REQUESTS]);
    score_rate = SCORE_BANKS * (1.0 - ((SCORE_BANKS - 1.0) / SCORE_BANKS) ** LANES);
    print_load("token_ports", TOKEN_BANKS * FRAME_CYCLES, token_ports(total) / n);
    print_load("arc_pairs", ARC_PAIRS * FRAME_CYCLES, pair_ports(total) / n);
    print_load("tag_lookups", window, total.count[LOOKUPS] / n);
    print_load("read_channel", (latency > READS_OUTSTANDING) ? READS_OUTSTANDING * FRAME_CYCLES / latency
               : real'(FRAME_CYCLES), total.count[LINES] / n);
    print_load("score_banks", score_rate * window, total.count[WINDOW_SCORE_READS] / n);
    print_load("lanes", LANES * FRAME_CYCLES, total.count[RELAXATIONS] / n);
    $display("budget run seed %0d lanes %0d frames %0d cycles %0.1f window %0.1f window_565 %0.1f hit %0.1f%% present %0.1f%% latency %0.1f outstanding %0.1f most %0d score_reads %0.1f lookup_waits %0.1f",
             seed, LANES, count, total.count[CYCLES] / n, total.count[WINDOW] / n, window,
             100.0 * ratio(total.count[LOOKUP_HITS], total.count[LOOKUPS]),
             100.0 * ratio(total.count[LOOKUP_PRESENT], total.count[LOOKUPS]), latency,
             ratio(total.count[OUTSTANDING], total.count[CYCLES]), total.most_outstanding,
             total.count[SCORE_READS] / n, total.count[LOOKUP_WAITS] / n);
  endfunction
endmodule

// Pins of the macros and of the block first, as every form of the design keeps them.
bind fakeram_256x64 foehn_budget_token_pin u_budget_token_pin (.clk, .ce_in);
bind fakeram_256x128 foehn_budget_pair_pin u_budget_pair_pin (.clk, .ce_in);
bind foehn_dec foehn_budget_report #(.LANES(LANES)) u_budget_report (.*);

// Signals inside the RTL modules. A revision that renames them re-points these binds and nothing else.
bind token_bank foehn_budget_bank u_budget_bank (
  .clk, .clearing, .c_reserve, .c_write, .c_pop(2'(c_op) == 2'd1), .scrub_pending, .grant_fire,
  .grant_op(2'(grant_op)), .grant_probe(bypass ? 2'd0 : entry[grant_index].probe)
);
bind arc_cache foehn_budget_cache u_budget_cache (
  .clk, .pop_here, .fill_here, .grant, .read_line, .lookup(emit_stage_valid), .hit(emit_hit),
  .pending(emit_entry_pending), .lookup_valid(emit_valid), .lookup_ready(emit_ready)
);
bind token_scheduler foehn_budget_sched u_budget_sched (
  .clk, .pass_q(2'(pass_q)), .walk_take(8'(walk_take)), .lookup_avail(8'(lk_avail)), .lookup_load(lk_load)
);
bind score_buffer foehn_budget_score u_budget_score (.clk, .req_valid(16'(req_valid)), .grant(16'(grant)));
bind relax_lane foehn_budget_lane u_budget_lane (.clk, .relax);
