module search_lane
  import spu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_in_n,
  input  logic                scan_en,

  input  logic                dispatch_valid,
  input  logic [JOB_W-1:0]    dispatch_job,

  output logic                next_free,
  output logic                next_hold,
  output logic [BANK_W-1:0]   next_bank,

  output logic                req_valid,
  output logic [BANK_W-1:0]   req_bank,
  output logic [ROW_W-1:0]    req_row,
  input  logic [WORD_W-1:0]   ret_data,

  output logic                res_valid,
  output logic [RESULT_W-1:0] res_data,
  output logic                idle
);

  // unit reset
  logic rst_n;

  (* keep *) always_ff @(posedge clk) rst_n <= rst_in_n;

  localparam int BYTES = WORD_W / 8;
  localparam int DIFF_W = 5;
  localparam int CODE_BITS = 13;

  // job fields
  logic [WORD_W-1:0] job_key;
  logic [DIFF_W-1:0] job_length;
  logic [1:0]        job_op;
  logic [TAG_W-1:0]  job_tag;
  logic [BANK_W-1:0] job_bank;
  logic [DIFF_W-1:0] job_lo_diff;
  logic [DIFF_W-1:0] job_hi_diff;

  // jobs carry operators 0 to 2 only, so the top operator bit is not stored
  assign job_key = dispatch_job[KEY_LSB +: WORD_W];
  assign job_length = dispatch_job[LEN_LSB +: DIFF_W];
  assign job_op = dispatch_job[OP_LSB +: 2];
  assign job_tag = dispatch_job[TAG_LSB +: TAG_W];
  assign job_bank = dispatch_job[BANK_LSB +: BANK_W];
  assign job_lo_diff = dispatch_job[LO_DIFF_LSB +: DIFF_W];
  assign job_hi_diff = dispatch_job[HI_DIFF_LSB +: DIFF_W];

  // phase ring
  logic [PHASES-1:0] slot_q;
  logic [PHASES-1:0] upcoming;
  logic [PHASES-1:0] lookahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q <= PHASES'(1);
    end else begin
      slot_q <= upcoming;
    end
  end

  assign upcoming = {slot_q[PHASES-2:0], slot_q[PHASES-1]};
  assign lookahead = {slot_q[PHASES-3:0], slot_q[PHASES-1:PHASES-2]};

  // context storage
  logic [PHASES-1:0] ctx_valid_q;
  logic [WORD_W-1:0] ctx_key [PHASES];
  logic [DIFF_W-1:0] ctx_length [PHASES];
  logic [1:0]        ctx_op [PHASES];
  logic [TAG_W-1:0]  ctx_tag [PHASES];
  logic [BANK_W-1:0] ctx_bank [PHASES];
  logic [ROW_W-1:0]  ctx_row [PHASES];
  logic [DIFF_W-1:0] ctx_lo [PHASES];
  logic [DIFF_W-1:0] ctx_hi [PHASES];

  // preload of the next slot's context
  logic              pick_valid;
  logic [WORD_W-1:0] pick_key;
  logic [DIFF_W-1:0] pick_length;
  logic [1:0]        pick_op;
  logic [BANK_W-1:0] pick_bank;
  logic [ROW_W-1:0]  pick_row;
  logic [DIFF_W-1:0] pick_lo;
  logic [DIFF_W-1:0] pick_hi;
  logic [BYTES-1:0]  pick_span;
  logic [DIFF_W-1:0] pick_hi_matched;
  logic              pick_lo_exact;
  logic              pick_hi_exact;

  always_comb begin
    pick_valid = 1'b0;
    pick_key = '0;
    pick_length = '0;
    pick_op = '0;
    pick_bank = '0;
    pick_row = '0;
    pick_lo = '0;
    pick_hi = '0;
    for (int c = 0; c < PHASES; c++) begin
      pick_valid = pick_valid | (upcoming[c] & ctx_valid_q[c]);
      pick_key = pick_key | ({WORD_W{upcoming[c]}} & ctx_key[c]);
      pick_length = pick_length | ({DIFF_W{upcoming[c]}} & ctx_length[c]);
      pick_op = pick_op | ({2{upcoming[c]}} & ctx_op[c]);
      pick_bank = pick_bank | ({BANK_W{upcoming[c]}} & ctx_bank[c]);
      pick_row = pick_row | ({ROW_W{upcoming[c]}} & ctx_row[c]);
      pick_lo = pick_lo | ({DIFF_W{upcoming[c]}} & ctx_lo[c]);
      pick_hi = pick_hi | ({DIFF_W{upcoming[c]}} & ctx_hi[c]);
    end
  end

  always_comb begin
    for (int i = 0; i < BYTES; i++) begin
      pick_span[i] = DIFF_W'(i) < pick_length;
    end
  end

  // result terms that do not depend on the probe
  assign pick_hi_matched = (pick_hi < pick_length) ? pick_hi : pick_length;
  assign pick_lo_exact = (pick_op == OP_UPPER[1:0]) ? (pick_lo == DIFF_W'(BYTES)) : (pick_lo >= pick_length);
  assign pick_hi_exact = pick_hi == DIFF_W'(BYTES);

  // current context and return register
  // the slot's context is copied a cycle ahead, so that the compare starts from flops rather than a five-way select
  logic              cur_valid_q;
  logic [WORD_W-1:0] cur_key_q;
  logic              cur_lower_q;
  logic              cur_prefix_q;
  logic [BYTES-1:0]  cur_span_q;
  logic [DIFF_W-1:0] cur_hi_matched_q;
  logic              cur_lo_exact_q;
  logic              cur_hi_exact_q;
  logic [BANK_W-1:0] cur_bank_q;
  logic [ROW_W-1:0]  cur_row_q;
  logic [DIFF_W-1:0] cur_lo_q;
  logic [DIFF_W-1:0] cur_hi_q;
  logic [WORD_W-1:0] entry_q;
  logic              preload_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid_q <= 1'b0;
    end else begin
      cur_valid_q <= pick_valid;
    end
  end

  reset_clock_gate u_preload_gate (
    .clk         (clk),
    .enable      (pick_valid),
    .rst_n       (rst_in_n),
    .test_enable (scan_en),
    .gclk        (preload_clk)
  );

  always_ff @(posedge preload_clk) begin
    cur_key_q <= pick_key;
    cur_lower_q <= pick_op == OP_LOWER[1:0];
    cur_prefix_q <= pick_op == OP_PREFIX_UPPER[1:0];
    cur_span_q <= pick_span;
    cur_hi_matched_q <= pick_hi_matched;
    cur_lo_exact_q <= pick_lo_exact;
    cur_hi_exact_q <= pick_hi_exact;
    cur_bank_q <= pick_bank;
    cur_row_q <= pick_row;
    cur_lo_q <= pick_lo;
    cur_hi_q <= pick_hi;
    entry_q <= ret_data;
  end

  // byte compare of entry and key
  logic [BYTES-1:0] same;
  logic [BYTES-1:0] above;

  for (genvar i = 0; i < BYTES; i++) begin : g_byte
    logic [7:0] entry_byte;
    logic [7:0] key_byte;

    assign entry_byte = entry_q[WORD_W-1-8*i -: 8];
    assign key_byte = cur_key_q[WORD_W-1-8*i -: 8];
    assign same[i] = entry_byte == key_byte;
    assign above[i] = entry_byte > key_byte;
  end

  // leading equal bytes, as a thermometer
  logic [BYTES+1:0] lead;
  logic [BYTES+1:0] lead_span;

  assign lead[0] = 1'b1;
  assign lead[BYTES+1] = 1'b0;
  assign lead_span[0] = 1'b1;
  assign lead_span[BYTES+1] = 1'b0;

  for (genvar v = 1; v <= BYTES; v++) begin : g_lead
    assign lead[v] = &same[v-1:0];
    assign lead_span[v] = lead[v] & cur_span_q[v-1];
  end

  // direction, first difference and matched length
  logic              go_left;
  logic              entry_equal;
  logic              entry_covers;
  logic [DIFF_W-1:0] diff;
  logic [DIFF_W-1:0] diff_span;

  assign go_left = (|(lead[BYTES-1:0] & above)) | (lead[BYTES] & cur_lower_q);
  assign entry_equal = lead[BYTES];
  assign entry_covers = &(same | ~cur_span_q);

  always_comb begin
    diff = '0;
    diff_span = '0;
    for (int v = 1; v <= BYTES; v++) begin
      diff = diff | ({DIFF_W{lead[v] & !lead[v+1]}} & DIFF_W'(v));
      diff_span = diff_span | ({DIFF_W{lead_span[v] & !lead_span[v+1]}} & DIFF_W'(v));
    end
  end

  // next probe row, whose lowest set bit is the bit decided in this step
  logic [ROW_W-1:0] row_low;
  logic [ROW_W-1:0] row_left;
  logic [ROW_W-1:0] row_right;
  logic [ROW_W-1:0] row_next;
  logic             cur_last;
  logic             continuing;
  logic             finishing;

  assign row_low = cur_row_q & (~cur_row_q + ROW_W'(1));
  assign row_left = (cur_row_q & ~row_low) | (row_low >> 1);
  assign row_right = cur_row_q | (row_low >> 1);
  assign row_next = go_left ? row_left : row_right;
  assign cur_last = cur_row_q[0];
  assign continuing = cur_valid_q & !cur_last;
  assign finishing = cur_valid_q & cur_last;

  // step state written back to the slot's context
  logic [ROW_W-1:0]  step_row;
  logic [DIFF_W-1:0] step_lo;
  logic [DIFF_W-1:0] step_hi;

  assign step_row = dispatch_valid ? ROW_W'(8'h80) : row_next;
  assign step_lo = dispatch_valid ? job_lo_diff : (go_left ? cur_lo_q : diff);
  assign step_hi = dispatch_valid ? job_hi_diff : (go_left ? diff : cur_hi_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_valid_q <= '0;
    end else begin
      for (int c = 0; c < PHASES; c++) begin
        if (slot_q[c]) begin
          ctx_valid_q[c] <= dispatch_valid | continuing;
        end
      end
    end
  end

  for (genvar c = 0; c < PHASES; c++) begin : g_context
    logic [WORD_W-1:0] key_q;
    logic [DIFF_W-1:0] length_q;
    logic [1:0]        op_q;
    logic [TAG_W-1:0]  tag_q;
    logic [BANK_W-1:0] bank_q;
    logic [ROW_W-1:0]  row_q;
    logic [DIFF_W-1:0] lo_q;
    logic [DIFF_W-1:0] hi_q;
    logic              job_clk;
    logic              step_clk;

    reset_clock_gate u_job_gate (
      .clk         (clk),
      .enable      (slot_q[c] & dispatch_valid),
      .rst_n       (rst_in_n),
      .test_enable (scan_en),
      .gclk        (job_clk)
    );

    always_ff @(posedge job_clk) begin
      key_q <= job_key;
      length_q <= job_length;
      op_q <= job_op;
      tag_q <= job_tag;
      bank_q <= job_bank;
    end

    reset_clock_gate u_step_gate (
      .clk         (clk),
      .enable      (slot_q[c] & (dispatch_valid | continuing)),
      .rst_n       (rst_in_n),
      .test_enable (scan_en),
      .gclk        (step_clk)
    );

    always_ff @(posedge step_clk) begin
      row_q <= step_row;
      lo_q <= step_lo;
      hi_q <= step_hi;
    end

    assign ctx_key[c] = key_q;
    assign ctx_length[c] = length_q;
    assign ctx_op[c] = op_q;
    assign ctx_tag[c] = tag_q;
    assign ctx_bank[c] = bank_q;
    assign ctx_row[c] = row_q;
    assign ctx_lo[c] = lo_q;
    assign ctx_hi[c] = hi_q;
  end

  // request register
  logic              req_valid_q;
  logic [BANK_W-1:0] req_bank_q;
  logic [ROW_W-1:0]  req_row_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
    end else begin
      req_valid_q <= dispatch_valid | continuing;
    end
  end

  always_ff @(posedge clk) begin
    req_bank_q <= dispatch_valid ? job_bank : cur_bank_q;
    req_row_q <= step_row;
  end

  assign req_valid = req_valid_q;
  assign req_bank = req_bank_q;
  assign req_row = req_row_q;

  // result of the eighth step
  logic [TAG_W-1:0]     slot_tag;
  logic [1:0]           slot_op;
  logic [CODE_BITS-1:0] code_left;
  logic [CODE_BITS-1:0] code;
  logic [DIFF_W-1:0]    matched;
  logic                 exact_left;
  logic                 exact_right;
  logic                 exact;
  logic [RESULT_W-1:0]  result;

  always_comb begin
    slot_tag = '0;
    slot_op = '0;
    for (int c = 0; c < PHASES; c++) begin
      slot_tag = slot_tag | ({TAG_W{slot_q[c]}} & ctx_tag[c]);
      slot_op = slot_op | ({2{slot_q[c]}} & ctx_op[c]);
    end
  end

  // the last probe row is odd, so the bound is that row when the step goes left and the row after it otherwise
  assign code_left = {1'b0, cur_bank_q, cur_row_q};
  assign code = go_left ? code_left : code_left + CODE_BITS'(1);
  assign matched = go_left ? diff_span : cur_hi_matched_q;
  assign exact_left = cur_lower_q ? entry_equal : cur_lo_exact_q;
  assign exact_right = cur_lower_q ? cur_hi_exact_q : (cur_prefix_q ? entry_covers : entry_equal);
  assign exact = go_left ? exact_left : exact_right;

  always_comb begin
    result = '0;
    result[RES_CODE_LSB +: CODE_BITS] = code;
    result[RES_MATCHED_LSB +: DIFF_W] = matched;
    result[RES_EXACT_BIT] = exact;
    result[RES_STATUS_LSB +: 2] = STATUS_OK;
    result[RES_OP_LSB +: 3] = {1'b0, slot_op};
    result[RES_TAG_LSB +: TAG_W] = slot_tag;
  end

  logic                res_valid_q;
  logic [RESULT_W-1:0] res_data_q;
  logic                result_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
    end else begin
      res_valid_q <= finishing;
    end
  end

  reset_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (finishing),
    .rst_n       (rst_in_n),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_data_q <= result;
  end

  assign res_valid = res_valid_q;
  assign res_data = res_data_q;

  // context state two slots ahead, for the arbiter
  logic              look_valid;
  logic              look_last;
  logic [BANK_W-1:0] look_bank;
  logic              next_free_q;
  logic              next_hold_q;
  logic [BANK_W-1:0] next_bank_q;

  always_comb begin
    look_valid = 1'b0;
    look_last = 1'b0;
    look_bank = '0;
    for (int c = 0; c < PHASES; c++) begin
      look_valid = look_valid | (lookahead[c] & ctx_valid_q[c]);
      look_last = look_last | (lookahead[c] & ctx_valid_q[c] & ctx_row[c][0]);
      look_bank = look_bank | ({BANK_W{lookahead[c] & ctx_valid_q[c]}} & ctx_bank[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_free_q <= 1'b1;
      next_hold_q <= 1'b0;
      next_bank_q <= '0;
    end else begin
      next_free_q <= !look_valid | look_last;
      next_hold_q <= look_valid & !look_last;
      next_bank_q <= look_bank;
    end
  end

  assign next_free = next_free_q;
  assign next_hold = next_hold_q;
  assign next_bank = next_bank_q;

  assign idle = !(|ctx_valid_q) & !res_valid_q;

endmodule
