package dcr_pkg;

  // table geometry
  localparam int SLICES = 4;
  localparam int BUCKETS = 256;
  localparam int BUCKET_BITS = 8;
  localparam int TAG_BITS = 38;
  localparam int KEY_BITS = 48;
  localparam int QTY_BITS = 20;
  localparam int TIME_BITS = 16;
  localparam int SEQ_BITS = 28;
  localparam int SESSION_BITS = 6;
  localparam int SESSIONS = 64;
  localparam int SLICE_CREDITS = 16;
  localparam int ENTRY_BITS = 128;
  localparam int ALERT_BITS = 128;
  localparam int SLICE_ALERT_DEPTH = 8;

  // event types
  localparam logic [3:0] EV_NEW = 4'd1;
  localparam logic [3:0] EV_ACK = 4'd2;
  localparam logic [3:0] EV_PARTIAL_FILL = 4'd3;
  localparam logic [3:0] EV_FILL = 4'd4;
  localparam logic [3:0] EV_CANCEL = 4'd5;
  localparam logic [3:0] EV_REJECT = 4'd6;

  // side states
  localparam logic [3:0] ST_NONE = 4'd0;
  localparam logic [3:0] ST_PENDING = 4'd1;
  localparam logic [3:0] ST_OPEN = 4'd2;
  localparam logic [3:0] ST_PARTIAL = 4'd3;
  localparam logic [3:0] ST_FILLED = 4'd4;
  localparam logic [3:0] ST_CANCELED = 4'd5;
  localparam logic [3:0] ST_REJECTED = 4'd6;

  // alert codes
  localparam logic [3:0] AL_SEQ_GAP = 4'd1;
  localparam logic [3:0] AL_SEQ_DUPLICATE = 4'd2;
  localparam logic [3:0] AL_TABLE_FULL = 4'd3;
  localparam logic [3:0] AL_EVENT_UNKNOWN = 4'd4;
  localparam logic [3:0] AL_MISSING = 4'd5;
  localparam logic [3:0] AL_DUPLICATE = 4'd6;
  localparam logic [3:0] AL_ILLEGAL = 4'd7;
  localparam logic [3:0] AL_QTY_MISMATCH = 4'd8;
  localparam logic [3:0] AL_FILL_ERROR = 4'd9;
  localparam logic [3:0] AL_STATE_MISMATCH = 4'd10;
  localparam logic [3:0] AL_FILL_MISMATCH = 4'd11;
  localparam logic [3:0] AL_AGED = 4'd12;

  // event fields
  localparam int EV_KEY_LSB = 0;
  localparam int EV_TYPE_LSB = 48;
  localparam int EV_SESSION_LSB = 52;
  localparam int EV_SEQ_LSB = 58;
  localparam int EV_QTY_LSB = 86;

  // alert fields
  localparam int AL_KEY_LSB = 0;
  localparam int AL_CODE_LSB = 48;
  localparam int AL_SIDE_BIT = 52;
  localparam int AL_SESSION_LSB = 53;
  localparam int AL_TIME_LSB = 59;
  localparam int AL_GW_STATE_LSB = 75;
  localparam int AL_DC_STATE_LSB = 79;
  localparam int AL_QTY_A_LSB = 83;
  localparam int AL_QTY_B_LSB = 103;
  localparam int AL_FLAGS_LSB = 123;
  localparam int AL_SEQ_LSB = 75;
  localparam int AL_EXPECTED_LSB = 103;

  // table entry fields
  localparam int EN_VALID_BIT = 0;
  localparam int EN_TAG_LSB = 1;
  localparam int EN_GW_STATE_LSB = 39;
  localparam int EN_DC_STATE_LSB = 43;
  localparam int EN_QTY_LSB = 47;
  localparam int EN_GW_FILL_LSB = 67;
  localparam int EN_DC_FILL_LSB = 87;
  localparam int EN_STAMP_LSB = 107;
  localparam int EN_AGED_BIT = 123;
  localparam int EN_FLAGS_LSB = 123;
  localparam int EN_SPARE_LSB = 124;
  localparam int FLAG_BITS = 5;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_AGE_THRESHOLD = 12'h00c;
  localparam logic [11:0] REG_TIME_SCALE = 12'h010;
  localparam logic [11:0] REG_HASH_SEED_LO = 12'h014;
  localparam logic [11:0] REG_HASH_SEED_HI = 12'h018;
  localparam logic [11:0] REG_GEOMETRY = 12'h01c;
  localparam logic [11:0] REG_GW_EVENTS = 12'h020;
  localparam logic [11:0] REG_DC_EVENTS = 12'h024;
  localparam logic [11:0] REG_ALERTS = 12'h028;
  localparam logic [11:0] REG_SEQ_ALERTS = 12'h02c;
  localparam logic [11:0] REG_TABLE_FULL = 12'h030;
  localparam logic [11:0] REG_AGED = 12'h034;
  localparam logic [11:0] REG_RETIRED = 12'h038;

  localparam logic [31:0] ID_VALUE = 32'h4443_5231;
  localparam logic [15:0] AGE_THRESHOLD_RESET = 16'h0400;
  localparam logic [5:0] TIME_SCALE_RESET = 6'd10;
  localparam logic [5:0] TIME_SCALE_MAX = 6'd48;
  localparam logic [31:0] GEOMETRY_VALUE = 32'h0041_0004;

  // hash round constants, round 7 first
  localparam int HASH_ROUNDS = 8;
  localparam logic [HASH_ROUNDS*24-1:0] HASH_ROUND_CONSTANTS = {
    24'hBB67AE, 24'h6A09E6, 24'h5BE0CD, 24'h1F83D9,
    24'h9B0568, 24'h510E52, 24'hA54FF5, 24'h3C6EF3
  };

  // round function and round key of the keyed hash, shared by the hash and its inverse
  function automatic logic [23:0] hash_mix(input logic [23:0] x);
    return ({x[22:0], x[23]} & {x[15:0], x[23:16]}) ^ {x[21:0], x[23:22]};
  endfunction

  function automatic logic [23:0] hash_round_key(input logic [KEY_BITS-1:0] seed, input int round);
    return (round % 2 == 0 ? seed[23:0] : seed[47:24]) ^ HASH_ROUND_CONSTANTS[round*24 +: 24];
  endfunction

endpackage
