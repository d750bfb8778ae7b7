`timescale 1ns / 1ps

module foehn_tb;
  import foehn_model::*;
  import foehn_workload::*;
  import foehn_monitor::*;

  localparam bit [39:0] WFST_BASE = 40'h10_0000_0000;
  localparam bit [39:0] WFST_STEP = 40'h00_0100_0000;
  localparam bit [39:0] BP_BASE = 40'h80_0000_0000;
  localparam bit [39:0] BP_STEP = 40'h00_0010_0000;
  localparam int STALL_LIMIT = 20000;

  // clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  real period_ns = 1.176;
  real ring_period_ns = 0.909;

  // block ports
  logic [15:0] scan_out;
  logic score_valid;
  logic score_ready;
  logic [255:0] score_data;
  logic score_cfg;
  logic score_last;
  logic status_idle;
  logic status_done;
  logic status_error;
  logic status_dropped;
  logic [7:0] status_frame;
  logic [9:0] status_stat;
  logic [1:0] status_stat_sel;
  logic [8:0] arc_axi_arid;
  logic [39:0] arc_axi_araddr;
  logic [7:0] arc_axi_arlen;
  logic arc_axi_arvalid;
  logic arc_axi_arready;
  logic [8:0] arc_axi_rid;
  logic [255:0] arc_axi_rdata;
  logic [1:0] arc_axi_rresp;
  logic arc_axi_rlast;
  logic arc_axi_rvalid;
  logic arc_axi_rready;
  logic [39:0] bp_axi_awaddr;
  logic [7:0] bp_axi_awlen;
  logic bp_axi_awvalid;
  logic bp_axi_awready;
  logic [255:0] bp_axi_wdata;
  logic [31:0] bp_axi_wstrb;
  logic bp_axi_wlast;
  logic bp_axi_wvalid;
  logic bp_axi_wready;
  logic [1:0] bp_axi_bresp;
  logic bp_axi_bvalid;
  logic bp_axi_bready;
  logic [271:0] ring_e_in;
  logic [271:0] ring_e_out;
  logic [271:0] ring_w_in;
  logic [271:0] ring_w_out;

  foehn_dec dut (
    .core_clk,
    .ring_clk,
    .core_rst_n,
    .ring_rst_n,
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out,
    .score_valid,
    .score_ready,
    .score_data,
    .score_cfg,
    .score_last,
    .status_idle,
    .status_done,
    .status_error,
    .status_dropped,
    .status_frame,
    .status_stat,
    .status_stat_sel,
    .arc_axi_arid,
    .arc_axi_araddr,
    .arc_axi_arlen,
    .arc_axi_arvalid,
    .arc_axi_arready,
    .arc_axi_rid,
    .arc_axi_rdata,
    .arc_axi_rresp,
    .arc_axi_rlast,
    .arc_axi_rvalid,
    .arc_axi_rready,
    .bp_axi_awaddr,
    .bp_axi_awlen,
    .bp_axi_awvalid,
    .bp_axi_awready,
    .bp_axi_wdata,
    .bp_axi_wstrb,
    .bp_axi_wlast,
    .bp_axi_wvalid,
    .bp_axi_wready,
    .bp_axi_bresp,
    .bp_axi_bvalid,
    .bp_axi_bready,
    .ring_e_in,
    .ring_e_out,
    .ring_w_in,
    .ring_w_out
  );

  foehn_score_source u_source (
    .core_clk,
    .core_rst_n,
    .score_valid,
    .score_cfg,
    .score_last,
    .score_data,
    .score_ready
  );

  foehn_arc_memory u_arc (
    .core_clk,
    .core_rst_n,
    .arc_axi_arid,
    .arc_axi_araddr,
    .arc_axi_arlen,
    .arc_axi_arvalid,
    .arc_axi_arready,
    .arc_axi_rid,
    .arc_axi_rdata,
    .arc_axi_rresp,
    .arc_axi_rlast,
    .arc_axi_rvalid,
    .arc_axi_rready
  );

  foehn_bp_memory u_bp (
    .core_clk,
    .core_rst_n,
    .bp_axi_awaddr,
    .bp_axi_awlen,
    .bp_axi_awvalid,
    .bp_axi_awready,
    .bp_axi_wdata,
    .bp_axi_wstrb,
    .bp_axi_wlast,
    .bp_axi_wvalid,
    .bp_axi_wready,
    .bp_axi_bresp,
    .bp_axi_bvalid,
    .bp_axi_bready
  );

  foehn_ring_check u_ring (
    .ring_clk,
    .ring_rst_n,
    .ring_e_in,
    .ring_w_in,
    .ring_e_out,
    .ring_w_out
  );

  // Filled by the probes bound into the design (foehn_probes.sv). The fields
  // that come from inside RTL modules stay zero in a netlist, where
  // internal_probes and best_known stay low.
  probe_t probe = '0;
  bit internal_probes = 1'b0;
  bit memory_probes = 1'b0;
  bit best_known = 1'b0;
  bit [23:0] design_best;
  bit [23:0] design_cutoff;

  // token store image from the macro pins
  bit [63:0] token_shadow[BANKS][256] = '{default: '{default: '0}};
  longint last_read[BANKS][256] = '{default: '{default: -1000}};
  bit cleared[BANKS][256] = '{default: '{default: 1'b0}};
  int inq_sets[int];
  int zero_run[BANKS] = '{default: 0};
  longint last_zero_write = 0;
  longint seed_gaps[$];

  // arc cache macro pairs in the current cycle
  bit [1:0] pair_written = '0;
  bit [1:0] pair_walk_read = '0;
  longint fill_beside_walk[2] = '{0, 0};

  localparam int EPS_FIRST_ROW = 224;
  localparam int SEED_GAP = 8;

  function automatic void token_access(int bank, bit write, bit [7:0] row, bit [63:0] data);
    bit [63:0] old;
    bit [9:0] slot;
    memory_probes = 1'b1;
    old = token_shadow[bank][row];
    slot = {row[6:0], 3'(bank)};
    if (!write) begin
      last_read[bank][row] = cycle;
      return;
    end
    token_shadow[bank][row] = data;
    if (data == '0) begin
      cleared[bank][row] = 1'b1;
      zero_run[bank]++;
      last_zero_write = cycle;
      return;
    end

    // start token after a clear
    foreach (zero_run[b])
      if (zero_run[b] >= 256) begin
        seed_gaps.push_back(cycle - last_zero_write);
        break;
      end
    foreach (zero_run[b])
      zero_run[b] = 0;

    // Update write-back within 5 cycles of the grant, which is 4 after the read.
    if (cycle - last_read[bank][row] > 4)
      fail($sformatf("token bank %0d row %0d written %0d cycles after its last read", bank, row,
                     cycle - last_read[bank][row]));

    // The in-queue bit set is a push. Across a core reset the design runs on for the cycles of
    // its reset synchronizer, so pushes are counted again from the release.
    if (!in_reset && data[54] && !(old[55] && old[63:56] == data[63:56] && old[54]))
      inq_sets[int'(slot)] = inq_sets.exists(int'(slot)) ? inq_sets[int'(slot)] + 1 : 1;
  endfunction

  function automatic void queue_write(bit [9:0] slot);
    if (in_reset)
      return;
    if (!inq_sets.exists(int'(slot)) || inq_sets[int'(slot)] == 0)
      fail($sformatf("slot %0d entered the queue without its in-queue bit set", slot));
    else
      inq_sets[int'(slot)]--;
  endfunction

  function automatic void cache_access(int macro_index, bit write, bit [7:0] row);
    if (write)
      pair_written[macro_index / 2] = 1'b1;
    else if (row < EPS_FIRST_ROW)
      pair_walk_read[macro_index / 2] = 1'b1;
  endfunction

  function automatic bit [63:0] token_word(int bank, bit [7:0] row);
    return token_shadow[bank][row];
  endfunction

  typedef struct {
    bit final_pass;
    int utterance;
    int frame;
    longint from;
    bit in_sync;
    frame_record_t phases;
  } sample_t;

  string test_name;
  int seed = 0;
  int errors = 0;
  longint cycle = 0;
  longint deadline = 0;
  line_memory image;
  decoder_model model;
  phase_monitor phases = new();

  // monitor state
  bit in_reset = '0;
  int reset_edges = 0;
  int release_edges = 0;
  bit seen_score_ready = '0;
  bit seen_rready = '0;
  bit seen_bready = '0;
  bit [1:0] previous_sel = '0;
  bit [7:0] previous_frame = '0;
  bit previous_done = '0;
  bit done_pending = '0;
  int done_count = 0;
  int utterance_index = 0;
  int frame_index = 0;
  bit in_sync = '0;
  bit states_known = '0;
  bit states_lost = '0;
  int drops_before = 0;
  bit error_allowed = '0;
  bit error_expected = '0;
  sample_t samples[$];
  int sample_values[4] = '{0, 0, 0, 0};
  bit [3:0] sample_have = '0;
  bit sample_dropped = '0;
  longint last_progress = 0;
  bit [39:0] since_frame_reads[$];
  int held[3] = '{0, 0, 0};
  bit [2:0] held_valid = '0;
  longint held_mismatch = -1;
  bit in_utterance_frames = '0;

  // per frame of the current utterance
  bit rec_exact[int];
  bit count_exact[int];
  int dut_kept[int];
  int dut_evictions[int];
  int dut_misses[int];
  int planned_misses[int][int];
  longint frame_end_at[int];
  longint arc_beats_at[int];

  // results kept for the figures
  int workload_utterance = 0;
  decoder_model workload_model;
  longint workload_end_at[int];
  longint closed_end_at[int];
  longint workload_beats_at[int];
  int workload_misses[int];
  int workload_kept[int];
  int workload_evictions[int];
  int compared_kept = 0;
  bit keep_first_fetches = 1'b0;
  bit [39:0] first_fetches[$];
  longint lone_end_at = 0;
  bit [39:0] held_lines_base = '1;
  int held_lines_utterance = -1;
  int held_lines_reads = 0;
  int compared_stores = 0;
  frame_record_t workload_phases[int];
  int compared_record_frames = 0;
  int compared_records = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.1f ns, cycle %0d: %s", $realtime, cycle, text);
  endfunction

  function automatic int saturate(int value);
    return (value > 1023) ? 1023 : value;
  endfunction

  function automatic frame_config_t make_settings(int beam, int lookahead, int shift, bit [39:0] wfst,
                                                  bit [39:0] bp, int max_active, int start);
    frame_config_t c;
    c = CONFIG_RESET;
    c.beam = 24'(beam);
    c.lookahead = 24'(lookahead);
    c.shift = 4'(shift);
    c.wfst_base = wfst;
    c.bp_base = bp;
    c.max_active = 10'(max_active);
    c.start_state = 16'(start);
    return c;
  endfunction

  // clocks

  // The high phase is rounded down to a whole picosecond and the low phase
  // takes the rest, so that a period such as 0.909 ns stays exact.
  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = real'(int'(period_ns * 1000.0) / 2) / 1000.0;
    #0.2;
    forever begin
      #(period_ns - high);
      core_clk = 1'b1;
      #(high);
      core_clk = 1'b0;
    end
  end

  initial begin
    real high;
    high = real'(int'(ring_period_ns * 1000.0) / 2) / 1000.0;
    #0.37;
    forever begin
      #(ring_period_ns - high);
      ring_clk = 1'b1;
      #(high);
      ring_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n)
      reset_edges++;
    else
      release_edges++;
  end

  // monitor

  function automatic void begin_segment(string name);
    model = new(image, name);
    utterance_index = 0;
    planned_misses.delete();
    new_utterance_state();
  endfunction

  function automatic void new_utterance_state();
    frame_index = 0;
    in_sync = 1'b1;
    states_known = 1'b1;
    states_lost = 1'b0;
    drops_before = 0;
    rec_exact.delete();
    count_exact.delete();
    dut_kept.delete();
    dut_evictions.delete();
    dut_misses.delete();
    frame_end_at.delete();
    arc_beats_at.delete();
  endfunction

  function automatic utterance_result current_utterance();
    if (model == null || utterance_index >= model.utterances.size())
      return null;
    return model.utterances[utterance_index];
  endfunction

  function automatic void send(stream s);
    int errors_before;
    int first;
    errors_before = model.errors;
    first = model.utterances.size();
    s.apply(model);
    if (model.errors != errors_before)
      fail("reference model reported errors on this stream");
    u_source.add(s);
    if ($test$plusargs("summary"))
      for (int i = first; i < model.utterances.size(); i++)
        foreach (model.utterances[i].frames[f]) begin
          frame_result fr;
          fr = model.utterances[i].frames[f];
          $display("model %s utterance %0d frame %0d: kept %0d next %0d relaxations %0d+%0d pruned %0d evictions %0d possible %0d records %0d dropped %0d confirmed %0d",
                   model.name, i, f, fr.kept, fr.next_live, fr.relax_emit, fr.relax_eps, fr.pruned, fr.evictions, fr.evict_possible,
                   fr.records_allocated, fr.records_dropped, fr.confirmed.size());
        end
  endfunction

  function automatic bit arc_in_graph(bit [39:0] base, record_t r);
    bit [255:0] line;
    for (int table_index = 0; table_index < 2; table_index++) begin
      line = image.read(base + (table_index == 1 ? EPS_OFFSET : 40'd0) + {r.src, 5'd0});
      for (int j = 0; j < 4; j++) begin
        arc_t arc;
        arc = line[64*j +: 64];
        if (arc.valid && arc.word_end && arc.dest == r.dest && arc.olabel == r.word)
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // lines of states expanded, reached or queued near this frame
  function automatic void check_fetch(bit [39:0] address);
    utterance_result u;
    u = current_utterance();
    if (u == null) begin
      fail($sformatf("line %h read outside an utterance", address));
      return;
    end
    if (!in_sync || !states_known)
      return;
    for (int g = frame_index - 1; g <= frame_index + 1; g++) begin
      frame_result fr;
      bit [39:0] offset;
      int state;
      if (g < 0 || g >= u.frames.size())
        continue;
      fr = u.frames[g];
      offset = address - fr.settings.wfst_base;
      if (address < fr.settings.wfst_base || offset[4:0] != 0)
        continue;
      if (offset < EPS_OFFSET) begin
        state = int'(offset >> 5);
        if (state < 65536 && (fr.kept_states.exists(state) || fr.next_states.exists(state)))
          return;
      end else if (offset < 2 * EPS_OFFSET) begin
        state = int'((offset - EPS_OFFSET) >> 5);
        if (state < 65536 && fr.eps_dests.exists(state))
          return;
      end
    end
    fail($sformatf("utterance %0d frame %0d: line %h read, not a line of an expanded or queued state",
                   utterance_index, frame_index, address));
  endfunction

  function automatic void frame_end();
    utterance_result u;
    sample_t sample;
    u = current_utterance();
    if (u == null) begin
      fail($sformatf("status_frame advanced to %0d with no utterance expected", status_frame));
      return;
    end
    if (frame_index >= u.frames.size()) begin
      fail($sformatf("utterance %0d: frame %0d ended, model decodes %0d frames", utterance_index, frame_index,
                     u.frames.size()));
      frame_index++;
      return;
    end
    if (status_idle)
      fail("status_idle high while frames are decoded");
    frame_end_at[frame_index] = cycle;
    in_utterance_frames = 1'b1;

    // Where some order of updates evicts, the states of the next frame are known only once the
    // eviction count is read. A deterministic eviction keeps the counts but not the states.
    if (u.frames[frame_index].evict_possible)
      states_known = 1'b0;
    since_frame_reads.delete();
    arc_beats_at[frame_index] = u_arc.beats;
    sample.final_pass = 1'b0;
    sample.utterance = utterance_index;
    sample.frame = frame_index;
    sample.from = cycle + 4;
    sample.in_sync = in_sync;
    sample.phases = phases.frame_end(utterance_index, frame_index, cycle);
    check_queue_empty(frame_index);
    samples.push_back(sample);
    frame_index++;
  endfunction

  function automatic void check_store_clear();
    int left;
    if (!memory_probes)
      return;
    left = 0;
    for (int b = 0; b < BANKS; b++)
      for (int row = 0; row < 256; row++)
        if (!cleared[b][row] || token_word(b, 8'(row)) != '0)
          left++;
    if (left != 0)
      fail($sformatf("%0d token words not cleared after a core reset", left));
  endfunction

  // best, cutoff, pruned arcs and the kept tokens of the next half, against the model
  // At a frame end every push has entered the queue, every entry has been popped, and no slot
  // of the next half is marked queued.
  function automatic void check_queue_empty(int frame);
    bit [7:0] tag;
    int half;
    tag = 8'(frame + 1);
    half = (frame + 1) % 2;
    foreach (inq_sets[slot])
      if (inq_sets[slot] != 0)
        fail($sformatf("utterance %0d frame %0d: slot %0d had its in-queue bit set without a queue entry",
                       utterance_index, frame, slot));
    inq_sets.delete();
    for (int slot = 0; slot < SLOTS; slot++) begin
      bit [63:0] word;
      word = token_word(slot % 8, {1'(half), 7'(slot / 8)});
      if (word[55] && word[63:56] == tag && word[54])
        fail($sformatf("utterance %0d frame %0d: slot %0d still queued after the frame", utterance_index, frame,
                       slot));
    end
  endfunction

  function automatic void check_next_frame(sample_t sample, frame_result fr);
    bit exact;
    bit [23:0] cutoff_now;
    bit [7:0] tag;
    int half;
    tag = 8'(sample.frame + 1);
    half = (sample.frame + 1) % 2;
    cutoff_now = design_cutoff;
    if (best_known && sample.phases.pruned != 0 && sample.phases.pruned_least <= cutoff_now)
      fail($sformatf("utterance %0d frame %0d: an arc of cost %0d pruned, cutoff %0d", sample.utterance, sample.frame,
                     sample.phases.pruned_least, cutoff_now));
    if (!in_sync)
      return;
    if (best_known && design_best != fr.best_next)
      fail($sformatf("utterance %0d frame %0d: best(f+1) %0d, model %0d", sample.utterance, sample.frame,
                     design_best, fr.best_next));
    exact = sample_values[1] == 0 && fr.evictions == 0;
    if (!exact)
      return;
    if (best_known && cutoff_now != fr.cutoff_next)
      fail($sformatf("utterance %0d frame %0d: cutoff(f+1) %0d, model %0d", sample.utterance, sample.frame,
                     cutoff_now, fr.cutoff_next));
    if (memory_probes) begin
      bit [23:0] found[int];
      for (int slot = 0; slot < SLOTS; slot++) begin
        bit [63:0] word;
        bit [23:0] cost;
        int state;
        word = token_word(slot % 8, {1'(half), 7'(slot / 8)});
        cost = word[23:0];
        state = int'(word[39:24]);
        if (!word[55] || word[63:56] != tag)
          continue;
        if (cost <= fr.cutoff_next)
          found[state] = cost;
      end
      foreach (found[state])
        if ((!fr.kept_next.exists(state) || fr.kept_next[state] != found[state]))
          fail($sformatf("utterance %0d frame %0d: state %0d kept at cost %0d, model %s", sample.utterance,
                         sample.frame, state, found[state],
                         fr.kept_next.exists(state) ? $sformatf("%0d", fr.kept_next[state]) : "none"));
      foreach (fr.kept_next[state])
        if (!found.exists(state))
          fail($sformatf("utterance %0d frame %0d: state %0d at cost %0d missing from the store", sample.utterance,
                         sample.frame, state, fr.kept_next[state]));
      compared_stores++;
    end
  endfunction

  function automatic void check_frame_figures(sample_t sample);
    utterance_result u;
    frame_result fr;
    int f;
    int frame_drops;
    bit evicted;
    u = model.utterances[sample.utterance];
    f = sample.frame;
    fr = u.frames[f];
    dut_kept[f] = sample_values[0];
    dut_evictions[f] = sample_values[1];
    dut_misses[f] = sample_values[2];
    if (model == workload_model && sample.utterance == workload_utterance)
      workload_phases[f] = sample.phases;
    check_next_frame(sample, fr);
    if (planned_misses.exists(sample.utterance) && planned_misses[sample.utterance].exists(f) &&
        sample_values[2] != planned_misses[sample.utterance][f])
      fail($sformatf("utterance %0d frame %0d: %0d epsilon misses, %0d expected", sample.utterance, f,
                     sample_values[2], planned_misses[sample.utterance][f]));

    if (in_sync) begin
      compared_kept++;
      if (sample_values[0] != saturate(fr.kept))
        fail($sformatf("utterance %0d frame %0d: tokens kept %0d, model %0d (best %0d cutoff %0d)",
                       sample.utterance, f, sample_values[0], fr.kept, fr.best, fr.cutoff));
      if (u.deterministic_evictions) begin
        if (sample_values[1] != saturate(fr.evictions))
          fail($sformatf("utterance %0d frame %0d: evictions %0d, model %0d", sample.utterance, f,
                         sample_values[1], fr.evictions));
      end else if (!fr.evict_possible && sample_values[1] != 0) begin
        fail($sformatf("utterance %0d frame %0d: %0d evictions where no order of updates evicts",
                       sample.utterance, f, sample_values[1]));
      end
    end else if (fr.kept >= 100) begin
      // After an eviction the count depends on the order of updates. It is held
      // to a band twice as wide as the spread seen over the workload's seeds,
      // and to the cap where the model's first bin stays well under it.
      if (sample_values[0] * 4 < fr.kept * 3 || sample_values[0] * 4 > fr.kept * 5)
        fail($sformatf("utterance %0d frame %0d: tokens kept %0d, outside 25%% of the model's %0d", sample.utterance,
                       f, sample_values[0], fr.kept));
      if (f > 0 && u.frames[f - 1].bin0 * 2 < int'(u.frames[f - 1].settings.max_active) &&
          sample_values[0] > int'(u.frames[f - 1].settings.max_active))
        fail($sformatf("utterance %0d frame %0d: tokens kept %0d, over the maximum of %0d", sample.utterance, f,
                       sample_values[0], u.frames[f - 1].settings.max_active));
    end

    if (sample_values[3] < drops_before)
      fail($sformatf("records dropped fell from %0d to %0d", drops_before, sample_values[3]));
    frame_drops = sample_values[3] - drops_before;
    drops_before = sample_values[3];
    if (sample_dropped != (sample_values[3] != 0))
      fail($sformatf("status_dropped %0d with %0d records dropped", sample_dropped, sample_values[3]));

    evicted = (sample_values[1] != 0 || fr.evictions != 0);
    if (u.deterministic_evictions && sample_values[1] == saturate(fr.evictions))
      evicted = 1'b0;
    if (evicted)
      in_sync = 1'b0;
    if (sample_values[1] != 0 || fr.evictions != 0)
      states_lost = 1'b1;
    states_known = in_sync && !states_lost;
    rec_exact[f] = 1'b0;
    count_exact[f] = 1'b0;
    if (in_sync) begin
      if (frame_drops == 0 && fr.records_dropped == 0)
        rec_exact[f] = 1'b1;
      else if (fr.alloc_exact) begin
        if (frame_drops != fr.records_dropped)
          fail($sformatf("utterance %0d frame %0d: %0d records dropped, model %0d", sample.utterance, f,
                         frame_drops, fr.records_dropped));
        count_exact[f] = fr.all_confirmable;
      end
    end
  endfunction

  function automatic void check_final_figures(sample_t sample);
    utterance_result u;
    u = model.utterances[sample.utterance];
    if (sample.in_sync && sample_values[0] != saturate(u.final_kept))
      fail($sformatf("utterance %0d final pass: tokens kept %0d, model %0d", sample.utterance, sample_values[0],
                     u.final_kept));
  endfunction

  // record image of an utterance
  function automatic void check_records(utterance_result u, bit complete);
    record_t by_index[int];
    record_t dut_frame[int][$];
    int count;
    int last_frame;
    count = u_bp.written.size();
    foreach (u_bp.written[i]) begin
      bit [39:0] offset;
      int k;
      offset = u_bp.written[i].address - u.bp_base;
      if (u_bp.written[i].address < u.bp_base || offset[2:0] != 0 || (complete && offset >= 40'(8 * count))) begin
        fail($sformatf("utterance %0d: record written at %h, base %h, %0d records", u.index,
                       u_bp.written[i].address, u.bp_base, count));
        continue;
      end
      k = int'(offset >> 3);
      if (by_index.exists(k))
        fail($sformatf("utterance %0d: record %0d written twice", u.index, k));
      by_index[k] = u_bp.written[i].data;
    end
    u_bp.written.delete();
    last_frame = 0;
    foreach (by_index[k]) begin
      record_t r;
      r = by_index[k];
      if (int'(r.frame) < last_frame)
        fail($sformatf("utterance %0d: record %0d of frame %0d after frame %0d", u.index, k, r.frame, last_frame));
      last_frame = int'(r.frame);
      if (int'(r.frame) >= u.frames.size()) begin
        fail($sformatf("utterance %0d: record %s of a frame not decoded", u.index, record_text(r)));
        continue;
      end
      if (!arc_in_graph(u.frames[r.frame].settings.wfst_base, r))
        fail($sformatf("utterance %0d: record %s has no word-end arc", u.index, record_text(r)));
      dut_frame[int'(r.frame)].push_back(r);
    end

    foreach (u.frames[g]) begin
      frame_result fr;
      record_t expected[$];
      record_t seen[$];
      fr = u.frames[g];
      if (!complete && !rec_exact.exists(g))
        continue;
      foreach (fr.confirmed[i])
        if (!fr.tie_dest.exists(int'(fr.confirmed[i].dest)))
          expected.push_back(fr.confirmed[i]);
      if (dut_frame.exists(g)) begin
        record_t written_records[$];
        written_records = dut_frame[g];
        foreach (written_records[i])
          if (!fr.tie_dest.exists(int'(written_records[i].dest)))
            seen.push_back(written_records[i]);
      end
      if (rec_exact.exists(g) && rec_exact[g] && (complete || g + 1 < frame_index)) begin
        compared_record_frames++;
        compared_records += expected.size();
        foreach (seen[i]) begin
          int at[$];
          at = expected.find_first_index(x) with (x == seen[i]);
          if (at.size() == 0)
            fail($sformatf("utterance %0d frame %0d: record %s not in the model", u.index, g, record_text(seen[i])));
          else
            expected.delete(at[0]);
        end
        if (complete)
          foreach (expected[i])
            fail($sformatf("utterance %0d frame %0d: record %s missing", u.index, g, record_text(expected[i])));
      end else if (count_exact.exists(g) && count_exact[g] && complete) begin
        compared_record_frames++;
        foreach (seen[i])
          if (!fr.is_candidate(seen[i]))
            fail($sformatf("utterance %0d frame %0d: record %s not a candidate", u.index, g, record_text(seen[i])));
        if (seen.size() != expected.size())
          fail($sformatf("utterance %0d frame %0d: %0d records, model %0d", u.index, g, seen.size(),
                         expected.size()));
      end
    end
  endfunction

  function automatic void utterance_done();
    utterance_result u;
    sample_t sample;
    u = current_utterance();
    done_count++;
    u_source.done_seen = done_count;
    if (u == null && lone_end_at < 0) begin
      lone_end_at = cycle;
      return;
    end
    if (u == null) begin
      fail("status_done rose with no utterance expected");
      return;
    end
    if (!u.ended)
      fail($sformatf("utterance %0d done, but the model has no end for it", utterance_index));
    if (frame_index != u.frames.size())
      fail($sformatf("utterance %0d done after %0d frames, model %0d", utterance_index, frame_index, u.frames.size()));
    // confirmed records after evictions, within a band of the model's count
    if (!in_sync && u.records.size() >= 20 &&
        (u_bp.written.size() * 2 < u.records.size() || u_bp.written.size() * 2 > u.records.size() * 3))
      fail($sformatf("utterance %0d: %0d records written, model %0d", utterance_index, u_bp.written.size(),
                     u.records.size()));
    check_records(u, 1'b1);
    sample.final_pass = 1'b1;
    sample.utterance = utterance_index;
    sample.frame = -1;
    sample.from = cycle + 4;
    sample.in_sync = in_sync;
    samples.push_back(sample);
    if (model == workload_model && utterance_index == workload_utterance) begin
      workload_end_at = frame_end_at;
      workload_beats_at = arc_beats_at;
      workload_misses = dut_misses;
      workload_kept = dut_kept;
      workload_evictions = dut_evictions;
    end
    $display("utterance %0d of %s done: %0d frames, %0d records, %0d tokens kept compared so far", utterance_index,
             model.name, frame_index, u.records.size(), compared_kept);
    closed_end_at = frame_end_at;
    utterance_index++;
    new_utterance_state();
  endfunction

  function automatic void core_reset_seen();
    utterance_result u;
    u = current_utterance();
    if (u != null && u_bp.written.size() != 0)
      check_records(u, 1'b0);
    u_bp.written.delete();
    u_arc.fetched.delete();
    phases.reset();
    inq_sets.delete();
    samples.delete();
    sample_have = '0;
    done_pending = 1'b0;
    held_valid = '0;
    held_mismatch = -1;
    in_utterance_frames = 1'b0;
    error_allowed = 1'b0;
    u_bp.error_responses = 0;
  endfunction

  always @(negedge core_clk) begin
    cycle++;
    if (core_rst_n && !in_reset)
      phases.step(probe, cycle);
    for (int q = 0; q < 2; q++)
      if (pair_written[1 - q] && pair_walk_read[q])
        fill_beside_walk[q]++;
    pair_written = '0;
    pair_walk_read = '0;
    if (!core_rst_n) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_edges = 0;
        core_reset_seen();
      end
      if (reset_edges >= 1) begin
        if (status_idle !== 1'b1 || status_done !== 1'b0 || status_error !== 1'b0 || status_dropped !== 1'b0 ||
            status_frame !== 8'd0 || status_stat !== 10'd0 || status_stat_sel !== 2'd0)
          fail($sformatf("status outputs in reset: idle %b done %b error %b dropped %b frame %0d stat %0d sel %0d",
                         status_idle, status_done, status_error, status_dropped, status_frame, status_stat,
                         status_stat_sel));
      end
    end else begin
      if (in_reset) begin
        in_reset = 1'b0;
        release_edges = 0;
        seen_score_ready = 1'b0;
        seen_rready = 1'b0;
        seen_bready = 1'b0;
        previous_frame = 8'd0;
        previous_done = 1'b0;
        inq_sets.delete();
      end
      monitor_step();
    end
  end

  function automatic void monitor_step();
    if (release_edges <= 4) begin
      seen_score_ready |= score_ready;
      seen_rready |= arc_axi_rready;
      seen_bready |= bp_axi_bready;
      if (release_edges == 4 && !(seen_score_ready && seen_rready && seen_bready))
        fail($sformatf("readies after release: score %0d r %0d b %0d", seen_score_ready, seen_rready, seen_bready));
    end
    if (release_edges >= 6 && status_stat_sel != previous_sel + 2'd1)
      fail($sformatf("status_stat_sel went from %0d to %0d", previous_sel, status_stat_sel));
    previous_sel = status_stat_sel;
    if (status_error && !error_allowed)
      fail("status_error set");

    while (u_arc.fetched.size() != 0) begin
      if (utterance_index == held_lines_utterance && frame_index >= 3 &&
          u_arc.fetched[0] >= held_lines_base + EPS_OFFSET && u_arc.fetched[0] < held_lines_base + 2 * EPS_OFFSET)
        held_lines_reads++;
      if (keep_first_fetches)
        first_fetches.push_back(u_arc.fetched[0]);
      since_frame_reads.push_back(u_arc.fetched[0]);
      check_fetch(u_arc.fetched.pop_front());
    end

    // frame figures held between frame ends
    if (status_stat_sel != 2'd3 && held_valid[status_stat_sel] && int'(status_stat) != held[status_stat_sel] &&
        !(status_stat_sel == 2'd0 && current_utterance() != null && frame_index >= current_utterance().frames.size()) &&
        held_mismatch < 0)
      held_mismatch = cycle;
    if (held_mismatch >= 0 && cycle - held_mismatch > 3) begin
      fail($sformatf("status_stat %0d changed from %0d to %0d between frame ends, %0d cycles after frame %0d ended",
                     status_stat_sel, held[status_stat_sel], status_stat, cycle - frame_end_at[frame_index - 1],
                     frame_index - 1));
      held_mismatch = -1;
      held_valid = '0;
    end

    if (status_frame != previous_frame) begin
      held_valid = '0;
      held_mismatch = -1;
      last_progress = cycle;
      if (status_frame == previous_frame + 8'd1)
        frame_end();
      else if (!(status_frame == 8'd0 && frame_index == 0))
        fail($sformatf("status_frame jumped from %0d to %0d", previous_frame, status_frame));
    end
    previous_frame = status_frame;
    if (status_done && !previous_done) begin
      last_progress = cycle;
      done_pending = 1'b1;
      in_utterance_frames = 1'b0;
      held_valid = '0;
      held_mismatch = -1;
    end
    previous_done = status_done;
    if (in_utterance_frames && status_idle)
      fail("status_idle high while an utterance is decoded");

    // closed after its last frame's figures
    if (done_pending && samples.size() == 0) begin
      done_pending = 1'b0;
      utterance_done();
    end

    if (samples.size() != 0 && cycle >= samples[0].from) begin
      sample_values[status_stat_sel] = int'(status_stat);
      sample_have[status_stat_sel] = 1'b1;
      if (status_stat_sel == 2'd3)
        sample_dropped = status_dropped;
      if (sample_have == 4'hF) begin
        if (samples[0].final_pass)
          check_final_figures(samples[0]);
        else begin
          check_frame_figures(samples[0]);
          for (int i = 0; i < 3; i++)
            held[i] = sample_values[i];
          held_valid = 3'b111;
        end
        void'(samples.pop_front());
        sample_have = '0;
      end
    end

    if (cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("no frame ended and no utterance finished for %0d cycles", STALL_LIMIT));
      show_state();
      finish_run();
    end
    if (cycle > deadline) begin
      fail($sformatf("run passed its limit of %0d cycles", deadline));
      finish_run();
    end
  endfunction

  function automatic void show_state();
    $display("state: utterance %0d frame %0d, status_frame %0d done %0d idle %0d, score_ready %0d, %0d beats and %0d frames taken, source busy %0d",
             utterance_index, frame_index, status_frame, status_done, status_idle, score_ready, u_source.beats_taken,
             u_source.frames_taken, u_source.busy());
    $display("state: %0d reads outstanding, arvalid %0d rvalid %0d rready %0d, %0d reads and %0d beats so far",
             u_arc.outstanding.size(), arc_axi_arvalid, arc_axi_rvalid, arc_axi_rready, u_arc.reads, u_arc.beats);
    begin
      int most;
      int lines;
      bit [39:0] worst;
      most = 0;
      lines = 0;
      foreach (u_arc.read_count[a]) begin
        lines++;
        if (u_arc.read_count[a] > most) begin
          most = u_arc.read_count[a];
          worst = a;
        end
      end
      $display("state: %0d lines read, line %h read %0d times", lines, worst, most);
    end
    if (since_frame_reads.size() != 0) begin
      int count[bit [39:0]];
      int most;
      bit [39:0] worst;
      most = 0;
      foreach (since_frame_reads[i])
        count[since_frame_reads[i]] = count.exists(since_frame_reads[i]) ? count[since_frame_reads[i]] + 1 : 1;
      foreach (count[a])
        if (count[a] > most) begin
          most = count[a];
          worst = a;
        end
      $display("state: since the last frame end (cycle %0d) %0d reads of %0d lines, line %h %0d times",
               frame_end_at.exists(frame_index - 1) ? frame_end_at[frame_index - 1] : 0,
               since_frame_reads.size(), count.size(), worst, most);
    end
    foreach (u_arc.recent[i])
      if (i >= u_arc.recent.size() - 24)
        $display("state: recent read of line %h", u_arc.recent[i]);
    foreach (u_arc.outstanding[i])
      $display("state: read id %0d line %h due at %0d, now %0d", u_arc.outstanding[i].id, u_arc.outstanding[i].address,
               u_arc.outstanding[i].due, u_arc.cycle);
    $display("state: awvalid %0d wvalid %0d bvalid %0d bready %0d, %0d bursts and %0d records so far",
             bp_axi_awvalid, bp_axi_wvalid, bp_axi_bvalid, bp_axi_bready, u_bp.bursts_taken, u_bp.records);
  endfunction

  // sequencing

  task automatic core_reset_assert();
    @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b0;
    wait (in_reset);
  endtask

  task automatic core_reset_release(int cycles);
    repeat (cycles) @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset(int cycles);
    @(negedge ring_clk);
    #(ring_period_ns * 0.2);
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    @(negedge ring_clk);
    #(ring_period_ns * 0.1);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_done(int count, int limit);
    longint limit_cycle;
    limit_cycle = cycle + limit;
    while (done_count < count && cycle < limit_cycle)
      @(negedge core_clk);
    if (done_count < count) begin
      fail($sformatf("%0d utterances done after %0d cycles, %0d expected", done_count, limit, count));
      show_state();
      finish_run();
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic void add_frames(stream s, rng random, int count, int low, int high);
    bit [15:0] scores[];
    repeat (count) begin
      random_scores(random, low, high, scores);
      s.frame(scores);
    end
  endfunction

  function automatic stream utterance_stream(frame_config_t c, rng random, int frames, int low, int high);
    stream s;
    s = new();
    s.configure(8'h7F, c);
    add_frames(s, random, frames, low, high);
    s.configure(8'h80, c);
    return s;
  endfunction

  // tests

  task automatic run_workload();
    graph g;
    int start;
    rng random;
    g = workload_graph(64'(seed), WFST_BASE, 8000, start);
    g.write(image);
    begin_segment("workload");
    workload_model = model;
    workload_utterance = 0;
    random = new(64'(seed) * 7 + 1);
    send(utterance_stream(make_settings(7000, 3500, 8, WFST_BASE, BP_BASE, 600, start), random, 20, 0, 3000));
    wait_done(1, 150000);
  endtask

  task automatic run_backpressure();
    graph g;
    int members[$];
    rng random;
    g = member_graph(64'(seed), WFST_BASE, 500, 12, 15, 2000, 1'b1, members);
    g.write(image);
    u_arc.arready_percent = 55;
    u_arc.slow_percent = 5;
    u_bp.awready_percent = 50;
    u_bp.wready_percent = 45;
    u_bp.response_delay = 25;
    u_source.valid_percent = 70;
    begin_segment("backpressure");
    random = new(64'(seed) + 11);
    send(utterance_stream(make_settings(20000, 8000, 9, WFST_BASE, BP_BASE + 40'h48, 300, members[0]), random, 9,
                          0, 2500));
    send(utterance_stream(make_settings(15000, 5000, 8, WFST_BASE, BP_BASE + BP_STEP + 40'h10, 450, members[0]),
                          random, 8, 0, 2500));
    wait_done(2, 120000);
  endtask

  task automatic run_core_reset();
    graph g;
    int members[$];
    rng random;
    frame_config_t c;
    stream s;
    g = member_graph(64'(seed), WFST_BASE, 400, 30, 10, 1500, 1'b1, members);
    g.write(image);
    random = new(64'(seed) + 5);
    c = make_settings(20000, 8000, 9, WFST_BASE, BP_BASE, 300, members[0]);
    u_bp.wready_percent = 35;
    u_bp.response_delay = 40;

    // every port in mid-transfer
    begin_segment("before first reset");
    send(utterance_stream(c, random, 14, 0, 2500));
    wait_for_reset_point(1);
    c.bp_base = BP_BASE + BP_STEP;
    restart_after_reset(utterance_stream(c, random, 6, 0, 2500), "after first reset", 6);

    // mid-frame, with status_error set
    u_bp.error_responses = 1;
    error_allowed = 1'b1;
    c.bp_base = BP_BASE + 2 * BP_STEP;
    send(utterance_stream(c, random, 10, 0, 2500));
    wait_for_reset_point(2);
    if (!status_error)
      fail("status_error not set by a failed write response");
    c.bp_base = BP_BASE + 3 * BP_STEP + 40'h18;
    c.shift = 4'd6;
    restart_after_reset(utterance_stream(c, random, 7, 0, 2500), "after second reset", 3);

    // write responses pending
    u_bp.response_delay = 120;
    c.bp_base = BP_BASE + 4 * BP_STEP;
    send(utterance_stream(c, random, 10, 0, 2500));
    wait_for_reset_point(3);
    u_bp.response_delay = 10;
    c.bp_base = BP_BASE + 5 * BP_STEP;
    restart_after_reset(utterance_stream(c, random, 6, 0, 2500), "after third reset", 10);

    // Alone, with only an end packet after it. The store is cleared all the same, and the end
    // reports done only once that clear is over.
    core_reset_assert();
    foreach (cleared[b, row])
      cleared[b][row] = 1'b0;
    u_source.flush();
    begin_segment("lone end");
    s = new();
    s.configure(8'h80, make_settings(0, 0, 0, 0, 0, 0, 0));
    send(s);
    lone_end_at = -1;
    core_reset_release(5);
    begin
      longint released;
      released = cycle;
      wait_cycles(600);
      if (lone_end_at < 0)
        fail("an end packet after a core reset reported no done");
      else if (lone_end_at - released < 256)
        fail($sformatf("an end packet reported done %0d cycles after a core reset, before the clear ended",
                       lone_end_at - released));
    end
    check_store_clear();

    // pops running beside the walk
    c.bp_base = BP_BASE + 6 * BP_STEP;
    send(utterance_stream(c, random, 10, 0, 2500));
    wait_for_reset_point(4);
    c.bp_base = BP_BASE + 7 * BP_STEP;
    restart_after_reset(utterance_stream(c, random, 6, 0, 2500), "after fourth reset", 4);
  endtask

  function automatic bit reset_point(int kind);
    case (kind)
      1: return u_bp.mid_burst && u_arc.outstanding.size() != 0 && u_source.mid_frame;
      2: return frame_index >= 3 && u_arc.outstanding.size() >= 2 && u_source.mid_frame && u_bp.error_responses_taken != 0;
      4: return frame_index >= 2 && u_arc.outstanding.size() != 0 && u_source.mid_frame &&
                (internal_probes ? probe.walk && probe.pops_busy : cycle - frame_end_at[frame_index - 1] >= 150);
      default: return u_bp.responses_pending() && frame_index >= 2;
    endcase
  endfunction

  // traffic that a reset is to cut
  task automatic wait_for_reset_point(int kind);
    longint limit_cycle;
    int done_before;
    limit_cycle = cycle + 40000;
    done_before = done_count;
    while (cycle < limit_cycle && done_count == done_before && !reset_point(kind))
      @(negedge core_clk);
    $display("core reset %0d at frame %0d: burst half sent %0d, reads outstanding %0d, frame half loaded %0d, write responses pending %0d, walk %0d, pops %0d",
             kind, frame_index, u_bp.mid_burst, u_arc.outstanding.size(), u_source.mid_frame, u_bp.responses_pending(),
             probe.walk, probe.pops_busy);
    if (!reset_point(kind))
      fail($sformatf("core reset %0d: the traffic to cut was not seen", kind));
    core_reset_assert();
  endtask

  // offered from the first cycle after release
  task automatic restart_after_reset(stream s, string name, int cycles);
    int done_before;
    u_source.flush();
    begin_segment(name);
    send(s);
    done_before = done_count;
    core_reset_release(cycles);
    wait_done(done_before + 1, 60000);
  endtask

  task automatic run_ring_reset();
    graph g;
    int members[$];
    rng random;
    g = member_graph(64'(seed), WFST_BASE, 450, 15, 15, 2000, 1'b1, members);
    g.write(image);
    begin_segment("ring reset");
    random = new(64'(seed) + 3);
    send(utterance_stream(make_settings(20000, 8000, 9, WFST_BASE, BP_BASE, 350, members[0]), random, 12, 0, 2500));

    // first while pops run beside the walk
    begin
      longint limit_cycle;
      limit_cycle = cycle + 20000;
      while (cycle < limit_cycle && !(frame_index >= 2 && (internal_probes ? probe.walk && probe.pops_busy :
                                                               cycle - frame_end_at[frame_index - 1] >= 150)))
        @(negedge core_clk);
      if (!internal_probes)
        $display("ring reset at frame %0d, 150 cycles into it", frame_index);
      else if (probe.walk && probe.pops_busy)
        $display("ring reset at frame %0d with pops beside the walk", frame_index);
      else
        fail("ring reset: no cycle with pops beside the walk");
      ring_reset(int'(random.range(2, 9)));
    end
    for (int i = 0; i < 4; i++) begin
      wait_cycles(int'(random.range(600, 2000)));
      ring_reset(int'(random.range(2, 9)));
    end
    wait_done(1, 80000);
  endtask

  task automatic run_epsilon();
    graph g;
    int members[$];
    int named[string];
    int start;
    rng random;
    stream s;
    bit [15:0] scores[];
    random = new(64'(seed) + 21);
    begin_segment("epsilon");

    // all tokens queued, in one bucket
    g = member_graph(64'(seed), WFST_BASE, 240, 5, 100, 300, 1'b1, members);
    g.write(image);
    send(utterance_stream(make_settings(30000, 30000, 15, WFST_BASE, BP_BASE, 1023, members[0]), random, 4, 0, 1500));

    // cache full before the pops
    g = member_graph(64'(seed) + 1, WFST_BASE + WFST_STEP, 900, 8, 25, 1500, 1'b1, members);
    g.write(image);
    send(utterance_stream(make_settings(20000, 8000, 9, WFST_BASE + WFST_STEP, BP_BASE + BP_STEP, 700, members[0]),
                          random, 8, 0, 2000));

    // queued slot taken over
    g = replacement_graph(64'(seed), WFST_BASE + 2 * WFST_STEP, start, named);
    g.write(image);
    model.deterministic_next = 1'b1;
    s = new();
    s.configure(8'h7F, make_settings(100000, 100000, 4, WFST_BASE + 2 * WFST_STEP, BP_BASE + 2 * BP_STEP, 1023, start));
    for (int f = 0; f < 3; f++) begin
      random_scores(random, 0, 3000, scores);
      scores[7] = 0;
      scores[8] = 0;
      scores[9] = 0;
      foreach (g.arcs[i])
        if (int'(g.arcs[i].src) == named["P1"])
          scores[g.arcs[i].ilabel] = 50;
      s.frame(scores);
    end
    s.configure(8'h80, make_settings(0, 0, 0, 0, 0, 0, 0));
    send(s);
    check_replacement(model.utterances[2], named);
    wait_done(3, 120000);

    // Epsilon lines fetched at the push and kept. Pops run beside the walk, so a pop in frame 2
    // may come before its first fill lands, but from frame 3 on the four lines are held and A
    // and B, on one direct-mapped index, must not evict each other: no miss, and no epsilon line
    // read again.
    u_arc.latency = 8;
    u_arc.latency_spread = 0;
    named.delete();
    g = prefetch_graph(64'(seed), WFST_BASE + 3 * WFST_STEP, start, named);
    g.write(image);
    s = new();
    s.configure(8'h7F, make_settings(20000, 20000, 8, WFST_BASE + 3 * WFST_STEP, BP_BASE + 3 * BP_STEP, 1023,
                                     start));
    for (int f = 0; f < 6; f++) begin
      random_scores(random, 0, 3000, scores);
      scores[1] = 0;
      scores[2] = 0;
      scores[3] = (f < 2) ? 16'hFFFF : 16'd0;
      s.frame(scores);
      if (f != 2)
        planned_misses[3][f] = 0;
    end
    s.configure(8'h80, make_settings(0, 0, 0, 0, 0, 0, 0));
    held_lines_base = WFST_BASE + 3 * WFST_STEP;
    held_lines_utterance = 3;
    send(s);
    wait_done(4, 20000);
    if (held_lines_reads != 0)
      fail($sformatf("prefetch case: %0d epsilon lines read again from frame 3 on", held_lines_reads));
    u_arc.latency = 60;
    u_arc.latency_spread = 20;
  endtask

  function automatic void check_replacement(utterance_result u, int named[string]);
    record_t r;
    if (u.frames.size() < 3 || u.frames[1].evictions != 1 || u.frames[2].kept != 6)
      fail("replacement case: the model does not see one eviction and six tokens");
    r.frame = 16'd1;
    r.word = 16'd4242;
    r.src = 16'(named["E"]);
    r.dest = 16'(named["F"]);
    if (u.frames[1].confirmed.size() != 1 || u.frames[1].confirmed[0] != r)
      fail("replacement case: the model does not confirm E to F");
  endfunction

  task automatic run_config();
    graph first;
    graph second;
    graph third;
    int members[$];
    rng random;
    stream s;
    bit [15:0] scores[];
    frame_config_t none;
    random = new(64'(seed) + 31);
    first = member_graph(64'(seed), WFST_BASE, 300, 20, 15, 2000, 1'b1, members);
    second = reweighted(first, WFST_BASE + WFST_STEP, 64'(seed) + 2, 2000);
    third = reweighted(first, WFST_BASE + 2 * WFST_STEP, 64'(seed) + 3, 2000);
    first.write(image);
    second.write(image);
    third.write(image);
    none = make_settings(0, 0, 0, 0, 0, 0, 0);
    begin_segment("configuration");

    // settings right behind the last frame
    s = new();
    s.configure(8'h7F, make_settings(20000, 6000, 9, WFST_BASE, BP_BASE, 200, members[0]));
    add_frames(s, random, 5, 0, 2500);
    s.configure(8'h80, none);
    s.configure(8'h7F, make_settings(18000, 9000, 8, WFST_BASE + WFST_STEP, BP_BASE + BP_STEP + 40'h8, 250, members[0]));

    // WFST base change, packet inside a frame
    add_frames(s, random, 3, 0, 2500);
    s.configure(8'h08, make_settings(0, 0, 0, WFST_BASE + 2 * WFST_STEP, 0, 0, 0));
    add_frames(s, random, 1, 0, 2500);
    random_scores(random, 0, 2500, scores);
    s.frame(scores, 100, config_beat(8'h01, make_settings(9000, 0, 0, 0, 0, 0, 0)));
    add_frames(s, random, 1, 0, 2500);
    s.configure(8'h80, none);

    // end after the last scores, nothing more
    s.configure(8'h7F, make_settings(16000, 7000, 8, WFST_BASE, BP_BASE + 2 * BP_STEP + 40'h30, 220, members[0]));
    add_frames(s, random, 4, 0, 2500);
    s.configure(8'h80, none);
    s.wait_done(3);

    // frames outside an utterance
    add_frames(s, random, 2, 0, 2500);
    s.idle(300);

    // next start in the packet that ends this one
    s.configure(8'h7F, make_settings(20000, 8000, 9, WFST_BASE + WFST_STEP, BP_BASE + 3 * BP_STEP, 300, members[0]));
    add_frames(s, random, 3, 0, 2500);
    s.configure(8'hFF, make_settings(19000, 8000, 9, WFST_BASE + 2 * WFST_STEP, BP_BASE + 4 * BP_STEP, 300, members[0]));
    add_frames(s, random, 3, 0, 2500);

    // a start right before the end, which the end cancels
    s.configure(8'h7F, make_settings(21000, 8000, 9, WFST_BASE, BP_BASE + 5 * BP_STEP, 300, members[0]));
    s.configure(8'h80, none);
    add_frames(s, random, 2, 0, 2500);
    s.configure(8'h80, none);
    send(s);
    if (model.utterances.size() != 5)
      fail($sformatf("configuration run: the model decodes %0d utterances", model.utterances.size()));
    wait_done(5, 120000);
  endtask

  task automatic run_collisions();
    graph g;
    int start;
    int members[$];
    rng random;
    stream s;
    random = new(64'(seed) + 41);
    g = collision_graph(64'(seed), WFST_BASE, start);
    g.write(image);
    begin_segment("collisions");
    send(utterance_stream(make_settings(200000, 200000, 12, WFST_BASE, BP_BASE, 1023, start), random, 7, 0, 4000));
    if (model.utterances[0].frames.size() == 7) begin
      if (model.utterances[0].frames[3].kept != 64 || model.utterances[0].frames[4].kept != 16)
        fail("collision case: frames 3 and 4 do not expand 64 and 16 tokens");
      for (int f = 0; f < 7; f++)
        if (model.utterances[0].frames[f].evict_possible)
          fail($sformatf("collision case: frame %0d could evict", f));
    end

    // random states
    g = member_graph(64'(seed) + 7, WFST_BASE + WFST_STEP, 500, 12, 12, 2500, 1'b0, members);
    g.write(image);
    send(utterance_stream(make_settings(20000, 8000, 9, WFST_BASE + WFST_STEP, BP_BASE + BP_STEP, 400, members[0]),
                          random, 8, 0, 2500));
    wait_done(2, 100000);
  endtask

  task automatic run_records();
    graph g;
    int start;
    int need[BANKS];
    int members[$];
    rng random;
    frame_result fr;
    int dropped;
    random = new(64'(seed) + 51);
    g = record_graph(64'(seed), WFST_BASE, start, need);
    g.write(image);
    begin_segment("records");
    u_bp.error_responses = 1;
    error_allowed = 1'b1;
    error_expected = 1'b1;
    send(utterance_stream(make_settings(500000, 500000, 14, WFST_BASE, BP_BASE + 40'h28, 1023, start), random, 6, 0,
                          3000));
    fr = model.utterances[0].frames[4];
    dropped = 0;
    foreach (need[b])
      dropped += (need[b] > REGION) ? need[b] - REGION : 0;
    if (fr.records_dropped != dropped || !fr.alloc_exact || !fr.all_confirmable)
      fail($sformatf("record case: the model drops %0d records in frame 4, expected %0d", fr.records_dropped,
                     dropped));

    // status_dropped cleared
    g = member_graph(64'(seed) + 3, WFST_BASE + WFST_STEP, 200, 25, 10, 2000, 1'b1, members);
    g.write(image);
    send(utterance_stream(make_settings(20000, 8000, 9, WFST_BASE + WFST_STEP, BP_BASE + BP_STEP, 200, members[0]),
                          random, 4, 0, 2500));
    wait_done(2, 100000);
  endtask

  task automatic run_long();
    graph g;
    int start;
    rng random;
    stream s;
    bit [15:0] scores[];
    random = new(64'(seed) + 61);
    g = long_graph(64'(seed), WFST_BASE, start);
    g.write(image);
    begin_segment("long");
    s = new();
    s.configure(8'h7F, make_settings(24'hFFFFFF, 24'hFFFFFF, 15, WFST_BASE, BP_BASE, 1023, start));
    for (int f = 0; f < 300; f++) begin
      scores = new[SCORES];
      for (int i = 0; i < 17; i++)
        scores[i] = 16'(random.range(20000, 40000));
      scores[4095] = 16'hFFFF;
      s.frame(scores);
    end
    s.configure(8'h80, make_settings(0, 0, 0, 0, 0, 0, 0));
    send(s);
    wait_done(1, 400000);
  endtask

  // The start state's four arcs reach token bank 3 together in frame 0, the first lane updates
  // that the bank arbitrates after the reset. The lanes take them in arc order and the bank in
  // round robin from lane 0, so the state of the first arc takes the window's first row, and
  // frame 1 walks it and reads its line first of the four.
  function automatic void check_first_grants(int start);
    bit [255:0] line;
    bit [39:0] expected[$];
    bit [39:0] seen[$];
    line = image.read(WFST_BASE + {start[15:0], 5'd0});
    for (int j = 0; j < 4; j++) begin
      arc_t arc;
      arc = line[64*j +: 64];
      if (arc.valid)
        expected.push_back(WFST_BASE + {arc.dest, 5'd0});
    end
    foreach (first_fetches[i])
      if (first_fetches[i] inside {expected} && !(first_fetches[i] inside {seen}))
        seen.push_back(first_fetches[i]);
    if (expected.size() != 4 || seen.size() != 4 || seen[0] != expected[0])
      fail($sformatf("lines of the start state's arcs read in order %p, arc order %p", seen, expected));
  endfunction

  // DR-19: every next cost of frame 3 lies in bin 5, which alone passes the cap. The lowest
  // occupied bin is kept, so the cutoff stays at 95, no arc is pruned and frame 4 expands all
  // 256 tokens, with best(4) the cheapest arc, which the per-frame check compares.
  task automatic run_one_bin();
    graph g;
    int start;
    rng random;
    stream s;
    bit [15:0] scores[];
    frame_result fr;
    int first;
    random = new(64'(seed) + 71);
    g = one_bin_graph(64'(seed), WFST_BASE, start);
    g.write(image);
    begin_segment("one bin");
    s = new();
    s.configure(8'h7F, make_settings(100000, 100000, 4, WFST_BASE, BP_BASE, 100, start));
    for (int f = 0; f < 6; f++) begin
      random_scores(random, 0, 3000, scores);
      scores[0] = 0;
      s.frame(scores);
    end
    s.configure(8'h80, make_settings(0, 0, 0, 0, 0, 0, 0));
    keep_first_fetches = 1'b1;
    first_fetches.delete();
    send(s);
    fr = model.utterances[0].frames[3];
    if (fr.best_next != 80 || fr.cutoff_next != 95 || fr.pruned != 0 || model.utterances[0].frames[4].kept != 256)
      fail($sformatf("one-bin case: the model gives best %0d, cutoff %0d, %0d pruned, %0d kept", fr.best_next,
                     fr.cutoff_next, fr.pruned, model.utterances[0].frames[4].kept));
    first = phases.frames.size();
    wait_done(done_count + 1, 30000);
    while (samples.size() != 0)
      @(negedge core_clk);
    for (int i = first; i < phases.frames.size(); i++)
      $display("one bin frame %0d: %0d arcs pruned, the cheapest at %0d", phases.frames[i].frame,
               phases.frames[i].pruned, phases.frames[i].pruned_least);
    keep_first_fetches = 1'b0;
    check_first_grants(start);
  endtask

  // Re-pushes during the walk. The monitor checks one queue entry for each slot and an empty
  // queue at every frame end, and the frame checks compare the kept tokens; the case itself must
  // push a popped slot again during the walk in every frame from 3 on.
  task automatic run_repush();
    graph g;
    int start;
    int first;
    rng random;
    stream s;
    bit [15:0] scores[];
    random = new(64'(seed) + 81);
    g = repush_graph(64'(seed), WFST_BASE, start);
    g.write(image);
    begin_segment("re-push");
    first = phases.frames.size();
    s = new();
    s.configure(8'h7F, make_settings(100000, 100000, 6, WFST_BASE, BP_BASE, 1023, start));
    for (int f = 0; f < 8; f++) begin
      random_scores(random, 0, 3000, scores);
      scores[0] = 0;
      s.frame(scores);
    end
    s.configure(8'h80, make_settings(0, 0, 0, 0, 0, 0, 0));
    send(s);
    wait_done(done_count + 1, 40000);
    for (int i = first; i < phases.frames.size(); i++) begin
      frame_record_t r;
      r = phases.frames[i];
      $display("re-push frame %0d: %0d cycles, %0d pops, %0d repeated, %0d pushed again during the walk", r.frame,
               r.cycles, r.pops, r.repeated_pops, r.walk_repushes);
      if (internal_probes && r.frame >= 3 && r.walk_repushes == 0)
        fail($sformatf("re-push frame %0d: no slot pushed again during the walk after its pop", r.frame));
    end
  endtask

  // Every frame from 5 on repeats the last, and one resource carries all of its work: token
  // bank 3, with the walk and two port cycles for each update at most, or one score column, with
  // one read a cycle. A lane that waits on an unfair arbiter stalls the arcs sent to the others,
  // so a frame that runs long past that figure points at the arbiter.
  task automatic run_pressure();
    graph g;
    int members[$];
    stream s;
    bit [15:0] scores[];
    for (int i = 0; i < 5; i++) begin
      bit [39:0] base;
      int bank;
      bank = (i == 0) ? 3 : -1;
      base = WFST_BASE + i * WFST_STEP;
      g = pressure_graph(64'(seed) + i, base, bank, i - 1, bank >= 0 ? 100 : 128, members);
      g.write(image);
      begin_segment(bank >= 0 ? "token bank 3 pressure" : $sformatf("score column %0d pressure", i - 1));
      s = new();
      s.configure(8'h7F, make_settings(100000, 100000, 10, base, BP_BASE, 1023, members[0]));
      scores = new[SCORES];
      foreach (scores[j])
        scores[j] = 16'd200;
      for (int f = 0; f < 10; f++)
        s.frame(scores);
      s.configure(8'h80, make_settings(0, 0, 0, 0, 0, 0, 0));
      send(s);
      wait_done(done_count + 1, 40000);
      // the final pass figures belong to this segment's model
      while (samples.size() != 0)
        @(negedge core_clk);
      for (int f = 5; f < model.utterances[0].frames.size(); f++) begin
        int relaxations;
        int limit;
        longint span;
        relaxations = model.utterances[0].frames[f].relaxations();
        limit = (bank >= 0) ? 2 * relaxations + ROWS + 96 : relaxations + 96;
        span = closed_end_at[f] - closed_end_at[f - 1];
        $display("%s frame %0d: %0d cycles for %0d relaxations, limit %0d", model.name, f, span, relaxations,
                 limit);
        if (span > limit)
          fail($sformatf("%s frame %0d: %0d cycles, limit %0d", model.name, f, span, limit));
      end
    end
  endtask

  // results

  function automatic void report();
    utterance_result u;
    int frames;
    longint span;
    longint relaxations;
    longint beats;
    int misses;
    int evictions;
    if (workload_model == null || workload_model.utterances.size() == 0)
      return;
    u = workload_model.utterances[workload_utterance];
    frames = u.frames.size();
    if (!workload_end_at.exists(1) || !workload_end_at.exists(frames - 1)) begin
      fail("workload: frame ends not seen");
      return;
    end
    span = workload_end_at[frames - 1] - workload_end_at[1];
    relaxations = u.relaxations(2, frames - 1);
    beats = workload_beats_at[frames - 1] - workload_beats_at[1];
    misses = 0;
    evictions = 0;
    for (int f = 2; f < frames; f++) begin
      misses += workload_misses[f];
      evictions += workload_evictions[f];
      $display("frame %0d: %0d cycles, %0d relaxations, %0d tokens kept (model %0d), %0d evictions, %0d epsilon misses, %0d lines read",
               f, workload_end_at[f] - workload_end_at[f - 1], u.frames[f].relaxations(), workload_kept[f],
               u.frames[f].kept, workload_evictions[f], workload_misses[f],
               workload_beats_at[f] - workload_beats_at[f - 1]);
    end
    if (internal_probes) begin
      frame_record_t total;
      longint repeated;
      longint design_relaxations;
      repeated = 0;
      design_relaxations = 0;
      for (int f = 2; f < frames; f++)
        if (workload_phases.exists(f)) begin
          repeated += workload_phases[f].repeated_pops;
          design_relaxations += workload_phases[f].relaxations;
        end
      total = phases.report(workload_utterance, 2);
      for (int q = 0; q < 2 && memory_probes; q++) begin
        $display("%0d cycles with a walk read on arc macro pair %0d and a fill on the other", fill_beside_walk[q], q);
        if (fill_beside_walk[q] == 0)
          fail($sformatf("no walk read of arc macro pair %0d beside a fill of the other", q));
      end
      $display("FIGURE relax_design %0d", design_relaxations);
      $display("FIGURE relax_model %0d", relaxations);
      $display("FIGURE repeated_pops %0d", repeated);
    end
    $display("FIGURE relax_per_cycle %0.3f", real'(relaxations) / real'(span));
    $display("FIGURE arc_read_busy %0.3f", real'(beats) / real'(span));
    $display("FIGURE eps_misses %0d", misses);
    $display("FIGURE evictions %0d", evictions);
  endfunction

  function automatic void finish_run();
    errors += u_source.errors + u_arc.errors + u_bp.errors + u_ring.errors + phases.errors;
    foreach (seed_gaps[i])
      if (seed_gaps[i] < SEED_GAP)
        fail($sformatf("start token written %0d cycles after the clear's last write", seed_gaps[i]));
    if (u_ring.checks == 0)
      fail("ring never checked");
    $display("%0d cycles, %0d utterances done, %0d frames and %0d record frames (%0d records) compared exactly, %0d next halves compared",
             cycle, done_count, compared_kept, compared_record_frames, compared_records, compared_stores);
    $display("%0d lines read, at most %0d outstanding, %0d records written, %0d ring cycles checked", u_arc.reads,
             u_arc.most_outstanding, u_bp.records, u_ring.checks);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    image = new();
    u_arc.memory = image;
    deadline = 1000000;
    begin_segment("idle");

    // both resets, released apart
    #0.1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(posedge ring_clk);
    @(negedge ring_clk);
    #(ring_period_ns * 0.1);
    ring_rst_n = 1'b1;
    core_reset_release(12);
    wait_cycles(20);

    // about three times the cycles of a passing run, so that a slow run ends
    // well inside the time of the whole bench
    case (test_name)
      "workload": begin
        deadline = 200000;
        run_workload();
      end
      "backpressure": begin
        deadline = 80000;
        run_backpressure();
      end
      "core_reset": begin
        deadline = 80000;
        run_core_reset();
      end
      "ring_reset": begin
        deadline = 60000;
        run_ring_reset();
      end
      "epsilon": begin
        deadline = 150000;
        run_epsilon();
      end
      "config": begin
        deadline = 150000;
        run_config();
      end
      "collisions": begin
        deadline = 50000;
        run_collisions();
      end
      "records": begin
        deadline = 40000;
        run_records();
      end
      "pressure": begin
        deadline = 100000;
        run_pressure();
      end
      "closure": begin
        deadline = 60000;
        run_one_bin();
        run_repush();
      end
      "long": begin
        deadline = 250000;
        run_long();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // long enough for an utterance started against the model to show a frame
    wait_cycles(1500);
    if (u_source.busy())
      fail("stream not fully taken");
    if (u_arc.outstanding.size() != 0)
      fail("reads still outstanding at the end");
    if (u_bp.responses_pending() || u_bp.bursts.size() != 0 || u_bp.beats.size() != 0)
      fail("writes still open at the end");
    if (model.utterances.size() != utterance_index)
      fail($sformatf("%0d utterances expected in the last segment, %0d done", model.utterances.size(), utterance_index));
    if (!status_idle)
      fail("status_idle low at the end");
    if (error_expected && !status_error)
      fail("status_error not set by a failed write response");
    report();
    finish_run();
  end

  initial begin
    #400000;
    fail("watchdog");
    finish_run();
  end

endmodule
