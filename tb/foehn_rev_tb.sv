`timescale 1ns / 1ps

module foehn_rev_tb;
  import foehn_model::*;
  import foehn_workload::*;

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

  typedef struct {
    bit final_pass;
    int utterance;
    int frame;
    longint from;
    bit in_sync;
    bit [23:0] found[int];
  } sample_t;

  string test_name;
  string fault;
  int seed = 0;
  int errors = 0;
  longint cycle = 0;
  longint deadline = 0;
  line_memory image;
  decoder_model model;

  // token store image from the macro pins
  bit bank_seen[BANKS] = '{default: 1'b0};
  bit [63:0] shadow[BANKS][256] = '{default: '{default: '0}};
  longint written_at[BANKS][256] = '{default: '{default: -1}};
  longint read_at[BANKS][256] = '{default: '{default: -1000}};
  longint state_written[int];
  bit row_watched[int];
  longint row_reads[int][$];
  longint open_at = 0;
  int pin_writes = 0;

  // bank accesses and pops at the pins, kept only by the tests that time them
  typedef struct {
    longint at;
    bit write;
    bit [7:0] row;
  } pin_access_t;

  bit pin_log_on = 1'b0;
  pin_access_t pin_log[BANKS][$];
  longint writes_of[int][$];
  longint pops_of[int][$];

  // clear rows at the pins ahead of the start token
  int zero_rows[BANKS] = '{default: 0};
  longint last_zero_write = -1;
  int start_tokens = 0;

  // arc reads at the port
  longint read_cycle[bit [39:0]];
  int read_count[bit [39:0]];
  int no_miss_from = -1;
  longint last_r_beat = -100;
  longint r_held = 0;
  longint bank_accesses[BANKS] = '{default: 0};

  // arc read latency by address, for the reads that a test holds back
  int held_latency[bit [39:0]];
  int plain_latency = 20;

  // arc cache lines pending at a tag clear, and their fills after it
  typedef struct {
    int line;
    bit [39:0] address;
    bit at_port;
    longint cleared;
    longint filled;
  } late_fill_t;

  late_fill_t pending_at_clear[int];
  late_fill_t late_fills[$];
  int late_checks[$];
  int tag_clears = 0;
  int clears_in_flight = 0;

  // arc reads at the port by id, from the AR transfer to the R transfer
  typedef struct {
    bit [39:0] address;
    longint issued;
  } port_read_t;

  bit port_watch = 1'b0;
  port_read_t port_reads[int];
  port_read_t start_reads[int];
  port_read_t abandoned[int];
  longint landed_at[int];
  port_read_t reissued[int];
  longint utterance_start_at = -1;
  longint port_release_at = -1;
  longint first_offer_after_reset = -1;
  longint start_token_at = -1;
  int beats_offered_in_reset = 0;
  bit last_arvalid = 1'b0;
  bit [8:0] last_arid = '0;
  bit [39:0] last_araddr = '0;
  bit last_rready = 1'b0;
  bit last_rst_n = 1'b0;
  bit last_status_done = 1'b0;

  // monitor state
  bit in_reset = 1'b0;
  bit reset_applied = 1'b0;
  int reset_edges = 0;
  int release_edges = 0;
  bit seen_score_ready = 1'b0;
  bit seen_rready = 1'b0;
  bit seen_bready = 1'b0;
  longint first_offer_after_release = -1;
  longint released_at = -1;
  bit [1:0] previous_sel = '0;
  bit [7:0] previous_frame = '0;
  bit previous_done = 1'b0;
  bit done_pending = 1'b0;
  int done_count = 0;
  int utterance_index = 0;
  int frame_index = 0;
  bit in_sync = 1'b1;
  sample_t samples[$];
  int sample_values[4] = '{0, 0, 0, 0};
  bit [3:0] sample_have = '0;
  longint last_progress = 0;
  longint frame_end_at[int];
  int dut_kept[int];
  int dut_evictions[int];
  int compared_frames = 0;
  int compared_stores = 0;
  int compared_records = 0;

  // frame ends and tokens kept of the last utterance done
  longint closed_end_at[int];
  int closed_kept[int];

  // set by finish_run
  bit finished = 1'b0;

  // dones expected of utterances without a complete frame, which the model does not hold
  int bare_dones = 0;
  longint done_rose_at = -1;

  // packets taken and status_frame steps, by edge
  bit last_score_ready = 1'b0;
  bit [7:0] last_status_frame = '0;
  longint packets_taken[$];
  longint frame_stepped[int];

  // beats driven at the port by the test itself
  logic drive_valid = 1'b0;
  logic drive_cfg = 1'b0;
  logic drive_last = 1'b0;
  logic [255:0] drive_data = '0;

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

  // state of the given probe 0 slot whose bits 15:10 are u
  function automatic int state_with(int slot, int u);
    bit [15:0] s;
    bit [5:0] high;
    high = 6'(u);
    s[15:10] = high;
    s[9:0] = 10'(slot) ^ {high[3:0], high};
    return int'(s);
  endfunction

  function automatic bit [2:0] signature_of(int state);
    bit [15:0] s;
    s = 16'(state);
    return s[12:10] ^ s[15:13];
  endfunction

  // clocks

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

  // token bank pins

  function automatic bit fresh(int bank, int row);
    return written_at[bank][row] >= open_at;
  endfunction

  // A write of state s at probe k needs live other states of this frame on probes 0 to k-1,
  // and only probe 3 may take a slot from another live state.
  function automatic void check_probe_order(int bank, bit [7:0] row, bit [63:0] data, bit [63:0] old,
                                            bit old_fresh);
    bit [15:0] state;
    bit [9:0] h;
    int k;
    state = data[39:24];
    h = slot_hash(state);
    if (bank != int'(h[2:0])) begin
      fail($sformatf("state %0d written in bank %0d, its hash gives bank %0d", state, bank, h[2:0]));
      return;
    end
    k = (int'(row[6:0]) - int'(h[9:3]) + ROWS) % ROWS;
    if (k >= PROBES) begin
      fail($sformatf("state %0d written at row %0d, probe %0d of its window", state, row[6:0], k));
      return;
    end
    for (int j = 0; j < k; j++) begin
      bit [7:0] before_row;
      bit [63:0] word;
      before_row = {row[7], 7'(int'(h[9:3]) + j)};
      word = shadow[bank][before_row];
      if (!(fresh(bank, int'(before_row)) && word[55] && word[63:56] == data[63:56] && word[39:24] != state))
        fail($sformatf("state %0d written at probe %0d while probe %0d (bank %0d row %0d) holds %s", state, k, j,
                       bank, before_row, (fresh(bank, int'(before_row)) && word[55] && word[63:56] == data[63:56]) ?
                       $sformatf("state %0d", word[39:24]) : "no live token of this frame"));
    end
    if (old_fresh && old[55] && old[63:56] == data[63:56] && old[39:24] != state && k != PROBES - 1)
      fail($sformatf("state %0d replaced live state %0d at probe %0d", state, old[39:24], k));
  endfunction

  // The first token after a clear of every row is the start token, which may only be offered once
  // the store is idle and so reaches the pins at least 8 cycles after the last row of the clear.
  function automatic bit store_cleared();
    foreach (zero_rows[b])
      if (zero_rows[b] < 256)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void check_start_token(bit [63:0] data);
    bit cleared;
    cleared = store_cleared();
    zero_rows = '{default: 0};
    if (!cleared)
      return;
    start_tokens++;
    start_token_at = cycle;
    if (data[63:56] != 8'd0 || !data[55] || data[23:0] != 24'd0)
      fail($sformatf("first token after the clear is state %0d at cost %0d tag %0d, not a start token", data[39:24],
                     data[23:0], data[63:56]));
    if (fault == "start_gap")
      last_zero_write = cycle - 7;
    if (cycle - last_zero_write < 8)
      fail($sformatf("start token written %0d cycles after the last row of the clear", cycle - last_zero_write));
    else
      $display("start token written %0d cycles after the last row of the clear", cycle - last_zero_write);
  endfunction

  // Pin activity before the first reset is left out, as the macros and flops start from any
  // value and the bank pins are undefined until the reset has acted.
  function automatic void token_access(int bank, bit write, bit [7:0] row, bit [63:0] data);
    bit [63:0] old;
    bit old_fresh;
    int key;
    if (!reset_applied)
      return;
    key = bank * 256 + int'(row);
    bank_accesses[bank]++;
    if (pin_log_on)
      log_access(bank, write, row, data);
    if (!write) begin
      read_at[bank][row] = cycle;
      if (row_watched.exists(key))
        row_reads[key].push_back(cycle);
      return;
    end
    old = shadow[bank][row];
    old_fresh = fresh(bank, int'(row));
    shadow[bank][row] = data;
    written_at[bank][row] = cycle;
    if (data == '0) begin
      zero_rows[bank]++;
      last_zero_write = cycle;
    end
    if (data == '0 || in_reset)
      return;
    pin_writes++;
    check_start_token(data);
    if (cycle - read_at[bank][row] > 4)
      fail($sformatf("token bank %0d row %0d written %0d cycles after its last read", bank, row,
                     cycle - read_at[bank][row]));
    check_probe_order(bank, row, data, old, old_fresh);
    if (!state_written.exists(int'(data[39:24])))
      state_written[int'(data[39:24])] = cycle;
  endfunction

  // A pop reads its slot and writes the same word back with inq clear.
  function automatic void log_access(int bank, bit write, bit [7:0] row, bit [63:0] data);
    pin_access_t access;
    bit [63:0] old;
    access.at = cycle;
    access.write = write;
    access.row = row;
    pin_log[bank].push_back(access);
    if (!write || data == '0 || in_reset)
      return;
    old = shadow[bank][row];
    if (old[54] && data == {old[63:55], 1'b0, old[53:0]})
      pops_of[int'(data[39:24])].push_back(read_at[bank][row]);
    else
      writes_of[int'(data[39:24])].push_back(cycle);
  endfunction

  // arc cache probe

  function automatic bit line_valid(int line, bit [383:0] emit_valid, bit [63:0] eps_valid);
    if (line < 384)
      return emit_valid[line];
    return eps_valid[line - 448];
  endfunction

  // A line that was pending at a tag clear and is filled after it must stay invalid, since its
  // data may belong to the old WFST base. Stream lines have no valid flag and are only counted.
  function automatic void cache_step(bit running, bit tag_clear, bit fill, bit [8:0] fill_line, bit [511:0] pending,
                                     bit [383:0] emit_valid, bit [63:0] eps_valid);
    int line;
    if (!running || !reset_applied) begin
      pending_at_clear.delete();
      late_checks.delete();
      return;
    end

    // flags after the edge of a late fill
    foreach (late_checks[i]) begin
      bit valid;
      valid = line_valid(late_checks[i], emit_valid, eps_valid);
      if (fault == "late_fill")
        valid = 1'b1;
      if (valid)
        fail($sformatf("arc cache line %0d valid after a fill that landed after the tag clear", late_checks[i]));
    end
    late_checks.delete();

    line = int'(fill_line);
    if (fill && !tag_clear && pending_at_clear.exists(line)) begin
      late_fill_t late;
      late = pending_at_clear[line];
      late.filled = cycle;
      late_fills.push_back(late);
      pending_at_clear.delete(line);
      if (line < 384 || line >= 448)
        late_checks.push_back(line);
      if (late_fills.size() <= 8)
        $display("cycle %0d: line %0d filled %0d cycles after the tag clear of cycle %0d (address %s)", cycle, line,
                 cycle - late.cleared, late.cleared, late.at_port ? $sformatf("%h", late.address) : "not seen");
    end

    if (tag_clear) begin
      int at_port;
      tag_clears++;
      at_port = 0;
      pending_at_clear.delete();
      for (int l = 0; l < 512; l++) begin
        late_fill_t late;
        if (!pending[l] || (fill && l == line))
          continue;
        late.line = l;
        late.address = '0;
        late.at_port = 1'b0;
        late.cleared = cycle;
        late.filled = -1;
        foreach (u_arc.outstanding[i])
          if (int'(u_arc.outstanding[i].id) == l) begin
            late.address = u_arc.outstanding[i].address;
            late.at_port = 1'b1;
          end
        if (late.at_port)
          at_port++;
        pending_at_clear[l] = late;
      end
      if (pending_at_clear.size() != 0) begin
        clears_in_flight++;
        $display("cycle %0d: tag clear with %0d lines pending, %0d of them read at the port", cycle,
                 pending_at_clear.size(), at_port);
      end
    end
  endfunction

  always @(posedge core_clk) begin
    #(period_ns * 0.25);
    if (held_latency.size() != 0)
      u_arc.latency = (arc_axi_arvalid && held_latency.exists(arc_axi_araddr)) ? held_latency[arc_axi_araddr] :
                      plain_latency;
  end

  // Arc read port transfers, sampled a quarter period after the edge: arready and rvalid change
  // only at the falling edge, so a transfer at this edge is the last sample's arvalid or rready
  // with the present arready or rvalid. The subordinate is reset with the core, so the reads
  // outstanding at a core reset are abandoned.
  always @(posedge core_clk) begin
    #(period_ns * 0.25);
    if (port_watch)
      port_step();
    last_arvalid = arc_axi_arvalid;
    last_arid = arc_axi_arid;
    last_araddr = arc_axi_araddr;
    last_rready = arc_axi_rready;
    last_rst_n = core_rst_n;
    last_status_done = status_done;
  end

  // Score port transfers and status_frame steps, sampled as the arc read port above, since
  // score_ready and status_frame change at the edge and the score beats at the falling edge.
  always @(posedge core_clk) begin
    #(period_ns * 0.25);
    if (core_rst_n && score_valid && score_cfg && last_score_ready)
      packets_taken.push_back(cycle);
    if (status_frame != last_status_frame)
      frame_stepped[int'(status_frame)] = cycle;
    last_score_ready = score_ready;
    last_status_frame = status_frame;
  end

  function automatic void port_step();
    port_read_t r;
    int id;
    if (!core_rst_n) begin
      if (arc_axi_rvalid)
        beats_offered_in_reset++;
      if (fault != "reset_lines")
        port_reads.delete();
      return;
    end
    if (!last_rst_n) begin
      port_release_at = cycle;
      first_offer_after_reset = -1;
      return;
    end
    if (first_offer_after_reset < 0 && arc_axi_arvalid)
      first_offer_after_reset = cycle;

    // utterance start
    if (last_status_done && !status_done) begin
      utterance_start_at = cycle;
      start_reads = port_reads;
    end

    if (last_arvalid && arc_axi_arready) begin
      id = int'(last_arid);
      if (port_reads.exists(id))
        fail($sformatf("arid %0d issued again while its read of cycle %0d is outstanding", id, port_reads[id].issued));
      r.address = last_araddr;
      r.issued = cycle;
      port_reads[id] = r;
      if ((abandoned.exists(id) || landed_at.exists(id)) && !reissued.exists(id))
        reissued[id] = r;
    end else if (last_arvalid && !(arc_axi_arvalid && arc_axi_arid == last_arid && arc_axi_araddr == last_araddr)) begin
      fail($sformatf("AR offer of arid %0d withdrawn or changed before arready", last_arid));
    end

    if (arc_axi_rvalid && last_rready) begin
      id = int'(arc_axi_rid);
      if (!port_reads.exists(id))
        fail($sformatf("R beat taken for arid %0d, which has no read outstanding", id));
      port_reads.delete(id);
      if (start_reads.exists(id) && !landed_at.exists(id))
        landed_at[id] = cycle;
    end
  endfunction

  // live tokens of the next half written in this frame, within the model's cutoff. They go to
  // next_found and not to a ref argument, which keeps the simulator from inlining the function.
  bit [23:0] next_found[int];

  function automatic void collect_next(int frame, bit [23:0] cutoff);
    bit [7:0] tag;
    int half;
    tag = 8'(frame + 1);
    half = (frame + 1) % 2;
    next_found.delete();
    for (int slot = 0; slot < SLOTS; slot++) begin
      bit [7:0] row;
      bit [63:0] word;
      row = {1'(half), 7'(slot / BANKS)};
      word = shadow[slot % BANKS][row];
      if (!word[55] || word[63:56] != tag || !fresh(slot % BANKS, int'(row)))
        continue;
      if (word[23:0] <= cutoff) begin
        if (next_found.exists(int'(word[39:24])))
          fail($sformatf("frame %0d: state %0d live twice in the next half", frame, word[39:24]));
        next_found[int'(word[39:24])] = word[23:0];
      end
    end
  endfunction

  // monitor

  function automatic void begin_segment(string name);
    model = new(image, name);
    utterance_index = 0;
    new_utterance_state();
  endfunction

  function automatic void new_utterance_state();
    frame_index = 0;
    in_sync = 1'b1;
    frame_end_at.delete();
    dut_kept.delete();
    dut_evictions.delete();
    state_written.delete();
    foreach (row_reads[key])
      row_reads[key].delete();
  endfunction

  function automatic utterance_result current_utterance();
    if (model == null || utterance_index >= model.utterances.size())
      return null;
    return model.utterances[utterance_index];
  endfunction

  function automatic void send(stream s);
    int errors_before;
    errors_before = model.errors;
    s.apply(model);
    if (model.errors != errors_before)
      fail("reference model reported errors on this stream");
    u_source.add(s);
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
    frame_end_at[frame_index] = cycle;
    sample.final_pass = 1'b0;
    sample.utterance = utterance_index;
    sample.frame = frame_index;
    sample.from = cycle + 4;
    sample.in_sync = in_sync;
    collect_next(frame_index, u.frames[frame_index].cutoff_next);
    sample.found = next_found;
    samples.push_back(sample);
    open_at = cycle - 16;
    frame_index++;
  endfunction

  function automatic void check_frame(sample_t sample);
    utterance_result u;
    frame_result fr;
    int f;
    bit exact;
    u = model.utterances[sample.utterance];
    f = sample.frame;
    fr = u.frames[f];
    if (fault == "kept" && f == 2)
      fr.kept++;
    dut_kept[f] = sample_values[0];
    dut_evictions[f] = sample_values[1];
    if (fault == "epsilon_miss" && f == 1)
      sample_values[2]++;
    if (no_miss_from >= 0 && f >= no_miss_from && sample_values[2] != 0)
      fail($sformatf("utterance %0d frame %0d: %0d epsilon misses where every epsilon line was read ahead",
                     sample.utterance, f, sample_values[2]));
    if (!in_sync)
      return;
    compared_frames++;
    if (sample_values[0] != saturate(fr.kept))
      fail($sformatf("utterance %0d frame %0d: tokens kept %0d, model %0d", sample.utterance, f, sample_values[0],
                     fr.kept));
    if (u.deterministic_evictions) begin
      if (sample_values[1] != saturate(fr.evictions))
        fail($sformatf("utterance %0d frame %0d: evictions %0d, model %0d", sample.utterance, f, sample_values[1],
                       fr.evictions));
    end else if (!fr.evict_possible && sample_values[1] != 0) begin
      fail($sformatf("utterance %0d frame %0d: %0d evictions where no order of updates evicts", sample.utterance, f,
                     sample_values[1]));
    end
    exact = u.deterministic_evictions ? sample_values[1] == saturate(fr.evictions) :
            (sample_values[1] == 0 && fr.evictions == 0);
    if (!exact) begin
      in_sync = 1'b0;
      return;
    end

    // next half at the pins against the model
    foreach (sample.found[state])
      if (!fr.kept_next.exists(state) || fr.kept_next[state] != sample.found[state])
        fail($sformatf("utterance %0d frame %0d: state %0d kept at cost %0d, model %s", sample.utterance, f, state,
                       sample.found[state], fr.kept_next.exists(state) ? $sformatf("%0d", fr.kept_next[state]) :
                       "none"));
    foreach (fr.kept_next[state])
      if (!sample.found.exists(state))
        fail($sformatf("utterance %0d frame %0d: state %0d at cost %0d not written in this frame", sample.utterance,
                       f, state, fr.kept_next[state]));
    compared_stores++;
  endfunction

  // confirmed records against the model, as sets, without the destinations of ties
  function automatic void check_records(utterance_result u);
    record_t expected[$];
    record_t seen[$];
    bit addresses[bit [39:0]];
    foreach (u_bp.written[i]) begin
      record_t r;
      r = u_bp.written[i].data;
      if (addresses.exists(u_bp.written[i].address))
        fail($sformatf("utterance %0d: record address %h written twice", u.index, u_bp.written[i].address));
      addresses[u_bp.written[i].address] = 1'b1;
      if (int'(r.frame) >= u.frames.size()) begin
        fail($sformatf("utterance %0d: record %s of a frame not decoded", u.index, record_text(r)));
        continue;
      end
      if (!u.frames[r.frame].tie_dest.exists(int'(r.dest)))
        seen.push_back(r);
    end
    u_bp.written.delete();
    foreach (u.records[i])
      if (!u.frames[u.records[i].frame].tie_dest.exists(int'(u.records[i].dest)))
        expected.push_back(u.records[i]);
    if (!in_sync || u.drops != 0)
      return;
    foreach (seen[i]) begin
      int at[$];
      at = expected.find_first_index(x) with (x == seen[i]);
      if (at.size() == 0)
        fail($sformatf("utterance %0d: record %s not in the model", u.index, record_text(seen[i])));
      else
        expected.delete(at[0]);
    end
    foreach (expected[i])
      fail($sformatf("utterance %0d: record %s missing", u.index, record_text(expected[i])));
    compared_records += seen.size();
  endfunction

  function automatic void utterance_done();
    utterance_result u;
    sample_t sample;
    u = current_utterance();
    done_count++;
    u_source.done_seen = done_count;
    if (bare_dones > 0) begin
      bare_dones--;
      if (frame_index != 0)
        fail($sformatf("done after %0d frames where an utterance without a complete frame ends", frame_index));
      else
        $display("cycle %0d: utterance without a complete frame done", cycle);
      new_utterance_state();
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
    check_records(u);
    sample.final_pass = 1'b1;
    sample.utterance = utterance_index;
    sample.frame = -1;
    sample.from = cycle + 4;
    sample.in_sync = in_sync;
    samples.push_back(sample);
    $display("utterance %0d of %s done: %0d frames, %0d records, %0d lines outstanding", utterance_index, model.name,
             frame_index, u.records.size(), u_arc.outstanding.size());
    closed_end_at = frame_end_at;
    closed_kept = dut_kept;
    utterance_index++;
    new_utterance_state();
  endfunction

  function automatic void core_reset_seen();
    u_bp.written.delete();
    samples.delete();
    sample_have = '0;
    done_pending = 1'b0;
  endfunction

  always @(negedge core_clk) begin
    cycle++;
    if (!core_rst_n) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_applied = 1'b1;
        reset_edges = 0;
        core_reset_seen();
      end
      if (reset_edges >= 1 && (status_idle !== 1'b1 || status_done !== 1'b0 || status_error !== 1'b0 ||
                               status_dropped !== 1'b0 || status_frame !== 8'd0 || status_stat !== 10'd0 ||
                               status_stat_sel !== 2'd0))
        fail("status outputs not at their reset values in reset");
    end else begin
      if (in_reset) begin
        in_reset = 1'b0;
        release_edges = 0;
        released_at = cycle;
        first_offer_after_release = -1;
        seen_score_ready = 1'b0;
        seen_rready = 1'b0;
        seen_bready = 1'b0;
        previous_frame = 8'd0;
        previous_done = 1'b0;
        open_at = cycle;
      end
      monitor_step();
    end
  end

  function automatic void monitor_step();
    if (first_offer_after_release < 0 && score_valid)
      first_offer_after_release = cycle;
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
    if (status_error)
      fail("status_error set");
    if (arc_axi_rvalid && arc_axi_rready)
      last_r_beat = cycle;
    if (arc_axi_rvalid && !arc_axi_rready)
      r_held++;
    while (u_arc.fetched.size() != 0) begin
      bit [39:0] address;
      address = u_arc.fetched.pop_front();
      read_cycle[address] = cycle;
      read_count[address]++;
    end

    if (status_frame != previous_frame) begin
      last_progress = cycle;
      if (status_frame == previous_frame + 8'd1)
        frame_end();
      else if (!(status_frame == 8'd0 && frame_index == 0))
        fail($sformatf("status_frame jumped from %0d to %0d", previous_frame, status_frame));
    end
    previous_frame = status_frame;
    if (status_done && !previous_done) begin
      done_rose_at = cycle;
      last_progress = cycle;
      done_pending = 1'b1;
      open_at = cycle;
    end
    previous_done = status_done;

    if (done_pending && samples.size() == 0) begin
      done_pending = 1'b0;
      utterance_done();
    end

    if (samples.size() != 0 && cycle >= samples[0].from) begin
      sample_values[status_stat_sel] = int'(status_stat);
      sample_have[status_stat_sel] = 1'b1;
      if (sample_have == 4'hF) begin
        if (!samples[0].final_pass)
          check_frame(samples[0]);
        else if (samples[0].in_sync && sample_values[0] != saturate(model.utterances[samples[0].utterance].final_kept))
          fail($sformatf("utterance %0d final pass: tokens kept %0d, model %0d", samples[0].utterance,
                         sample_values[0], model.utterances[samples[0].utterance].final_kept));
        void'(samples.pop_front());
        sample_have = '0;
      end
    end

    if (cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("no frame ended and no utterance finished for %0d cycles", STALL_LIMIT));
      finish_run();
    end
    if (cycle > deadline) begin
      fail($sformatf("run passed its limit of %0d cycles", deadline));
      finish_run();
    end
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
      finish_run();
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // offered from the first cycle after release
  task automatic restart_after_reset(stream s, string name, int cycles);
    u_source.flush();
    begin_segment(name);
    send(s);
    core_reset_release(cycles);
    wait (!in_reset);
    wait_cycles(2);
    if (first_offer_after_release < 0 || first_offer_after_release > released_at + 1)
      fail($sformatf("first score beat offered %0d cycles after release", first_offer_after_release - released_at));
  endtask

  function automatic void add_frames(stream s, rng random, int count, int low, int high);
    bit [15:0] scores[];
    repeat (count) begin
      random_scores(random, low, high, scores);
      s.frame(scores);
    end
  endfunction

  // label 0 scores 0 in every frame, so the arcs on it always pass the beam
  function automatic stream label_zero_stream(int start, rng random, int frames);
    stream s;
    bit [15:0] scores[];
    s = new();
    s.configure(8'h7F, make_settings(100000, 100000, 10, WFST_BASE, BP_BASE, 1023, start));
    repeat (frames) begin
      random_scores(random, 0, 1000, scores);
      scores[0] = 16'd0;
      s.frame(scores);
    end
    s.configure(8'h80, make_settings(0, 0, 0, 0, 0, 0, 0));
    return s;
  endfunction

  function automatic stream utterance_stream(frame_config_t c, rng random, int frames, int low, int high);
    stream s;
    s = new();
    s.configure(8'h7F, c);
    add_frames(s, random, frames, low, high);
    s.configure(8'h80, c);
    return s;
  endfunction

  function automatic bit [15:0] gate(bit open, int value = 0);
    return open ? 16'(value) : 16'hFFFF;
  endfunction

  // tests

  // DR-29. P and P2 stay at cost 0 and, with at most two tokens kept, every other token is above
  // the cutoff and is never expanded. Their costs fall in the first histogram bin of a bin of the
  // slot state, so the cutoff lies in the bin below and the walk passes over their slots. A, B, C and D are written once early in the utterance and
  // left in the store. 256 frames later their tags come round: A is reached again at the same
  // cost, B at a higher one and C at a lower one, while the cap is lifted, so the model keeps
  // all three. D is not reached again and must not come back. Y is written in most frames and
  // stays above the cutoff throughout.
  task automatic run_stale_tags();
    graph g;
    slot_pool pool;
    stream s;
    bit [15:0] scores[];
    int start;
    int p;
    int p2;
    int a;
    int b;
    int c;
    int d;
    int y;
    int frames;
    rng random;
    frame_config_t settings;
    utterance_result u;
    random = new(64'(seed) + 91);
    g = new(WFST_BASE, 64'(seed) ^ 64'h29);
    pool = new(64'(seed) ^ 64'h2929);
    start = pool.take();
    p = pool.take();
    p2 = pool.take();
    a = pool.take();
    b = pool.take();
    c = pool.take();
    d = pool.take();
    y = pool.take();
    g.emitting(start, p, 0, 0);
    g.emitting(start, p2, 0, 0);
    g.emitting(p, p, 0, 0);
    g.emitting(p, a, 1, 2100, 1'b1, 101);
    g.emitting(p, b, 2, 2100, 1'b1, 102);
    g.emitting(p, c, 3, 2100, 1'b1, 103);
    g.emitting(p2, p2, 0, 0);
    g.emitting(p2, d, 4, 2100, 1'b1, 104);
    g.emitting(p2, y, 5, 2100);
    g.write(image);
    begin_segment("stale tags");
    frames = 264;
    settings = make_settings(20000, 20000, 8, WFST_BASE, BP_BASE, 2, start);
    s = new();
    s.configure(8'h7F, settings);
    for (int f = 0; f < frames; f++) begin
      bit quiet;
      if (f == 257) begin
        settings.max_active = 10'd1023;
        s.configure(8'h20, settings);
      end
      if (f == 261) begin
        settings.max_active = 10'd2;
        s.configure(8'h20, settings);
      end
      random_scores(random, 0, 3000, scores);
      quiet = (f >= 1 && f <= 4) || (f >= 257 && f <= 260);
      scores[0] = 16'd0;
      scores[1] = gate(f == 1 || f == 257);
      scores[2] = gate(f == 2 || f == 258, (f == 258) ? 100 : 0);
      scores[3] = gate(f == 3 || f == 259, (f == 3) ? 100 : 0);
      scores[4] = gate(f == 4);
      scores[5] = gate(!quiet);
      s.frame(scores);
    end
    s.configure(8'h80, settings);
    send(s);
    u = model.utterances[0];
    if (u.frames.size() != frames || u.frames[2].kept != 2 || u.frames[10].kept != 2 || u.frames[258].kept != 3 ||
        u.frames[259].kept != 3 || u.frames[260].kept != 3 || u.frames[261].kept != 2 ||
        u.frames[257].confirmed.size() != 1)
      fail("stale tag case: the model does not keep A, B and C after 256 frames and drop D");
    if (fault == "stale_tags")
      u.frames[261].kept = 3;
    wait_done(1, 190000);
  endtask

  // Two states on one probe 0 slot. The specification's signature, s[12:10] ^ s[15:13], is equal
  // for the pairs whose bits 15:10 differ by 9, 18 or 36, and the masks cover other short
  // signatures of bits 15:10 too. Pair windows put A and B of a pair on one slot, each reached
  // once, so B must go to probe 1 whatever its signature.
  // Eviction windows put S0 (the first of the pair) on probe 0 and S1 to S3 on their own slots
  // in the next three rows, so that E (the second of the pair), which arrives last through two
  // epsilon arcs from S0, passes probes 0 to 2 and must read probe 3. In the first window E is
  // cheaper than S3 and replaces it, in the second it is dropped.
  localparam int MASKS[28] = '{1, 2, 4, 8, 16, 32, 3, 5, 6, 9, 10, 12, 17, 18, 20, 24, 33, 34, 36, 40, 48, 7, 14, 28,
                               56, 11, 13, 21};

  task automatic run_signature();
    graph g;
    slot_pool pool;
    stream s;
    rng random;
    int start;
    int leaves[$];
    int pair_a;
    int pair_b;
    int home[2];
    int window[2][4];
    int late[2];
    int hop[2];
    bit [23:0] weights[2][4];
    int watch_key[2];
    utterance_result u;
    random = new(64'(seed) + 17);
    g = new(WFST_BASE, 64'(seed) ^ 64'h51);
    pool = new(64'(seed) ^ 64'h5151);

    // the pair, from the plusargs when given
    home[0] = slot_of(2, 40);
    pair_a = state_with(home[0], 5);
    pair_b = state_with(home[0], 5 ^ 9);
    if ($value$plusargs("pair_a=%d", pair_a) && $value$plusargs("pair_b=%d", pair_b)) begin
      if (slot_hash(16'(pair_a)) != slot_hash(16'(pair_b)) || pair_a == pair_b)
        fail($sformatf("pair %0d and %0d do not share a probe 0 slot", pair_a, pair_b));
      home[0] = int'(slot_hash(16'(pair_a)));
    end
    home[1] = slot_of(5, 80);
    if (home[1] % BANKS == home[0] % BANKS && (home[1] / BANKS - home[0] / BANKS + ROWS) % ROWS < 8)
      home[1] = slot_of(6, 80);
    weights = '{'{10, 20, 30, 3000}, '{10, 20, 30, 25}};
    for (int w = 0; w < 2; w++) begin
      for (int k = 0; k < 4; k++)
        pool.reserve(slot_of(home[w] % BANKS, home[w] / BANKS + k));
      window[w][0] = (w == 0) ? pair_a : state_with(home[1], 7);
      late[w] = (w == 0) ? pair_b : state_with(home[1], 7 ^ 36);
      for (int k = 1; k < 4; k++)
        window[w][k] = state_with(slot_of(home[w] % BANKS, home[w] / BANKS + k), 9 + k);
    end
    for (int w = 0; w < 2; w++)
      if (signature_of(window[w][0]) != signature_of(late[w]))
        $display("window %0d: signatures of %0d and %0d differ", w, window[w][0], late[w]);
    for (int w = 0; w < $size(MASKS); w++) begin
      pool.reserve(slot_of(w % BANKS, 8 + 2 * (w / BANKS)));
      pool.reserve(slot_of(w % BANKS, 9 + 2 * (w / BANKS)));
    end
    start = pool.take();
    emitting_tree(g, pool, random, start, 2, leaves);
    for (int w = 0; w < 2; w++) begin
      hop[w] = pool.take();
      for (int k = 0; k < 4; k++)
        g.emitting(leaves[w], window[w][k], 0, int'(weights[w][k]));
      g.epsilon(window[w][0], hop[w], 10);
      g.epsilon(hop[w], late[w], 10);
      watch_key[w] = (home[w] % BANKS) * 256 + 128 + (home[w] / BANKS + 3) % ROWS;
      row_watched[watch_key[w]] = 1'b1;
    end
    for (int w = 0; w < $size(MASKS); w++) begin
      int slot;
      int u0;
      slot = slot_of(w % BANKS, 8 + 2 * (w / BANKS));
      u0 = (11 * w) % 64;
      g.emitting(leaves[2 + w / 2], state_with(slot, u0), 0, 50);
      g.emitting(leaves[2 + w / 2], state_with(slot, u0 ^ MASKS[w]), 0, 60);
    end
    g.write(image);
    begin_segment("signature");
    model.deterministic_next = 1'b1;
    s = label_zero_stream(start, random, 4);
    send(s);
    u = model.utterances[0];
    if (u.frames.size() != 4 || u.frames[2].evictions != 2 || !u.frames[2].kept_next.exists(late[0]) ||
        u.frames[2].kept_next.exists(late[1]) || u.frames[2].kept_next.exists(window[0][3]) ||
        u.frames[2].kept_next.size() != 2 * $size(MASKS) + 10)
      fail($sformatf("signature case: the model gives %0d evictions and %0d tokens in frame 3", u.frames[2].evictions,
                     u.frames[2].kept_next.size()));
    while (frame_index < 3 && done_count == 0)
      @(negedge core_clk);

    // probe 3 read by the late state of each window, after the window was full
    for (int w = 0; w < 2; w++) begin
      longint full_at;
      int reads;
      full_at = -1;
      for (int k = 0; k < 4; k++)
        if (!state_written.exists(window[w][k]))
          fail($sformatf("window %0d: state %0d never written", w, window[w][k]));
        else if (state_written[window[w][k]] > full_at)
          full_at = state_written[window[w][k]];
      if (w == 0 && (!state_written.exists(late[w]) || state_written[late[w]] <= full_at))
        fail($sformatf("window 0: state %0d did not arrive after the window was full (case not reached)", late[w]));
      if (w == 1 && state_written.exists(late[w]))
        fail($sformatf("window 1: state %0d written over the cheaper probe 3 resident", late[w]));
      reads = 0;
      foreach (row_reads[watch_key[w]][i])
        if (row_reads[watch_key[w]][i] > full_at && row_reads[watch_key[w]][i] <= frame_end_at[2])
          reads++;
      if (fault == "signature")
        reads = 0;
      if (reads == 0)
        fail($sformatf("window %0d: probe 3 (bank %0d row %0d) not read after the window was full", w,
                       watch_key[w] / 256, watch_key[w] % 256));
      else
        $display("window %0d: probe 3 read %0d times after the window was full", w, reads);
    end
    wait_done(1, 40000);
  endtask

  // Pairs of states on one emitting line of the cache. Both states of a pair are expanded in
  // every frame, so the second misses a line used in the frame and its line is streamed. Every
  // arc reads its score from bank 0 of its set, so the lanes take about one arc a cycle while the
  // walk runs ahead of them and streamed lines land.
  function automatic int column_label(rng random);
    return int'(random.below(64)) * 64 + int'(random.below(16));
  endfunction

  function automatic graph credit_graph(bit [63:0] seed, bit [39:0] base, int pairs, ref int members[$]);
    graph g;
    rng random;
    bit slot_taken[int];
    g = new(base, seed ^ 64'h3D);
    random = new(seed);
    members.delete();
    while (members.size() < 2 * pairs) begin
      int first;
      int second;
      first = int'(random.below(65536));
      if (slot_taken.exists(int'(slot_hash(16'(first)))))
        continue;
      second = -1;
      for (int attempt = 0; attempt < 2000 && second < 0; attempt++) begin
        int s;
        s = (int'(random.below(512)) << 7) | (first % 128);
        if (s == first || (s >> 7) % 3 != (first >> 7) % 3 || slot_hash(16'(s)) == slot_hash(16'(first)) ||
            slot_taken.exists(int'(slot_hash(16'(s)))))
          continue;
        second = s;
      end
      if (second < 0)
        continue;
      slot_taken[int'(slot_hash(16'(first)))] = 1'b1;
      slot_taken[int'(slot_hash(16'(second)))] = 1'b1;
      members.push_back(first);
      members.push_back(second);
    end
    foreach (members[i])
      for (int k = 0; k < 4; k++)
        g.emitting(members[i], members[(4 * i + k + 1) % members.size()], column_label(random),
                   int'(random.below(400)), random.chance(5), int'(random.below(60000)));
    return g;
  endfunction

  // same arcs, other weights and labels in the same score bank
  function automatic graph credit_reweighted(graph from, bit [39:0] base, bit [63:0] seed);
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
      a.weight = 16'(random.below(3001));
      a.ilabel = 12'(column_label(random));
      g.arcs.push_back(a);
    end
    return g;
  endfunction

  // The lanes wait on one score bank while streamed lines land. A core
  // reset cuts a frame with reads outstanding and a line just delivered, and the next utterance
  // reads other weights for the same states at another base. The packet that ends it starts
  // a third utterance at a third base at once.
  task automatic run_stream_credit();
    graph first;
    graph second;
    graph third;
    int members[$];
    frame_config_t c;
    frame_config_t next;
    rng random;
    stream s;
    longint limit_cycle;
    random = new(64'(seed) + 23);
    first = credit_graph(64'(seed), WFST_BASE, 120, members);
    second = credit_reweighted(first, WFST_BASE + WFST_STEP, 64'(seed) + 1);
    third = credit_reweighted(first, WFST_BASE + 2 * WFST_STEP, 64'(seed) + 2);
    first.write(image);
    second.write(image);
    third.write(image);
    u_arc.latency = 20;
    u_arc.latency_spread = 60;
    c = make_settings(100000, 100000, 10, WFST_BASE, BP_BASE, 1023, members[0]);
    begin_segment("credit");
    send(utterance_stream(c, random, 10, 0, 2500));
    limit_cycle = cycle + 40000;
    while (cycle < limit_cycle && !(frame_index >= 3 && u_arc.outstanding.size() >= 4 && cycle - last_r_beat <= 1))
      @(negedge core_clk);
    $display("core reset at frame %0d: %0d reads outstanding, last line %0d cycles ago", frame_index,
             u_arc.outstanding.size(), cycle - last_r_beat);
    if (frame_index < 3 || u_arc.outstanding.size() < 4)
      fail("credit case: no frame with lines in flight to cut");
    core_reset_assert();

    c.wfst_base = WFST_BASE + WFST_STEP;
    c.bp_base = BP_BASE + BP_STEP;
    next = c;
    next.wfst_base = WFST_BASE + 2 * WFST_STEP;
    next.bp_base = BP_BASE + 2 * BP_STEP;
    s = new();
    s.configure(8'h7F, c);
    add_frames(s, random, 6, 0, 2500);
    s.configure(8'hFF, next);
    add_frames(s, random, 6, 0, 2500);
    s.configure(8'h80, next);
    restart_after_reset(s, "credit after reset", 5);
    if (fault == "credit")
      model.utterances[0].frames[3].kept++;
    wait_done(done_count + 2, 60000);
    u_arc.latency = 60;
    u_arc.latency_spread = 20;
  endtask

  // WFST base changes between frames and inside a frame, and back to the first base, with the
  // bucket shift changed twice between them, so that a walk reads bins written with another
  // shift. States stay active across the changes, so their lines were used in the frame before. Every state
  // that a frame with a new base expands must have its line read at that base since.
  task automatic run_base_change();
    graph graphs[3];
    int members[$];
    rng random;
    stream s;
    bit [15:0] scores[];
    bit [39:0] bases[4];
    utterance_result u;
    random = new(64'(seed) + 37);
    graphs[0] = member_graph(64'(seed), WFST_BASE, 300, 20, 15, 2000, 1'b1, members);
    graphs[1] = reweighted(graphs[0], WFST_BASE + WFST_STEP, 64'(seed) + 2, 2000);
    graphs[2] = reweighted(graphs[0], WFST_BASE + 2 * WFST_STEP, 64'(seed) + 3, 2000);
    foreach (graphs[i])
      graphs[i].write(image);
    u_arc.latency = 8;
    u_arc.latency_spread = 8;
    begin_segment("base change");
    s = new();
    s.configure(8'h7F, make_settings(20000, 8000, 9, WFST_BASE, BP_BASE, 400, members[0]));
    add_frames(s, random, 2, 0, 2500);
    s.configure(8'h04, make_settings(0, 0, 7, 0, 0, 0, 0));
    add_frames(s, random, 2, 0, 2500);
    s.configure(8'h08, make_settings(0, 0, 0, WFST_BASE + WFST_STEP, 0, 0, 0));
    add_frames(s, random, 1, 0, 2500);
    s.configure(8'h04, make_settings(0, 0, 10, 0, 0, 0, 0));
    add_frames(s, random, 2, 0, 2500);
    random_scores(random, 0, 2500, scores);
    s.frame(scores, 100, config_beat(8'h08, make_settings(0, 0, 0, WFST_BASE + 2 * WFST_STEP, 0, 0, 0)));
    add_frames(s, random, 2, 0, 2500);
    s.configure(8'h08, make_settings(0, 0, 0, WFST_BASE, 0, 0, 0));
    add_frames(s, random, 3, 0, 2500);
    s.configure(8'h80, make_settings(0, 0, 0, 0, 0, 0, 0));
    send(s);
    u = model.utterances[0];
    wait_done(1, 60000);
    u_arc.latency = 60;
    u_arc.latency_spread = 20;

    begin
      int changes;
      int checked;
      changes = 0;
      checked = 0;
      for (int f = 1; f < u.frames.size(); f++) begin
        bit [39:0] base;
        longint since;
        base = u.frames[f].settings.wfst_base;
        if (base == u.frames[f - 1].settings.wfst_base)
          continue;
        changes++;
        since = (f >= 2) ? closed_end_at[f - 2] : 0;
        if (fault == "base_change")
          base = u.frames[f - 1].settings.wfst_base;
        foreach (u.frames[f].kept_states[state]) begin
          bit [39:0] address;
          address = base + 40'(state) * 40'd32;
          checked++;
          if (!read_cycle.exists(address) || read_cycle[address] <= since)
            fail($sformatf("frame %0d: state %0d expanded at base %h without a read of its line since frame %0d",
                           f, state, base, f - 2));
        end
      end
      $display("%0d base changes, %0d lines of expanded states checked", changes, checked);
      if (changes != 3 || checked == 0)
        fail("base change case: the model does not see three base changes");
    end
  endtask

  // Sixteen epsilon states, one in each of sixteen sets of the epsilon region and two in each
  // token bank, are expanded through a self-loop in every frame, so each is pushed and popped in
  // every frame. With at most two epsilon states in a set no epsilon line is read twice in the
  // utterance, so from frame 2 on every pop finds its line in the cache and no frame has a miss.
  task automatic run_epsilon_lines();
    graph g;
    slot_pool pool;
    stream s;
    rng random;
    int start;
    int middle[4];
    int holders[16];
    int targets[16];
    bit set_used[int];
    int frames;
    utterance_result u;
    random = new(64'(seed) + 43);
    g = new(WFST_BASE, 64'(seed) ^ 64'h43);
    pool = new(64'(seed) ^ 64'h4343);
    for (int i = 0; i < 16; i++) begin
      int slot;
      slot = slot_of(i % BANKS, 12 + 5 * i);
      pool.reserve(slot);
      holders[i] = -1;
      for (int high = 0; high < 64 && holders[i] < 0; high++) begin
        int candidate;
        candidate = state_with(slot, high);
        if (!set_used.exists((candidate % 64) / 2)) begin
          holders[i] = candidate;
          set_used[(candidate % 64) / 2] = 1'b1;
        end
      end
    end
    start = pool.take();
    foreach (middle[m]) begin
      middle[m] = pool.take();
      g.emitting(start, middle[m], 0, 10 * m);
    end
    foreach (holders[i]) begin
      targets[i] = pool.take();
      g.emitting(middle[i / 4], holders[i], 0, 20 + i);
      g.emitting(holders[i], holders[i], 0, 30);
      g.epsilon(holders[i], targets[i], 40 + i);
    end
    g.write(image);
    begin_segment("epsilon lines");
    frames = 8;
    s = label_zero_stream(start, random, frames);
    send(s);
    u = model.utterances[0];
    begin
      bit reached;
      reached = u.frames.size() == frames;
      for (int f = 2; f < frames && reached; f++)
        foreach (targets[i])
          if (!u.frames[f].kept_next.exists(targets[i]))
            reached = 1'b0;
      if (!reached)
        fail("epsilon line case: the model does not relax every epsilon state in frames 2 on");
    end
    read_count.delete();
    no_miss_from = 2;
    wait_done(1, 40000);
    no_miss_from = -1;
    if (fault == "epsilon_lines")
      read_count[WFST_BASE + 40'h20_0000 + 40'(holders[0]) * 40'd32]++;
    foreach (holders[i]) begin
      bit [39:0] address;
      address = WFST_BASE + 40'h20_0000 + 40'(holders[i]) * 40'd32;
      if (!read_count.exists(address))
        fail($sformatf("epsilon line of state %0d never read", holders[i]));
      else if (read_count[address] != 1)
        fail($sformatf("epsilon line of state %0d read %0d times in the utterance", holders[i], read_count[address]));
    end
    $display("%0d epsilon lines checked, %0d lines read in all", $size(holders), read_count.size());
  endtask

  // A chain of epsilon states H0 to H9, each in an epsilon set of its own and H(k) in bank k mod 8,
  // with an epsilon arc to T(k) four banks on. The arcs of H(k) carry label k+1, which passes the
  // beam only in frame k+1, so H(k) is reached in frame k and once more through its self-loop in
  // frame k+1, then dies. Its first push finds its line cold and requests it, so that pop is no
  // miss, and its second pop finds the line in the cache. Nothing else runs in T(k)'s bank then, so
  // that pop must write T(k) within the 8 cycles of an epsilon relaxation, taken at the pins from
  // the read of the popped slot.
  task automatic run_epsilon_bound();
    graph g;
    stream s;
    bit [15:0] scores[];
    int start;
    int holders[10];
    int targets[10];
    bit set_used[int];
    int judged;
    utterance_result u;
    g = new(WFST_BASE, 64'(seed) ^ 64'h47);
    start = state_with(slot_of(2, 120), 0);
    foreach (holders[k]) begin
      holders[k] = -1;
      for (int high = 0; high < 64 && holders[k] < 0; high++) begin
        int candidate;
        candidate = state_with(slot_of(k % BANKS, 20 + 3 * k), high);
        if (!set_used.exists((candidate % 64) / 2)) begin
          holders[k] = candidate;
          set_used[(candidate % 64) / 2] = 1'b1;
        end
      end
      targets[k] = state_with(slot_of((k + 4) % BANKS, 70 + 3 * k), (seed + k) % 64);
    end
    g.emitting(start, holders[0], 0, 0);
    foreach (holders[k]) begin
      g.emitting(holders[k], holders[k], k + 1, 30);
      if (k + 1 < $size(holders))
        g.emitting(holders[k], holders[k + 1], k + 1, 10);
      g.epsilon(holders[k], targets[k], 40);
    end
    g.write(image);
    begin_segment("epsilon bound");
    s = new();
    s.configure(8'h7F, make_settings(20000, 20000, 10, WFST_BASE, BP_BASE, 1023, start));
    for (int f = 0; f < $size(holders); f++) begin
      scores = new[SCORES];
      foreach (scores[i])
        scores[i] = 16'hFFFF;
      scores[f] = 16'd0;
      s.frame(scores);
    end
    s.configure(8'h80, make_settings(0, 0, 0, 0, 0, 0, 0));
    send(s);
    u = model.utterances[0];
    begin
      bit reached;
      reached = u.frames.size() == $size(holders);
      for (int f = 1; f < $size(holders) && reached; f++)
        if (!u.frames[f].kept_next.exists(holders[f - 1]) || !u.frames[f].kept_next.exists(holders[f]) ||
            !u.frames[f].kept_next.exists(targets[f - 1]) || !u.frames[f].kept_next.exists(targets[f]))
          reached = 1'b0;
      if (!reached)
        fail("epsilon bound case: the model does not relax two holders in each frame");
    end
    pin_log_on = 1'b1;
    no_miss_from = 0;
    wait_done(1, 30000);
    no_miss_from = -1;
    pin_log_on = 1'b0;

    judged = 0;
    for (int k = 0; k + 1 < $size(holders); k++) begin
      longint popped;
      longint written;
      int bank;
      bit [9:0] h;
      int others;
      if (!pops_of.exists(holders[k]) || pops_of[holders[k]].size() != 2) begin
        fail($sformatf("state %0d popped %0d times in two frames with one push each", holders[k],
                       pops_of.exists(holders[k]) ? pops_of[holders[k]].size() : 0));
        continue;
      end
      popped = pops_of[holders[k]][(fault == "epsilon_late") ? 0 : 1];
      written = -1;
      if (writes_of.exists(targets[k]))
        foreach (writes_of[targets[k]][i])
          if (written < 0 && writes_of[targets[k]][i] > popped)
            written = writes_of[targets[k]][i];
      if (written < 0) begin
        fail($sformatf("state %0d not written after the pop of state %0d", targets[k], holders[k]));
        continue;
      end
      h = slot_hash(16'(targets[k]));
      bank = int'(h[2:0]);
      others = 0;
      foreach (pin_log[bank][i])
        if (pin_log[bank][i].at > popped && pin_log[bank][i].at < written && pin_log[bank][i].row[6:0] != h[9:3])
          others++;
      if (others != 0) begin
        $display("pop of state %0d not timed: %0d other accesses in bank %0d", holders[k], others, bank);
        continue;
      end
      judged++;
      if (written - popped > 8)
        fail($sformatf("pop of state %0d with its line in the cache wrote state %0d %0d cycles after its read",
                       holders[k], targets[k], written - popped));
      else
        $display("pop of state %0d wrote state %0d %0d cycles after its read", holders[k], targets[k],
                 written - popped);
    end
    if (judged < 6)
      fail($sformatf("epsilon bound case: only %0d pops timed", judged));
  endtask

  // Three tokens and the epsilon state E reach the first histogram bin in frame 0 with a cap of
  // two, so the running cutoff closes at the top of that bin. E's epsilon line is held back for
  // 300 cycles, so its four arcs reach the lanes long after the cutoff closed. Each costs more
  // than the cutoff and passes the beam, so each must be pruned and none of D0 to D3 written.
  task automatic run_epsilon_prune();
    graph g;
    slot_pool pool;
    stream s;
    rng random;
    bit [15:0] scores[];
    frame_config_t settings;
    int start;
    int kept[3];
    int source;
    int sinks[4];
    bit [39:0] line;
    utterance_result u;
    random = new(64'(seed) + 61);
    g = new(WFST_BASE, 64'(seed) ^ 64'h61);
    pool = new(64'(seed) ^ 64'h6161);
    start = pool.take();
    foreach (kept[i]) begin
      kept[i] = pool.take();
      g.emitting(start, kept[i], 0, 10 * i);
    end
    source = pool.take();
    g.emitting(start, source, 0, 30);
    foreach (sinks[i]) begin
      sinks[i] = pool.take();
      g.epsilon(source, sinks[i], 300 + 100 * i);
    end
    g.write(image);
    line = WFST_BASE + EPS_OFFSET + 40'(source) * 40'd32;
    held_latency[line] = 300;
    plain_latency = 20;
    begin_segment("epsilon prune");
    settings = make_settings(20000, 20000, 8, WFST_BASE, BP_BASE, 2, start);
    s = new();
    s.configure(8'h7F, settings);
    repeat (2) begin
      random_scores(random, 0, 1000, scores);
      scores[0] = 16'd0;
      s.frame(scores);
    end
    s.configure(8'h80, settings);
    send(s);
    u = model.utterances[0];
    if (u.frames.size() != 2 || u.frames[0].cutoff_next != 24'd255 || u.frames[0].kept_next.size() != 4 ||
        !u.frames[0].kept_next.exists(source) || u.frames[0].pruned != $size(sinks))
      fail("epsilon prune case: the model does not prune the four epsilon arcs under a cutoff of 255");
    pin_log_on = 1'b1;
    wait_done(1, 20000);
    pin_log_on = 1'b0;
    held_latency.delete();
    u_arc.latency = 60;
    if (fault == "epsilon_prune")
      writes_of[sinks[2]].push_back(cycle);
    if (!read_cycle.exists(line) || !writes_of.exists(source))
      fail("epsilon prune case: the epsilon line or its state not seen");
    else
      $display("state %0d written at cycle %0d, its epsilon line requested at cycle %0d and held 300 cycles",
               source, writes_of[source][0], read_cycle[line]);
    foreach (sinks[i])
      if (writes_of.exists(sinks[i]))
        fail($sformatf("state %0d written at cycle %0d by an epsilon arc above the running cutoff", sinks[i],
                       writes_of[sinks[i]][0]));
  endtask

  // DR-40. In frame 2, sixteen epsilon states Q are pushed first and their pops wait aside on slow
  // lines, which holds every further pop. S is then pushed, its epsilon line is requested, and T,
  // cheaper and on the same probe window behind A0 to A2, evicts S from its slot before the pop,
  // which then finds T and ends. S's line read is held past the end of frame 2, frame 3 changes the
  // WFST base, so the read is outstanding at the tag clear and fills after it. Early in frame 3 R,
  // whose home epsilon line is S's, is pushed while that read is out, and late in frame 3 S is
  // pushed again after the fill, with other epsilon arcs at the new base.
  // states of the late fill and utterance lines tests
  // The pool's reserves and takes keep the order that each test had on its own, so that both
  // draw the same states for a seed as before.
  typedef struct {
    int window[3];
    int state_s;
    int state_t;
    int state_r;
    int source_a;
    int source_q[4];
    int source_s;
    int source_t;
    int queued[16];
    int sinks[16];
  } line_states_t;

  function automatic line_states_t line_states(slot_pool pool);
    line_states_t w;
    bit set_used[int];
    for (int row = 60; row <= 64; row++)
      pool.reserve(slot_of(5, row));
    foreach (w.window[i])
      w.window[i] = state_on_slot(slot_of(5, 60 + i), 0);
    w.state_s = state_on_slot(slot_of(5, 63), 0);
    w.state_t = state_on_slot(slot_of(5, 60), 1);
    pool.reserve(slot_of(0, 10));
    w.source_a = state_on_slot(slot_of(0, 10), 0);
    foreach (w.source_q[k]) begin
      pool.reserve(slot_of(k + 1, 10));
      w.source_q[k] = state_on_slot(slot_of(k + 1, 10), 0);
    end
    pool.reserve(slot_of(5, 20));
    w.source_s = state_on_slot(slot_of(5, 20), 0);
    pool.reserve(slot_of(6, 30));
    w.source_t = state_on_slot(slot_of(6, 30), 0);
    w.state_r = -1;
    for (int k = 1; k < 1024 && w.state_r < 0; k++) begin
      int candidate;
      candidate = w.state_s ^ (k << 6);
      if (!pool.taken.exists(int'(slot_hash(16'(candidate))))) begin
        w.state_r = candidate;
        pool.reserve(int'(slot_hash(16'(candidate))));
      end
    end
    set_used[(w.state_s % 64) / 2] = 1'b1;
    foreach (w.queued[i]) begin
      do
        w.queued[i] = pool.take();
      while (set_used.exists((w.queued[i] % 64) / 2));
      set_used[(w.queued[i] % 64) / 2] = 1'b1;
      w.sinks[i] = pool.take();
    end
    return w;
  endfunction

  // arcs from the start through the middles to the sources and their targets
  function automatic void line_sources(graph g, line_states_t w, int start, int middle_0, int middle_1);
    g.emitting(start, middle_0, 0, 0);
    g.emitting(start, middle_1, 0, 0);
    g.emitting(middle_0, w.source_a, 0, 0);
    for (int k = 0; k < 3; k++)
      g.emitting(middle_0, w.source_q[k], 0, 0);
    g.emitting(middle_1, w.source_q[3], 0, 0);
    g.emitting(middle_1, w.source_s, 0, 0);
    g.emitting(middle_1, w.source_t, 0, 0);
    foreach (w.window[i])
      g.emitting(w.source_a, w.window[i], 0, 100);
    foreach (w.queued[i]) begin
      g.emitting(w.source_q[i / 4], w.queued[i], 0, 10 + i);
      g.epsilon(w.queued[i], w.sinks[i], 50);
    end
    g.emitting(w.source_s, w.state_s, 0, 2000);
    g.emitting(w.source_t, w.state_t, 0, 1500);
  endfunction

  task automatic run_late_fill();
    graph old_graph;
    graph new_graph;
    slot_pool pool;
    stream s;
    rng random;
    bit [15:0] scores[];
    frame_config_t settings;
    int start;
    int middle[2];
    int old_target;
    int new_target;
    int r_target;
    line_states_t w;
    bit [39:0] old_base;
    bit [39:0] new_base;
    bit [39:0] s_old_line;
    bit [39:0] s_new_line;
    bit [39:0] r_new_line;
    utterance_result u;
    random = new(64'(seed) + 53);
    pool = new(64'(seed) ^ 64'h4040);
    old_base = WFST_BASE;
    new_base = WFST_BASE + WFST_STEP;
    old_graph = new(old_base, 64'(seed) ^ 64'h40);
    new_graph = new(new_base, 64'(seed) ^ 64'h41);

    // probe window, sources, R and the queued states
    w = line_states(pool);
    start = pool.take();
    middle[0] = pool.take();
    middle[1] = pool.take();
    old_target = pool.take();
    new_target = pool.take();
    r_target = pool.take();

    // WFST at the old base
    line_sources(old_graph, w, start, middle[0], middle[1]);
    old_graph.epsilon(w.state_s, old_target, 3);
    old_graph.write(image);

    // WFST at the new base: the frame 3 tokens, R from A0 and S again from A1
    foreach (w.window[i])
      new_graph.state(w.window[i]);
    new_graph.state(w.state_t);
    foreach (w.queued[i]) begin
      new_graph.state(w.queued[i]);
      new_graph.state(w.sinks[i]);
    end
    new_graph.emitting(w.window[0], w.state_r, 0, 10);
    new_graph.emitting(w.window[1], w.state_s, 0, 20);
    new_graph.epsilon(w.state_r, r_target, 5);
    new_graph.epsilon(w.state_s, new_target, 7);
    new_graph.write(image);

    // reads held back: the Q lines past the push of S, the lines of S's and T's sources so that
    // they come in that order, S's epsilon line past the end of frame 2, and A1's line at the
    // new base past the late fill
    s_old_line = old_base + EPS_OFFSET + 40'(w.state_s) * 40'd32;
    s_new_line = new_base + EPS_OFFSET + 40'(w.state_s) * 40'd32;
    r_new_line = new_base + EPS_OFFSET + 40'(w.state_r) * 40'd32;
    foreach (w.queued[i])
      held_latency[old_base + EPS_OFFSET + 40'(w.queued[i]) * 40'd32] = 400;
    held_latency[old_base + 40'(w.source_s) * 40'd32] = 120;
    held_latency[old_base + 40'(w.source_t) * 40'd32] = 180;
    held_latency[s_old_line] = 900;
    held_latency[new_base + 40'(w.window[1]) * 40'd32] = 1000;
    plain_latency = 20;
    u_arc.latency_spread = 0;

    begin_segment("late fill");
    model.deterministic_next = 1'b1;
    settings = make_settings(100000, 100000, 10, old_base, BP_BASE, 1023, start);
    s = new();
    s.configure(8'h7F, settings);
    for (int f = 0; f < 4; f++) begin
      if (f == 3) begin
        settings.wfst_base = new_base;
        s.configure(8'h08, settings);
      end
      random_scores(random, 0, 1000, scores);
      scores[0] = 16'd0;
      s.frame(scores);
    end
    s.configure(8'h80, settings);
    send(s);
    u = model.utterances[0];
    if (u.frames.size() != 4 || u.frames[2].evictions != 1 || !u.frames[2].kept_next.exists(w.state_t) ||
        u.frames[2].kept_next.exists(w.state_s) || u.frames[2].kept_next.exists(old_target) ||
        !u.frames[3].kept_next.exists(w.state_s) || !u.frames[3].kept_next.exists(new_target) ||
        !u.frames[3].kept_next.exists(r_target) || u.frames[3].kept_next.exists(old_target))
      fail("late fill case: the model does not evict S in frame 2 and relax it at the new base in frame 3");
    read_count.delete();
    wait_done(1, 20000);
    held_latency.delete();
    u_arc.latency = 60;
    u_arc.latency_spread = 20;

    // the case: S evicted by T, and S's line read at the old base out at the tag clear of frame 3
    // and filled after it
    if (shadow[5][{1'b1, 7'd63}][39:24] != 16'(w.state_t))
      fail($sformatf("slot of state %0d holds state %0d after frame 2, not state %0d", w.state_s,
                     shadow[5][{1'b1, 7'd63}][39:24], w.state_t));
    else
      $display("slot of state %0d (bank 5 row 63) taken by state %0d in frame 2", w.state_s, w.state_t);
    begin
      late_fill_t found;
      bit reached;
      reached = 1'b0;
      foreach (late_fills[i])
        if (late_fills[i].at_port && late_fills[i].address == s_old_line) begin
          found = late_fills[i];
          reached = 1'b1;
        end
      if (!reached) begin
        fail($sformatf("epsilon line of state %0d at the old base was not outstanding at a tag clear (case not reached)",
                       w.state_s));
      end else begin
        $display("epsilon line %0d of state %0d read at the old base at cycle %0d, tag clear at cycle %0d, filled at cycle %0d",
                 found.line, w.state_s, read_cycle[s_old_line], found.cleared, found.filled);
        if (!read_cycle.exists(r_new_line) || read_cycle[r_new_line] >= found.filled)
          fail($sformatf("epsilon line of state %0d not read while the old line of state %0d was outstanding", w.state_r,
                         w.state_s));
        else
          $display("epsilon line of state %0d, on the same set, read at cycle %0d while the old read was outstanding",
                   w.state_r, read_cycle[r_new_line]);
        if (!read_cycle.exists(s_new_line) || read_cycle[s_new_line] <= found.filled)
          fail($sformatf("epsilon line of state %0d not read at the new base after the late fill", w.state_s));
        else
          $display("epsilon line of state %0d read at the new base at cycle %0d", w.state_s, read_cycle[s_new_line]);
      end
      foreach (read_count[address])
        if (read_count[address] != 1)
          fail($sformatf("line %h read %0d times in the utterance", address, read_count[address]));
    end
  endtask

  // Lines in flight at an utterance start and at a core reset. Utterance 0 ends on the frame in
  // which S is pushed and then evicted by T before its pop, as in the late fill case, so the
  // read of S's epsilon line is still out when utterance 1 starts at the same WFST base.
  // Utterance 1 expands A and Q0 again, whose lines utterance 0 read, pushes S while the old
  // read is out and, in its last frame, R, whose home epsilon line is S's. A third utterance then
  // runs with slow reads and a slow AR channel until the core is reset with reads outstanding
  // and an AR offered, and the same utterance is decoded again after the release.
  task automatic run_utterance_lines();
    graph g;
    graph reset_graph;
    slot_pool pool;
    stream s;
    rng random;
    bit [15:0] scores[];
    frame_config_t settings;
    int members[$];
    int start;
    int start_again;
    int middle[2];
    int s_target;
    int r_target;
    line_states_t w;
    bit expanded[int];
    bit [39:0] base;
    bit [39:0] s_line;
    int s_id;
    utterance_result u;
    random = new(64'(seed) + 61);
    pool = new(64'(seed) ^ 64'h5050);
    base = WFST_BASE;
    g = new(base, 64'(seed) ^ 64'h50);

    // probe window, sources, R and the queued states
    w = line_states(pool);
    start = pool.take();
    start_again = pool.take();
    middle[0] = pool.take();
    middle[1] = pool.take();
    s_target = pool.take();
    r_target = pool.take();

    // utterance 0: start, middles, then A, Q, S's and T's sources in frame 2
    line_sources(g, w, start, middle[0], middle[1]);
    g.epsilon(w.state_s, s_target, 3);

    // utterance 1: A, Q0 and S from its start, then the window, and R from A0 in its last frame
    g.emitting(start_again, w.source_a, 0, 0);
    g.emitting(start_again, w.source_q[0], 0, 0);
    g.emitting(start_again, w.state_s, 0, 40);
    g.emitting(w.window[0], w.state_r, 0, 10);
    g.epsilon(w.state_r, r_target, 5);
    g.write(image);

    // Utterance 0 holds the Q lines past the push of S, orders the lines of S's and T's sources,
    // and holds S's epsilon line past its end.
    s_line = base + EPS_OFFSET + 40'(w.state_s) * 40'd32;
    s_id = 448 + w.state_s % 64;
    foreach (w.queued[i])
      held_latency[base + EPS_OFFSET + 40'(w.queued[i]) * 40'd32] = 400;
    held_latency[base + 40'(w.source_s) * 40'd32] = 120;
    held_latency[base + 40'(w.source_t) * 40'd32] = 180;
    held_latency[s_line] = 1500;
    plain_latency = 20;
    u_arc.latency_spread = 0;
    port_watch = 1'b1;

    begin_segment("utterance lines");
    model.deterministic_next = 1'b1;
    settings = make_settings(100000, 100000, 10, base, BP_BASE, 1023, start);
    s = new();
    s.configure(8'h7F, settings);
    for (int f = 0; f < 6; f++) begin
      if (f == 3) begin
        s.configure(8'h80, settings);
        settings.start_state = 16'(start_again);
        settings.bp_base = BP_BASE + BP_STEP;
        s.configure(8'h7F, settings);
      end
      random_scores(random, 0, 1000, scores);
      scores[0] = 16'd0;
      s.frame(scores);
    end
    s.configure(8'h80, settings);
    send(s);
    u = model.utterances[1];
    if (model.utterances[0].frames.size() != 3 || model.utterances[0].frames[2].evictions != 1 ||
        model.utterances[0].frames[2].kept_next.exists(s_target) || u.frames.size() != 3 ||
        !u.frames[0].kept_next.exists(s_target) || !u.frames[1].kept_states.exists(w.source_a) ||
        !u.frames[2].kept_next.exists(r_target))
      fail("utterance lines case: the model does not evict S in utterance 0 and reach S and R in utterance 1");
    wait_done(1, 20000);

    // utterance 1 holds A's line, so that R is pushed after S's old line has landed
    held_latency.delete();
    held_latency[base + 40'(w.source_a) * 40'd32] = 1200;
    wait_done(2, 20000);
    held_latency.delete();

    begin
      int checked;
      longint since;
      longint s_landed;
      since = (fault == "utterance_lines") ? cycle : utterance_start_at;
      $display("utterance start at cycle %0d with %0d reads outstanding at the port, %0d of them landed after it",
               utterance_start_at, start_reads.size(), landed_at.size());
      if (!start_reads.exists(s_id) || start_reads[s_id].address != s_line || !landed_at.exists(s_id)) begin
        fail($sformatf("epsilon line of state %0d was not read across the utterance start (case not reached)",
                       w.state_s));
      end else begin
        s_landed = landed_at[s_id];
        $display("arid %0d (epsilon line of state %0d) issued at cycle %0d, landed at cycle %0d", s_id, w.state_s,
                 start_reads[s_id].issued, s_landed);
        if (read_cycle.exists(s_line) && read_cycle[s_line] > since)
          $display("epsilon line of state %0d read again at cycle %0d", w.state_s, read_cycle[s_line]);
        if (!reissued.exists(s_id) || reissued[s_id].address != base + EPS_OFFSET + 40'(w.state_r) * 40'd32)
          fail($sformatf("arid %0d not issued again for the epsilon line of state %0d", s_id, w.state_r));
        else
          $display("arid %0d issued again at cycle %0d for the epsilon line of state %0d", s_id,
                   reissued[s_id].issued, w.state_r);
      end

      // every line that utterance 1 uses was read after its start
      foreach (u.frames[f])
        foreach (u.frames[f].kept_states[state])
          expanded[state] = 1'b1;
      checked = 0;
      foreach (expanded[state])
        checked += line_read_since(base + 40'(state) * 40'd32, since, $sformatf("emitting line of state %0d", state));
      for (int i = 0; i < 4; i++)
        checked += line_read_since(base + EPS_OFFSET + 40'(w.queued[i]) * 40'd32, since,
                                   $sformatf("epsilon line of state %0d", w.queued[i]));
      checked += line_read_since(s_line, since, $sformatf("epsilon line of state %0d", w.state_s));
      checked += line_read_since(base + EPS_OFFSET + 40'(w.state_r) * 40'd32, since,
                                 $sformatf("epsilon line of state %0d", w.state_r));
      $display("%0d lines used by utterance 1 read after its start", checked);
    end

    // core reset with slow reads outstanding and an AR offered, once the final pass is compared
    while (samples.size() != 0)
      @(negedge core_clk);
    reset_graph = member_graph(64'(seed), WFST_BASE + 2 * WFST_STEP, 400, 30, 10, 1500, 1'b1, members);
    reset_graph.write(image);
    settings = make_settings(20000, 8000, 9, WFST_BASE + 2 * WFST_STEP, BP_BASE, 300, members[0]);
    u_arc.latency = 300;
    u_arc.arready_percent = 40;
    begin_segment("before core reset");
    random = new(64'(seed) + 67);
    send(utterance_stream(settings, random, 8, 0, 2500));
    begin
      longint limit_cycle;
      limit_cycle = cycle + 20000;
      do begin
        @(posedge core_clk);
        #(period_ns * 0.3);
      end while (cycle < limit_cycle && !(frame_index >= 2 && port_reads.size() >= 16 && arc_axi_arvalid));
      if (!(frame_index >= 2 && port_reads.size() >= 16 && arc_axi_arvalid))
        fail("core reset: no AR offered with reads outstanding (case not reached)");
      abandoned = port_reads;
      reissued.delete();
      landed_at.delete();
      start_reads.delete();
      $display("core reset at cycle %0d in frame %0d with %0d reads outstanding and arid %0d offered", cycle,
               frame_index, port_reads.size(), arc_axi_arid);
      core_rst_n = 1'b0;
      wait (in_reset);
    end
    u_arc.latency = 40;
    u_arc.latency_spread = 20;
    u_arc.arready_percent = 100;
    random = new(64'(seed) + 67);
    restart_after_reset(utterance_stream(settings, random, 8, 0, 2500), "after core reset", 6);
    wait_done(done_count + 1, 40000);

    begin
      int again;
      int same_id;
      int checked;
      u = model.utterances[0];
      again = 0;
      same_id = 0;
      foreach (abandoned[id])
        if (read_cycle.exists(abandoned[id].address) && read_cycle[abandoned[id].address] > port_release_at) begin
          again++;
          if (reissued.exists(id) && reissued[id].address == abandoned[id].address)
            same_id++;
        end
      $display("%0d reads abandoned at the reset, %0d of their lines read again after the release, %0d with the same arid",
               abandoned.size(), again, same_id);
      $display("%0d cycles in reset with a beat offered and none taken", beats_offered_in_reset);
      if (abandoned.size() == 0 || again == 0)
        fail("core reset: no line read again whose read the reset abandoned (case not reached)");

      // every line that the utterance after the reset uses was read after the release
      expanded.delete();
      foreach (u.frames[f])
        foreach (u.frames[f].kept_states[state])
          expanded[state] = 1'b1;
      checked = 0;
      foreach (expanded[state])
        checked += line_read_since(WFST_BASE + 2 * WFST_STEP + 40'(state) * 40'd32, port_release_at,
                                   $sformatf("emitting line of state %0d", state));
      $display("%0d emitting lines used after the release read after it", checked);
      if (first_offer_after_reset < 0 || start_token_at < port_release_at || first_offer_after_reset <= start_token_at)
        fail($sformatf("first AR after the release offered at cycle %0d, start token written at cycle %0d",
                       first_offer_after_reset, start_token_at));
      else
        $display("first AR after the release offered at cycle %0d, after the start token of cycle %0d",
                 first_offer_after_reset, start_token_at);
    end
    port_watch = 1'b0;
  endtask

  function automatic int line_read_since(bit [39:0] address, longint since, string what);
    if (read_cycle.exists(address) && read_cycle[address] > since)
      return 1;
    fail($sformatf("%s (%h) not read since cycle %0d", what, address, since));
    return 0;
  endfunction

  // A core reset with every port in mid-transfer and a beat offered in the first cycle after
  // it, then ring resets while the next utterance decodes. The ring stages are judged in every
  // ring cycle, the first ones after each release included.
  task automatic run_resets();
    graph g;
    int members[$];
    rng random;
    frame_config_t c;
    longint limit_cycle;
    g = member_graph(64'(seed), WFST_BASE, 400, 30, 10, 1500, 1'b1, members);
    g.write(image);
    random = new(64'(seed) + 5);
    c = make_settings(20000, 8000, 9, WFST_BASE, BP_BASE, 300, members[0]);
    u_bp.wready_percent = 35;
    u_bp.response_delay = 40;
    begin_segment("before core reset");
    send(utterance_stream(c, random, 14, 0, 2500));
    limit_cycle = cycle + 40000;
    while (cycle < limit_cycle && !(u_bp.mid_burst && u_arc.outstanding.size() != 0 && u_source.mid_frame))
      @(negedge core_clk);
    $display("core reset at frame %0d: burst half sent %0d, reads outstanding %0d, frame half loaded %0d",
             frame_index, u_bp.mid_burst, u_arc.outstanding.size(), u_source.mid_frame);
    if (!(u_bp.mid_burst && u_arc.outstanding.size() != 0 && u_source.mid_frame))
      fail("core reset: the traffic to cut was not seen");
    core_reset_assert();
    c.bp_base = BP_BASE + BP_STEP;
    restart_after_reset(utterance_stream(c, random, 12, 0, 2500), "after core reset", 6);

    for (int i = 0; i < 3; i++) begin
      while (frame_index < 2 + 3 * i)
        @(negedge core_clk);
      wait_cycles(int'(random.range(20, 200)));
      $display("ring reset %0d at frame %0d", i, frame_index);
      ring_reset(int'(random.range(2, 9)));
      if (fault == "resets" && i == 0) begin
        repeat (6) @(posedge ring_clk);
        force ring_e_out = '0;
        @(posedge ring_clk);
        release ring_e_out;
      end
    end
    wait_done(1, 80000);
  endtask

  // tasks shared by the end tests

  function automatic void model_only(stream s);
    int errors_before;
    errors_before = model.errors;
    s.apply(model);
    if (model.errors != errors_before)
      fail("reference model reported errors on this stream");
  endfunction

  task automatic wait_clear();
    longint limit_cycle;
    bit cleared;
    limit_cycle = cycle + 2000;
    do begin
      @(negedge core_clk);
      cleared = store_cleared();
    end while (!cleared && cycle < limit_cycle);
    if (!cleared)
      fail("clear of the store after the reset not seen at the bank pins");
    wait_cycles(8);
  endtask

  task automatic drive_on();
    @(negedge core_clk);
    drive_valid = 1'b0;
    force score_valid = drive_valid;
    force score_cfg = drive_cfg;
    force score_last = drive_last;
    force score_data = drive_data;
  endtask

  task automatic drive_off();
    @(negedge core_clk);
    drive_valid = 1'b0;
    release score_valid;
    release score_cfg;
    release score_last;
    release score_data;
  endtask

  // one beat, held from a falling edge until ready is seen there, so it is taken at the next edge
  task automatic drive_beat(bit cfg, bit last, bit [255:0] data);
    @(negedge core_clk);
    drive_valid = 1'b1;
    drive_cfg = cfg;
    drive_last = last;
    drive_data = data;
    while (score_ready !== 1'b1)
      @(negedge core_clk);
  endtask

  task automatic drive_scores(int count, bit last);
    for (int k = 0; k < count; k++)
      drive_beat(1'b0, last && k == count - 1, {16{16'(k)}});
  endtask

  // Nothing may be decoded while the block waits. From 32 cycles after the end packet, the one at
  // index end_packet of the packets taken, status_done and status_idle stay high, and status_frame
  // stays 0 and no line is requested throughout. An end with no utterance in progress sets
  // status_done a few cycles after the packet and takes status_idle low for the cycle before, even
  // with status_done already high, so the check starts 32 cycles after the packet.
  task automatic watch_discarded(int cycles, int end_packet);
    longint settled;
    bit fell;
    bit stepped;
    bit requested;
    settled = -1;
    fell = 1'b0;
    stepped = 1'b0;
    requested = 1'b0;
    repeat (cycles) begin
      @(negedge core_clk);
      last_progress = cycle;
      if (settled < 0 && packets_taken.size() > end_packet)
        settled = packets_taken[end_packet] + 32;
      if (settled >= 0 && cycle >= settled && !fell && !(status_done && status_idle)) begin
        fell = 1'b1;
        fail($sformatf("status_done %0d and status_idle %0d %0d cycles after the end packet", status_done, status_idle,
                       cycle - packets_taken[end_packet]));
      end
      if (!stepped && status_frame != 8'd0) begin
        stepped = 1'b1;
        fail($sformatf("status_frame %0d for a frame outside an utterance", status_frame));
      end
      if (!requested && arc_axi_arvalid) begin
        requested = 1'b1;
        fail($sformatf("arc line %h requested for a frame outside an utterance", arc_axi_araddr));
      end
    end
    if (settled < 0)
      fail($sformatf("end packet not taken in %0d cycles", cycles));
  endtask

  // The frame whose first beat follows the start packet gets an end packet after its beat 243
  // and completes 35 beats later, past its 256th beat. It belongs to no utterance, so the end
  // gives a done at once and nothing is decoded.
  task automatic run_end_loading();
    frame_config_t first;
    frame_config_t second;
    longint reads_before;
    int packets_before;
    graph g;
    slot_pool pool;
    rng random;
    stream s;
    int start;
    int leaves[$];
    bit [39:0] loading_line;
    bit [15:0] scores[];
    int splits[3] = '{1, 128, 255};
    int dones;

    // end alone, between the beats of the start frame
    begin_segment("end while loading");
    bare_dones = 1;
    wait_clear();
    reads_before = u_arc.reads;
    packets_before = packets_taken.size();
    first = CONFIG_RESET;
    first.start_state = 16'd5;
    drive_on();
    drive_beat(1'b1, 1'b0, config_beat(8'h40, first));
    drive_scores(244, 1'b0);
    drive_beat(1'b1, 1'b0, config_beat((fault == "end_loading") ? 8'h00 : 8'h80, first));
    fork
      begin
        drive_scores(35, 1'b1);
        drive_off();
      end
      watch_discarded(10000, packets_before + 1);
    join
    if (packets_taken.size() != packets_before + 2)
      fail($sformatf("%0d packets taken, 2 driven", packets_taken.size() - packets_before));
    else
      $display("end packet taken at cycle %0d, done at cycle %0d", packets_taken[packets_before + 1], done_rose_at);
    if (u_arc.reads != reads_before)
      fail($sformatf("%0d arc lines read for a frame outside an utterance", u_arc.reads - reads_before));

    // the same with 256 beats, the end after beat 0, 127 or 254
    foreach (splits[i]) begin
      scores = new[SCORES];
      s = new();
      s.configure(8'h40, first);
      s.frame(scores, splits[i], config_beat(8'h80, first));
      packets_before = packets_taken.size();
      u_source.add(s);
      watch_discarded(1000, packets_before + 1);
      if (u_source.busy())
        fail($sformatf("frame with the end after beat %0d not fully taken", splits[i] - 1));
    end
    if (u_arc.reads != reads_before)
      fail($sformatf("%0d arc lines read for frames outside an utterance", u_arc.reads - reads_before));

    // end and start between the beats of the start frame: that frame is discarded and the next
    // one starts an utterance from the start state of the second packet
    random = new(64'(seed) + 73);
    g = new(WFST_BASE, 64'(seed) ^ 64'h73);
    pool = new(64'(seed) ^ 64'h7373);
    pool.reserve(int'(slot_hash(16'd5)));
    start = pool.take();
    emitting_tree(g, pool, random, start, 2, leaves);
    foreach (leaves[i])
      g.emitting(leaves[i], leaves[(i + 1) % leaves.size()], int'(random.below(SCORES)), random.range(0, 300));
    g.write(image);
    loading_line = WFST_BASE + 40'd5 * 40'd32;
    first = make_settings(100000, 100000, 10, WFST_BASE, BP_BASE, 1023, 5);
    second = first;
    second.start_state = 16'(start);
    core_reset_assert();
    u_source.flush();
    begin_segment("start again while loading");
    bare_dones = 1;
    zero_rows = '{default: 0};
    core_reset_release(6);
    wait (!in_reset);
    wait_clear();
    s = new();
    s.configure(8'h7F, first);
    s.configure(8'hC0, second);
    model_only(s);
    read_count.delete();
    dones = done_count;
    drive_on();
    drive_beat(1'b1, 1'b0, config_beat(8'h7F, first));
    drive_scores(244, 1'b0);
    drive_beat(1'b1, 1'b0, config_beat(8'hC0, second));
    drive_scores(35, 1'b1);
    drive_off();
    s = new();
    add_frames(s, random, 4, 0, 1000);
    s.configure(8'h80, second);
    send(s);
    if (model.utterances.size() != 1 || model.utterances[0].frames.size() != 4 ||
        model.utterances[0].frames[0].kept_next.size() != 4)
      fail("end and start case: the model does not decode four frames from the second start state");
    wait_done(dones + 2, 20000);
    if (bare_dones != 0)
      fail("no done for the utterance without a complete frame");
    if (read_count.exists(loading_line))
      fail($sformatf("emitting line of state 5, the start state of the discarded frame, read %0d times",
                     read_count[loading_line]));
    if (closed_end_at.size() != 4)
      fail($sformatf("utterance after the discarded frame ended %0d frames", closed_end_at.size()));
  endtask

  // states and settings of the end release test
  int release_chain[4];
  frame_config_t release_settings;
  rng release_random;

  // One point of an end sweep. The utterance decodes frames 0 to last with one token each, the
  // read of frame last's only line is held for hold cycles, and its last packet, the swept end,
  // follows delay idle cycles. The offset is from the edge that takes that packet to the edge at
  // which status_frame steps to last + 1.
  task automatic end_point(string variant, int last, int hold, int delay, bit opening, bit lose_end,
                           output int offset);
    stream s;
    bit [15:0] scores[];
    bit [7:0] swept;
    int packets_before;
    int count;
    longint limit_cycle;
    utterance_result u;
    held_latency.delete();
    held_latency[WFST_BASE + 40'(release_chain[last]) * 40'd32] = hold;
    s = new();
    count = 1;
    if (opening) begin
      s.configure(8'h7F, release_settings);
      count++;
    end
    for (int f = 0; f <= last; f++) begin
      random_scores(release_random, 0, 1000, scores);
      scores[0] = 16'd0;
      s.frame(scores);
    end
    if (variant == "end twice" || variant == "end, start, end") begin
      s.configure(8'h80, release_settings);
      count++;
    end
    if (variant == "end, start, end") begin
      s.configure(8'h40, release_settings);
      count++;
    end
    swept = (variant == "end and start") ? 8'hC0 : 8'h80;
    if (lose_end)
      swept = 8'h00;
    s.idle(delay);
    s.configure(swept, release_settings);
    frame_stepped.delete();
    packets_before = packets_taken.size();
    send(s);
    u = model.utterances[model.utterances.size() - 1];
    if (swept != 8'h00 && (u.frames.size() != last + 1 || u.records.size() != last + 1))
      fail($sformatf("end release case: the model decodes %0d frames and confirms %0d records", u.frames.size(),
                     u.records.size()));

    limit_cycle = cycle + 6000;
    while (cycle < limit_cycle && !(packets_taken.size() >= packets_before + count && frame_stepped.exists(last + 1)))
      @(negedge core_clk);
    if (!(packets_taken.size() >= packets_before + count && frame_stepped.exists(last + 1))) begin
      fail($sformatf("%s, frames 0 to %0d, read held %0d cycles: %0d of %0d packets taken, frame %0d %s", variant,
                     last, hold, packets_taken.size() - packets_before, count, last,
                     frame_stepped.exists(last + 1) ? "ended" : "not ended"));
      finish_run();
      return;
    end
    offset = int'(frame_stepped[last + 1] - packets_taken[packets_before + count - 1]);
    if (offset >= -4 && offset <= 4)
      $display("%s, frames 0 to %0d: end taken at cycle %0d, frame %0d ended at offset %0d (read held %0d cycles)",
               variant, last, packets_taken[packets_before + count - 1], last, offset, hold);
  endtask

  // An utterance of three frames after a sweep, which an end left on a score set would cut short.
  // Pending is the number of dones still to come ahead of its own.
  task automatic three_frames(bit opening, int pending, string after);
    stream s;
    bit [15:0] scores[];
    int dones;
    held_latency.delete();
    dones = done_count;
    s = new();
    if (opening)
      s.configure(8'h7F, release_settings);
    for (int f = 0; f < 3; f++) begin
      random_scores(release_random, 0, 1000, scores);
      scores[0] = 16'd0;
      s.frame(scores);
    end
    s.configure(8'h80, release_settings);
    send(s);
    wait_done(dones + pending + 1, 8000);
    if (closed_end_at.size() != 3)
      fail($sformatf("utterance after %s ended after %0d frames", after, closed_end_at.size()));
  endtask

  // Frame last's end is swept over offsets -span to span from the swept end packet. Frame ends
  // follow the held read, though not cycle by cycle, and the idle cycles ahead of the packet fill
  // in between. An end alone must give the final pass, the records of every frame and a done, and
  // the utterance after an end with the start bit, or after a second end, must decode all its
  // frames.
  task automatic sweep_end(string variant, int last, int span);
    int reached[int];
    int offset;
    int previous;
    int base;
    int delay;
    int hold;
    int points;
    int dones;
    int records;
    int missing;
    bit chained;
    if (finished)
      return;
    chained = variant == "end and start";
    points = 0;
    dones = done_count;
    records = compared_records;
    base = 0;
    delay = 0;

    // the first point, without delay, places the others
    for (int t = -span - 1; t <= span; t++) begin
      int tries;
      if (reached.exists(t))
        continue;
      tries = 0;
      do begin
        int records_before;
        if (t < -span) begin
          hold = 4;
        end else if (tries == 0) begin
          hold = t - base + delay;
          if (hold < 4) begin
            delay += 4 - hold;
            hold = 4;
          end
        end else begin
          delay += offset - t;
        end
        records_before = compared_records;
        previous = offset;
        end_point(variant, last, hold, (delay > 0) ? delay : 0, !chained || points == 0,
                  fault == "end_release" && points == 1, offset);
        if (finished)
          return;
        points++;
        reached[offset] = 1;
        base = offset - hold + delay;
        if (t < -span)
          delay = (base + span + 8 > 0) ? base + span + 8 : 0;

        // the done of this point, or in a chain the one before it
        if (!chained) begin
          longint limit_cycle;
          limit_cycle = cycle + 5000;
          while (done_count < dones + 1 && cycle < limit_cycle)
            @(negedge core_clk);
          if (done_count < dones + 1) begin
            fail($sformatf("%s, frames 0 to %0d: no done within 5000 cycles of the end at offset %0d", variant, last,
                           offset));
            finish_run();
            return;
          end
          dones++;
          if (compared_records - records_before != last + 1)
            fail($sformatf("%s, frames 0 to %0d, offset %0d: %0d records compared, %0d confirmed", variant, last,
                           offset, compared_records - records_before, last + 1));
        end else if (points >= 2) begin
          if (done_count < dones + 1) begin
            fail($sformatf("%s, frames 0 to %0d: no done for the end at offset %0d", variant, last, previous));
            finish_run();
            return;
          end
          dones++;
        end
        tries++;
      end while (t >= -span && !reached.exists(t) && tries < 4);
    end

    if (chained || variant != "end") begin
      three_frames(!chained, chained ? 1 : 0, $sformatf("the sweep of %s", variant));
      if (chained && compared_records - records != points * (last + 1) + 3)
        fail($sformatf("%s, frames 0 to %0d: %0d records compared, %0d confirmed", variant, last,
                       compared_records - records, points * (last + 1) + 3));
    end

    missing = 0;
    for (int t = -span; t <= span; t++)
      if (!reached.exists(t)) begin
        missing++;
        fail($sformatf("%s, frames 0 to %0d: offset %0d not reached", variant, last, t));
      end
    $display("%s, frames 0 to %0d: %0d points, %0d of the offsets %0d to %0d reached", variant, last, points,
             2 * span + 1 - missing, -span, span);
  endtask

  // One token a frame on a chain of four states whose arcs are word ends, so each frame confirms
  // the record of the frame before and the final pass that of the last frame.
  task automatic run_end_release();
    graph g;
    slot_pool pool;
    int span;
    release_random = new(64'(seed) + 71);
    g = new(WFST_BASE, 64'(seed) ^ 64'h71);
    pool = new(64'(seed) ^ 64'h7171);
    foreach (release_chain[i])
      release_chain[i] = pool.take();
    for (int i = 0; i < 3; i++)
      g.emitting(release_chain[i], release_chain[i + 1], 0, 10 + 10 * i, 1'b1, 100 + i);
    g.write(image);
    release_settings = make_settings(100000, 100000, 10, WFST_BASE, BP_BASE, 1023, release_chain[0]);
    plain_latency = 4;
    u_arc.latency_spread = 0;
    begin_segment("end release");
    span = 4;
    for (int last = 0; last < 3; last++)
      sweep_end("end", last, span);
    for (int last = 0; last < 3; last++)
      sweep_end("end and start", last, span);

    // The sets load alternately, so an end left on the score set of frame 2 would act on frame 1
    // of the next utterance, which needs a frame 2 to show it.
    sweep_end("end twice", 2, span);
    sweep_end("end, start, end", 2, span);
    held_latency.delete();
    u_arc.latency = 60;
    u_arc.latency_spread = 20;
  endtask

  // The start state reaches 4 states in frame 0, 16 in frame 1 and 64 in frame 2 over arcs of
  // 300 to 400 with every score 0, and each of these frames writes tokens of 300 to 400, all in
  // one bin above bin 0, which holds more than the cap by frame 2. That bin is kept whole, and the
  // 64 leaves, on self-loops, are expanded in frame 3 and every frame after it. At shift 2 the
  // tokens fall in the last bin.
  task automatic run_lowest_bin();
    graph g;
    slot_pool pool;
    rng random;
    stream s;
    bit [15:0] scores[];
    int start;
    int level[$];
    int next_level[$];
    int shifts[4] = '{8, 8, 8, 2};
    int caps[4] = '{4, 16, 40, 40};
    int cost_of[int];
    int frames;
    int dones;
    random = new(64'(seed) + 79);
    g = new(WFST_BASE, 64'(seed) ^ 64'h79);
    pool = new(64'(seed) ^ 64'h7979);
    start = pool.take();
    level.push_back(start);
    cost_of[start] = 0;
    for (int depth = 0; depth < 3; depth++) begin
      int best;
      best = cost_of[level[0]];
      foreach (level[i])
        if (cost_of[level[i]] < best)
          best = cost_of[level[i]];
      next_level.delete();

      // weights that keep every written token at 300 to 400
      foreach (level[i])
        for (int j = 0; j < 4; j++) begin
          int child;
          int weight;
          child = pool.take();
          weight = random.range(300, 400 - (cost_of[level[i]] - best));
          g.emitting(level[i], child, int'(random.below(SCORES)), weight);
          cost_of[child] = cost_of[level[i]] - best + weight;
          next_level.push_back(child);
        end
      level = next_level;
    end
    foreach (level[i])
      g.emitting(level[i], level[i], int'(random.below(SCORES)), random.range(300, 400));
    g.write(image);

    begin_segment("lowest bin");
    frames = 6;
    scores = new[SCORES];
    s = new();
    foreach (caps[c]) begin
      s.configure(8'h7F, make_settings(5000, 5000, shifts[c], WFST_BASE, BP_BASE, caps[c], start));
      repeat (frames)
        s.frame(scores);
      s.configure(8'h80, make_settings(0, 0, 0, 0, 0, 0, 0));
    end
    send(s);
    foreach (caps[c]) begin
      utterance_result u;
      bit [23:0] cut;
      u = model.utterances[c];
      cut = (shifts[c] == 8) ? 24'd511 : COST_MAX;
      if (u.frames.size() != frames || u.frames[2].kept_next.size() != 64 ||
          u.frames[2].best_next < (24'd1 << shifts[c]) || u.frames[2].cutoff_hist != cut || u.frames[3].kept != 64)
        fail($sformatf("lowest bin case, shift %0d cap %0d: the model does not keep frame 3's 64 tokens in one bin",
                       shifts[c], caps[c]));
      for (int f = 4; f < u.frames.size(); f++)
        if (u.frames[f].kept == 0)
          fail($sformatf("lowest bin case, shift %0d cap %0d: frame %0d empty in the model", shifts[c], caps[c], f));
    end
    if (fault == "lowest_bin")
      model.utterances[0].frames[3].kept = 0;

    dones = done_count;
    foreach (caps[c]) begin
      string kept;
      wait_done(dones + c + 1, 10000);
      kept = "";
      for (int f = 0; f < frames; f++)
        kept = {kept, $sformatf(" %0d", closed_kept.exists(f) ? closed_kept[f] : -1)};
      $display("shift %0d, cap %0d: tokens kept in frames 0 to %0d:%s", shifts[c], caps[c], frames - 1, kept);
      if (!closed_kept.exists(3) || closed_kept[3] != 64)
        fail($sformatf("shift %0d cap %0d: frame 3 kept %0d tokens, 64 written in the lowest occupied bin", shifts[c],
                       caps[c], closed_kept.exists(3) ? closed_kept[3] : -1));
      for (int f = 4; f < frames; f++)
        if (!closed_kept.exists(f) || closed_kept[f] == 0)
          fail($sformatf("shift %0d cap %0d: frame %0d kept no token", shifts[c], caps[c], f));
    end
  endtask

  function automatic void finish_run();
    finished = 1'b1;
    errors += u_source.errors + u_arc.errors + u_bp.errors + u_ring.errors;
    foreach (bank_seen[b])
      if (!bank_seen[b])
        fail($sformatf("no probe on token bank %0d", b));
    if (pin_writes == 0)
      fail("no token write seen at the bank pins");
    if (start_tokens == 0)
      fail("no start token seen after a clear");
    if (u_ring.checks == 0)
      fail("ring never checked");
    $display("%0d cycles, %0d utterances done, %0d frames, %0d next halves and %0d records compared", cycle,
             done_count, compared_frames, compared_stores, compared_records);
    $display("%0d lines read, at most %0d outstanding, %0d ring cycles checked", u_arc.reads, u_arc.most_outstanding,
             u_ring.checks);
    $display("%0d cycles with a line offered and rready low, token bank accesses %p", r_held, bank_accesses);
    $display("%0d tag clears, %0d with lines pending, %0d fills after a clear", tag_clears, clears_in_flight,
             late_fills.size());
    $display("test %s, %0d errors", test_name, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "stale_tags";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("fault=%s", fault))
      fault = "";
    image = new();
    u_arc.memory = image;
    deadline = 1000000;
    begin_segment("idle");

    // The design's assertions are held off until the first reset has acted, since its flops may
    // start at any value.
    $assertoff;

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
    $asserton;

    case (test_name)
      "stale_tags": begin
        deadline = 200000;
        run_stale_tags();
      end
      "signature": begin
        deadline = 30000;
        run_signature();
      end
      "stream_credit": begin
        deadline = 100000;
        run_stream_credit();
      end
      "base_change": begin
        deadline = 60000;
        run_base_change();
      end
      "resets": begin
        deadline = 80000;
        run_resets();
      end
      "epsilon_lines": begin
        deadline = 40000;
        run_epsilon_lines();
      end
      "late_fill": begin
        deadline = 30000;
        run_late_fill();
      end
      "utterance_lines": begin
        deadline = 40000;
        run_utterance_lines();
      end
      "epsilon_bound": begin
        deadline = 30000;
        run_epsilon_bound();
      end
      "epsilon_prune": begin
        deadline = 20000;
        run_epsilon_prune();
      end
      "end_loading": begin
        deadline = 30000;
        run_end_loading();
      end
      "end_release": begin
        deadline = 120000;
        run_end_release();
      end
      "lowest_bin": begin
        deadline = 30000;
        run_lowest_bin();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(1500);
    if (u_source.busy())
      fail("stream not fully taken");
    if (u_arc.outstanding.size() != 0)
      fail("reads still outstanding at the end");
    if (u_bp.responses_pending() || u_bp.bursts.size() != 0 || u_bp.beats.size() != 0)
      fail("writes still open at the end");
    if (model.utterances.size() != utterance_index)
      fail($sformatf("%0d utterances expected in the last segment, %0d done", model.utterances.size(),
                     utterance_index));
    if (!status_idle)
      fail("status_idle low at the end");
    finish_run();
  end

  initial begin
    #400000;
    fail("watchdog");
    finish_run();
  end

endmodule
