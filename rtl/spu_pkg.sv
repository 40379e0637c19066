package spu_pkg;

  // sizing
  localparam int LANES = 6;
  localparam int BANKS = 16;
  localparam int PHASES = 5;
  localparam int STEPS = 8;
  localparam int WINDOW = 16;

  // widths
  localparam int BANK_W = 4;
  localparam int ROW_W = 8;
  localparam int WORD_W = 128;
  localparam int TAG_W = 24;
  localparam int LOOKUP_W = 160;
  localparam int RESULT_W = 48;
  localparam int CODE_W = 16;
  localparam int CODE_LANES = 16;
  localparam int PREDICATES = 4;
  localparam int BEAT_W = 263;
  localparam int BITMAP_W = 64;

  // lookup and job fields
  localparam int KEY_LSB = 0;
  localparam int LEN_LSB = 128;
  localparam int OP_LSB = 133;
  localparam int TAG_LSB = 136;
  localparam int BANK_LSB = 160;
  localparam int LO_DIFF_LSB = 164;
  localparam int HI_DIFF_LSB = 169;
  localparam int JOB_W = 174;

  // result fields
  localparam int RES_CODE_LSB = 0;
  localparam int RES_MATCHED_LSB = 13;
  localparam int RES_EXACT_BIT = 18;
  localparam int RES_STATUS_LSB = 19;
  localparam int RES_OP_LSB = 21;
  localparam int RES_TAG_LSB = 24;

  // code beat fields
  localparam int BEAT_LAST_BIT = 256;
  localparam int BEAT_USER_LSB = 257;

  // operators
  localparam logic [2:0] OP_LOWER = 3'd0;
  localparam logic [2:0] OP_UPPER = 3'd1;
  localparam logic [2:0] OP_PREFIX_UPPER = 3'd2;

  // status
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_BAD = 2'd1;
  localparam logic [1:0] STATUS_NO_PAGE = 2'd2;

endpackage
