module score_buffer
  import foehn_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   beat_valid,
  input  logic [255:0]           beat_data,
  input  logic [7:0]             beat_index,
  input  logic                   beat_write,
  input  logic                   beat_set,
  input  logic                   beat_last,
  output logic                   beat_ready,

  output logic [1:0]             set_full,
  input  logic [1:0]             set_release,
  input  logic                   read_set,

  input  logic [LANES-1:0]       req_valid,
  input  logic [SCORE_IDX_W-1:0] req_index [LANES],
  output logic [LANES-1:0]       grant,
  output logic [SCORE_W-1:0]     score_out [LANES]
);

  logic         beat_take;
  logic         wdata_clk;
  logic [1:0]   full_q;
  logic         last_q;
  logic         last_set_q;

  // macro pin registers
  logic [7:0]   bank_ce;
  logic [7:0]   bank_we;
  logic [5:0]   bank_addr [8];
  logic [255:0] bank_wdata;
  logic [255:0] bank_rdata [8];

  // read arbitration
  logic [LANES-1:0] bank_req [4];
  logic [LANES-1:0] bank_win [4];
  logic [5:0]       win_row [4];
  logic [LANES-1:0] rr_mask [4];
  logic [3:0]       bank_any;

  // read return pipeline
  logic [1:0]   rsp_col [2][LANES];
  logic [3:0]   rsp_sub [2][LANES];
  logic [1:0]   rsp_set;
  logic [255:0] col_data [4];
  logic [SCORE_W-1:0] col_pick [4][LANES];

  assign set_full = full_q;
  assign beat_ready = ~full_q[beat_set];
  assign beat_take = beat_valid & beat_ready;

  // full flags follow the last write into the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_q <= 2'b00;
      last_q <= 1'b0;
      last_set_q <= 1'b0;
    end else begin
      last_q <= beat_take & beat_last;
      last_set_q <= beat_set;
      for (int s = 0; s < 2; s++) begin
        if (set_release[s]) begin
          full_q[s] <= 1'b0;
        end else if (last_q & (last_set_q == s[0])) begin
          full_q[s] <= 1'b1;
        end
      end
    end
  end

  // lowest set bit, written as a priority chain
  function automatic logic [LANES-1:0] first_one(input logic [LANES-1:0] x);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      first_one[i] = x[i] & ~seen;
      seen = seen | x[i];
    end
  endfunction

  // lanes above the given one
  function automatic logic [LANES-1:0] above(input logic [LANES-1:0] x);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      above[i] = seen;
      seen = seen | x[i];
    end
  endfunction

  // Round robin per bank. Every lane on the winner's bank and row is
  // granted too, found by comparing the lanes pairwise beside the pick.
  always_comb begin
    logic [LANES-1:0] winners;
    winners = '0;
    for (int k = 0; k < 4; k++) begin
      logic [LANES-1:0] upper;
      for (int l = 0; l < LANES; l++) begin
        bank_req[k][l] = req_valid[l] & (req_index[l][5:4] == k[1:0]);
      end
      upper = bank_req[k] & rr_mask[k];
      bank_win[k] = (upper != '0) ? first_one(upper) : first_one(bank_req[k]);
      bank_any[k] = bank_req[k] != '0;
      winners = winners | bank_win[k];
      win_row[k] = '0;
      for (int l = 0; l < LANES; l++) begin
        win_row[k] = win_row[k] | ({6{bank_win[k][l]}} & req_index[l][11:6]);
      end
    end
    for (int l = 0; l < LANES; l++) begin
      logic [LANES-1:0] same;
      for (int m = 0; m < LANES; m++) begin
        same[m] = req_index[l][11:4] == req_index[m][11:4];
      end
      grant[l] = req_valid[l] & ((winners & same) != '0);
    end
  end

  // round robin masks: lanes above the last winner first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        rr_mask[k] <= '1;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (bank_any[k]) begin
          rr_mask[k] <= above(bank_win[k]);
        end
      end
    end
  end

  // bank pins: writes go to the loading set, reads to the decoded set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (beat_take & beat_write & ({beat_set, beat_index[1:0]} == b[2:0])) begin
          bank_ce[b] <= 1'b1;
          bank_we[b] <= 1'b1;
        end else begin
          bank_ce[b] <= bank_any[b[1:0]] & (read_set == b[2]);
          bank_we[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (beat_take & beat_write & ({beat_set, beat_index[1:0]} == b[2:0])) begin
        bank_addr[b] <= beat_index[7:2];
      end else if (bank_any[b[1:0]] & (read_set == b[2])) begin
        bank_addr[b] <= win_row[b[1:0]];
      end
    end
  end

  clock_gate u_wdata_gate (
    .clk(clk),
    .enable(beat_take | ~rst_n),
    .test_enable(scan_en),
    .gclk(wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    bank_wdata <= beat_data;
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    sram_64x256 u_sram (
      .clk(clk),
      .ce(bank_ce[b]),
      .we(bank_we[b]),
      .addr(bank_addr[b]),
      .wdata(bank_wdata),
      .rdata(bank_rdata[b])
    );
  end

  // column and score lane of each granted read, two cycles to the data
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      rsp_col[0][l] <= req_index[l][5:4];
      rsp_sub[0][l] <= req_index[l][3:0];
      rsp_col[1][l] <= rsp_col[0][l];
      rsp_sub[1][l] <= rsp_sub[0][l];
    end
    rsp_set[0] <= read_set;
    rsp_set[1] <= rsp_set[0];
  end

  // 16:1 score mux beside each bank, then the column
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      col_data[k] = rsp_set[1] ? bank_rdata[k + 4] : bank_rdata[k];
      for (int l = 0; l < LANES; l++) begin
        col_pick[k][l] = col_data[k][rsp_sub[1][l]*16 +: 16];
      end
    end
    for (int l = 0; l < LANES; l++) begin
      score_out[l] = col_pick[rsp_col[1][l]][l];
    end
  end

endmodule
