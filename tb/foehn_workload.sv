package foehn_workload;
  import foehn_model::*;

  typedef struct packed {
    bit [15:0] src;
    bit epsilon;
    bit word_end;
    bit [11:0] ilabel;
    bit [15:0] dest;
    bit [15:0] weight;
    bit [15:0] olabel;
  } arc_spec_t;

  // states by probe 0 slot
  int states_of_slot[SLOTS][$];

  function automatic void build_slot_table();
    if (states_of_slot[0].size() != 0)
      return;
    for (int s = 0; s < 65536; s++)
      states_of_slot[slot_hash(16'(s))].push_back(s);
  endfunction

  function automatic int state_on_slot(int slot, int variant = 0);
    build_slot_table();
    return states_of_slot[slot][variant];
  endfunction

  function automatic int slot_of(int bank, int row);
    return (row % ROWS) * BANKS + bank;
  endfunction

  class graph;
    bit [39:0] base;
    arc_spec_t arcs[$];
    bit used[int];
    bit has_eps[int];
    int emitting_count[int];
    int epsilon_count[int];
    rng random;

    function new(bit [39:0] base, bit [63:0] seed);
      this.base = base;
      random = new(seed);
    endfunction

    function void state(int s);
      used[s] = 1'b1;
    endfunction

    function void mark_eps(int s);
      used[s] = 1'b1;
      has_eps[s] = 1'b1;
    endfunction

    function int emitting_arcs(int s);
      return emitting_count.exists(s) ? emitting_count[s] : 0;
    endfunction

    function int epsilon_arcs(int s);
      return epsilon_count.exists(s) ? epsilon_count[s] : 0;
    endfunction

    function void emitting(int src, int dest, int ilabel, int weight, bit word_end = 1'b0, int olabel = 0);
      arc_spec_t a;
      if (emitting_arcs(src) == 4)
        $fatal(1, "state %0d has more than four emitting arcs", src);
      emitting_count[src] = emitting_arcs(src) + 1;
      used[src] = 1'b1;
      used[dest] = 1'b1;
      a.src = 16'(src);
      a.epsilon = 1'b0;
      a.word_end = word_end;
      a.ilabel = 12'(ilabel);
      a.dest = 16'(dest);
      a.weight = 16'(weight);
      a.olabel = word_end ? 16'(olabel) : 16'(random.below(65536));
      arcs.push_back(a);
    endfunction

    function void epsilon(int src, int dest, int weight, bit word_end = 1'b0, int olabel = 0);
      arc_spec_t a;
      if (epsilon_arcs(src) == 4)
        $fatal(1, "state %0d has more than four epsilon arcs", src);
      epsilon_count[src] = epsilon_arcs(src) + 1;
      used[src] = 1'b1;
      used[dest] = 1'b1;
      has_eps[src] = 1'b1;
      a.src = 16'(src);
      a.epsilon = 1'b1;
      a.word_end = word_end;
      // ignored ilabels carry noise
      a.ilabel = 12'(random.below(4096));
      a.dest = 16'(dest);
      a.weight = 16'(weight);
      a.olabel = word_end ? 16'(olabel) : 16'(random.below(65536));
      arcs.push_back(a);
    endfunction

    // Arcs go to random places in their line, so that invalid arcs sit between valid ones.
    function void write(line_memory memory);
      bit [255:0] emit_line[int];
      bit [255:0] eps_line[int];
      bit [3:0] emit_taken[int];
      bit [3:0] eps_taken[int];
      foreach (used[s]) begin
        emit_line[s] = '0;
        emit_taken[s] = '0;
      end
      foreach (has_eps[s]) begin
        eps_line[s] = '0;
        eps_taken[s] = '0;
      end
      foreach (arcs[i]) begin
        arc_spec_t a;
        bit [63:0] word;
        int src;
        int position;
        a = arcs[i];
        src = int'(a.src);
        word = arc_word(has_eps.exists(int'(a.dest)), a.word_end, a.ilabel, a.dest, a.weight, a.olabel);
        do
          position = int'(random.below(4));
        while (a.epsilon ? eps_taken[src][position] : emit_taken[src][position]);
        if (a.epsilon) begin
          eps_taken[src][position] = 1'b1;
          eps_line[src][64*position +: 64] = word;
        end else begin
          emit_taken[src][position] = 1'b1;
          emit_line[src][64*position +: 64] = word;
        end
      end
      foreach (emit_line[s])
        memory.write(base + 40'(s) * 40'd32, emit_line[s]);
      foreach (eps_line[s])
        memory.write(base + EPS_OFFSET + 40'(s) * 40'd32, eps_line[s]);
    endfunction

    // word-end arc of a record
    function bit has_word_end(int src, int dest, int word);
      foreach (arcs[i])
        if (int'(arcs[i].src) == src && int'(arcs[i].dest) == dest && arcs[i].word_end &&
            int'(arcs[i].olabel) == word)
          return 1'b1;
      return 1'b0;
    endfunction
  endclass

  typedef enum int {ITEM_CONFIG, ITEM_FRAME, ITEM_WAIT_DONE, ITEM_IDLE} item_kind_t;

  class stream_item;
    item_kind_t kind;
    bit [255:0] beat;
    bit [15:0] scores[];
    int split_beat;
    bit [255:0] split;
    int count;

    function int beats();
      if (kind == ITEM_CONFIG)
        return 1;
      if (kind == ITEM_FRAME)
        return (split_beat > 0) ? 257 : 256;
      return 0;
    endfunction
  endclass

  class stream;
    stream_item items[$];

    function void configure(bit [7:0] mask, frame_config_t values);
      stream_item item;
      item = new();
      item.kind = ITEM_CONFIG;
      item.beat = config_beat(mask, values);
      items.push_back(item);
    endfunction

    function void raw_config(bit [255:0] beat);
      stream_item item;
      item = new();
      item.kind = ITEM_CONFIG;
      item.beat = beat;
      items.push_back(item);
    endfunction

    function void frame(bit [15:0] scores[], int split_beat = 0, bit [255:0] split = '0);
      stream_item item;
      item = new();
      item.kind = ITEM_FRAME;
      item.scores = scores;
      item.split_beat = split_beat;
      item.split = split;
      items.push_back(item);
    endfunction

    function void wait_done(int count);
      stream_item item;
      item = new();
      item.kind = ITEM_WAIT_DONE;
      item.count = count;
      items.push_back(item);
    endfunction

    function void idle(int cycles);
      stream_item item;
      item = new();
      item.kind = ITEM_IDLE;
      item.count = cycles;
      items.push_back(item);
    endfunction

    function void apply(decoder_model model);
      foreach (items[i]) begin
        stream_item item;
        item = items[i];
        if (item.kind == ITEM_CONFIG)
          model.on_config(item.beat);
        if (item.kind == ITEM_FRAME) begin
          model.on_first_beat();
          if (item.split_beat > 0)
            model.on_config(item.split);
          model.on_last_beat(item.scores);
        end
      end
    endfunction

    function int frames();
      int n;
      n = 0;
      foreach (items[i])
        if (items[i].kind == ITEM_FRAME)
          n++;
      return n;
    endfunction
  endclass

  function automatic void random_scores(rng random, int low, int high, ref bit [15:0] scores[]);
    scores = new[SCORES];
    for (int i = 0; i < SCORES; i++)
      scores[i] = 16'(random.range(low, high));
  endfunction

  // Sustained workload: an HMM-like graph of about 8,000 states. Each state has a self-loop and
  // one to three forward arcs (next state, the one after, a jump to another word that is a word
  // end one time in three). One state in ten has an epsilon arc. The start state opens a tree of
  // epsilon arcs to 256 word starts, so that the token cap is reached from frame 1 on.
  function automatic graph workload_graph(bit [63:0] seed, bit [39:0] base, int states, ref int start_state);
    graph g;
    rng random;
    int pdf[];
    int fan[$];
    int level[$];
    int next_level[$];
    bit fan_node[int];
    g = new(base, seed ^ 64'h57);
    random = new(seed);
    pdf = new[states];
    foreach (pdf[s])
      pdf[s] = int'(random.below(SCORES));

    // epsilon fan from the start state
    start_state = 0;
    fan_node[0] = 1'b1;
    level.push_back(0);
    for (int depth = 0; depth < 4; depth++) begin
      next_level.delete();
      foreach (level[i])
        for (int j = 0; j < 4; j++) begin
          int s;
          do
            s = 1 + int'(random.below(states - 1));
          while (fan_node.exists(s));
          fan_node[s] = 1'b1;
          next_level.push_back(s);
          if (depth == 0)
            g.emitting(level[i], s, pdf[s], random.range(0, 400));
          else
            g.epsilon(level[i], s, random.range(0, 1500));
        end
      level = next_level;
    end

    for (int s = 1; s < states; s++) begin
      int forward;
      int jump;
      forward = 1 + int'(random.below(3));
      if (random.chance(30))
        forward = 1;
      g.emitting(s, s, pdf[s], random.range(0, 1200));
      g.emitting(s, (s + 1) % states == 0 ? 1 : (s + 1) % states, pdf[(s + 1) % states], random.range(0, 1200));
      if (forward >= 2) begin
        int t;
        t = (s + 2) % states;
        if (t == 0)
          t = 2;
        g.emitting(s, t, pdf[t], random.range(200, 1800));
      end
      if (forward == 3) begin
        jump = 1 + int'(random.below(states - 1));
        if (random.chance(34))
          g.emitting(s, jump, pdf[jump], random.range(400, 2400), 1'b1, int'(random.below(50000)));
        else
          g.emitting(s, jump, pdf[jump], random.range(400, 2400));
      end
      if (g.epsilon_arcs(s) == 0 && random.chance(9))
        g.epsilon(s, 1 + int'(random.below(states - 1)), random.range(100, 1500));
    end
    return g;
  endfunction

  // States on pairwise different slots never probe, so that every result is independent of the
  // order of updates. With distinct = 0 the states are random.
  function automatic graph member_graph(bit [63:0] seed, bit [39:0] base, int count, int word_end_percent,
                                        int eps_percent, int weight_max, bit distinct, ref int members[$]);
    graph g;
    rng random;
    int slots[$];
    int pdf[int];
    bit taken[int];
    g = new(base, seed ^ 64'h91);
    random = new(seed);
    for (int i = 0; i < SLOTS; i++)
      slots.push_back(i);
    for (int i = SLOTS - 1; i > 0; i--) begin
      int j;
      int held;
      j = int'(random.below(i + 1));
      held = slots[i];
      slots[i] = slots[j];
      slots[j] = held;
    end
    members.delete();
    for (int i = 0; i < count; i++) begin
      int s;
      if (distinct)
        s = state_on_slot(slots[i], int'(random.below(4)));
      else
        do
          s = int'(random.below(65536));
        while (taken.exists(s));
      taken[s] = 1'b1;
      members.push_back(s);
      pdf[s] = int'(random.below(SCORES));
    end
    for (int i = 0; i < count; i++) begin
      int s;
      int t;
      int pick;
      int forward;
      s = members[i];
      if (i == 0) begin
        for (int j = 0; j < 4; j++) begin
          pick = 1 + int'(random.below(count - 1));
          t = members[pick];
          g.emitting(s, t, pdf[t], random.range(0, weight_max), random.chance(word_end_percent),
                     int'(random.below(60000)));
        end
        continue;
      end
      g.emitting(s, s, pdf[s], random.range(0, weight_max));
      forward = 1 + int'(random.below(3));
      for (int j = 0; j < forward; j++) begin
        pick = (j == 0) ? 1 + (i % (count - 1)) : 1 + int'(random.below(count - 1));
        t = members[pick];
        g.emitting(s, t, pdf[t], random.range(0, weight_max), random.chance(word_end_percent),
                   int'(random.below(60000)));
      end
      if (random.chance(eps_percent)) begin
        forward = 1 + int'(random.below(2));
        for (int j = 0; j < forward; j++) begin
          pick = 1 + int'(random.below(count - 1));
          g.epsilon(s, members[pick], random.range(0, weight_max), random.chance(word_end_percent),
                    int'(random.below(60000)));
        end
      end
    end
    return g;
  endfunction

  // same arcs, new weights
  function automatic graph reweighted(graph from, bit [39:0] base, bit [63:0] seed, int weight_max);
    graph g;
    rng random;
    g = new(base, seed);
    random = new(seed ^ 64'h3);
    g.used = from.used;
    g.has_eps = from.has_eps;
    g.emitting_count = from.emitting_count;
    g.epsilon_count = from.epsilon_count;
    foreach (from.arcs[i]) begin
      arc_spec_t a;
      a = from.arcs[i];
      a.weight = 16'(random.below(weight_max + 1));
      if (!a.epsilon)
        a.ilabel = 12'(random.below(SCORES));
      if (a.word_end)
        a.olabel = 16'(random.below(60000));
      g.arcs.push_back(a);
    end
    return g;
  endfunction

  // distinct slots
  class slot_pool;
    bit taken[int];
    int next_slot;
    rng random;

    function new(bit [63:0] seed);
      random = new(seed);
      next_slot = int'(random.below(SLOTS));
    endfunction

    function void reserve(int slot);
      taken[slot] = 1'b1;
    endfunction

    function int take();
      while (taken.exists(next_slot))
        next_slot = (next_slot + 389) % SLOTS;
      taken[next_slot] = 1'b1;
      return state_on_slot(next_slot, int'(random.below(8)));
    endfunction
  endclass

  // emitting tree, a level a frame
  function automatic void emitting_tree(graph g, slot_pool pool, rng random, int root, int depth, ref int leaves[$]);
    int level[$];
    int next_level[$];
    level.push_back(root);
    for (int d = 0; d < depth; d++) begin
      next_level.delete();
      foreach (level[i])
        for (int j = 0; j < 4; j++) begin
          int s;
          s = pool.take();
          g.state(s);
          g.emitting(level[i], s, int'(random.below(SCORES)), random.range(0, 300), random.chance(10),
                     int'(random.below(60000)));
          next_level.push_back(s);
        end
      level = next_level;
    end
    leaves = level;
  endfunction

  // Update contention: 64 sources in frame 3 send all their arcs to 16 states of bank 0, in
  // pairs that share a probe 0 slot. In frame 4 those states feed clusters that need probing
  // but cannot evict in any order: four states on one slot, two slots of two states next to
  // each other, and three states on row 127 of a bank, which wraps to rows 0 and 1.
  function automatic graph collision_graph(bit [63:0] seed, bit [39:0] base, ref int start_state);
    graph g;
    rng random;
    slot_pool pool;
    int sources[$];
    int hot[$];
    int cluster[$];
    g = new(base, seed ^ 64'h77);
    random = new(seed);
    pool = new(seed ^ 64'h1234);
    for (int i = 0; i < 8; i++)
      pool.reserve(slot_of(0, 8 * i + 3));
    for (int b = 1; b < BANKS; b++)
      for (int r = 0; r < ROWS; r++)
        if (r >= 120 || r < 8 || (r % 16) >= 4 && (r % 16) < 12)
          pool.reserve(slot_of(b, r));
    start_state = pool.take();
    emitting_tree(g, pool, random, start_state, 3, sources);
    for (int i = 0; i < 8; i++) begin
      hot.push_back(state_on_slot(slot_of(0, 8 * i + 3), 1));
      hot.push_back(state_on_slot(slot_of(0, 8 * i + 3), 2));
    end
    foreach (sources[j])
      for (int k = 0; k < 4; k++) begin
        int d;
        d = (j + 5 * k) % 16;
        g.emitting(sources[j], hot[d], int'(random.below(SCORES)), random.range(0, 4000), d % 3 == 0,
                   1000 + 16 * j + k);
      end

    for (int b = 1; b < 6; b++) begin
      for (int v = 0; v < 4; v++)
        cluster.push_back(state_on_slot(slot_of(b, 16 * (b % 4) + 20), v + 1));
      for (int v = 0; v < 2; v++) begin
        cluster.push_back(state_on_slot(slot_of(b, 16 * (b % 4) + 68), v + 1));
        cluster.push_back(state_on_slot(slot_of(b, 16 * (b % 4) + 69), v + 1));
      end
      for (int v = 0; v < 3; v++)
        cluster.push_back(state_on_slot(slot_of(b, 127), v + 1));
    end
    foreach (hot[i])
      for (int k = 0; k < 4; k++) begin
        int c;
        c = cluster[(4 * i + k) % cluster.size()];
        g.emitting(hot[i], c, int'(random.below(SCORES)), random.range(0, 4000), k == 0, 2000 + 4 * i + k);
      end
    foreach (cluster[i]) begin
      g.emitting(cluster[i], cluster[i], int'(random.below(SCORES)), random.range(0, 2000));
      if (i % 5 == 0)
        g.emitting(cluster[i], cluster[(i + 1) % cluster.size()], int'(random.below(SCORES)),
                   random.range(0, 2000), 1'b1, 3000 + i);
    end
    return g;
  endfunction

  // More than 256 word-end records in frame 4: 256 sources with two word-end arcs each, to 512
  // states spread over the banks as region_need says.
  function automatic graph record_graph(bit [63:0] seed, bit [39:0] base, ref int start_state,
                                        ref int region_need[BANKS]);
    graph g;
    rng random;
    slot_pool pool;
    int sources[$];
    int dests[$];
    int n;
    g = new(base, seed ^ 64'h44);
    random = new(seed);
    pool = new(seed ^ 64'h99);
    region_need = '{32, 33, 64, 100, 31, 60, 120, 72};
    for (int b = 0; b < BANKS; b++)
      for (int r = 0; r < region_need[b]; r++) begin
        pool.reserve(slot_of(b, r));
        dests.push_back(state_on_slot(slot_of(b, r), int'(random.below(8))));
      end
    for (int i = dests.size() - 1; i > 0; i--) begin
      int j;
      int held;
      j = int'(random.below(i + 1));
      held = dests[i];
      dests[i] = dests[j];
      dests[j] = held;
    end
    start_state = pool.take();
    emitting_tree(g, pool, random, start_state, 4, sources);
    n = 0;
    foreach (sources[i])
      for (int k = 0; k < 2; k++) begin
        g.emitting(sources[i], dests[n], int'(random.below(SCORES)), random.range(0, 3000), 1'b1, 5000 + n);
        n++;
      end
    foreach (dests[i])
      g.state(dests[i]);
    return g;
  endfunction

  // A queued slot whose state is replaced by another state with epsilon arcs. Frame 1 writes
  // A, B, C and D, all queued, on the four probes of one slot, and X in a better bucket. X's
  // epsilon arc to E evicts the probe 3 resident, and the pop of that slot must relax E's
  // epsilon arc to F, a word end. A to D have no arcs, so which one is lost changes nothing.
  function automatic graph replacement_graph(bit [63:0] seed, bit [39:0] base, ref int start_state,
                                             ref int named[string]);
    graph g;
    rng random;
    slot_pool pool;
    int common_slot;
    int label;
    g = new(base, seed ^ 64'h66);
    random = new(seed);
    pool = new(seed ^ 64'h5);
    common_slot = slot_of(5, 40);
    for (int r = 36; r < 48; r++)
      pool.reserve(slot_of(5, r));
    named["S"] = pool.take();
    named["P1"] = pool.take();
    named["P2"] = pool.take();
    named["X"] = pool.take();
    named["F"] = pool.take();
    named["G"] = pool.take();
    named["A"] = state_on_slot(common_slot, 1);
    named["B"] = state_on_slot(common_slot, 2);
    named["C"] = state_on_slot(common_slot, 3);
    named["D"] = state_on_slot(common_slot, 4);
    named["E"] = state_on_slot(common_slot, 5);
    start_state = named["S"];
    label = int'(random.below(SCORES));
    g.emitting(named["S"], named["P1"], 7, 0);
    g.emitting(named["S"], named["P2"], 8, 0);
    g.emitting(named["P1"], named["A"], label, 200);
    g.emitting(named["P1"], named["B"], label, 200);
    g.emitting(named["P1"], named["C"], label, 200);
    g.emitting(named["P1"], named["D"], label, 200);
    g.emitting(named["P2"], named["X"], 9, 0);
    foreach (named[n])
      if (n == "A" || n == "B" || n == "C" || n == "D")
        g.mark_eps(named[n]);
    g.epsilon(named["X"], named["E"], 5);
    g.epsilon(named["E"], named["F"], 3, 1'b1, 4242);
    g.emitting(named["X"], named["X"], 10, 100);
    g.emitting(named["E"], named["E"], 11, 100);
    g.emitting(named["F"], named["G"], 12, 100, 1'b1, 4343);
    g.emitting(named["G"], named["G"], 13, 100);
    return g;
  endfunction

  // state on its own slot and emitting line, on the given bank (any with -1, any but 1 with -2),
  // in rows low to high, and on epsilon line index when that is not -1
  class state_picker;
    bit slot_taken[int];
    bit line_taken[int];
    bit eps_taken[int];
    rng random;

    function new(bit [63:0] seed);
      random = new(seed);
    endfunction

    function int pick(int bank, int row_low, int row_high, int index = -1, bit eps = 1'b0);
      for (int attempt = 0; attempt < 1000000; attempt++) begin
        int s;
        int slot;
        int line;
        s = int'(random.below(65536));
        if (index >= 0)
          s = (s & 16'hFFC0) | index;
        slot = int'(slot_hash(16'(s)));
        line = ((s >> 7) % 3) * 128 + (s % 128);
        if (slot_taken.exists(slot) || line_taken.exists(line))
          continue;
        if (bank >= 0 && slot % BANKS != bank || bank == -2 && slot % BANKS == 1)
          continue;
        if (slot / BANKS < row_low || slot / BANKS > row_high)
          continue;
        if (eps && index < 0 && eps_taken.exists(s % 64))
          continue;
        slot_taken[slot] = 1'b1;
        line_taken[line] = 1'b1;
        if (eps)
          eps_taken[s % 64] = 1'b1;
        return s;
      end
      $fatal(1, "no state fits bank %0d rows %0d to %0d", bank, row_low, row_high);
      return 0;
    endfunction
  endclass

  // Epsilon lines fetched at the push. From frame 2 on, P1 on row 0 queues A early in the walk,
  // P3 on row 64 queues B later, and both have index 36 of a direct-mapped table of 64 lines,
  // so A's line is pinned when B arrives. P2 queues C on bank 1 and D.
  // Score 3 prunes the arcs to A to D in frames 0 and 1, so that the lines of P1 to P3 are
  // cached before the first push.
  function automatic graph prefetch_graph(bit [63:0] seed, bit [39:0] base, ref int start_state,
                                          ref int named[string]);
    graph g;
    state_picker picker;
    string queued[$] = '{"A", "B", "C", "D"};
    g = new(base, seed ^ 64'h29);
    picker = new(seed);
    named["S"] = picker.pick(-1, 16, 127);
    named["P1"] = picker.pick(-1, 0, 0);
    named["P2"] = picker.pick(-1, 1, 1);
    named["P3"] = picker.pick(-1, 64, 64);
    picker.eps_taken[36] = 1'b1;
    named["A"] = picker.pick(-2, 8, 127, 36, 1'b1);
    named["B"] = picker.pick(-2, 8, 127, 36, 1'b1);
    named["C"] = picker.pick(1, 8, 127, -1, 1'b1);
    named["D"] = picker.pick(-2, 8, 127, -1, 1'b1);
    foreach (queued[i])
      named[{"F", queued[i]}] = picker.pick(-1, 8, 127);
    start_state = named["S"];
    g.emitting(named["S"], named["P1"], 1, 0);
    g.emitting(named["S"], named["P2"], 1, 0);
    g.emitting(named["S"], named["P3"], 1, 0);
    g.emitting(named["P1"], named["P1"], 2, 0);
    g.emitting(named["P2"], named["P2"], 2, 0);
    g.emitting(named["P3"], named["P3"], 2, 0);
    g.emitting(named["P1"], named["A"], 3, 0);
    g.emitting(named["P2"], named["C"], 3, 300);
    g.emitting(named["P2"], named["D"], 3, 400);
    g.emitting(named["P3"], named["B"], 3, 1500);
    g.epsilon(named["A"], named["FA"], 0);
    g.epsilon(named["B"], named["FB"], 0);
    g.epsilon(named["C"], named["FC"], 50);
    g.epsilon(named["D"], named["FD"], 50);
    foreach (named[n])
      g.state(named[n]);
    return g;
  endfunction

  // Tree of ilabel 0 and weight 0 from S to 64 sources in frame 3, one on each of the eight rows
  // of every bank, so that the walk reaches them row by row. sources[8 * i + bank] is on rows[i].
  // The four arcs of S go to four states on one slot of token bank 3, so the order in which the
  // bank's first lane arbitration after a reset takes them decides their rows, and so the order
  // in which frame 1 walks them and reads their lines.
  function automatic void source_tree(graph g, int rows[8], ref int start_state, ref int sources[$]);
    int first[$];
    int second[$];
    start_state = state_on_slot(900);
    for (int i = 0; i < 4; i++)
      first.push_back(state_on_slot(slot_of(3, 75), i));
    for (int i = 0; i < 16; i++)
      second.push_back(state_on_slot(640 + i));
    sources.delete();
    for (int i = 0; i < 8; i++)
      for (int bank = 0; bank < BANKS; bank++)
        sources.push_back(state_on_slot(slot_of(bank, rows[i])));
    foreach (first[i])
      g.emitting(start_state, first[i], 0, 0);
    foreach (second[i])
      g.emitting(first[i / 4], second[i], 0, 0);
    foreach (sources[i])
      g.emitting(second[i / 4], sources[i], 0, 0);
  endfunction

  // Every next cost of frame 3 in bin 5 at shift 4 (80 to 95), 256 states against a cap of 100.
  // Rows 0 to 5 send 192 arcs of 84 to 95 and rows 120 and 121, about 115 cycles later in the
  // walk, send 64 arcs of 80 to 83, so the running cutoff is 79 before the cheapest arcs arrive.
  function automatic graph one_bin_graph(bit [63:0] seed, bit [39:0] base, ref int start_state);
    graph g;
    int sources[$];
    int rows[8] = '{0, 1, 2, 3, 4, 5, 120, 121};
    g = new(base, seed ^ 64'h19);
    source_tree(g, rows, start_state, sources);
    foreach (sources[i])
      for (int k = 0; k < 4; k++) begin
        int weight;
        weight = (i >= 6 * BANKS) ? 80 + (i + k) % 4 : 84 + (i + k) % 12;
        g.emitting(sources[i], state_on_slot(300 + 4 * i + k), 0, weight);
      end
    return g;
  endfunction

  // Heavy re-pushes while the walk runs. From frame 3 on, 64 sources on a self-loop send three
  // arcs each to 16 epsilon states, cheaper the later the source is walked, so that each is
  // improved again after its pop. Each of the 16 has epsilon arcs to three of 32 epsilon states,
  // which have one epsilon arc each to a state without arcs.
  function automatic graph repush_graph(bit [63:0] seed, bit [39:0] base, ref int start_state);
    graph g;
    int sources[$];
    int rows[8] = '{0, 1, 2, 3, 4, 5, 6, 7};
    g = new(base, seed ^ 64'h3D);
    source_tree(g, rows, start_state, sources);
    foreach (sources[i]) begin
      g.emitting(sources[i], sources[i], 0, 0);
      for (int k = 0; k < 3; k++)
        g.emitting(sources[i], state_on_slot(700 + (i + 5 * k) % 16), 0, 900 - 12 * i - 3 * k);
    end
    for (int d = 0; d < 16; d++)
      for (int k = 0; k < 3; k++)
        g.epsilon(state_on_slot(700 + d), state_on_slot(740 + (2 * d + k) % 32), 20);
    for (int e = 0; e < 32; e++)
      g.epsilon(state_on_slot(740 + e), state_on_slot(800 + e), 20);
    return g;
  endfunction

  // Closed set of states, each with four arcs of weight 100 into the set, which reach all of it
  // by frame 4, after which every frame repeats the last and every state gets four equal offers.
  // With bank in 0 to 7 all states are on that token bank and the ilabels are random. With bank
  // -1 the states are on all banks and every ilabel is in the given score column, on a random row.
  function automatic graph pressure_graph(bit [63:0] seed, bit [39:0] base, int bank, int column, int count,
                                          ref int members[$]);
    graph g;
    state_picker picker;
    rng random;
    g = new(base, seed ^ 64'h3C);
    picker = new(seed ^ 64'h7);
    random = new(seed);
    members.delete();
    for (int i = 0; i < count; i++)
      members.push_back(picker.pick(bank, 0, ROWS - 1));
    for (int i = 0; i < count; i++)
      for (int k = 0; k < 4; k++) begin
        int ilabel;
        if (bank >= 0)
          ilabel = int'(random.below(SCORES));
        else
          ilabel = int'(random.below(64)) * 64 + column * 16 + int'(random.below(16));
        g.emitting(members[i], members[(4 * i + k + 1) % count], ilabel, 100);
      end
    return g;
  endfunction

  // Large weights on a loop of A, B and C take absolute costs past 24 bits within 300 frames,
  // so that only rebasing keeps them apart. Q, R and the start state are reached once, and
  // their slots age until the scrub clears them.
  function automatic graph long_graph(bit [63:0] seed, bit [39:0] base, ref int start_state);
    graph g;
    rng random;
    slot_pool pool;
    int a;
    int b;
    int c;
    int z;
    int q;
    int r;
    g = new(base, seed ^ 64'h31);
    random = new(seed);
    pool = new(seed ^ 64'h8);
    start_state = pool.take();
    a = pool.take();
    b = pool.take();
    c = pool.take();
    z = pool.take();
    q = pool.take();
    r = pool.take();
    g.emitting(start_state, a, 1, 1000);
    g.emitting(start_state, z, 2, 0);
    g.emitting(start_state, q, 3, 500);
    g.emitting(a, a, 10, 30000);
    g.emitting(a, b, 11, 20000, 1'b1, 1);
    g.emitting(b, b, 12, 30000);
    g.emitting(b, c, 13, 20000, 1'b1, 2);
    g.emitting(b, a, 14, 25000, 1'b1, 3);
    g.emitting(c, c, 15, 30000);
    g.emitting(c, a, 16, 20000, 1'b1, 4);
    g.emitting(z, z, 4095, 65535);
    g.emitting(q, r, 5, 0, 1'b1, 5);
    g.state(r);
    return g;
  endfunction

endpackage
