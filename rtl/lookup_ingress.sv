module lookup_ingress
  import spu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_in_n,
  input  logic                    scan_en,

  input  logic                    lkup_valid,
  output logic                    lkup_ready,
  input  logic [LOOKUP_W-1:0]     lkup_data,

  input  logic                    accept_enable,
  input  logic                    page_valid,
  input  logic [BANKS*WORD_W-1:0] fences,

  output logic                    job_valid,
  output logic [JOB_W-1:0]        job,
  input  logic                    job_ready,

  output logic                    imm_valid,
  output logic [RESULT_W-1:0]     imm_result,
  input  logic                    imm_ready,

  output logic                    idle
);

  // unit reset
  logic rst_n;

  (* keep *) always_ff @(posedge clk) rst_n <= rst_in_n;

  localparam int BYTES = WORD_W / 8;
  localparam int LEN_W = 5;
  localparam int DIFF_W = 5;

  // bytes in order of significance, byte 0 first
  function automatic logic lexical_less(
    input logic [BYTES-1:0] byte_less,
    input logic [BYTES-1:0] byte_equal
  );
    logic [BYTES-1:0] less;
    logic [BYTES-1:0] equal;
    less = byte_less;
    equal = byte_equal;
    for (int width = BYTES; width > 1; width = width / 2) begin
      for (int i = 0; i < width / 2; i++) begin
        less[i] = less[2*i] | (equal[2*i] & less[2*i+1]);
        equal[i] = equal[2*i] & equal[2*i+1];
      end
    end
    return less[0];
  endfunction

  function automatic logic [DIFF_W-1:0] leading_equal(input logic [BYTES-1:0] byte_equal);
    logic [BYTES:0] run;
    logic [DIFF_W-1:0] count;
    run[0] = 1'b1;
    for (int i = 0; i < BYTES; i++) begin
      run[i+1] = run[i] & byte_equal[i];
    end
    count = '0;
    for (int i = 0; i < BYTES; i++) begin
      count = count | ((run[i] & !byte_equal[i]) ? DIFF_W'(i) : '0);
    end
    count = count | (run[BYTES] ? DIFF_W'(BYTES) : '0);
    return count;
  endfunction

  logic room_q;
  logic skid_valid_q;
  logic [LOOKUP_W-1:0] skid_data_q;
  logic port_valid_q;
  logic [LOOKUP_W-1:0] port_data_q;
  logic s1_valid_q;
  logic [LOOKUP_W-1:0] s1_lookup_q;
  logic [BANKS-1:0] s1_less_q;
  logic [BANKS*DIFF_W-1:0] s1_diff_q;
  logic s2_valid_q;
  logic s2_imm_q;
  logic [LOOKUP_W-1:0] s2_lookup_q;
  logic [BANK_W-1:0] s2_bank_q;
  logic [DIFF_W-1:0] s2_lo_diff_q;
  logic [DIFF_W-1:0] s2_hi_diff_q;
  logic [1:0] s2_status_q;
  logic s2_exact_q;
  logic [DIFF_W-1:0] s2_matched_q;

  // pipeline flow
  logic accept;
  logic s2_leave;
  logic s2_open;
  logic s1_open;
  logic port_open;
  logic port_fill;
  logic skid_fill;
  logic s1_fill;
  logic s2_fill;

  assign lkup_ready = room_q & accept_enable;
  assign accept = lkup_valid & lkup_ready;

  assign s2_leave = s2_imm_q ? imm_ready : job_ready;
  assign s2_open = !s2_valid_q | s2_leave;
  assign s1_open = !s1_valid_q | s2_open;
  assign port_open = !port_valid_q | s1_open;
  assign port_fill = port_open & (skid_valid_q | accept);
  assign skid_fill = !port_open & accept;
  assign s1_fill = s1_open & port_valid_q;
  assign s2_fill = s2_open & s1_valid_q;

  // the ready is registered, so a lookup taken while the port stage stalls waits in the skid entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_q <= 1'b1;
      skid_valid_q <= 1'b0;
      port_valid_q <= 1'b0;
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
    end else begin
      room_q <= port_open | !(skid_valid_q | accept);
      skid_valid_q <= !port_open & (skid_valid_q | accept);
      if (port_open) begin
        port_valid_q <= skid_valid_q | accept;
      end
      if (s1_open) begin
        s1_valid_q <= port_valid_q;
      end
      if (s2_open) begin
        s2_valid_q <= s1_valid_q;
      end
    end
  end

  // port and skid registers
  logic skid_clock;
  logic port_clock;

  reset_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_fill),
    .rst_n       (rst_in_n),
    .test_enable (scan_en),
    .gclk        (skid_clock)
  );

  reset_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_fill),
    .rst_n       (rst_in_n),
    .test_enable (scan_en),
    .gclk        (port_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data_q <= lkup_data;
  end

  always_ff @(posedge port_clock) begin
    port_data_q <= skid_valid_q ? skid_data_q : lkup_data;
  end

  // key padding
  logic [WORD_W-1:0] literal;
  logic [LEN_W-1:0] length;
  logic [2:0] op;
  logic [7:0] pad;
  logic [WORD_W-1:0] key;
  logic [LOOKUP_W-1:0] padded_lookup;

  assign literal = port_data_q[KEY_LSB +: WORD_W];
  assign length = port_data_q[LEN_LSB +: LEN_W];
  assign op = port_data_q[OP_LSB +: 3];
  assign pad = {8{op == OP_PREFIX_UPPER}};

  always_comb begin
    for (int i = 0; i < BYTES; i++) begin
      key[WORD_W-1-8*i -: 8] = (length > LEN_W'(i)) ? literal[WORD_W-1-8*i -: 8] : pad;
    end
  end

  always_comb begin
    padded_lookup = port_data_q;
    padded_lookup[KEY_LSB +: WORD_W] = key;
  end

  // fence compare, first cycle
  logic [BANKS-1:0] fence_less;
  logic [BANKS*DIFF_W-1:0] fence_diff;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_fence
    logic [WORD_W-1:0] fence;
    logic [BYTES-1:0] byte_less;
    logic [BYTES-1:0] byte_equal;

    assign fence = fences[bank*WORD_W +: WORD_W];

    for (genvar i = 0; i < BYTES; i++) begin : g_byte
      assign byte_less[i] = fence[WORD_W-1-8*i -: 8] < key[WORD_W-1-8*i -: 8];
      assign byte_equal[i] = fence[WORD_W-1-8*i -: 8] == key[WORD_W-1-8*i -: 8];
    end

    assign fence_less[bank] = lexical_less(byte_less, byte_equal);
    assign fence_diff[bank*DIFF_W +: DIFF_W] = leading_equal(byte_equal);
  end

  logic s1_clock;

  reset_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s1_fill),
    .rst_n       (rst_in_n),
    .test_enable (scan_en),
    .gclk        (s1_clock)
  );

  always_ff @(posedge s1_clock) begin
    s1_lookup_q <= padded_lookup;
    s1_less_q <= fence_less;
    s1_diff_q <= fence_diff;
  end

  // bank pick, second cycle
  logic [LEN_W-1:0] s1_length;
  logic [2:0] s1_op;
  logic bad;
  logic [BANKS-1:0] qualify;
  logic [BANKS-1:0] above;
  logic [BANKS-1:0] pick;
  logic found;
  logic [BANK_W-1:0] bank;
  logic [DIFF_W-1:0] lo_diff;
  logic [DIFF_W-1:0] hi_diff;
  logic [DIFF_W-1:0] first_diff;
  logic [DIFF_W-1:0] first_matched;

  assign s1_length = s1_lookup_q[LEN_LSB +: LEN_W];
  assign s1_op = s1_lookup_q[OP_LSB +: 3];
  assign bad = (s1_op > OP_PREFIX_UPPER) | (s1_length > LEN_W'(BYTES));

  // lower bound wants entry 0 below the key, the upper bounds not above it
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      qualify[b] = s1_less_q[b] | ((s1_op != OP_LOWER) & s1_diff_q[b*DIFF_W + DIFF_W-1]);
    end
  end

  always_comb begin
    above[BANKS-1] = 1'b0;
    for (int b = BANKS - 2; b >= 0; b--) begin
      above[b] = above[b+1] | qualify[b+1];
    end
  end

  assign pick = qualify & ~above;
  assign found = |qualify;

  always_comb begin
    bank = '0;
    lo_diff = '0;
    hi_diff = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank = bank | (pick[b] ? BANK_W'(b) : '0);
      lo_diff = lo_diff | (pick[b] ? s1_diff_q[b*DIFF_W +: DIFF_W] : '0);
    end
    for (int b = 0; b < BANKS - 1; b++) begin
      hi_diff = hi_diff | (pick[b] ? s1_diff_q[(b+1)*DIFF_W +: DIFF_W] : '0);
    end
  end

  // result when no bank qualifies
  assign first_diff = s1_diff_q[0 +: DIFF_W];
  assign first_matched = (first_diff < s1_length) ? first_diff : s1_length;

  logic s2_clock;

  reset_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s2_fill),
    .rst_n       (rst_in_n),
    .test_enable (scan_en),
    .gclk        (s2_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_imm_q <= 1'b0;
    end else if (s2_fill) begin
      s2_imm_q <= bad | !page_valid | !found;
    end
  end

  always_ff @(posedge s2_clock) begin
    s2_lookup_q <= s1_lookup_q;
    s2_bank_q <= bank;
    s2_lo_diff_q <= lo_diff;
    s2_hi_diff_q <= hi_diff;
    if (bad) begin
      s2_status_q <= STATUS_BAD;
    end else if (!page_valid) begin
      s2_status_q <= STATUS_NO_PAGE;
    end else begin
      s2_status_q <= STATUS_OK;
    end
    s2_exact_q <= !bad & page_valid & (s1_op == OP_LOWER) & first_diff[DIFF_W-1];
    s2_matched_q <= (bad | !page_valid) ? '0 : first_matched;
  end

  // outputs
  assign job_valid = s2_valid_q & !s2_imm_q;
  assign job = {s2_hi_diff_q, s2_lo_diff_q, s2_bank_q, s2_lookup_q};

  assign imm_valid = s2_valid_q & s2_imm_q;
  assign imm_result = {
    s2_lookup_q[TAG_LSB +: TAG_W],
    s2_lookup_q[OP_LSB +: 3],
    s2_status_q,
    s2_exact_q,
    s2_matched_q,
    13'd0
  };

  assign idle = !(skid_valid_q | port_valid_q | s1_valid_q | s2_valid_q);

endmodule
