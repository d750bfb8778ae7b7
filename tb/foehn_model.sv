package foehn_model;

  localparam int SLOTS = 1024;
  localparam int ROWS = 128;
  localparam int BANKS = 8;
  localparam int PROBES = 4;
  localparam int BUCKETS = 16;
  localparam int BUCKET_DEPTH = 64;
  localparam int BINS = 32;
  localparam int REGION = 32;
  localparam int SCORES = 4096;
  localparam bit [23:0] COST_MAX = 24'hFFFFFF;
  localparam bit [39:0] EPS_OFFSET = 40'h20_0000;

  typedef struct packed {
    bit [15:0] frame;
    bit [15:0] word;
    bit [15:0] src;
    bit [15:0] dest;
  } record_t;

  typedef struct packed {
    bit valid;
    bit dest_eps;
    bit word_end;
    bit zero;
    bit [11:0] ilabel;
    bit [15:0] dest;
    bit [15:0] weight;
    bit [15:0] olabel;
  } arc_t;

  typedef struct packed {
    bit [23:0] beam;
    bit [23:0] lookahead;
    bit [3:0] shift;
    bit [39:0] wfst_base;
    bit [39:0] bp_base;
    bit [9:0] max_active;
    bit [15:0] start_state;
    bit start;
  } frame_config_t;

  // an empty slot has frame -1
  typedef struct packed {
    int frame;
    bit inq;
    bit eps;
    bit rec_valid;
    bit [7:0] rec_idx;
    bit [15:0] state;
    bit [23:0] cost;
  } token_t;

  // best offer of a destination
  typedef struct packed {
    bit [23:0] cost;
    bit [48:0] key;
    bit tie;
    int offers;
    int word_end_offers;
  } offer_t;

  localparam frame_config_t CONFIG_RESET = '{
    beam: 24'hFFFFFF,
    lookahead: 24'hFFFFFF,
    shift: 4'd8,
    wfst_base: 40'd0,
    bp_base: 40'd0,
    max_active: 10'd1023,
    start_state: 16'd0,
    start: 1'b0
  };

  function automatic bit [23:0] sat_add(bit [23:0] a, bit [23:0] b);
    bit [24:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[24] ? COST_MAX : sum[23:0];
  endfunction

  function automatic bit [9:0] slot_hash(bit [15:0] state);
    return state[9:0] ^ {state[13:10], state[15:10]};
  endfunction

  function automatic bit [9:0] probe_slot(bit [15:0] state, int k);
    bit [9:0] h;
    bit [6:0] row;
    h = slot_hash(state);
    row = h[9:3] + 7'(k);
    return {row, h[2:0]};
  endfunction

  function automatic bit [63:0] arc_word(bit dest_eps, bit word_end, bit [11:0] ilabel, bit [15:0] dest,
                                         bit [15:0] weight, bit [15:0] olabel);
    arc_t arc;
    arc.valid = 1'b1;
    arc.dest_eps = dest_eps;
    arc.word_end = word_end;
    arc.zero = 1'b0;
    arc.ilabel = ilabel;
    arc.dest = dest;
    arc.weight = weight;
    arc.olabel = olabel;
    return arc;
  endfunction

  // configuration beat
  function automatic bit [255:0] config_beat(bit [7:0] mask, frame_config_t values);
    bit [255:0] beat;
    beat = '0;
    beat[7:0] = mask;
    beat[31:8] = values.beam;
    beat[55:32] = values.lookahead;
    beat[59:56] = values.shift;
    beat[103:64] = values.wfst_base;
    beat[143:104] = values.bp_base;
    beat[153:144] = values.max_active;
    beat[175:160] = values.start_state;
    return beat;
  endfunction

  function automatic string record_text(record_t r);
    return $sformatf("{frame %0d word %0d src %0d dest %0d}", r.frame, r.word, r.src, r.dest);
  endfunction

  class rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      repeat (8) void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned n);
      bit [63:0] value;
      if (n == 0)
        return 0;
      value = next();
      return int'(value[63:32] % n);
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [255:0] wide();
      bit [255:0] value;
      for (int i = 0; i < 4; i++)
        value[64*i +: 64] = next();
      return value;
    endfunction
  endclass

  class line_memory;
    bit [255:0] lines[bit [34:0]];

    function void write(bit [39:0] address, bit [255:0] data);
      lines[address[39:5]] = data;
    endfunction

    function bit mapped(bit [39:0] address);
      return lines.exists(address[39:5]);
    endfunction

    function bit [255:0] read(bit [39:0] address);
      if (lines.exists(address[39:5]))
        return lines[address[39:5]];
      return '0;
    endfunction
  endclass

  class frame_result;
    int index;
    frame_config_t settings;
    bit [23:0] best;
    bit [23:0] cutoff;
    int kept;
    int evictions;
    int relax_emit;
    int relax_eps;
    int pops;
    int pushes;
    int updates;
    int next_live;
    bit [23:0] best_next;
    bit [23:0] cutoff_next;
    bit [23:0] cutoff_hist;
    int pruned;
    bit [23:0] pruned_least;
    bit [23:0] word_end_most;
    int bin0;
    bit evict_possible;
    int records_allocated;
    int records_dropped;
    int drops_after;
    bit alloc_exact;
    bit all_confirmable;
    bit [23:0] kept_states[int];
    bit eps_dests[int];
    bit tie_dest[int];
    bit word_end_dest[int];
    bit next_states[int];
    bit [23:0] kept_next[int];
    record_t candidates[$];
    record_t confirmed[$];

    function new(int index, frame_config_t settings);
      this.index = index;
      this.settings = settings;
      all_confirmable = 1'b1;
      pruned_least = COST_MAX;
    endfunction

    function int relaxations();
      return relax_emit + relax_eps;
    endfunction

    function bit is_candidate(record_t r);
      foreach (candidates[i])
        if (candidates[i] == r)
          return 1'b1;
      return 1'b0;
    endfunction
  endclass

  class utterance_result;
    int index;
    frame_result frames[$];
    record_t records[$];
    bit [39:0] bp_base;
    bit ended;
    bit abandoned;
    int drops;
    int final_kept;
    bit deterministic_evictions;

    function int relaxations(int first, int last);
      int total;
      total = 0;
      for (int f = first; f <= last && f < frames.size(); f++)
        total += frames[f].relaxations();
      return total;
    endfunction
  endclass

  class decoder_model;
    line_memory memory;
    frame_config_t working;
    frame_config_t loading;
    bit pending_start;
    bit loading_active;
    bit in_utterance;
    int frame_number;
    bit [23:0] best_current;
    bit [23:0] cutoff_current;
    frame_config_t last_config;
    token_t store[2][SLOTS];
    record_t record_buffer[2][256];
    int region_count[2][BANKS];
    int buckets[BUCKETS][$];
    utterance_result utterances[$];
    utterance_result current;
    frame_result now;
    bit [15:0] scores[SCORES];
    offer_t offers[int];
    int running[BINS];
    bit [23:0] best_next;
    int frames_seen;
    bit deterministic_next;
    bit self_check;
    int errors;
    string name;

    function new(line_memory memory, string name = "model");
      this.memory = memory;
      this.name = name;
      working = CONFIG_RESET;
      self_check = 1'b1;
      clear_store();
    endfunction

    function void fail(string text);
      errors++;
      $display("ERROR %s: %s", name, text);
    endfunction

    function void clear_store();
      token_t empty;
      empty = '0;
      empty.frame = -1;
      for (int h = 0; h < 2; h++)
        for (int s = 0; s < SLOTS; s++)
          store[h][s] = empty;
      for (int h = 0; h < 2; h++)
        for (int b = 0; b < BANKS; b++)
          region_count[h][b] = 0;
    endfunction

    // stream events

    function void on_config(bit [255:0] beat);
      if (beat[0])
        working.beam = beat[31:8];
      if (beat[1])
        working.lookahead = beat[55:32];
      if (beat[2])
        working.shift = beat[59:56];
      if (beat[3])
        working.wfst_base = beat[103:64];
      if (beat[4])
        working.bp_base = beat[143:104];
      if (beat[5])
        working.max_active = beat[153:144];
      if (beat[6]) begin
        working.start_state = beat[175:160];
        pending_start = 1'b1;
      end

      // an end without a start cancels a start still pending
      if (beat[7]) begin
        end_utterance();
        if (!beat[6])
          pending_start = 1'b0;
      end
    endfunction

    function void on_first_beat();
      loading = working;
      loading.start = pending_start;
      pending_start = 1'b0;
      loading_active = 1'b1;
    endfunction

    function void on_last_beat(bit [15:0] frame_scores[]);
      if (!loading_active)
        fail("frame completed without a first beat");
      loading_active = 1'b0;
      frames_seen++;
      for (int i = 0; i < SCORES; i++)
        scores[i] = frame_scores[i];
      if (loading.start) begin
        if (in_utterance) begin
          current.abandoned = 1'b1;
          in_utterance = 1'b0;
        end
        start_utterance(loading);
      end
      if (in_utterance)
        decode(loading);
    endfunction

    function void end_utterance();
      if (!in_utterance) begin
        if (loading_active && loading.start)
          fail("utterance end before any complete frame of the utterance (case not used by the bench)");
        return;
      end
      if (loading_active && loading.start)
        fail("utterance end inside the start frame (case not used by the bench)");
      final_pass();
    endfunction

    // utterance start

    function void start_utterance(frame_config_t settings);
      token_t start;
      bit [9:0] slot;
      clear_store();
      for (int b = 0; b < BUCKETS; b++)
        buckets[b].delete();
      current = new();
      current.index = utterances.size();
      current.bp_base = settings.bp_base;
      current.deterministic_evictions = deterministic_next;
      deterministic_next = 1'b0;
      utterances.push_back(current);
      in_utterance = 1'b1;
      frame_number = 0;
      slot = slot_hash(settings.start_state);
      start = '0;
      start.frame = 0;
      start.state = settings.start_state;
      start.cost = 24'd0;
      store[0][slot] = start;
      best_current = 24'd0;
      cutoff_current = 24'd0;
    endfunction

    // one frame

    function void decode(frame_config_t settings);
      int cur;
      bit [23:0] lookahead_limit;
      now = new(frame_number, settings);
      now.best = best_current;
      now.cutoff = cutoff_current;
      current.frames.push_back(now);
      last_config = settings;
      offers.delete();
      best_next = COST_MAX;
      foreach (running[i])
        running[i] = 0;
      for (int b = 0; b < BANKS; b++)
        region_count[frame_number % 2][b] = 0;

      // emitting pass
      cur = frame_number % 2;
      lookahead_limit = sat_add(best_current, settings.lookahead);
      if (frame_number > 0)
        note_confirmable(current.frames[frame_number - 1], cur, frame_number,
                         (cutoff_current < lookahead_limit) ? cutoff_current : lookahead_limit);
      for (int slot = 0; slot < SLOTS; slot++) begin
        token_t t;
        bit [23:0] relative;
        bit [255:0] line;
        t = store[cur][slot];
        if (t.frame != frame_number)
          continue;
        if (t.rec_valid && t.cost <= lookahead_limit && t.cost <= cutoff_current)
          confirm(record_buffer[(frame_number + 1) % 2][t.rec_idx]);
        if (t.cost > cutoff_current)
          continue;
        now.kept++;
        now.kept_states[int'(t.state)] = t.cost;
        relative = t.cost - best_current;
        line = memory.read(settings.wfst_base + {t.state, 5'd0});
        for (int j = 0; j < 4; j++) begin
          arc_t arc;
          bit [25:0] total;
          bit [23:0] cost;
          arc = line[64*j +: 64];
          if (!arc.valid)
            continue;
          now.relax_emit++;
          total = {2'b0, relative} + {10'd0, arc.weight} + {10'd0, scores[arc.ilabel]};
          cost = (total > {2'b0, COST_MAX}) ? COST_MAX : total[23:0];
          if (cost > settings.beam)
            continue;
          update(arc.dest, cost, arc.dest_eps, arc.word_end, arc.olabel, t.state);
        end
      end

      closure(settings);
      finish_frame(settings);
      frame_number++;
    endfunction

    function void confirm(record_t r);
      current.records.push_back(r);
      if (r.frame < current.frames.size())
        current.frames[r.frame].confirmed.push_back(r);
      else
        fail($sformatf("confirmed record of unknown frame %s", record_text(r)));
    endfunction

    function void note_offer(bit [15:0] dest, bit [23:0] cost, bit word_end, bit [15:0] olabel, bit [15:0] src);
      offer_t o;
      bit [48:0] key;
      key = word_end ? {1'b1, olabel, src, 16'd0} : '0;
      if (!offers.exists(int'(dest))) begin
        o = '0;
        o.cost = cost;
        o.key = key;
      end else begin
        o = offers[int'(dest)];
        if (cost < o.cost) begin
          o.cost = cost;
          o.key = key;
          o.tie = 1'b0;
        end else if (cost == o.cost && key != o.key) begin
          o.tie = 1'b1;
        end
      end
      o.offers++;
      if (word_end)
        o.word_end_offers++;
      offers[int'(dest)] = o;
      if (word_end) begin
        record_t r;
        r.frame = frame_number[15:0];
        r.word = olabel;
        r.src = src;
        r.dest = dest;
        if (!now.is_candidate(r))
          now.candidates.push_back(r);
        now.word_end_dest[int'(dest)] = 1'b1;
      end
    endfunction

    function int bin_of(bit [23:0] cost, bit [3:0] shift);
      bit [23:0] index;
      index = cost >> shift;
      return (index > 31) ? 31 : int'(index);
    endfunction

    // end-of-frame histogram formula over the given bins, which keeps at
    // least the lowest occupied bin
    function bit [23:0] histogram_cut(int counts[BINS], bit [3:0] shift, bit [9:0] max_active);
      int sum;
      int k;
      int lowest;
      sum = 0;
      k = -1;
      lowest = BINS - 1;
      for (int i = BINS - 1; i >= 0; i--)
        if (counts[i] != 0)
          lowest = i;
      for (int i = 0; i < BINS; i++) begin
        sum += counts[i];
        if (sum <= int'(max_active))
          k = i;
        else
          break;
      end
      if (lowest > k)
        k = lowest;
      if (k == BINS - 1)
        return COST_MAX;
      return (24'(k + 1) << shift) - 24'd1;
    endfunction

    // min-merge into the next half, after the beam test
    function void update(bit [15:0] dest, bit [23:0] cost, bit dest_eps, bit word_end, bit [15:0] olabel,
                         bit [15:0] src);
      int half;
      int tag;
      bit [23:0] hist_cut;
      now.next_states[int'(dest)] = 1'b1;
      if (dest_eps)
        now.eps_dests[int'(dest)] = 1'b1;
      if (word_end && cost > now.word_end_most)
        now.word_end_most = cost;
      if (cost < best_next)
        best_next = cost;
      note_offer(dest, cost, word_end, olabel, src);

      // pruned by the running histogram cutoff
      hist_cut = histogram_cut(running, now.settings.shift, now.settings.max_active);
      if (cost > hist_cut) begin
        now.pruned++;
        if (cost < now.pruned_least)
          now.pruned_least = cost;
        return;
      end

      now.updates++;
      half = (frame_number + 1) % 2;
      tag = frame_number + 1;
      for (int k = 0; k < PROBES; k++) begin
        bit [9:0] slot;
        token_t t;
        slot = probe_slot(dest, k);
        t = store[half][slot];
        if (t.frame != tag) begin
          write_token(half, slot, dest, cost, dest_eps, word_end, olabel, src, 1'b0);
          return;
        end
        if (t.state == dest) begin
          if (cost < t.cost)
            write_token(half, slot, dest, cost, dest_eps, word_end, olabel, src, t.inq);
          return;
        end
        if (k == PROBES - 1) begin
          now.evictions++;
          if (cost < t.cost)
            write_token(half, slot, dest, cost, dest_eps, word_end, olabel, src, t.inq);
          return;
        end
      end
    endfunction

    function void write_token(int half, bit [9:0] slot, bit [15:0] dest, bit [23:0] cost, bit dest_eps,
                              bit word_end, bit [15:0] olabel, bit [15:0] src, bit inq);
      token_t t;
      int parity;
      int bank;
      if (store[half][slot].frame == frame_number + 1)
        running[bin_of(store[half][slot].cost, now.settings.shift)]--;
      running[bin_of(cost, now.settings.shift)]++;
      t = '0;
      t.frame = frame_number + 1;
      t.state = dest;
      t.cost = cost;
      t.eps = dest_eps;
      t.inq = inq;
      if (word_end) begin
        parity = frame_number % 2;
        bank = slot[2:0];
        if (region_count[parity][bank] < REGION) begin
          bit [7:0] index;
          record_t r;
          index = {3'(bank), 5'(region_count[parity][bank])};
          region_count[parity][bank]++;
          r.frame = frame_number[15:0];
          r.word = olabel;
          r.src = src;
          r.dest = dest;
          record_buffer[parity][index] = r;
          t.rec_valid = 1'b1;
          t.rec_idx = index;
          now.records_allocated++;
        end else begin
          now.records_dropped++;
          current.drops++;
        end
      end
      if (dest_eps && !inq) begin
        push(slot, cost);
        t.inq = 1'b1;
      end
      store[half][slot] = t;
    endfunction

    function void push(bit [9:0] slot, bit [23:0] cost);
      int home;
      bit [23:0] shifted;
      now.pushes++;
      shifted = cost >> now.settings.shift;
      home = (shifted > 15) ? 15 : int'(shifted);
      for (int d = 0; d < 2 * BUCKETS; d++) begin
        int b;
        b = (d % 2 == 0) ? home + d / 2 : home - (d + 1) / 2;
        if (b < 0 || b >= BUCKETS)
          continue;
        if (buckets[b].size() < BUCKET_DEPTH) begin
          buckets[b].push_back(int'(slot));
          return;
        end
      end
      fail("epsilon queue full");
    endfunction

    function void closure(frame_config_t settings);
      int half;
      int tag;
      half = (frame_number + 1) % 2;
      tag = frame_number + 1;
      forever begin
        int b;
        int slot;
        token_t t;
        bit [255:0] line;
        b = -1;
        for (int i = 0; i < BUCKETS; i++)
          if (buckets[i].size() != 0) begin
            b = i;
            break;
          end
        if (b < 0)
          break;
        slot = buckets[b].pop_front();
        now.pops++;
        t = store[half][slot];
        t.inq = 1'b0;
        store[half][slot] = t;
        if (t.frame != tag || !t.eps)
          continue;
        line = memory.read(settings.wfst_base + EPS_OFFSET + {t.state, 5'd0});
        for (int j = 0; j < 4; j++) begin
          arc_t arc;
          bit [23:0] cost;
          arc = line[64*j +: 64];
          if (!arc.valid)
            continue;
          now.relax_eps++;
          cost = sat_add(t.cost, {8'd0, arc.weight});
          if (cost > settings.beam)
            continue;
          update(arc.dest, cost, arc.dest_eps, arc.word_end, arc.olabel, t.state);
        end
      end
    endfunction

    function void finish_frame(frame_config_t settings);
      int half;
      int tag;
      int histogram[BINS];
      bit [23:0] cutoff_hist;
      half = (frame_number + 1) % 2;
      tag = frame_number + 1;
      foreach (histogram[i])
        histogram[i] = 0;
      for (int s = 0; s < SLOTS; s++) begin
        token_t t;
        bit [23:0] bin_index;
        t = store[half][s];
        if (t.frame != tag)
          continue;
        now.next_live++;
        bin_index = t.cost >> settings.shift;
        histogram[(bin_index > 31) ? 31 : int'(bin_index)]++;
      end
      cutoff_hist = histogram_cut(histogram, settings.shift, settings.max_active);
      foreach (histogram[i])
        if (histogram[i] != running[i])
          fail($sformatf("frame %0d: running histogram bin %0d holds %0d, live tokens %0d", frame_number, i,
                         running[i], histogram[i]));
      now.cutoff_hist = cutoff_hist;
      now.bin0 = histogram[0];
      now.best_next = best_next;
      now.cutoff_next = sat_add(best_next, settings.beam);
      if (cutoff_hist < now.cutoff_next)
        now.cutoff_next = cutoff_hist;
      for (int s = 0; s < SLOTS; s++)
        if (store[half][s].frame == tag && store[half][s].cost <= now.cutoff_next)
          now.kept_next[int'(store[half][s].state)] = store[half][s].cost;
      best_current = now.best_next;
      cutoff_current = now.cutoff_next;
      now.drops_after = current.drops;
      foreach (offers[d])
        if (offers[d].tie)
          now.tie_dest[d] = 1'b1;
      now.alloc_exact = (now.relax_eps == 0) && now.word_end_most <= cutoff_hist;
      foreach (now.word_end_dest[d])
        if (offers[d].offers != 1)
          now.alloc_exact = 1'b0;
      now.evict_possible = (now.evictions != 0) || eviction_possible(half, tag);
      if (self_check)
        check_frame(settings, half, tag);
    endfunction

    // Whether some order of the same updates could evict. A state inserted last finds the rows
    // that the others fill by linear probing, and these do not depend on their order.
    function bit eviction_possible(int half, int tag);
      int homes[BANKS][$];
      for (int s = 0; s < SLOTS; s++) begin
        token_t t;
        bit [9:0] h;
        t = store[half][s];
        if (t.frame != tag)
          continue;
        h = slot_hash(t.state);
        homes[h[2:0]].push_back(int'(h[9:3]));
      end
      for (int b = 0; b < BANKS; b++) begin
        int n;
        n = homes[b].size();
        for (int i = 0; i < n; i++) begin
          bit used[ROWS];
          int row;
          foreach (used[r])
            used[r] = 1'b0;
          for (int j = 0; j < n; j++) begin
            if (j == i)
              continue;
            row = homes[b][j];
            while (used[row])
              row = (row + 1) % ROWS;
            used[row] = 1'b1;
          end
          row = homes[b][i];
          for (int k = 0; k < PROBES; k++) begin
            if (!used[(row + k) % ROWS])
              break;
            if (k == PROBES - 1)
              return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    // final pass of an utterance
    function void final_pass();
      int cur;
      bit [23:0] lookahead_limit;
      frame_result last;
      cur = frame_number % 2;
      lookahead_limit = sat_add(best_current, last_config.lookahead);
      current.final_kept = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        token_t t;
        t = store[cur][slot];
        if (t.frame != frame_number)
          continue;
        if (t.rec_valid && t.cost <= lookahead_limit && t.cost <= cutoff_current)
          confirm(record_buffer[(frame_number + 1) % 2][t.rec_idx]);
        if (t.cost <= cutoff_current)
          current.final_kept++;
      end
      if (current.frames.size() != 0) begin
        last = current.frames[current.frames.size() - 1];
        note_confirmable(last, cur, frame_number,
                         (cutoff_current < lookahead_limit) ? cutoff_current : lookahead_limit);
      end
      current.ended = 1'b1;
      in_utterance = 1'b0;
    endfunction

    function void note_confirmable(frame_result fr, int half, int tag, bit [23:0] limit);
      bit [23:0] cost_of[int];
      for (int s = 0; s < SLOTS; s++)
        if (store[half][s].frame == tag)
          cost_of[int'(store[half][s].state)] = store[half][s].cost;
      foreach (fr.word_end_dest[d])
        if (!cost_of.exists(d) || cost_of[d] > limit)
          fr.all_confirmable = 1'b0;
    endfunction

    // A plain shortest-path search over the same arcs, without slots, must give the tokens of
    // the store when nothing was evicted.
    function void check_frame(frame_config_t settings, int half, int tag);
      bit [23:0] expect_cost[int];
      bit queued[int];
      bit [15:0] work[$];
      bit seen[int];
      int cur;
      int live;
      cur = frame_number % 2;
      for (int slot = 0; slot < SLOTS; slot++) begin
        token_t t;
        bit [255:0] line;
        t = store[cur][slot];
        if (t.frame != frame_number || t.cost > now.cutoff)
          continue;
        line = memory.read(settings.wfst_base + {t.state, 5'd0});
        for (int j = 0; j < 4; j++) begin
          arc_t arc;
          bit [25:0] total;
          bit [23:0] cost;
          arc = line[64*j +: 64];
          if (!arc.valid)
            continue;
          total = {2'b0, t.cost - now.best} + {10'd0, arc.weight} + {10'd0, scores[arc.ilabel]};
          cost = (total > {2'b0, COST_MAX}) ? COST_MAX : total[23:0];
          if (cost > settings.beam)
            continue;
          if (!expect_cost.exists(int'(arc.dest)) || cost < expect_cost[int'(arc.dest)]) begin
            expect_cost[int'(arc.dest)] = cost;
            if (arc.dest_eps && !queued.exists(int'(arc.dest))) begin
              work.push_back(arc.dest);
              queued[int'(arc.dest)] = 1'b1;
            end
          end
        end
      end
      while (work.size() != 0) begin
        bit [15:0] s;
        bit [255:0] line;
        s = work.pop_front();
        queued.delete(int'(s));
        line = memory.read(settings.wfst_base + EPS_OFFSET + {s, 5'd0});
        for (int j = 0; j < 4; j++) begin
          arc_t arc;
          bit [23:0] cost;
          arc = line[64*j +: 64];
          if (!arc.valid)
            continue;
          cost = sat_add(expect_cost[int'(s)], {8'd0, arc.weight});
          if (cost > settings.beam)
            continue;
          if (!expect_cost.exists(int'(arc.dest)) || cost < expect_cost[int'(arc.dest)]) begin
            expect_cost[int'(arc.dest)] = cost;
            if (arc.dest_eps && !queued.exists(int'(arc.dest))) begin
              work.push_back(arc.dest);
              queued[int'(arc.dest)] = 1'b1;
            end
          end
        end
      end

      live = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        token_t t;
        t = store[half][slot];
        if (t.frame != tag)
          continue;
        if (t.inq)
          fail($sformatf("frame %0d: slot %0d still marked queued at frame end", frame_number, slot));
        if (seen.exists(int'(t.state)))
          fail($sformatf("frame %0d: state %0d live twice", frame_number, t.state));
        seen[int'(t.state)] = 1'b1;
        if (t.cost < best_next)
          fail($sformatf("frame %0d: cost below best", frame_number));
        begin
          bit found;
          found = 1'b0;
          for (int k = 0; k < PROBES; k++)
            if (probe_slot(t.state, k) == slot[9:0])
              found = 1'b1;
          if (!found)
            fail($sformatf("frame %0d: state %0d outside its probes", frame_number, t.state));
        end
        if (t.cost <= now.cutoff_next)
          live++;

        // above the cutoff a token may hold a path that pruning cut short
        if (now.evictions == 0) begin
          if (!expect_cost.exists(int'(t.state)))
            fail($sformatf("frame %0d: state %0d live without a path", frame_number, t.state));
          else if (expect_cost[int'(t.state)] > t.cost ||
                   (expect_cost[int'(t.state)] != t.cost &&
                    (t.cost <= now.cutoff_next || expect_cost[int'(t.state)] <= now.cutoff_next)))
            fail($sformatf("frame %0d: state %0d cost %0d, shortest path %0d", frame_number, t.state,
                           t.cost, expect_cost[int'(t.state)]));
        end
      end
      if (now.evictions == 0) begin
        int reachable;
        reachable = 0;
        foreach (expect_cost[d])
          if (expect_cost[d] <= now.cutoff_next)
            reachable++;
        if (live != reachable)
          fail($sformatf("frame %0d: %0d live tokens within the cutoff, %0d reachable states", frame_number, live,
                         reachable));
      end
      begin
        bit [23:0] least;
        least = COST_MAX;
        foreach (expect_cost[d])
          if (expect_cost[d] < least)
            least = expect_cost[d];
        if (least != now.best_next)
          fail($sformatf("frame %0d: best %0d, lowest path cost %0d", frame_number, now.best_next, least));
      end
      if (now.pruned != 0 && now.pruned_least <= now.cutoff_next)
        fail($sformatf("frame %0d: an arc of cost %0d pruned, cutoff %0d", frame_number, now.pruned_least,
                       now.cutoff_next));
      for (int b = 0; b < BUCKETS; b++)
        if (buckets[b].size() != 0)
          fail("epsilon queue not empty at frame end");
      for (int b = 0; b < BANKS; b++)
        if (region_count[frame_number % 2][b] > REGION)
          fail("record region overfilled");
    endfunction
  endclass

endpackage
