module score_ingress
  import foehn_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           pin_rst_n,
  input  logic           scan_en,

  input  logic           score_valid,
  input  logic [255:0]   score_data,
  input  logic           score_cfg,
  input  logic           score_last,
  output logic           score_ready,

  output logic           beat_valid,
  output logic [255:0]   beat_data,
  output logic [7:0]     beat_index,
  output logic           beat_write,
  output logic           beat_set,
  output logic           beat_last,
  input  logic           beat_ready,

  output config_t        shadow_cfg [2],
  output config_t        work_cfg,

  output logic           utt_end_valid,
  output logic           utt_end_set,
  output logic           utt_end_none
);

  // skid entries: head and spare
  logic         head_valid;
  logic         head_cfg;
  logic         head_last;
  logic [255:0] head_data;
  logic         spare_valid;
  logic         spare_cfg;
  logic         spare_last;
  logic [255:0] spare_data;
  logic         ready_q;

  // frame being loaded
  logic [8:0]   beat_count;
  logic         load_set;
  logic         last_set;
  logic         any_complete;
  logic         start_pending;

  logic         accept;
  logic         head_load;
  logic         spare_load;
  logic         head_clk;
  logic         spare_clk;
  logic         head_take;
  logic         score_take;
  logic         beyond;
  logic         spare_next;

  assign accept = score_valid & ready_q;
  assign beyond = beat_count[8];

  // a beat past the 256th is dropped unless it closes the frame
  assign beat_valid = head_valid & ~head_cfg & (~beyond | head_last);
  assign beat_data = head_data;
  assign beat_index = beat_count[7:0];
  assign beat_write = ~beyond;
  assign beat_set = load_set;
  assign beat_last = head_last;

  assign score_take = beat_valid & beat_ready;
  assign head_take = head_valid & (head_cfg | (beyond & ~head_last) | beat_ready);

  always_comb begin
    spare_next = spare_valid;
    if (head_take) begin
      spare_next = 1'b0;
    end
    if (accept & head_valid & ~head_take) begin
      spare_next = 1'b1;
    end
  end

  assign score_ready = ready_q;

  // skid control
  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~spare_next;
      spare_valid <= spare_next;
      if (head_take) begin
        head_valid <= spare_valid | accept;
      end else if (accept) begin
        head_valid <= 1'b1;
      end
    end
  end

  // skid data
  assign head_load = (head_take & spare_valid) | ((head_take | ~head_valid) & accept);
  assign spare_load = accept & (spare_valid | (head_valid & ~head_take));

  clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load | ~rst_n),
    .test_enable(scan_en),
    .gclk(head_clk)
  );

  clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load | ~rst_n),
    .test_enable(scan_en),
    .gclk(spare_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_take & spare_valid) begin
      head_cfg <= spare_cfg;
      head_last <= spare_last;
      head_data <= spare_data;
    end else begin
      head_cfg <= score_cfg;
      head_last <= score_last;
      head_data <= score_data;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_cfg <= score_cfg;
    spare_last <= score_last;
    spare_data <= score_data;
  end

  // beat count and set of the frame being loaded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      load_set <= 1'b0;
      last_set <= 1'b1;
      any_complete <= 1'b0;
    end else if (score_take) begin
      if (head_last) begin
        beat_count <= '0;
        load_set <= ~load_set;
        last_set <= load_set;
        any_complete <= 1'b1;
      end else if (~beyond) begin
        beat_count <= beat_count + 9'd1;
      end
    end
  end

  // configuration packets and shadow capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work_cfg <= CONFIG_RESET;
      shadow_cfg[0] <= CONFIG_RESET;
      shadow_cfg[1] <= CONFIG_RESET;
      start_pending <= 1'b0;
      utt_end_valid <= 1'b0;
      utt_end_set <= 1'b0;
      utt_end_none <= 1'b0;
    end else begin
      utt_end_valid <= 1'b0;
      if (head_take & head_cfg) begin
        if (head_data[0]) begin
          work_cfg.beam <= head_data[31:8];
        end
        if (head_data[1]) begin
          work_cfg.lookahead <= head_data[55:32];
        end
        if (head_data[2]) begin
          work_cfg.bucket_shift <= head_data[59:56];
        end
        if (head_data[3]) begin
          work_cfg.wfst_base <= head_data[103:64];
        end
        if (head_data[4]) begin
          work_cfg.bp_base <= head_data[143:104];
        end
        if (head_data[5]) begin
          work_cfg.max_active <= head_data[153:144];
        end
        if (head_data[6]) begin
          work_cfg.start_state <= head_data[175:160];
        end

        // an end with a start in one packet ends the old utterance first
        if (head_data[7]) begin
          utt_end_valid <= 1'b1;
          utt_end_set <= last_set;
          utt_end_none <= ~any_complete;
        end
        if (head_data[6]) begin
          start_pending <= 1'b1;
        end else if (head_data[7]) begin
          start_pending <= 1'b0;
        end

        // an end between the beats of a start frame cancels that start too
        if (head_data[7] & (beat_count != 9'd0)) begin
          shadow_cfg[load_set].utt_start <= 1'b0;
        end
      end
      if (score_take & (beat_count == 9'd0)) begin
        shadow_cfg[load_set] <= work_cfg;
        shadow_cfg[load_set].utt_start <= start_pending;
        start_pending <= 1'b0;
      end
    end
  end

endmodule
