package spu_ref_pkg;

  localparam int ENTRIES = 4096;
  localparam int BANKS = 16;
  localparam int ROWS = 256;

  typedef logic [127:0] word_t;

  // page as the block should hold it
  word_t page [ENTRIES];
  bit    page_valid;

  function automatic logic [7:0] byte_of(word_t value, int index);
    return value[127 - 8 * index -: 8];
  endfunction

  function automatic word_t pad_key(word_t literal, int length, bit ones);
    word_t key = literal;
    for (int index = length; index < 16; index++) begin
      key[127 - 8 * index -: 8] = ones ? 8'hFF : 8'h00;
    end
    return key;
  endfunction

  function automatic int common_bytes(word_t first, word_t second);
    for (int index = 0; index < 16; index++) begin
      if (byte_of(first, index) != byte_of(second, index)) return index;
    end
    return 16;
  endfunction

  function automatic bit qualifies(word_t entry, word_t key, logic [2:0] op);
    if (op == 3'd0) return entry >= key;
    return entry > key;
  endfunction

  function automatic logic [47:0] lookup_result(logic [159:0] request);
    word_t       literal = request[127:0];
    int          length = int'(request[132:128]);
    logic [2:0]  op = request[135:133];
    logic [23:0] tag = request[159:136];
    word_t       key;
    int          code;
    int          matched;
    bit          exact;

    if (op > 3'd2 || length > 16) return {tag, op, 2'd1, 19'd0};
    if (!page_valid) return {tag, op, 2'd2, 19'd0};

    key = pad_key(literal, length, op == 3'd2);
    code = ENTRIES;
    for (int index = 0; index < ENTRIES; index++) begin
      if (qualifies(page[index], key, op)) begin
        code = index;
        break;
      end
    end

    matched = 0;
    if (code < ENTRIES) begin
      matched = common_bytes(page[code], key);
      if (matched > length) matched = length;
    end

    exact = 0;
    if (op == 3'd0) exact = code < ENTRIES && page[code] == key;
    else if (code > 0 && op == 3'd1) exact = page[code - 1] == key;
    else if (code > 0) exact = common_bytes(page[code - 1], key) >= length;

    return {tag, op, 2'd0, exact, 5'(matched), 13'(code)};
  endfunction

  // bank chosen by the fences, or -1 when the bound is code 0 without a search
  function automatic int fence_pick(word_t key, logic [2:0] op);
    int picked = -1;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (qualifies(page[bank * ROWS], key, op)) break;
      picked = bank;
    end
    return picked;
  endfunction

  // {tlast, tuser, tdata} of the bitmap beat for one code beat
  function automatic logic [69:0] bitmap_beat(logic [255:0] codes, logic [5:0] user, logic last,
                                              logic [127:0] ranges);
    logic [63:0] data = '0;
    logic [15:0] code;

    if (user[5:4] != 2'd0) return {last, 1'b1, user[3:0], 64'd0};
    for (int predicate = 0; predicate < 4; predicate++) begin
      for (int lane = 0; lane <= int'(user[3:0]); lane++) begin
        code = codes[16 * lane +: 16];
        if (code >= ranges[32 * predicate +: 16] && code < ranges[32 * predicate + 16 +: 16]) begin
          data[16 * predicate + lane] = 1'b1;
        end
      end
    end
    return {last, 1'b0, user[3:0], data};
  endfunction

  // run-length expansion in the final revision, with the codes of the open decoded beat
  logic [15:0] rle_open [$];

  function automatic void rle_clear();
    rle_open.delete();
  endfunction

  // {last, user, codes} of a decoded beat that takes the first count open codes
  function automatic logic [262:0] rle_take(int count, logic last);
    logic [255:0] codes = '0;

    for (int lane = 0; lane < count; lane++) codes[16 * lane +: 16] = rle_open.pop_front();
    return {last, 2'd0, 4'(count - 1), codes};
  endfunction

  // code beat {last, user, codes} in, decoded beats out in order
  function automatic void rle_expand(logic [262:0] beat, ref logic [262:0] decoded [$]);
    logic       last = beat[262];
    logic [5:0] user = beat[261:256];
    int         copies;

    if (user[5:4] != 2'd1 || user[3]) begin
      if (rle_open.size() > 0) decoded.push_back(rle_take(rle_open.size(), 1'b0));
      decoded.push_back(beat);
      return;
    end
    for (int pair = 0; pair <= int'(user[2:0]); pair++) begin
      copies = int'(beat[32 * pair + 16 +: 16]) + 1;
      for (int copy = 0; copy < copies; copy++) rle_open.push_back(beat[32 * pair +: 16]);
    end
    while (rle_open.size() > 16 || (rle_open.size() == 16 && !last)) decoded.push_back(rle_take(16, 1'b0));
    if (last) decoded.push_back(rle_take(rle_open.size(), 1'b1));
  endfunction

endpackage
