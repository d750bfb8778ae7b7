`timescale 1ns / 1ps

module foehn_score_source (
  input  logic core_clk,
  input  logic core_rst_n,
  output logic score_valid,
  output logic score_cfg,
  output logic score_last,
  output logic [255:0] score_data,
  input  logic score_ready
);
  import foehn_model::*;
  import foehn_workload::*;

  stream_item items[$];
  stream_item item;
  int position = 0;
  int idle_left = 0;
  bit presenting = '0;
  int valid_percent = 100;
  bit offer_in_reset = 1'b1;
  int done_seen = 0;
  bit mid_frame = '0;
  int beats_taken = 0;
  int frames_taken = 0;
  int errors = 0;
  longint cycle = 0;
  rng random;

  initial begin
    score_valid = 1'b0;
    score_cfg = 1'b0;
    score_last = 1'b0;
    score_data = '0;
    random = new(64'h5C0E);
  end

  function automatic void add(stream s);
    foreach (s.items[i])
      items.push_back(s.items[i]);
  endfunction

  function automatic void flush();
    items.delete();
    item = null;
    presenting = 1'b0;
    mid_frame = 1'b0;
  endfunction

  function automatic bit busy();
    return presenting || item != null || items.size() != 0;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR score source: %s", text);
  endfunction

  // next beat, or 0 for an idle cycle
  function automatic bit choose();
    forever begin
      if (item == null) begin
        if (items.size() == 0)
          return 1'b0;
        item = items.pop_front();
        position = 0;
        idle_left = item.count;
      end
      if (item.kind == ITEM_WAIT_DONE) begin
        if (done_seen < item.count)
          return 1'b0;
        item = null;
        continue;
      end
      if (item.kind == ITEM_IDLE) begin
        if (idle_left > 0) begin
          idle_left--;
          return 1'b0;
        end
        item = null;
        continue;
      end
      break;
    end
    if (!random.chance(valid_percent))
      return 1'b0;
    if (item.kind == ITEM_CONFIG) begin
      score_cfg = 1'b1;
      score_last = random.chance(50);
      score_data = item.beat;
    end else if (item.split_beat > 0 && position == item.split_beat) begin
      score_cfg = 1'b1;
      score_last = 1'b0;
      score_data = item.split;
    end else begin
      int k;
      k = (item.split_beat > 0 && position > item.split_beat) ? position - 1 : position;
      score_cfg = 1'b0;
      score_last = (k == 255);
      for (int j = 0; j < 16; j++)
        score_data[16*j +: 16] = item.scores[16*k + j];
    end
    return 1'b1;
  endfunction

  always @(negedge core_clk) begin
    cycle++;
    if (!core_rst_n) begin
      item = null;
      presenting = 1'b0;
      mid_frame = 1'b0;
      // stale beat offered in reset
      score_valid = offer_in_reset;
      score_cfg = 1'b1;
      score_last = 1'b1;
      score_data = '1;
    end else begin
      if (!presenting)
        presenting = choose();
      score_valid = presenting;
      if (presenting && score_ready) begin
        presenting = 1'b0;
        beats_taken++;
        position++;
        if (item.kind == ITEM_FRAME)
          mid_frame = 1'b1;
        if (position == item.beats()) begin
          if (item.kind == ITEM_FRAME) begin
            frames_taken++;
            mid_frame = 1'b0;
          end
          item = null;
        end
      end
    end
  end

  // ready low from the asserting edge
  always @(negedge core_rst_n) begin
    #0.001;
    if (score_ready)
      fail("score_ready high at the asserting edge of core_rst_n");
  end

  always @(posedge core_clk) begin
    if (!core_rst_n && score_ready)
      fail("score_ready high in reset");
  end

endmodule
