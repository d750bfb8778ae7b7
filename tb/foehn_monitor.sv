package foehn_monitor;

  localparam int MAX_LANES = 16;
  localparam int BANKS = 8;
  localparam int SLOTS = 1024;
  localparam int UPDATE_BOUND = 5;

  // signals read from inside the design each cycle, filled in by the testbench
  typedef struct packed {
    bit walk;
    bit closure;
    bit pops_busy;
    bit queue_busy;
    bit [MAX_LANES-1:0] score_request;
    bit [MAX_LANES-1:0] score_grant;
    bit [MAX_LANES-1:0] relax;
    bit [MAX_LANES-1:0] arc_valid;
    bit [MAX_LANES-1:0] update_wait;
    bit [MAX_LANES-1:0] pruned;
    bit [MAX_LANES-1:0][23:0] pruned_cost;
    bit [BANKS-1:0] walk_wait;
    bit [BANKS-1:0] writes;
    bit [BANKS-1:0] retries;
    bit [BANKS-1:0] evictions;
    bit [BANKS-1:0] update_grant;
    bit [BANKS-1:0][7:0] grant_row;
    bit [BANKS-1:0] yielded;
    bit [BANKS-1:0] ram_write;
    bit [BANKS-1:0][7:0] ram_row;
    bit [BANKS-1:0] push;
    bit [BANKS-1:0][9:0] push_slot;
    bit pop;
    bit [9:0] pop_slot;
    bit eps_miss;
    bit [BANKS-1:0][MAX_LANES-1:0] lane_request;
    bit [BANKS-1:0][MAX_LANES-1:0] lane_grant;
    bit [BANKS-1:0] lane_take;
    bit [1:0] line_read;
    bit [1:0] line_ready;
    bit [1:0] line_pop;
    bit [1:0] line_pending;
    bit fill;
    bit fill_parity;
    bit seed;
    bit store_busy;
  } probe_t;

  typedef struct {
    int utterance;
    int frame;
    longint cycles;
    longint walk;
    longint overlap;
    longint closure;
    longint tail;
    longint score_reads;
    longint score_conflicts;
    longint bank_full;
    longint walk_waits;
    longint yielded;
    longint starved;
    longint writes;
    longint retries;
    longint evictions;
    longint eps_misses;
    longint pops;
    longint repeated_pops;
    longint walk_repushes;
    longint relaxations;
    longint pruned;
    bit [23:0] pruned_least;
  } frame_record_t;

  typedef struct {
    longint cycle;
    bit [7:0] row;
  } grant_t;

  class phase_monitor;
    frame_record_t frames[$];
    frame_record_t now;
    bit queued[SLOTS];
    bit popped[SLOTS];
    grant_t grants[BANKS][$];
    bit previous_grant[BANKS];
    int last_lane[BANKS];
    bit previous_seed;
    int errors;

    function new();
      reset();
    endfunction

    function void fail(longint cycle, string text);
      errors++;
      if (errors <= 20)
        $display("ERROR monitor, cycle %0d: %s", cycle, text);
    endfunction

    function void clear_frame();
      now = '{default: 0};
      now.pruned_least = 24'hFFFFFF;
      foreach (popped[s])
        popped[s] = 1'b0;
    endfunction

    // after a core reset nothing of the design's state is known
    function void reset();
      clear_frame();
      foreach (queued[s])
        queued[s] = 1'b0;
      foreach (grants[b]) begin
        grants[b].delete();
        previous_grant[b] = 1'b0;
        last_lane[b] = -1;
      end
      previous_seed = 1'b0;
    endfunction

    // lane updates into a bank in round robin, from lane 0 after a reset
    function void check_lane_order(probe_t p, longint cycle);
      for (int b = 0; b < BANKS; b++) begin
        int next_lane;
        if (!p.lane_take[b])
          continue;
        next_lane = -1;
        for (int i = 1; i <= MAX_LANES && next_lane < 0; i++)
          if (p.lane_request[b][(last_lane[b] + i + MAX_LANES) % MAX_LANES])
            next_lane = (last_lane[b] + i + MAX_LANES) % MAX_LANES;
        if (next_lane < 0 || p.lane_grant[b] != (MAX_LANES'(1) << next_lane))
          fail(cycle, $sformatf("bank %0d: lanes %b requesting after lane %0d, grant %b", b, p.lane_request[b],
                                last_lane[b], p.lane_grant[b]));
        for (int l = 0; l < MAX_LANES; l++)
          if (p.lane_grant[b][l])
            last_lane[b] = l;
      end
    endfunction

    function void step_checks(probe_t p, longint cycle);
      check_lane_order(p, cycle);

      // A line read of the walk waits only for a fill or a pop read of its own macro pair, or for
      // its line still on its way, since a fill writes one pair.
      for (int q = 0; q < 2; q++)
        if (p.line_read[q] && !p.line_ready[q] && !p.line_pop[q] && !(p.fill && p.fill_parity == 1'(q)) &&
            !p.line_pending[q])
          fail(cycle, $sformatf("line read on macro pair %0d held back with the pair free", q));

      // the start token goes in once the cleared store is idle
      if (p.seed && !previous_seed && p.store_busy)
        fail(cycle, "start token offered while the store is busy");
      previous_seed = p.seed;
    endfunction

    function void step(probe_t p, longint cycle);
      step_checks(p, cycle);
      now.cycles++;

      // phase of the cycle
      if (p.walk && p.pops_busy)
        now.overlap++;
      else if (p.walk)
        now.walk++;
      else if (p.closure || p.pops_busy || p.queue_busy)
        now.closure++;
      else
        now.tail++;

      // stall causes
      now.score_reads += $countones(p.score_request & p.score_grant);
      now.score_conflicts += $countones(p.score_request & ~p.score_grant);
      now.bank_full += $countones(p.update_wait);
      now.walk_waits += $countones(p.walk_wait);
      now.yielded += $countones(p.yielded);
      if (p.walk && p.arc_valid == '0)
        now.starved++;

      // work
      now.writes += $countones(p.writes);
      now.retries += $countones(p.retries);
      now.evictions += $countones(p.evictions);
      now.relaxations += $countones(p.relax);
      if (p.eps_miss)
        now.eps_misses++;
      for (int l = 0; l < MAX_LANES; l++)
        if (p.pruned[l]) begin
          now.pruned++;
          if (p.pruned_cost[l] < now.pruned_least)
            now.pruned_least = p.pruned_cost[l];
        end

      // one queue entry for each slot
      for (int b = 0; b < BANKS; b++)
        if (p.push[b]) begin
          if (queued[p.push_slot[b]])
            fail(cycle, $sformatf("slot %0d pushed while it has a queue entry", p.push_slot[b]));
          queued[p.push_slot[b]] = 1'b1;
          if (popped[p.push_slot[b]] && p.walk)
            now.walk_repushes++;
        end
      if (p.pop) begin
        now.pops++;
        if (!queued[p.pop_slot])
          fail(cycle, $sformatf("slot %0d popped without a queue entry", p.pop_slot));
        queued[p.pop_slot] = 1'b0;
        if (popped[p.pop_slot])
          now.repeated_pops++;
        popped[p.pop_slot] = 1'b1;
      end

      // Update grant to write-back. Grants pass the pipeline in order, so a write belongs to the
      // oldest open grant of its row, and the older grants before it wrote nothing.
      for (int b = 0; b < BANKS; b++) begin
        if (p.yielded[b]) begin
          if (!previous_grant[b] || grants[b].size() == 0)
            fail(cycle, $sformatf("bank %0d: a grant yielded that was not granted", b));
          else
            void'(grants[b].pop_back());
        end
        if (p.writes[b]) begin
          int at;
          at = -1;
          foreach (grants[b][i])
            if (at < 0 && grants[b][i].row == p.ram_row[b])
              at = i;
          if (!p.ram_write[b])
            fail(cycle, $sformatf("bank %0d: an update wrote without the macro's write enable", b));
          else if (at < 0)
            fail(cycle, $sformatf("bank %0d: row %0d written with no update granted in the last %0d cycles", b,
                                  p.ram_row[b], UPDATE_BOUND));
          else
            repeat (at + 1)
              void'(grants[b].pop_front());
        end
        while (grants[b].size() != 0 && cycle - grants[b][0].cycle >= UPDATE_BOUND)
          void'(grants[b].pop_front());
        if (p.update_grant[b])
          grants[b].push_back('{cycle: cycle, row: p.grant_row[b]});
        previous_grant[b] = p.update_grant[b];
      end
    endfunction

    // The queue must be empty when a frame ends, or a push was lost or the frame ended early.
    function frame_record_t frame_end(int utterance, int frame, longint cycle);
      frame_record_t done;
      int left;
      left = 0;
      foreach (queued[s])
        if (queued[s])
          left++;
      if (left != 0)
        fail(cycle, $sformatf("utterance %0d frame %0d ended with %0d slots still queued", utterance, frame, left));
      foreach (queued[s])
        queued[s] = 1'b0;
      done = now;
      done.utterance = utterance;
      done.frame = frame;
      frames.push_back(done);
      clear_frame();
      return done;
    endfunction

    function void print_header();
      $display("monitor   frame  cycles   walk overlap closure  tail | score/cyc conflict bankfull walkwait yielded starved | writes retries evict epsmiss  pops repeat relax pruned");
    endfunction

    function void print(frame_record_t r, string label);
      $display("monitor %7s %6d %6d %7d %7d %5d | %9.2f %8d %8d %8d %7d %7d | %6d %7d %5d %7d %5d %6d %5d %6d",
               label, r.cycles, r.walk, r.overlap, r.closure, r.tail,
               (r.cycles == 0) ? 0.0 : real'(r.score_reads) / real'(r.cycles), r.score_conflicts, r.bank_full,
               r.walk_waits, r.yielded, r.starved, r.writes, r.retries, r.evictions, r.eps_misses, r.pops,
               r.repeated_pops, r.relaxations, r.pruned);
    endfunction

    // per-frame table and totals of one utterance's frames from first on
    function frame_record_t report(int utterance, int first);
      frame_record_t total;
      int count;
      total = '{default: 0};
      count = 0;
      print_header();
      foreach (frames[i]) begin
        frame_record_t r;
        r = frames[i];
        if (r.utterance != utterance)
          continue;
        print(r, $sformatf("%0d", r.frame));
        if (r.frame < first)
          continue;
        count++;
        total.cycles += r.cycles;
        total.walk += r.walk;
        total.overlap += r.overlap;
        total.closure += r.closure;
        total.tail += r.tail;
        total.score_reads += r.score_reads;
        total.score_conflicts += r.score_conflicts;
        total.bank_full += r.bank_full;
        total.walk_waits += r.walk_waits;
        total.yielded += r.yielded;
        total.starved += r.starved;
        total.writes += r.writes;
        total.retries += r.retries;
        total.evictions += r.evictions;
        total.eps_misses += r.eps_misses;
        total.pops += r.pops;
        total.repeated_pops += r.repeated_pops;
        total.relaxations += r.relaxations;
        total.pruned += r.pruned;
      end
      print(total, "total");
      if (count != 0) begin
        frame_record_t mean;
        mean = '{default: 0};
        mean.cycles = total.cycles / count;
        mean.walk = total.walk / count;
        mean.overlap = total.overlap / count;
        mean.closure = total.closure / count;
        mean.tail = total.tail / count;
        mean.score_reads = total.score_reads / count;
        mean.score_conflicts = total.score_conflicts / count;
        mean.bank_full = total.bank_full / count;
        mean.walk_waits = total.walk_waits / count;
        mean.yielded = total.yielded / count;
        mean.starved = total.starved / count;
        mean.writes = total.writes / count;
        mean.retries = total.retries / count;
        mean.evictions = total.evictions / count;
        mean.eps_misses = total.eps_misses / count;
        mean.pops = total.pops / count;
        mean.repeated_pops = total.repeated_pops / count;
        mean.relaxations = total.relaxations / count;
        mean.pruned = total.pruned / count;
        print(mean, "mean");
      end
      return total;
    endfunction
  endclass

endpackage
