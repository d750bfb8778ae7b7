package foehn_pkg;

  // sizes
  localparam int COST_W = 24;
  localparam int STATE_W = 16;
  localparam int SLOT_W = 10;
  localparam int TAG_W = 8;
  localparam int SCORE_W = 16;
  localparam int SCORE_IDX_W = 12;
  localparam int REC_IDX_W = 8;
  localparam int LINE_W = 9;
  localparam int BANKS = 8;
  localparam int BUCKETS = 16;
  localparam int BINS = 32;
  localparam int PROBES = 4;
  localparam logic [COST_W-1:0] COST_MAX = '1;

  // token word in a token bank
  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic valid;
    logic inq;
    logic eps;
    logic rec_valid;
    logic [REC_IDX_W-1:0] rec_idx;
    logic [3:0] zero;
    logic [STATE_W-1:0] state;
    logic [COST_W-1:0] cost;
  } token_t;

  // arc word in the WFST image
  typedef struct packed {
    logic valid;
    logic dest_eps;
    logic word_end;
    logic zero;
    logic [SCORE_IDX_W-1:0] ilabel;
    logic [STATE_W-1:0] dest;
    logic [15:0] weight;
    logic [15:0] olabel;
  } arc_t;

  // backpointer record
  typedef struct packed {
    logic [15:0] frame;
    logic [15:0] word;
    logic [STATE_W-1:0] src;
    logic [STATE_W-1:0] dest;
  } record_t;

  // update request from a lane to the token store
  typedef struct packed {
    logic [STATE_W-1:0] dest;
    logic [SLOT_W-1:0] slot;
    logic [COST_W-1:0] cost;
    logic dest_eps;
    logic word_end;
    logic [15:0] olabel;
    logic [STATE_W-1:0] src;
  } update_t;

  // configuration carried by a frame
  typedef struct packed {
    logic [COST_W-1:0] beam;
    logic [COST_W-1:0] lookahead;
    logic [3:0] bucket_shift;
    logic [39:0] wfst_base;
    logic [39:0] bp_base;
    logic [9:0] max_active;
    logic utt_start;
    logic [STATE_W-1:0] start_state;
  } config_t;

  localparam config_t CONFIG_RESET = '{
    beam: '1,
    lookahead: '1,
    bucket_shift: 4'd8,
    wfst_base: '0,
    bp_base: '0,
    max_active: 10'd1023,
    utt_start: 1'b0,
    start_state: '0
  };

  // epsilon table offset inside the WFST image
  localparam logic [39:0] EPS_TABLE_OFFSET = 40'h20_0000;

  function automatic logic [SLOT_W-1:0] slot_hash(input logic [STATE_W-1:0] state);
    slot_hash = state[9:0] ^ {state[13:10], state[15:10]};
  endfunction

  function automatic logic [COST_W-1:0] add_sat(input logic [COST_W-1:0] a, input logic [COST_W-1:0] b);
    logic [COST_W:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    add_sat = sum[COST_W] ? COST_MAX : sum[COST_W-1:0];
  endfunction

  // slot state of the token banks
  localparam int SLOT_BIN_W = 3;
  localparam int SIGNATURE_W = 3;

  // 0 is an empty slot, so bin k of cost is k + 1, with the top bin open
  function automatic logic [SLOT_BIN_W-1:0] slot_bin(input logic [COST_W-1:0] cost, input logic [3:0] shift);
    logic [COST_W-1:0] scaled;
    scaled = cost >> (5'(shift) + 5'd2);
    slot_bin = scaled > COST_W'(6) ? 3'd7 : 3'(scaled) + 3'd1;
  endfunction

  function automatic logic [SIGNATURE_W-1:0] state_signature(input logic [STATE_W-1:0] state);
    state_signature = state[12:10] ^ state[15:13];
  endfunction

endpackage
