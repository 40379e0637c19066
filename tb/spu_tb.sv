`timescale 1ns/1ps

module spu_tb;
  import spu_ref_pkg::*;

  typedef struct packed {
    logic         last;
    logic [5:0]   user;
    logic [255:0] codes;
  } code_beat_t;

  typedef struct packed {
    logic         last;
    logic [127:0] data;
  } dict_beat_t;

  typedef enum logic [1:0] {ACCESS_RAW, ACCESS_WRITE, ACCESS_CHECK, ACCESS_ERROR} access_kind_t;

  typedef struct packed {
    logic [31:0]  id;
    access_kind_t kind;
    logic [31:0]  mask;
    logic [63:0]  sample_after_ps;
    logic        select;
    logic [1:0]  trans;
    logic        write;
    logic [9:0]  address;
    logic [2:0]  size;
    logic [31:0] wdata;
  } ahb_request_t;

  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_BURSTS} ready_mode_t;
  typedef enum int {LOAD_IDLE, LOAD_SEEN, LOAD_BEATS} load_state_t;

  localparam logic [9:0] REG_STATUS = 10'h000;
  localparam logic [9:0] REG_COMMIT = 10'h004;
  localparam logic [9:0] REG_BIND_ERROR = 10'h008;
  localparam int MAX_REPORTED = 20;
  localparam int MAX_ERRORS = 40;
  localparam longint AFTER_RELEASE = 64'h7FFF_FFFF_FFFF_FFFF;

  logic         clk;
  logic         rst_n;
  logic         hclk;
  logic         hresetn;
  logic         dict_tvalid;
  logic         dict_tready;
  logic [127:0] dict_tdata;
  logic         dict_tlast;
  logic         lkup_valid;
  logic         lkup_ready;
  logic [159:0] lkup_data;
  logic         res_valid;
  logic         res_ready;
  logic [47:0]  res_data;
  logic         code_tvalid;
  logic         code_tready;
  logic [255:0] code_tdata;
  logic         code_tlast;
  logic [5:0]   code_tuser;
  logic         bmp_tvalid;
  logic         bmp_tready;
  logic [63:0]  bmp_tdata;
  logic         bmp_tlast;
  logic [4:0]   bmp_tuser;
  logic         ahb_sel;
  logic [9:0]   ahb_addr;
  logic [1:0]   ahb_trans;
  logic         ahb_write;
  logic [2:0]   ahb_size;
  logic         ahb_ready;
  logic [31:0]  ahb_wdata;
  logic [31:0]  ahb_rdata;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  spu dut (.*);

  // run state
  string       test_name;
  bit          revision_final;
  int unsigned seed;
  real         period_ns;
  real         hclk_period_ns;
  real         clock_start_ns;
  int          errors;
  longint      cycle;
  longint      cycle_limit;
  bit          checking;
  bit          core_reset;
  int          core_release_edges;
  longint      core_fall_ps;
  bit          bus_reset;

  // lookups and results
  logic [159:0] lookup_queue [$];
  int           lookup_gap_pct;
  bit           lookup_auto;
  int           lookup_bank;
  logic [23:0]  next_tag;
  logic [47:0]  expected_results [logic [23:0]];
  logic [159:0] requests [logic [23:0]];
  longint       lookups_accepted;
  longint       results_checked;
  longint       result_kinds [6];
  ready_mode_t  res_mode;
  int           res_pct;
  int           res_limit;
  int           res_burst_left;
  bit           res_burst_level;
  bit           res_stalled;
  logic [47:0]  res_stalled_data;
  int           bank_histogram [BANKS];

  // page loads
  dict_beat_t   dict_queue [$];
  int           dict_gap_pct;
  load_state_t  load_state;
  int           load_count;
  word_t        load_buffer [ENTRIES];
  word_t        build [ENTRIES];
  int           ready_deadline;
  bit           load_res_ready_high;
  int           loads_done;

  // code stream and bitmap
  code_beat_t   code_queue [$];
  code_beat_t   bitmap_expected [$];
  int           code_gap_pct;
  bit           code_auto;
  int           code_page_min;
  int           code_page_max;
  int           code_page_left;
  int           code_other_format_pct;
  int           code_short_count_pct;
  ready_mode_t  bmp_mode;
  int           bmp_pct;
  int           bmp_burst_left;
  bit           bmp_burst_level;
  bit           bmp_stalled;
  logic [69:0]  bmp_stalled_beat;
  bit           bitmap_every_cycle;
  longint       bitmaps_checked;
  longint       code_accepts;
  longint       code_first_stall;
  int           lookup_ready_low_run;

  // register file as software sees it, index 2*predicate+side
  logic [15:0]  shadow [8];
  logic [15:0]  active [8];
  logic [23:0]  bind_tag [8];
  bit           bind_armed [8];
  logic [7:0]   bind_error;
  int           commit_state;
  logic [127:0] range_current;
  logic [127:0] range_next;
  bit           page_start;
  bit [1:0]     page_candidates;

  // throughput window
  longint       window_start;
  longint       window_end;
  longint       window_results;
  longint       window_bitmaps;

  // register bus master
  ahb_request_t ahb_queue [$];
  bit           ahb_pipeline;
  bit           address_busy;
  bit           data_busy;
  ahb_request_t address_request;
  ahb_request_t data_request;
  logic [33:0]  ahb_completion [logic [31:0]];
  logic [31:0]  ahb_next_id;
  bit           error_first_cycle;
  int           foreign_wait;

  logic         ahb_data_own;

  // interconnect: ahb_ready comes from the slave that owns the data phase, the default slave after reset
  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) ahb_data_own <= 0;
    else if (ahb_ready) ahb_data_own <= ahb_sel;
  end

  assign ahb_ready = ahb_data_own ? ahb_readyout : foreign_wait == 0;

  // reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTED) begin
      $display("ERROR test=%s seed=%0d cycle=%0d: %s", test_name, seed, cycle, message);
    end
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic string describe_result(logic [47:0] result);
    return $sformatf("tag=%06h op=%0d status=%0d exact=%0d matched=%0d code=%0d", result[47:24],
                     result[23:21], result[20:19], result[18], result[17:13], result[12:0]);
  endfunction

  function automatic string describe_lookup(logic [159:0] request);
    return $sformatf("literal=%032h length=%0d op=%0d", request[127:0], request[132:128],
                     request[135:133]);
  endfunction

  function automatic string describe_beat(logic [69:0] beat);
    return $sformatf("tdata=%016h tuser=%02h tlast=%0d", beat[63:0], beat[68:64], beat[69]);
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("lookups %0d, results %0d, bitmap beats %0d, page loads %0d", lookups_accepted,
             results_checked, bitmaps_checked, loads_done);
    $display("results: %0d code 0, %0d inside, %0d code 4096, %0d exact, %0d bad request, %0d no page",
             result_kinds[0], result_kinds[4], result_kinds[3], result_kinds[5], result_kinds[1], result_kinds[2]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // random helpers

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // the real is kept in a variable, because Verilator truncates $realtime to the time unit inside a cast
  function automatic longint time_ps();
    real now = $realtime;

    return longint'(now * 1000.0);
  endfunction

  function automatic real fraction();
    return real'($urandom_range(200, 800)) / 1000.0;
  endfunction

  function automatic word_t random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // bytes at and past the length are ignored, so they carry noise
  function automatic word_t garble(word_t value, int length);
    for (int index = length; index < 16; index++) begin
      value[127 - 8 * index -: 8] = 8'($urandom);
    end
    return value;
  endfunction

  function automatic word_t text_word(string text);
    word_t value = '0;
    for (int index = 0; index < text.len() && index < 16; index++) begin
      value[127 - 8 * index -: 8] = text[index];
    end
    return value;
  endfunction

  function automatic word_t tagged_word(string prefix, int index);
    word_t value = text_word(prefix);
    value[127 - 8 * prefix.len() -: 16] = 16'(index);
    return value;
  endfunction

  function automatic logic [159:0] make_lookup(word_t literal, int length, int op);
    logic [159:0] request = {next_tag, 3'(op), 5'(length), literal};
    next_tag++;
    return request;
  endfunction

  // register model

  function automatic logic [9:0] range_address(int predicate, int field);
    return 10'(32'h040 + 16 * predicate + 4 * field);
  endfunction

  function automatic logic [9:0] active_address(int predicate, int side);
    return 10'(32'h080 + 8 * predicate + 4 * side);
  endfunction

  function automatic bit any_armed();
    foreach (bind_armed[side]) begin
      if (bind_armed[side]) return 1;
    end
    return 0;
  endfunction

  function automatic logic [127:0] pack_ranges(logic [15:0] limits [8]);
    logic [127:0] ranges;
    for (int side = 0; side < 8; side++) ranges[16 * side +: 16] = limits[side];
    return ranges;
  endfunction

  function automatic void reset_registers();
    for (int side = 0; side < 8; side++) begin
      shadow[side] = '0;
      active[side] = '0;
      bind_tag[side] = '0;
      bind_armed[side] = 0;
    end
    bind_error = '0;
    commit_state = 0;
    range_current = '0;
    range_next = '0;
    page_start = 1;
    page_candidates = 2'b01;
  endfunction

  function automatic logic [31:0] model_read(logic [9:0] address);
    int predicate;
    int side;

    if (address == REG_STATUS) begin
      return {28'd0, any_armed(), commit_state == 1 || commit_state == 3, load_state != LOAD_IDLE, page_valid};
    end
    if (address == REG_BIND_ERROR) return {24'd0, bind_error};
    if (address >= 10'h040 && address < 10'h080) begin
      predicate = int'(address - 10'h040) / 16;
      side = 2 * predicate + int'(address[2]);
      if (address[3] == 1'b0) return {16'd0, shadow[side]};
      return {bind_armed[side], 7'd0, bind_tag[side]};
    end
    if (address >= 10'h080 && address < 10'h0A0) begin
      predicate = int'(address - 10'h080) / 8;
      return {16'd0, active[2 * predicate + int'(address[2])]};
    end
    return '0;
  endfunction

  function automatic void model_write(logic [9:0] address, logic [31:0] data);
    int predicate;
    int side;

    if (address == REG_BIND_ERROR) bind_error &= ~data[7:0];
    if (address >= 10'h040 && address < 10'h080) begin
      predicate = int'(address - 10'h040) / 16;
      side = 2 * predicate + int'(address[2]);
      if (address[3] == 1'b0) begin
        shadow[side] = data[15:0];
        bind_armed[side] = 0;
      end else begin
        bind_tag[side] = data[23:0];
        bind_armed[side] = data[31];
      end
    end
  endfunction

  function automatic void apply_binds(logic [47:0] result);
    for (int side = 0; side < 8; side++) begin
      if (bind_armed[side] && bind_tag[side] == result[47:24]) begin
        if (result[20:19] == 2'd0) shadow[side] = {3'd0, result[12:0]};
        else bind_error[side] = 1'b1;
        bind_armed[side] = 0;
      end
    end
  endfunction

  // core reset flushes

  function automatic void flush_core();
    expected_results.delete();
    requests.delete();
    bitmap_expected.delete();
    page_valid = 0;
    load_state = LOAD_IDLE;
    load_count = 0;
    ready_deadline = 0;
    res_stalled = 0;
    bmp_stalled = 0;
    reset_registers();
  endfunction

  function automatic void check_quiet(string where);
    if (lkup_ready || res_valid || dict_tready || code_tready || bmp_tvalid) begin
      fail($sformatf("%s: lkup_ready=%0d res_valid=%0d dict_tready=%0d code_tready=%0d bmp_tvalid=%0d",
                     where, lkup_ready, res_valid, dict_tready, code_tready, bmp_tvalid));
    end
  endfunction

  // scoreboards

  function automatic void accept_lookup(logic [159:0] request);
    logic [23:0] tag = request[159:136];

    if (expected_results.exists(tag)) fail($sformatf("tag %06h sent twice by the bench", tag));
    expected_results[tag] = lookup_result(request);
    requests[tag] = request;
    lookups_accepted++;
  endfunction

  function automatic void check_result(logic [47:0] result);
    logic [23:0] tag = result[47:24];

    if (!expected_results.exists(tag)) begin
      fail($sformatf("result with no lookup in flight: %s", describe_result(result)));
    end else begin
      if (result !== expected_results[tag]) begin
        fail($sformatf("lookup %s: expected %s, got %s", describe_lookup(requests[tag]),
                       describe_result(expected_results[tag]), describe_result(result)));
      end
      expected_results.delete(tag);
      requests.delete(tag);
    end
    results_checked++;
    if (result[20:19] != 2'd0) result_kinds[result[20:19]]++;
    else if (result[12:0] == 13'd0) result_kinds[0]++;
    else if (result[12:0] == 13'd4096) result_kinds[3]++;
    else result_kinds[4]++;
    if (result[18]) result_kinds[5]++;
    apply_binds(result);
    if (res_limit > 0) res_limit--;
  endfunction

  function automatic void finish_load();
    page_valid = load_count == ENTRIES;
    if (page_valid) begin
      for (int index = 0; index < ENTRIES; index++) page[index] = load_buffer[index];
    end
    load_state = LOAD_IDLE;
    loads_done++;
    ready_deadline = load_res_ready_high ? 4 : 0;
  endfunction

  function automatic void sample_dictionary(bit dict_fire);
    if (load_state == LOAD_IDLE) begin
      if (dict_tvalid) begin
        if (dict_tready) fail("dict_tready high in the cycle that the load is first seen");
        load_state = LOAD_SEEN;
        load_count = 0;
        load_res_ready_high = 1;
        ready_deadline = 0;
      end
      return;
    end

    if (!res_ready) load_res_ready_high = 0;
    if (load_state == LOAD_BEATS && !dict_tready) fail("dict_tready fell before the page's last beat");
    if (dict_fire) begin
      load_state = LOAD_BEATS;
      if (load_count < ENTRIES) load_buffer[load_count] = dict_tdata;
      load_count++;
      if (dict_tlast) finish_load();
    end
  endfunction

  function automatic void check_bitmap();
    code_beat_t  beat;
    logic [69:0] got = {bmp_tlast, bmp_tuser, bmp_tdata};
    logic [69:0] expect_current;
    logic [69:0] expect_next;
    bit [1:0]    consistent;

    if (bitmap_expected.size() == 0) begin
      fail($sformatf("bitmap beat with no code beat in flight: %s", describe_beat(got)));
      return;
    end
    beat = bitmap_expected.pop_front();
    bitmaps_checked++;

    // a commit lands only between pages, so a page may use the pending set once nothing is armed
    if (page_start) begin
      if (commit_state == 2 || commit_state == 3) begin
        range_current = pack_ranges(active);
        commit_state = commit_state == 3 ? 1 : 0;
      end
      range_next = pack_ranges(shadow);
      page_candidates = (commit_state == 1 && !any_armed()) ? 2'b11 : 2'b01;
      page_start = 0;
    end

    expect_current = bitmap_beat(beat.codes, beat.user, beat.last, range_current);
    expect_next = bitmap_beat(beat.codes, beat.user, beat.last, range_next);
    consistent = {got == expect_next, got == expect_current} & page_candidates;
    if (consistent == 2'b00) begin
      fail($sformatf("bitmap beat %0d: expected %s%s, got %s (codes %064h)", bitmaps_checked,
                     describe_beat(expect_current),
                     page_candidates[1] ? $sformatf(" or %s", describe_beat(expect_next)) : "",
                     describe_beat(got), beat.codes));
    end else begin
      page_candidates = consistent;
    end

    if (beat.last) begin
      if (page_candidates == 2'b10) begin
        range_current = range_next;
        for (int side = 0; side < 8; side++) active[side] = range_next[16 * side +: 16];
        commit_state = 0;
      end
      page_start = 1;
    end
  endfunction

  // stimulus

  function automatic bit next_ready(ready_mode_t mode, int percent, ref int burst_left, ref bit burst_level);
    case (mode)
      READY_HIGH: return 1;
      READY_LOW: return 0;
      READY_RANDOM: return chance(percent);
      default: begin
        if (burst_left == 0) begin
          burst_level = !burst_level;
          burst_left = burst_level ? $urandom_range(200, 20) : $urandom_range(400, 40);
        end
        burst_left--;
        return burst_level;
      end
    endcase
  endfunction

  function automatic logic [159:0] workload_lookup();
    int     bank = lookup_bank < 0 ? $urandom_range(BANKS - 1) : lookup_bank;
    int     op = $urandom_range(2);
    int     index;
    int     length;
    word_t  literal;

    // loops stay rolled where unrolling copies large bodies, because the build time grows with them
    /*verilator unroll_disable*/
    for (int attempt = 0; attempt < 8; attempt++) begin
      index = bank * ROWS + $urandom_range(ROWS - 1, 1);
      length = chance(60) ? 16 : $urandom_range(16, 1);
      literal = garble(page[index], length);
      if (chance(30) && byte_of(literal, length - 1) != 8'hFF) begin
        literal[127 - 8 * (length - 1) -: 8] += 8'd1;
      end
      if (fence_pick(pad_key(literal, length, op == 2), 3'(op)) == bank) begin
        bank_histogram[bank]++;
        return make_lookup(literal, length, op);
      end
    end
    bank_histogram[bank]++;
    return make_lookup(page[bank * ROWS + ROWS / 2], 16, 1);
  endfunction

  function automatic code_beat_t random_code_beat();
    code_beat_t beat;

    /*verilator unroll_disable*/
    for (int lane = 0; lane < 16; lane++) begin
      beat.codes[16 * lane +: 16] = chance(85) ? 16'($urandom_range(4200)) : 16'($urandom);
    end
    beat.user = chance(code_short_count_pct) ? 6'($urandom_range(14)) : 6'd15;
    if (chance(code_other_format_pct)) beat.user[5:4] = 2'($urandom_range(3, 1));
    if (revision_final) beat = short_runs(beat);
    beat.last = 0;
    return beat;
  endfunction

  function automatic code_beat_t next_code_beat();
    code_beat_t beat = random_code_beat();

    if (code_page_left <= 0) code_page_left = $urandom_range(code_page_max, code_page_min);
    code_page_left--;
    beat.last = code_page_left == 0;
    return beat;
  endfunction

  // ends the generated stream at a page boundary, so that a commit can land
  function automatic void stop_codes();
    code_auto = 0;
    while (code_page_left > 0) code_queue.push_back(next_code_beat());
  endfunction

  function automatic void drive_core(bit lookup_fire, bit dict_fire, bit code_fire);
    if (lookup_auto && lookup_queue.size() < 4) lookup_queue.push_back(workload_lookup());
    if (code_auto && code_queue.size() < 4) code_queue.push_back(next_code_beat());

    if (lkup_valid && !lookup_fire) begin
      lkup_valid <= 1'b1;
    end else if (lookup_queue.size() > 0 && !chance(lookup_gap_pct)) begin
      lkup_valid <= 1'b1;
      lkup_data <= lookup_queue[0];
    end else begin
      lkup_valid <= 1'b0;
      lkup_data <= {$urandom, random_word()};
    end

    if (dict_tvalid && !dict_fire) begin
      dict_tvalid <= 1'b1;
    end else if (dict_queue.size() > 0 && !chance(dict_gap_pct)) begin
      dict_tvalid <= 1'b1;
      dict_tdata <= dict_queue[0].data;
      dict_tlast <= dict_queue[0].last;
    end else begin
      dict_tvalid <= 1'b0;
      dict_tlast <= 1'($urandom);
    end

    if (code_tvalid && !code_fire) begin
      code_tvalid <= 1'b1;
    end else if (code_queue.size() > 0 && !chance(code_gap_pct)) begin
      code_tvalid <= 1'b1;
      code_tdata <= code_queue[0].codes;
      code_tlast <= code_queue[0].last;
      code_tuser <= code_queue[0].user;
    end else begin
      code_tvalid <= 1'b0;
    end

    res_ready <= next_ready(res_mode, res_pct, res_burst_left, res_burst_level) && res_limit != 0;
    bmp_tready <= next_ready(bmp_mode, bmp_pct, bmp_burst_left, bmp_burst_level);
  endfunction

  // core clock edge

  always @(posedge clk) begin
    bit lookup_fire;
    bit result_fire;
    bit dict_fire;
    bit code_fire;
    bit bitmap_fire;
    logic [69:0] bitmap_now;

    cycle++;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: the test did not end within %0d cycles", cycle_limit));
      finish_run();
    end

    lookup_fire = 0;
    result_fire = 0;
    dict_fire = 0;
    code_fire = 0;
    bitmap_fire = 0;

    if (core_reset) begin
      if (checking) check_quiet("core in reset");
      if (rst_n) begin
        core_release_edges++;
        if (core_release_edges == 4) core_reset = 0;
      end
    end else begin
      lookup_fire = lkup_valid && lkup_ready;
      result_fire = res_valid && res_ready;
      dict_fire = dict_tvalid && dict_tready;
      code_fire = code_tvalid && code_tready;
      bitmap_fire = bmp_tvalid && bmp_tready;

      // lookups
      if (lkup_ready && load_state != LOAD_IDLE) fail("lkup_ready high while a page load is pending");
      if (lookup_fire) begin
        accept_lookup(lkup_data);
        void'(lookup_queue.pop_front());
      end
      if (ready_deadline > 0) begin
        ready_deadline--;
        if (lkup_ready) ready_deadline = 0;
        else if (ready_deadline == 0) fail("lkup_ready did not rise within four cycles of the last page beat");
      end

      // results
      if (res_stalled) begin
        if (!res_valid) fail($sformatf("res_valid fell before the result was taken: %s",
                                       describe_result(res_stalled_data)));
        else if (res_data !== res_stalled_data) fail("res_data changed while the result waited");
      end
      res_stalled = res_valid && !res_ready;
      res_stalled_data = res_data;
      if (result_fire) check_result(res_data);

      // page load
      sample_dictionary(dict_fire);
      if (dict_fire) void'(dict_queue.pop_front());

      // code stream
      if (code_fire) begin
        expect_code_beat({code_tlast, code_tuser, code_tdata});
        void'(code_queue.pop_front());
        code_accepts++;
      end
      if (code_tvalid && !code_tready && code_first_stall < 0) code_first_stall = code_accepts;
      lookup_ready_low_run = lkup_ready ? 0 : lookup_ready_low_run + 1;

      // bitmap
      bitmap_now = {bmp_tlast, bmp_tuser, bmp_tdata};
      if (bmp_stalled) begin
        if (!bmp_tvalid) fail("bmp_tvalid fell before the beat was taken");
        else if (bitmap_now !== bmp_stalled_beat) fail("bitmap beat changed while it waited");
      end
      bmp_stalled = bmp_tvalid && !bmp_tready;
      bmp_stalled_beat = bitmap_now;
      if (bitmap_every_cycle && bmp_tready && !bmp_tvalid && bitmap_expected.size() > 8) begin
        fail($sformatf("no bitmap beat with bmp_tready high and %0d beats buffered", bitmap_expected.size()));
      end
      if (bitmap_fire) check_bitmap();

      if (cycle >= window_start && cycle < window_end) begin
        if (result_fire) window_results++;
        if (bitmap_fire) window_bitmaps++;
      end
    end

    drive_core(lookup_fire, dict_fire, code_fire);
  end

  always @(negedge rst_n) begin
    core_reset = 1;
    core_release_edges = 0;
    flush_core();
    if (checking) begin
      #(0.05 * period_ns);
      check_quiet("right after rst_n fell");
    end
  end

  // register bus clock edge

  function automatic void complete_ahb(ahb_request_t request, bit response, logic [31:0] rdata, bit aborted);
    logic [31:0] expected;

    if (!request.select || !request.trans[1]) return;
    case (request.kind)
      ACCESS_RAW: ahb_completion[request.id] = {aborted, response, rdata};
      ACCESS_WRITE: begin
        if (response || aborted) begin
          fail($sformatf("write of %08h to %03h got error=%0d aborted=%0d", request.wdata, request.address,
                         response, aborted));
        end else begin
          model_write(request.address, request.wdata);
        end
      end
      ACCESS_CHECK: begin
        expected = model_read(request.address);
        if (response || aborted) begin
          fail($sformatf("read of %03h got error=%0d aborted=%0d", request.address, response, aborted));
        end else if (((rdata ^ expected) & request.mask) != 0) begin
          fail($sformatf("register %03h: expected %08h, got %08h (mask %08h)", request.address, expected,
                         rdata, request.mask));
        end
      end
      default: begin
        if (!response) begin
          fail($sformatf("%s of %03h with size %0d was not answered with ERROR",
                         request.write ? "write" : "read", request.address, request.size));
        end
      end
    endcase
  endfunction

  function automatic void drive_address(ahb_request_t request, bit present);
    ahb_sel <= present && request.select;
    ahb_trans <= present ? request.trans : 2'd0;
    ahb_addr <= present ? request.address : 10'($urandom);
    ahb_write <= present ? request.write : 1'($urandom);
    ahb_size <= present ? request.size : 3'd2;
  endfunction

  always @(posedge hclk) begin
    bit hready;
    longint now_ps;

    hready = ahb_ready;
    if (foreign_wait > 0) foreign_wait--;

    if (bus_reset) begin
      if (checking && (!ahb_readyout || ahb_resp)) begin
        fail($sformatf("register bus in reset with ahb_readyout=%0d ahb_resp=%0d", ahb_readyout, ahb_resp));
      end
      if (hresetn) bus_reset = 0;
      error_first_cycle = 0;
      drive_address(address_request, 0);
    end else if (checking) begin
      if (error_first_cycle) begin
        if (!(ahb_readyout && ahb_resp)) fail("ERROR response did not take two cycles");
        error_first_cycle = 0;
      end else if (ahb_readyout && ahb_resp) begin
        fail("ERROR response of one cycle");
      end else if (!ahb_readyout && ahb_resp) begin
        error_first_cycle = 1;
      end
      if (!ahb_readyout && !(data_busy && data_request.select)) begin
        fail("ahb_readyout low with no transfer of its own in the data phase");
      end
      if (data_busy && !data_request.trans[1] && !(ahb_readyout && !ahb_resp)) begin
        fail("IDLE or BUSY transfer did not get a zero wait state OKAY");
      end
    end

    if (!bus_reset) begin
      if (hready) begin
        if (data_busy) complete_ahb(data_request, ahb_resp, ahb_rdata, 0);
        data_busy = address_busy;
        data_request = address_request;
        if (data_busy && !data_request.select) foreign_wait = int'(data_request.wdata[3:0]);
        ahb_wdata <= data_busy && data_request.write ? data_request.wdata : $urandom;
        address_busy = 0;
        now_ps = time_ps();
        if (ahb_queue.size() > 0 && (ahb_pipeline || !data_busy)
            && now_ps + longint'(hclk_period_ns * 1000.0) > longint'(ahb_queue[0].sample_after_ps)) begin
          address_request = ahb_queue.pop_front();
          address_busy = 1;
        end
        drive_address(address_request, address_busy);
      end
    end
  end

  // the master's outputs reset at once, as AHB-Lite requires, and its write data is no longer held
  always @(negedge hresetn) begin
    bus_reset = 1;
    drive_address(address_request, 0);
    ahb_wdata <= $urandom;
    if (data_busy) complete_ahb(data_request, 0, '0, 1);
    if (address_busy) complete_ahb(address_request, 0, '0, 1);
    data_busy = 0;
    address_busy = 0;
    if (checking) begin
      #(0.05 * hclk_period_ns);
      if (!ahb_readyout || ahb_resp) fail("register bus outputs not idle right after hresetn fell");
    end
  end

  // register bus tasks

  function automatic logic [31:0] ahb_push(access_kind_t kind, bit write, logic [9:0] address,
                                           logic [2:0] size, logic [31:0] wdata,
                                           logic [31:0] mask = 32'hFFFF_FFFF, longint sample_after_ps = 0);
    ahb_request_t request;

    request.id = ahb_next_id;
    ahb_next_id++;
    request.kind = kind;
    request.mask = mask;
    request.sample_after_ps = 64'(sample_after_ps);
    request.select = 1;
    request.trans = 2'd2;
    request.write = write;
    request.address = address;
    request.size = size;
    request.wdata = wdata;
    ahb_queue.push_back(request);
    return request.id;
  endfunction

  task automatic ahb_wait(logic [31:0] id, output logic [31:0] rdata, output bit error, output bit aborted);
    while (!ahb_completion.exists(id)) @(posedge hclk);
    {aborted, error, rdata} = ahb_completion[id];
    ahb_completion.delete(id);
  endtask

  task automatic ahb_transfer(bit write, logic [9:0] address, logic [2:0] size, logic [31:0] wdata,
                              longint sample_after_ps, output logic [31:0] rdata, output bit error,
                              output bit aborted);
    ahb_wait(ahb_push(ACCESS_RAW, write, address, size, wdata, '1, sample_after_ps), rdata, error, aborted);
  endtask

  task automatic ahb_sync();
    while (ahb_queue.size() > 0 || address_busy || data_busy) @(posedge hclk);
  endtask

  // a transfer to another slave whose data phase holds ahb_ready low
  function automatic void ahb_foreign(int wait_states);
    void'(ahb_push(ACCESS_RAW, 0, 10'($urandom), 3'd2, 32'(wait_states)));
    ahb_queue[$].select = 0;
  endfunction

  function automatic void ahb_idle(logic [1:0] trans);
    void'(ahb_push(ACCESS_RAW, 0, 10'h040, 3'd2, 0));
    ahb_queue[$].trans = trans;
  endfunction

  // a second commit before the bitmap has shown the first one waits for the next page
  function automatic void commit_request();
    if (commit_state == 2 || commit_state == 3) commit_state = 3;
    else commit_state = 1;
  endfunction

  task automatic reg_write(logic [9:0] address, logic [31:0] data);
    if (address == REG_COMMIT && data[0]) commit_request();
    void'(ahb_push(ACCESS_WRITE, 1, address, 3'd2, data));
    ahb_sync();
  endtask

  task automatic reg_read(logic [9:0] address, output logic [31:0] data);
    bit error;
    bit aborted;

    ahb_transfer(0, address, 3'd2, 32'($urandom), 0, data, error, aborted);
    if (error || aborted) fail($sformatf("read of %03h got error=%0d aborted=%0d", address, error, aborted));
  endtask

  task automatic reg_check(logic [9:0] address, logic [31:0] mask = 32'hFFFF_FFFF);
    void'(ahb_push(ACCESS_CHECK, 0, address, 3'd2, $urandom, mask));
    ahb_sync();
  endtask

  task automatic reg_check_all();
    void'(ahb_push(ACCESS_CHECK, 0, REG_STATUS, 3'd2, 0, 32'hFFFF_FFFD));
    void'(ahb_push(ACCESS_CHECK, 0, REG_COMMIT, 3'd2, 0));
    void'(ahb_push(ACCESS_CHECK, 0, REG_BIND_ERROR, 3'd2, 0));
    /*verilator unroll_disable*/
    for (int predicate = 0; predicate < 4; predicate++) begin
      for (int field = 0; field < 4; field++) begin
        void'(ahb_push(ACCESS_CHECK, 0, range_address(predicate, field), 3'd2, 0));
      end
      void'(ahb_push(ACCESS_CHECK, 0, active_address(predicate, 0), 3'd2, 0));
      void'(ahb_push(ACCESS_CHECK, 0, active_address(predicate, 1), 3'd2, 0));
    end
    ahb_sync();
  endtask

  task automatic reg_expect_error(bit write, logic [9:0] address, logic [2:0] size);
    void'(ahb_push(ACCESS_ERROR, write, address, size, $urandom));
    ahb_sync();
  endtask

  task automatic commit_wait();
    logic [31:0] status;

    /*verilator unroll_disable*/
    for (int poll = 0; poll < 200; poll++) begin
      reg_read(REG_STATUS, status);
      if (!status[2]) begin
        for (int side = 0; side < 8; side++) active[side] = shadow[side];
        if (commit_state != 0) commit_state = 2;
        return;
      end
    end
    fail("commit still pending after 200 polls of STATUS");
  endtask

  task automatic set_ranges(logic [15:0] limits [8]);
    /*verilator unroll_disable*/
    for (int side = 0; side < 8; side++) begin
      void'(ahb_push(ACCESS_WRITE, 1, range_address(side / 2, side % 2), 3'd2, {16'($urandom), limits[side]}));
    end
    ahb_sync();
    reg_write(REG_COMMIT, 32'd1);
    commit_wait();
  endtask

  task automatic random_ranges();
    logic [15:0] limits [8];

    /*verilator unroll_disable*/
    for (int predicate = 0; predicate < 4; predicate++) begin
      limits[2 * predicate] = 16'($urandom_range(4000));
      limits[2 * predicate + 1] = limits[2 * predicate] + 16'($urandom_range(2000));
    end
    if (chance(50)) begin
      limits[6] = 16'd0;
      limits[7] = 16'hFFFF;
    end
    set_ranges(limits);
  endtask

  // pages

  function automatic word_t next_word(word_t value, int zero_tail_percent);
    int    draw = $urandom_range(99);
    int    position = draw < 2 ? 0 : draw < 10 ? 1 : $urandom_range(15, 2);
    word_t next = value + (128'd1 << (8 * (15 - position)));
    bit    zero_tail = chance(zero_tail_percent);

    if (next < value) return value;
    for (int index = position + 1; index < 16; index++) begin
      next[127 - 8 * index -: 8] = zero_tail ? 8'd0 : 8'($urandom);
    end
    return next;
  endfunction

  function automatic void build_random_page(int duplicate_percent, int zero_tail_percent);
    word_t value = {8'($urandom_range(96, 32)), random_word() >> 8};

    for (int index = 0; index < ENTRIES; index++) begin
      build[index] = value;
      if (!chance(duplicate_percent)) value = next_word(value, zero_tail_percent);
    end
  endfunction

  function automatic void build_r1_page();
    build[0] = text_word("apple");
    build[1] = text_word("apple");
    build[2] = text_word("apricot");
    build[3] = text_word("banana");
    for (int index = 4; index < ENTRIES; index++) build[index] = tagged_word("c", index);
  endfunction

  function automatic void build_r2_page();
    for (int index = 0; index < ENTRIES; index++) begin
      if (index < 1000) build[index] = tagged_word("aa", index);
      else if (index < 1010) build[index] = tagged_word("aba", index);
      else if (index < 1020) build[index] = tagged_word("abca", index);
      else if (index < 1041) build[index] = tagged_word("abcd", index);
      else if (index < 1061) build[index] = tagged_word("abce", index);
      else if (index < 1101) build[index] = tagged_word("abd", index);
      else if (index < 2990) build[index] = tagged_word("ac", index);
      else if (index < 3300) build[index] = tagged_word("adcdefghijklm", index);
      else build[index] = tagged_word("ae", index);
    end
  endfunction

  function automatic void build_r3_page();
    word_t       head = text_word("https://");
    logic [63:0] tail = 64'($urandom_range(1000));

    for (int index = 0; index < ENTRIES; index++) begin
      build[index] = {head[127:64], tail};
      tail += chance(10) ? 64'd0 : {32'd0, $urandom} >> $urandom_range(31);
      tail += 64'd1;
    end
  endfunction

  function automatic void build_duplicate_page();
    build_random_page(0, 40);
    for (int index = 251; index <= 262; index++) build[index] = build[250];
    for (int index = 1791; index <= 1800; index++) build[index] = build[1790];
    for (int index = 2301; index <= 2600; index++) build[index] = build[2300];
    for (int index = 0; index < 4; index++) build[index] = '0;
    for (int index = 4090; index < ENTRIES; index++) build[index] = '1;
  endfunction

  task automatic queue_page(int beats, int last_at);
    dict_beat_t beat;

    for (int index = 0; index < beats; index++) begin
      beat.data = index < ENTRIES ? build[index] : random_word();
      beat.last = index + 1 == last_at;
      dict_queue.push_back(beat);
    end
  endtask

  task automatic wait_load(int count);
    int target = loads_done + count;
    longint limit = cycle + 5000 * count + 2000;

    while (loads_done < target && cycle < limit) @(posedge clk);
    if (loads_done < target) fail($sformatf("page load did not finish (%0d beats taken)", load_count));
  endtask

  task automatic load_page();
    queue_page(ENTRIES, ENTRIES);
    wait_load(1);
  endtask

  // traffic control

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain(int limit = 30000);
    longint stop = cycle + limit;

    lookup_auto = 0;
    stop_codes();
    while (cycle < stop && (lookup_queue.size() > 0 || expected_results.size() > 0 || code_queue.size() > 0
                            || bitmap_expected.size() > 0 || dict_queue.size() > 0 || load_state != LOAD_IDLE)) begin
      if (cycle + limit / 2 > stop) begin
        res_mode = READY_HIGH;
        res_limit = -1;
        bmp_mode = READY_HIGH;
      end
      @(posedge clk);
    end
    if (cycle >= stop) begin
      fail($sformatf({"traffic did not drain: lookups %0d queued and %0d owed, ",
                      "code beats %0d queued and %0d owed, %0d page beats queued"},
                     lookup_queue.size(), expected_results.size(), code_queue.size(), bitmap_expected.size(),
                     dict_queue.size()));
    end
  endtask

  task automatic quiet_traffic();
    lookup_auto = 0;
    stop_codes();
    lookup_gap_pct = 0;
    code_gap_pct = 0;
    dict_gap_pct = 0;
    res_mode = READY_HIGH;
    res_limit = -1;
    bmp_mode = READY_HIGH;
  endtask

  task automatic assert_core_reset();
    repeat ($urandom_range(4, 1)) @(posedge clk);
    #(period_ns * fraction());
    rst_n = 0;
    core_fall_ps = time_ps();
  endtask

  // returns the time in ps of the edge at which the core leaves reset
  task automatic release_core_reset(output longint leave_ps);
    @(posedge clk);
    leave_ps = time_ps() + longint'(5.0 * period_ns * 1000.0);

    // a bus access queued for the release is timed a core cycle ahead, so that no bus edge slips past it
    foreach (ahb_queue[position]) begin
      if (ahb_queue[position].sample_after_ps == 64'(AFTER_RELEASE)) begin
        ahb_queue[position].sample_after_ps = 64'(leave_ps);
      end
    end
    @(posedge clk);
    #(period_ns * fraction());
    rst_n = 1;
  endtask

  // a write in the first bus cycle after the core leaves reset, read back once every access must complete
  task automatic release_core_reset_with_access(int side);
    logic [9:0]  address = range_address(side / 2, side % 2);
    logic [31:0] value = {16'($urandom), 16'($urandom_range(16'hFFFF, 1))};
    logic [31:0] id;
    logic [31:0] rdata;
    longint      leave_ps;
    bit          error;
    bit          aborted;

    id = ahb_push(ACCESS_RAW, 1, address, 3'd2, value, '1, AFTER_RELEASE);
    release_core_reset(leave_ps);
    ahb_wait(id, rdata, error, aborted);
    $display("write in the first bus cycle after the core reset: %s", error ? "ERROR" : "OKAY");
    if (aborted) fail($sformatf("write of %08h to %03h after the core reset was aborted", value, address));
    else if (!error) model_write(address, value);

    ahb_transfer(0, address, 3'd2, 32'($urandom), leave_ps + longint'(8.0 * hclk_period_ns * 1000.0), rdata, error,
                 aborted);
    if (error || aborted) begin
      fail($sformatf("read of %03h eight bus cycles after the core left reset got error=%0d aborted=%0d", address,
                     error, aborted));
    end else if (rdata != model_read(address)) begin
      fail($sformatf("register %03h reads %08h after the write of %08h in the first bus cycle, expected %08h",
                     address, rdata, value, model_read(address)));
    end
  endtask

  task automatic assert_bus_reset();
    repeat ($urandom_range(4, 1)) @(posedge hclk);
    #(hclk_period_ns * fraction());
    hresetn = 0;
  endtask

  task automatic release_bus_reset();
    @(posedge hclk);
    #(hclk_period_ns * fraction());
    hresetn = 1;
  endtask

  task automatic wait_out_of_reset();
    while (core_reset || bus_reset) @(posedge clk);
  endtask

  // lookup sets

  task automatic queue_sweep(word_t value);
    word_t literal;

    /*verilator unroll_disable*/
    for (int length = 0; length <= 16; length++) begin
      for (int op = 0; op < 3; op++) begin
        lookup_queue.push_back(make_lookup(garble(value, length), length, op));
        if (length > 0) begin
          literal = garble(value, length);
          if (chance(50) && byte_of(literal, length - 1) != 8'hFF) literal[127 - 8 * (length - 1) -: 8] += 8'd1;
          else if (byte_of(literal, length - 1) != 8'h00) literal[127 - 8 * (length - 1) -: 8] -= 8'd1;
          lookup_queue.push_back(make_lookup(literal, length, op));
        end
      end
    end
  endtask

  // keys just above and below each bank's entry 0, first differing at each byte, and its prefixes
  task automatic queue_fence_sweep();
    word_t literal;

    /*verilator unroll_disable*/
    for (int position = 0; position < 16; position++) begin
      for (int step = -1; step <= 1; step += 2) begin
        for (int op = 0; op < 3; op++) begin
          for (int bank = 0; bank < BANKS; bank++) begin
            literal = page[bank * ROWS];
            if (byte_of(literal, position) == (step > 0 ? 8'hFF : 8'h00)) continue;
            literal[127 - 8 * position -: 8] += 8'(step);
            for (int index = position + 1; index < 16; index++) literal[127 - 8 * index -: 8] = 8'($urandom);
            lookup_queue.push_back(make_lookup(literal, $urandom_range(16, position + 1), op));
          end
        end
      end
    end

    /*verilator unroll_disable*/
    for (int length = 1; length <= 16; length++) begin
      for (int op = 0; op < 3; op++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          lookup_queue.push_back(make_lookup(garble(page[bank * ROWS], length), length, op));
        end
      end
    end
  endtask

  task automatic queue_bad_lookups(int count);
    for (int index = 0; index < count; index++) begin
      if (chance(50)) lookup_queue.push_back(make_lookup(random_word(), $urandom_range(31), $urandom_range(7, 3)));
      else lookup_queue.push_back(make_lookup(random_word(), $urandom_range(31, 17), $urandom_range(2)));
    end
  endtask

  task automatic queue_random_lookups(int count);
    for (int index = 0; index < count; index++) begin
      if (chance(80)) lookup_queue.push_back(workload_lookup());
      else lookup_queue.push_back(make_lookup(random_word(), $urandom_range(31), $urandom_range(7)));
    end
  endtask

  task automatic sweep_page(int indices [$]);
    word_t values [$];

    foreach (indices[position]) values.push_back(page[indices[position]]);
    values.push_back('0);
    values.push_back('1);
    values.push_back(random_word());
    /*verilator unroll_disable*/
    foreach (values[position]) queue_sweep(values[position]);
    queue_bad_lookups(24);
    drain();
  endtask

  // tests

  task automatic measure(int warm_up, int length);
    window_results = 0;
    window_bitmaps = 0;
    window_start = cycle + warm_up;
    window_end = window_start + length;
    while (cycle < window_end) @(posedge clk);
  endtask

  // with no stage waiting every result takes the same time, at most the lookup path's 47 cycles
  task automatic check_search_latency();
    localparam int PATH_CYCLES = 47;
    localparam int BURST = spu_pkg::LANES * spu_pkg::PHASES;

    longint accepted_at [logic [23:0]];
    longint latency;
    longint first_latency = -1;
    int     results = 0;
    longint stop;

    // consecutive lookups reach consecutive slots, so each phase gets six lookups on six banks
    for (int index = 0; index < BURST; index++) begin
      lookup_bank = index % BANKS;
      lookup_queue.push_back(workload_lookup());
    end
    lookup_bank = -1;

    stop = cycle + PATH_CYCLES + 4 * BURST;
    while (results < BURST && cycle < stop) begin
      @(posedge clk);
      if (lkup_valid && lkup_ready) accepted_at[lkup_data[159:136]] = cycle;
      if (res_valid && res_ready && accepted_at.exists(res_data[47:24])) begin
        latency = cycle - accepted_at[res_data[47:24]];
        if (first_latency < 0) first_latency = latency;
        if (latency != first_latency || latency > PATH_CYCLES) begin
          fail($sformatf("result %s left %0d cycles after its lookup, the first of the burst after %0d",
                         describe_result(res_data), latency, first_latency));
        end
        results++;
      end
    end
    $display("search latency in an idle block: %0d cycles", first_latency);
    if (results < BURST) fail($sformatf("%0d of %0d results of the latency burst", results, BURST));
  endtask

  task automatic test_workload();
    build_random_page(2, 20);
    load_page();
    random_ranges();

    lookup_gap_pct = 0;
    code_gap_pct = 0;
    code_other_format_pct = 0;
    code_short_count_pct = 5;
    code_page_min = 16;
    code_page_max = 64;
    res_mode = READY_HIGH;
    bmp_mode = READY_HIGH;
    lookup_auto = 1;
    code_auto = 1;

    // the goals are judged on the figures, so this only catches a gross loss
    measure(1000, 8000);
    $display("FIGURE bounds_per_kcycle %0.1f", real'(window_results) * 1000.0 / 8000.0);
    $display("FIGURE bitmap_beats_per_kcycle %0.1f", real'(window_bitmaps) * 1000.0 / 8000.0);
    $write("lookups per bank:");
    foreach (bank_histogram[bank]) $write(" %0d", bank_histogram[bank]);
    $write("\n");
    if (window_results < 5920) fail($sformatf("%0d bounds in 8000 cycles with random banks", window_results));
    if (window_bitmaps != 8000) fail($sformatf("%0d bitmap beats in 8000 cycles at full rate", window_bitmaps));

    // every lookup on one bank
    lookup_bank = $urandom_range(BANKS - 1);
    measure(400, 2000);
    $display("bounds in 2000 cycles with one bank: %0d", window_results);
    if (window_results < 245) fail($sformatf("%0d bounds in 2000 cycles with one bank", window_results));
    lookup_bank = -1;
    lookup_auto = 0;
    drain();

    // latency of a burst that no bank, context or credit holds up
    check_search_latency();

    // lookups that need no search
    /*verilator unroll_disable*/
    for (int count = 0; count < 700; count++) begin
      lookup_queue.push_back(make_lookup(random_word(), $urandom_range(31, 17), $urandom_range(7)));
    end
    measure(100, 400);
    $display("bad requests answered in 400 cycles: %0d", window_results);
    if (window_results < 392) fail($sformatf("%0d immediate results in 400 cycles", window_results));
    drain();
  endtask

  // checks the reference on lookups whose outcome is known before queueing them
  function automatic void queue_checked(word_t literal, int length, int op, bit hit, bit past_end);
    logic [159:0] request = make_lookup(literal, length, op);
    logic [47:0]  expected = lookup_result(request);
    int           code = int'(expected[12:0]);
    bit           missed;

    if (op < 3 && page_valid) begin
      missed = !expected[18];
      if (op == 0) missed |= expected[17:13] != 5'(length) || page[code] != pad_key(literal, length, 0);
      if (hit && missed) begin
        fail($sformatf("reference misses the entry for %s: %s", describe_lookup(request), describe_result(expected)));
      end
      if (past_end && (code != ENTRIES || expected[17:13] != 5'd0)) begin
        fail($sformatf("reference gives no code 4096 for %s: %s", describe_lookup(request), describe_result(expected)));
      end
    end
    lookup_queue.push_back(request);
  endfunction

  // literals equal to entry 0 of each bank, which the search never reads, and literals past the last entry
  task automatic queue_bank_heads();
    word_t literal;
    int    length;

    /*verilator unroll_disable*/
    for (int bank = 0; bank < BANKS; bank++) begin
      literal = page[bank * ROWS];
      length = 16;
      while (length > 0 && byte_of(literal, length - 1) == 8'h00) length--;
      for (int op = 0; op < 3; op++) begin
        queue_checked(literal, 16, op, 1, 0);
        queue_checked(garble(literal, length), length, op, 1, 0);
      end
      queue_checked(literal, 16, $urandom_range(7, 3), 0, 0);
    end

    literal = page[ENTRIES - 1];
    queue_checked(literal, 16, 1, 1, 1);
    queue_checked(literal, 16, 2, 1, 1);
    if (literal != '1) begin
      for (int op = 0; op < 3; op++) queue_checked(literal + 128'd1, 16, op, 0, 1);
      queue_checked('1, 16, 0, 0, 1);
    end
  endtask

  task automatic queue_code_page(int count, bit ends_page);
    code_beat_t beat;

    /*verilator unroll_disable*/
    for (int index = 0; index < count; index++) begin
      beat = random_code_beat();
      beat.last = ends_page && index == count - 1;
      code_queue.push_back(beat);
    end
  endtask

  task automatic write_limits(logic [15:0] limits [8]);
    /*verilator unroll_disable*/
    for (int side = 0; side < 8; side++) begin
      void'(ahb_push(ACCESS_WRITE, 1, range_address(side / 2, side % 2), 3'd2, {16'($urandom), limits[side]}));
    end
    ahb_sync();
  endtask

  task automatic reg_expect(logic [9:0] address, logic [31:0] value, string what);
    logic [31:0] data;

    reg_read(address, data);
    if (data != value) fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, value));
  endtask

  task automatic test_operators();
    int indices [$];

    code_auto = 1;
    code_gap_pct = 60;
    code_other_format_pct = 5;
    code_short_count_pct = 30;
    lookup_gap_pct = 10;
    res_mode = READY_RANDOM;
    res_pct = 80;
    bmp_mode = READY_RANDOM;
    bmp_pct = 80;
    random_ranges();

    /*verilator unroll_disable*/
    for (int kind = 0; kind < 5; kind++) begin
      case (kind)
        // entry 0 reachable
        0: begin
          build_r1_page();
          indices = '{0, 1, 2, 3, 4, 255, 256, 4095};
        end

        // prefixes across bank edges
        1: begin
          build_r2_page();
          indices = '{999, 1000, 1010, 1020, 1023, 1024, 1030, 1041, 1061, 1100, 1101, 2989, 2990, 3071, 3072,
                      3299, 3300};
        end

        // sixteen fences with one 8-byte head
        2: begin
          build_r3_page();
          indices = '{0, 7 * ROWS, ENTRIES - 1};
          for (int bank = 0; bank < BANKS; bank++) indices.push_back(bank * ROWS + $urandom_range(ROWS - 1));
        end

        // duplicates across bank edges, zero entry 0 and an all-ones last entry
        3: begin
          build_duplicate_page();
          indices = '{0, 4, 250, 256, 262, 263, 1790, 1792, 1800, 2300, 2304, 2560, 2600, 2601, 4089, 4095};
        end

        // random page with short strings
        default: begin
          build_random_page(5, 50);
          indices = '{};
          for (int count = 0; count < 8; count++) indices.push_back($urandom_range(ENTRIES - 1));
        end
      endcase

      load_page();
      if (kind == 0) begin
        lookup_queue.push_back(make_lookup(text_word("aardvark"), 8, 2));
        lookup_queue.push_back(make_lookup(text_word("ap"), 2, 0));
        lookup_queue.push_back(make_lookup(text_word("ap"), 2, 2));
      end
      code_auto = 1;
      queue_bank_heads();
      queue_fence_sweep();
      sweep_page(indices);
    end
  endtask

  task automatic test_backpressure();
    longint stop;
    longint accepted;

    build_random_page(3, 20);
    load_page();
    random_ranges();

    // random stalls on both outputs
    lookup_auto = 1;
    code_auto = 1;
    lookup_gap_pct = 20;
    code_gap_pct = 20;
    code_other_format_pct = 10;
    code_short_count_pct = 20;
    code_page_min = 1;
    code_page_max = 40;
    res_mode = READY_RANDOM;
    res_pct = 50;
    bmp_mode = READY_RANDOM;
    bmp_pct = 50;
    wait_cycles(2500);

    // long stalls
    lookup_gap_pct = 0;
    code_gap_pct = 0;
    res_mode = READY_BURSTS;
    bmp_mode = READY_BURSTS;
    wait_cycles(5000);

    // a full result queue stops admission
    res_mode = READY_LOW;
    bmp_mode = READY_HIGH;
    stop = cycle + 3000;
    while (lookup_ready_low_run < 200 && cycle < stop) @(posedge clk);
    if (lookup_ready_low_run < 200) fail("lkup_ready stayed up with res_ready held low");
    res_mode = READY_HIGH;
    drain();

    // full code buffer
    bmp_mode = READY_LOW;
    code_gap_pct = 0;
    wait_cycles(4);
    code_first_stall = -1;
    accepted = code_accepts;
    for (int count = 0; count < 300; count++) code_queue.push_back(next_code_beat());
    stop = cycle + 1000;
    while (code_first_stall < 0 && cycle < stop) @(posedge clk);
    wait_cycles(100);
    $display("code beats taken with bmp_tready low: %0d before the first stall, %0d in all",
             code_first_stall - accepted, code_accepts - accepted);
    if (code_first_stall < 0) fail("code_tready never fell with bmp_tready held low");
    else if (code_first_stall - accepted < 128) begin
      fail($sformatf("code_tready fell after %0d beats into an empty buffer", code_first_stall - accepted));
    end
    bmp_mode = READY_HIGH;
    accepted = bitmaps_checked;
    while (bitmaps_checked == accepted) @(posedge clk);
    bitmap_every_cycle = 1;
    while (bitmap_expected.size() > 8) @(posedge clk);
    bitmap_every_cycle = 0;
    drain();

    // empty code buffer, one beat at a time
    /*verilator unroll_disable*/
    for (int count = 0; count < 40; count++) begin
      code_queue.push_back(next_code_beat());
      wait_cycles($urandom_range(20, 1));
    end
    drain();

    // both outputs stalled for long stretches with full lookup and code traffic
    lookup_auto = 1;
    code_auto = 1;
    res_mode = READY_BURSTS;
    bmp_mode = READY_BURSTS;
    lookup_gap_pct = 5;
    wait_cycles(3000);
    drain();
  endtask

  task automatic test_pageload();
    int          offsets [12] = '{0, 1, 2, 3, 4, 5, 6, 8, 10, 13, 17, 24};
    int          lengths [5] = '{1, 2000, ENTRIES - 1, ENTRIES + 1, ENTRIES + 100};
    logic [31:0] status;

    lookup_gap_pct = 0;
    code_auto = 1;
    code_gap_pct = 50;
    code_page_min = 2;
    code_page_max = 20;

    // before any page
    queue_bad_lookups(8);
    /*verilator unroll_disable*/
    for (int count = 0; count < 40; count++) begin
      lookup_queue.push_back(make_lookup(random_word(), $urandom_range(16), $urandom_range(2)));
    end
    drain();
    reg_check(REG_STATUS);

    // first page with lookups waiting on lkup_valid
    build_random_page(3, 30);
    queue_page(ENTRIES, ENTRIES);
    wait_cycles(3);
    queue_random_lookups(20);
    wait_load(1);
    drain();

    // a new page while lookups sit in every stage
    /*verilator unroll_disable*/
    foreach (offsets[position]) begin
      queue_random_lookups(48);
      wait_cycles(offsets[position]);
      build_random_page(3, 30);
      dict_gap_pct = position % 3 == 0 ? 10 : 0;
      res_mode = position % 4 == 1 ? READY_LOW : READY_HIGH;
      queue_page(ENTRIES, ENTRIES);
      wait_cycles(40);
      queue_random_lookups(16);
      if (position == 2) begin
        reg_read(REG_STATUS, status);
        if (!status[1]) fail("STATUS does not show the page load in progress");
      end
      wait_load(1);
      res_mode = READY_HIGH;
      drain();
    end
    dict_gap_pct = 0;
    reg_check(REG_STATUS);

    // short and long pages leave no page
    /*verilator unroll_disable*/
    foreach (lengths[position]) begin
      queue_random_lookups(24);
      build_random_page(3, 30);
      queue_page(lengths[position], lengths[position]);
      queue_random_lookups(24);
      wait_load(1);
      drain();
      reg_check(REG_STATUS);
      build_random_page(3, 30);
      load_page();
      queue_random_lookups(16);
      drain();
    end

    // a short page and a full page back to back
    build_random_page(3, 30);
    queue_page(100, 100);
    build_random_page(3, 30);
    queue_page(ENTRIES, ENTRIES);
    queue_random_lookups(32);
    wait_load(2);
    drain();
    queue_random_lookups(64);
    drain();
    reg_check(REG_STATUS);
  endtask

  // reset sweeps

  // a read-write register value whose field is neither zero nor all ones
  function automatic logic [31:0] field_value(logic [9:0] address);
    logic [23:0] value;

    do value = 24'($urandom); while (value[15:0] == '0 || value[15:0] == '1 || value == '1);
    return address[3] ? {8'd0, value} : {16'($urandom), value[15:0]};
  endfunction

  // the old value with every bit of the field inverted, so that a mixture of the two is neither
  function automatic logic [31:0] flipped_value(logic [9:0] address);
    logic [31:0] old_value = model_read(address);

    return address[3] ? {8'd0, ~old_value[23:0]} : {16'($urandom), ~old_value[15:0]};
  endfunction

  // a delay to a reset edge, moved on by 50 ps where it would meet a rising clock edge, because the zero-delay race
  // there would only test the bench
  function automatic real clear_of_edges(real delay_ns);
    longint at_ps = time_ps() + longint'(delay_ns * 1000.0);
    longint clk_ps = longint'(period_ns * 1000.0);
    longint hclk_ps = longint'(hclk_period_ns * 1000.0);
    longint hclk_first_ps = longint'((clock_start_ns + 0.31 * period_ns) * 1000.0) + hclk_ps / 2;
    longint clk_phase;
    longint hclk_phase;

    repeat (3) begin
      clk_phase = (at_ps - longint'(clock_start_ns * 1000.0) - clk_ps / 2) % clk_ps;
      hclk_phase = (at_ps - hclk_first_ps) % hclk_ps;
      if (clk_phase < 25 || clk_phase > clk_ps - 25 || hclk_phase < 25 || hclk_phase > hclk_ps - 25) at_ps += 50;
    end
    return real'(at_ps - time_ps()) / 1000.0;
  endfunction

  // after a write that ended with OKAY the register reads the new value, after ERROR the old one, and after an
  // aborted write either of them
  task automatic check_interrupted_write(logic [9:0] address, logic [31:0] old_value, logic [31:0] new_value,
                                         bit error, bit aborted, string where, output bit taken);
    logic [31:0] mask = address[3] ? 32'h80FF_FFFF : 32'h0000_FFFF;
    logic [31:0] rdata;

    reg_read(address, rdata);
    taken = ((rdata ^ new_value) & mask) == 0;
    if (taken) model_write(address, new_value);
    if (!aborted && !error && !taken) begin
      fail($sformatf("%s: write of %08h to %03h ended with OKAY, but the register reads %08h", where, new_value,
                     address, rdata));
    end else if (!aborted && error && taken) begin
      fail($sformatf("%s: write of %08h to %03h ended with ERROR, but took effect", where, new_value, address));
    end else if (!taken && ((rdata ^ old_value) & mask) != 0) begin
      fail($sformatf("%s: register %03h reads %08h, neither the old %08h nor the written %08h", where, address, rdata,
                     old_value, new_value));
    end
  endtask

  // hresetn rises with a write queued, whose address phase is taken at the given bus edge after the release while
  // the default slave holds ahb_ready high; a size other than a word must end with ERROR
  task automatic bus_release_write(int edge_count, logic [2:0] size);
    logic [9:0]  address = range_address($urandom_range(3), $urandom_range(3));
    logic [31:0] old_value = model_read(address);
    logic [31:0] new_value = flipped_value(address);
    logic [31:0] id;
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    bit          taken;

    ahb_sync();
    assert_bus_reset();
    /*verilator unroll_disable*/
    repeat (5) begin
      @(posedge hclk);
      #(0.5 * hclk_period_ns);
      if (!ahb_readyout || ahb_resp) begin
        fail($sformatf("ahb_readyout=%0d ahb_resp=%0d while hresetn is low", ahb_readyout, ahb_resp));
      end
    end

    // the first edge needs the address on the bus as hresetn rises, so the master leaves reset at once
    id = ahb_push(ACCESS_RAW, 1, address, size, new_value);
    @(posedge hclk);
    #(hclk_period_ns * fraction());
    if (edge_count == 1) begin
      address_request = ahb_queue.pop_back();
      address_busy = 1;
      drive_address(address_request, 1);
      bus_reset = 0;
    end else begin
      ahb_queue[$].sample_after_ps = 64'(time_ps() + longint'(real'(edge_count - 1) * hclk_period_ns * 1000.0));
    end
    hresetn = 1;

    ahb_wait(id, rdata, error, aborted);
    if (aborted) begin
      fail($sformatf("write at bus edge %0d after hresetn rose was aborted", edge_count));
    end else if (error) begin
      $display("write of size %0d with its address phase at bus edge %0d after hresetn rose: ERROR", size, edge_count);
    end else begin
      $display("write of size %0d with its address phase at bus edge %0d after hresetn rose: OKAY", size, edge_count);
      if (size != 3'd2) fail($sformatf("write of size %0d after hresetn rose was not answered with ERROR", size));
    end
    check_interrupted_write(address, old_value, new_value, error, aborted,
                            $sformatf("address phase at bus edge %0d after hresetn rose", edge_count), taken);
  endtask

  // hresetn rises with a write queued for the second bus edge after the release, which the slave takes while its
  // synchronized reset is still low, and falls again 2.2 bus cycles after it rose while the write is held: the outputs
  // go idle at once and the write gets no response
  task automatic bus_reset_in_held_write();
    logic [9:0]  address = range_address($urandom_range(3), $urandom_range(3));
    logic [31:0] old_value = model_read(address);
    logic [31:0] new_value = flipped_value(address);
    logic [31:0] id;
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    bit          taken;

    ahb_sync();
    assert_bus_reset();
    repeat (5) @(posedge hclk);
    id = ahb_push(ACCESS_RAW, 1, address, 3'd2, new_value);
    @(posedge hclk);
    #(0.3 * hclk_period_ns);
    ahb_queue[$].sample_after_ps = 64'(time_ps() + longint'(hclk_period_ns * 1000.0));
    hresetn = 1;
    repeat (2) @(posedge hclk);
    #(0.5 * hclk_period_ns);
    if (ahb_readyout !== 1'b0) fail("write at the second bus edge after hresetn rose was not held in wait states");
    hresetn = 0;
    ahb_wait(id, rdata, error, aborted);
    if (!aborted) fail("write held in wait states when hresetn fell got a response");
    repeat (5) @(posedge hclk);
    release_bus_reset();
    while (bus_reset) @(posedge hclk);
    check_interrupted_write(address, old_value, new_value, error, aborted, "hresetn fell while a write taken in reset was held",
                            taken);
  endtask

  // hresetn falls at swept times, from half a bus cycle before the address phase of a register write to past its
  // end, with the filter running; the written register holds its old or new value and no other register changes
  task automatic bus_reset_write_sweep(int trials, real step_ns);
    real         start_ns = step_ns * fraction() - 0.5 * hclk_period_ns;
    logic [9:0]  address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] id;
    logic [31:0] rdata;
    longint      edge_ps;
    real         offset_ns;
    bit          error;
    bit          aborted;
    bit          taken;
    int          kept = 0;
    int          written = 0;
    int          completed = 0;

    /*verilator unroll_disable*/
    for (int predicate = 0; predicate < 4; predicate++) begin
      for (int field = 0; field < 4; field++) begin
        address = range_address(predicate, field);
        void'(ahb_push(ACCESS_WRITE, 1, address, 3'd2, field_value(address)));
      end
    end
    ahb_sync();

    /*verilator unroll_disable*/
    for (int trial = 0; trial < trials; trial++) begin
      address = range_address($urandom_range(3), $urandom_range(3));
      old_value = model_read(address);
      new_value = flipped_value(address);

      // the address phase is taken at the second bus edge from here
      @(posedge hclk);
      edge_ps = time_ps();
      id = ahb_push(ACCESS_RAW, 1, address, 3'd2, new_value, '1, edge_ps + longint'(1.5 * hclk_period_ns * 1000.0));
      offset_ns = start_ns + real'(trial) * step_ns;
      #(clear_of_edges(2.0 * hclk_period_ns + offset_ns));
      hresetn = 0;
      ahb_wait(id, rdata, error, aborted);
      repeat (4) @(posedge hclk);
      release_bus_reset();
      while (bus_reset) @(posedge hclk);

      check_interrupted_write(address, old_value, new_value, error, aborted,
                              $sformatf("hresetn fell %0.3f ns after the address phase", offset_ns), taken);
      if (!aborted) completed++;
      else if (taken) written++;
      else kept++;
      if (trial % 12 == 11) reg_check_all();
    end
    reg_check_all();
    $display("bus reset in a write: %0d completed, %0d aborted after the write, %0d aborted before it", completed,
             written, kept);
  endtask

  // rst_n falls at swept times, from a bus cycle before the address phase of a register read to past its end; the
  // read ends with ERROR, or returns the value from before the reset if it began before the reset
  task automatic core_reset_read_sweep(int trials, real step_ns);
    real         start_ns = step_ns * fraction() - hclk_period_ns;
    real         offset_ns;
    logic [9:0]  address;
    logic [31:0] value;
    logic [31:0] id;
    logic [31:0] rdata;
    longint      edge_ps;
    longint      leave_ps;
    bit          error;
    bit          aborted;
    int          errors_seen = 0;
    int          values_seen = 0;

    /*verilator unroll_disable*/
    for (int trial = 0; trial < trials; trial++) begin
      address = range_address($urandom_range(3), $urandom_range(1));
      value = field_value(address);
      reg_write(address, value);

      @(posedge hclk);
      edge_ps = time_ps();
      id = ahb_push(ACCESS_RAW, 0, address, 3'd2, 0, '1, edge_ps + longint'(1.5 * hclk_period_ns * 1000.0));
      offset_ns = start_ns + real'(trial) * step_ns;
      #(clear_of_edges(2.0 * hclk_period_ns + offset_ns));
      rst_n = 0;
      core_fall_ps = time_ps();
      ahb_wait(id, rdata, error, aborted);
      if (aborted) begin
        fail($sformatf("read of %03h was aborted by a core reset", address));
      end else if (error) begin
        errors_seen++;
      end else if (offset_ns < 0.0) begin
        fail($sformatf("read of %03h ended with OKAY, with rst_n falling %0.3f ns before its address phase", address,
                       -offset_ns));
      end else if (rdata[15:0] != value[15:0]) begin
        fail($sformatf("read of %03h ended with OKAY and %08h, not %08h (rst_n fell %0.3f ns after the address phase)",
                       address, rdata, value, offset_ns));
      end else begin
        values_seen++;
      end

      while (time_ps() < core_fall_ps + longint'(4.0 * hclk_period_ns * 1000.0)) @(posedge hclk);
      release_core_reset(leave_ps);
      wait_out_of_reset();
      while (time_ps() < leave_ps + longint'(8.0 * hclk_period_ns * 1000.0)) @(posedge hclk);
    end
    $display("core reset in a read: %0d ended with ERROR, %0d returned the value", errors_seen, values_seen);
  endtask

  task automatic test_reset();
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    bit          done;

    build_random_page(3, 20);
    load_page();
    random_ranges();
    reg_write(range_address(3, 2), 32'h8000_0000 | 32'(next_tag + 24'd5000));

    lookup_auto = 1;
    code_auto = 1;
    lookup_gap_pct = 0;
    code_gap_pct = 0;
    code_page_min = 4;
    code_page_max = 30;
    res_mode = READY_RANDOM;
    res_pct = 70;
    bmp_mode = READY_RANDOM;
    bmp_pct = 70;
    wait_cycles(400);

    // core reset in mid traffic, with register accesses during it from three bus cycles on
    assert_core_reset();
    ahb_transfer(1, range_address(0, 0), 3'd2, 32'h0000_1234, core_fall_ps + longint'(3.0 * hclk_period_ns * 1000.0),
                 rdata, error, aborted);
    if (!error) fail("write during a core reset was not answered with ERROR");
    ahb_transfer(0, REG_STATUS, 3'd2, 0, 0, rdata, error, aborted);
    if (!error) fail("read during a core reset was not answered with ERROR");
    wait_cycles(4);
    release_core_reset_with_access(1);
    reg_read(range_address(0, 0), rdata);
    if (rdata != 0) fail($sformatf("LO[0] reads %08h after the core reset", rdata));
    wait_out_of_reset();
    wait_cycles(300);
    reg_check_all();

    // core reset during a page load, with the page stream held valid
    build_random_page(3, 20);
    queue_page(ENTRIES, ENTRIES);
    wait_cycles(1500);
    assert_core_reset();
    wait_cycles(12);
    release_core_reset_with_access(4);
    wait_out_of_reset();
    wait_load(1);
    wait_cycles(200);
    reg_check(REG_STATUS);

    // reload, then a core reset that meets a register access waiting for the core
    build_random_page(3, 20);
    load_page();
    random_ranges();
    wait_cycles(300);
    done = 0;
    fork
      begin
        ahb_transfer(1, range_address(1, 0), 3'd2, 32'h0000_0777, 0, rdata, error, aborted);
        done = 1;
      end
    join_none
    repeat (2) @(posedge hclk);
    assert_core_reset();
    while (!done) @(posedge hclk);
    wait_cycles(10);
    release_core_reset_with_access(5);
    wait_out_of_reset();
    wait_cycles(100);
    reg_check_all();

    // register bus reset in mid traffic, during a write
    build_random_page(3, 20);
    load_page();
    random_ranges();
    reg_write(range_address(2, 3), 32'h8000_0000 | 32'(next_tag + 24'd7000));
    wait_cycles(200);
    done = 0;
    fork
      begin
        ahb_transfer(1, range_address(1, 1), 3'd2, 32'h0000_0BEE, 0, rdata, error, aborted);
        done = 1;
      end
    join_none
    repeat (2) @(posedge hclk);
    assert_bus_reset();
    while (!done) @(posedge hclk);
    repeat (6) @(posedge hclk);
    release_bus_reset();
    ahb_transfer(0, range_address(1, 1), 3'd2, 0, 0, rdata, error, aborted);
    if (error || aborted) fail("read in the first cycle after the register bus reset was not OKAY");
    else if (rdata != 32'h0BEE && rdata != 32'(shadow[3])) begin
      fail($sformatf("HI[1] reads %08h after an interrupted write", rdata));
    end else begin
      shadow[3] = rdata[15:0];
    end
    wait_cycles(300);
    reg_check_all();

    // register bus reset with no access, then a core reset again
    assert_bus_reset();
    wait_cycles(20);
    release_bus_reset();
    wait_out_of_reset();
    reg_check_all();
    assert_core_reset();
    wait_cycles(10);
    release_core_reset_with_access(6);
    wait_out_of_reset();
    wait_cycles(200);
    drain();
    reg_check_all();

    // a write at each of the first bus edges after hresetn rises
    /*verilator unroll_disable*/
    for (int edge_count = 1; edge_count <= 6; edge_count++) bus_release_write(edge_count, 3'd2);
    bus_release_write(1, 3'd1);
    bus_release_write(2, 3'd0);
    bus_reset_in_held_write();
    reg_check_all();

    // resets of one domain at swept points of a register access, with the filter running
    random_ranges();
    lookup_auto = 1;
    code_auto = 1;
    bus_reset_write_sweep(48, 0.41);
    core_reset_read_sweep(40, 0.43);
    drain();
    reg_check_all();
  endtask

  task automatic bind_side(int predicate, int side, logic [23:0] tag);
    reg_write(range_address(predicate, 2 + side), 32'h8000_0000 | 32'(tag));
  endtask

  task automatic test_registers();
    logic [23:0] first_tag;
    logic [9:0]  unmapped [9] = '{10'h00C, 10'h010, 10'h020, 10'h03C, 10'h0A0, 10'h0FC, 10'h100, 10'h200, 10'h3FC};
    int          sizes [4] = '{0, 1, 3, 4};
    code_beat_t  beat;
    logic [15:0] limits [8];
    logic [47:0] bound;

    // reset values
    reg_check_all();

    // a commit after reset, before any code beat, lands at once
    limits = '{16'd100, 16'd3000, 16'd0, 16'd4096, 16'd2048, 16'd2049, 16'd4000, 16'hFFFF};
    write_limits(limits);
    reg_write(REG_COMMIT, 32'd1);
    commit_wait();
    reg_check_all();
    reg_expect(active_address(0, 1), 32'd3000, "commit before the first code beat");
    queue_code_page(6, 1);
    drain();

    // a commit between two pages
    limits = '{16'd1000, 16'd1500, 16'd200, 16'd4200, 16'd0, 16'd0, 16'd3500, 16'd3600};
    write_limits(limits);
    reg_write(REG_COMMIT, 32'd1);
    commit_wait();
    reg_check_all();
    reg_expect(active_address(0, 0), 32'd1000, "commit between pages");
    queue_code_page(6, 1);
    drain();

    // a commit in mid page takes effect after the page's last beat
    queue_code_page(4, 0);
    drain();
    limits = '{16'd0, 16'd2100, 16'd2100, 16'd4200, 16'd50, 16'd60, 16'd0, 16'd4096};
    write_limits(limits);
    reg_write(REG_COMMIT, 32'd1);
    reg_check_all();
    queue_code_page(4, 0);
    drain();
    reg_check_all();
    reg_expect(active_address(0, 0), 32'd1000, "commit in mid page");
    queue_code_page(1, 1);
    commit_wait();
    reg_check_all();
    queue_code_page(6, 1);
    drain();
    reg_check_all();

    // map
    /*verilator unroll_disable*/
    foreach (unmapped[position]) begin
      reg_check(unmapped[position]);
      reg_write(unmapped[position], $urandom);
      reg_check(unmapped[position]);
    end
    reg_check_all();
    /*verilator unroll_disable*/
    for (int predicate = 0; predicate < 4; predicate++) begin
      for (int field = 0; field < 4; field++) begin
        reg_write(range_address(predicate, field), $urandom);
        reg_check(range_address(predicate, field));
      end
    end
    reg_check_all();
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(active_address(1, 0), 32'hFFFF_FFFF);
    reg_write(active_address(3, 1), 32'hFFFF_FFFF);
    reg_check_all();

    // sizes and alignment
    /*verilator unroll_disable*/
    foreach (sizes[position]) begin
      reg_expect_error(1, range_address(0, 0), 3'(sizes[position]));
      reg_expect_error(0, range_address(0, 0), 3'(sizes[position]));
    end
    reg_expect_error(1, range_address(0, 1) + 10'd1, 3'd2);
    reg_expect_error(1, range_address(0, 1) + 10'd2, 3'd2);
    reg_expect_error(0, REG_STATUS + 10'd3, 3'd2);
    reg_check_all();

    // pipelined transfers, idle and busy transfers, and wait states from another slave
    ahb_pipeline = 1;
    void'(ahb_push(ACCESS_WRITE, 1, range_address(2, 0), 3'd2, 32'h0000_0101));
    void'(ahb_push(ACCESS_WRITE, 1, range_address(2, 1), 3'd2, 32'h0000_0202));
    void'(ahb_push(ACCESS_CHECK, 0, range_address(2, 0), 3'd2, 0));
    ahb_idle(2'd0);
    ahb_idle(2'd1);
    ahb_foreign(3);
    void'(ahb_push(ACCESS_CHECK, 0, range_address(2, 1), 3'd2, 0));
    void'(ahb_push(ACCESS_CHECK, 0, range_address(2, 0), 3'd2, 0));
    ahb_sync();
    ahb_pipeline = 0;
    /*verilator unroll_disable*/
    for (int side = 0; side < 8; side++) begin
      void'(ahb_push(ACCESS_WRITE, 1, range_address(side / 2, 2 + side % 2), 3'd2, 0));
    end
    reg_check_all();

    // a bind before any page gets an error status
    bind_side(1, 0, next_tag);
    lookup_queue.push_back(make_lookup(text_word("x"), 1, 0));
    drain();
    reg_check_all();
    reg_write(REG_BIND_ERROR, 32'h0000_0001);
    reg_check(REG_BIND_ERROR);
    reg_write(REG_BIND_ERROR, 32'h0000_00FF);
    reg_check(REG_BIND_ERROR);

    build_random_page(3, 20);
    load_page();

    // both sides bound
    bind_side(0, 0, next_tag);
    bind_side(0, 1, next_tag + 24'd1);
    reg_check(REG_STATUS);
    lookup_queue.push_back(workload_lookup());
    lookup_queue.push_back(workload_lookup());
    drain();
    reg_check_all();

    // one tag on both sides
    bind_side(3, 0, next_tag);
    bind_side(3, 1, next_tag);
    lookup_queue.push_back(workload_lookup());
    drain();
    reg_check_all();

    // error statuses set BIND_ERROR and load nothing
    bind_side(1, 0, next_tag);
    bind_side(1, 1, next_tag + 24'd1);
    lookup_queue.push_back(make_lookup(random_word(), 4, 5));
    lookup_queue.push_back(make_lookup(random_word(), 20, 0));
    drain();
    reg_check_all();
    reg_write(REG_BIND_ERROR, 32'h0000_0004);
    reg_check(REG_BIND_ERROR);
    reg_write(REG_BIND_ERROR, 32'h0000_0000);
    reg_check(REG_BIND_ERROR);
    reg_write(REG_BIND_ERROR, 32'h0000_0008);
    reg_check(REG_BIND_ERROR);

    // a direct write disarms, a clear bit 31 disarms, and a result before arming loads nothing
    bind_side(2, 1, next_tag);
    reg_write(range_address(2, 1), 32'h0000_0ABC);
    lookup_queue.push_back(workload_lookup());
    drain();
    reg_check_all();
    bind_side(2, 0, next_tag);
    reg_write(range_address(2, 2), 32'(next_tag));
    lookup_queue.push_back(workload_lookup());
    drain();
    reg_check_all();
    lookup_queue.push_back(workload_lookup());
    drain();
    bind_side(2, 0, next_tag - 24'd1);
    reg_check_all();
    reg_write(range_address(2, 2), 32'd0);

    // a direct write that races the bound result
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 16; trial++) begin
      bind_side(2, 0, next_tag);
      res_mode = READY_LOW;
      lookup_queue.push_back(workload_lookup());
      wait_cycles(40);
      fork
        reg_write(range_address(2, 0), 32'(16'h0F00 + trial));
        begin
          wait_cycles(trial + $urandom_range(4));
          res_mode = READY_HIGH;
        end
      join
      drain();
      reg_check_all();
    end

    // a commit waits for both bounds of a bind, across page boundaries
    code_auto = 1;
    code_gap_pct = 0;
    code_page_min = 4;
    code_page_max = 10;
    code_other_format_pct = 0;
    random_ranges();
    first_tag = next_tag;
    bind_side(0, 0, first_tag);
    bind_side(0, 1, first_tag + 24'd1);
    res_mode = READY_LOW;
    lookup_queue.push_back(workload_lookup());
    lookup_queue.push_back(workload_lookup());
    wait_cycles(80);
    res_limit = 1;
    res_mode = READY_HIGH;
    while (res_limit != 0) @(posedge clk);
    reg_write(REG_COMMIT, 32'd1);
    /*verilator unroll_disable*/
    for (int poll = 0; poll < 12; poll++) reg_check(REG_STATUS);
    reg_check(active_address(0, 0));
    reg_check(active_address(0, 1));
    res_limit = -1;
    commit_wait();
    reg_check_all();
    wait_cycles(200);
    drain();

    // a commit waits for the end of a page
    /*verilator unroll_disable*/
    for (int count = 0; count < 6; count++) code_queue.push_back(random_code_beat());
    drain();
    reg_write(range_address(1, 0), 32'd100);
    reg_write(range_address(1, 1), 32'd3000);
    reg_write(REG_COMMIT, 32'd1);
    /*verilator unroll_disable*/
    for (int poll = 0; poll < 6; poll++) reg_check(REG_STATUS);
    reg_write(range_address(1, 1), 32'd2000);
    reg_check(active_address(1, 1));
    beat = random_code_beat();
    beat.last = 1;
    code_queue.push_back(beat);
    commit_wait();
    reg_check_all();
    /*verilator unroll_disable*/
    for (int count = 0; count < 8; count++) begin
      beat = random_code_beat();
      beat.last = count == 7;
      code_queue.push_back(beat);
    end
    drain();

    // a commit at an idle page boundary
    reg_write(range_address(3, 0), 32'd0);
    reg_write(range_address(3, 1), 32'd4096);
    reg_write(REG_COMMIT, 32'd1);
    commit_wait();
    reg_check_all();
    code_auto = 1;
    wait_cycles(200);
    drain();

    // a bound that fails on a short page disarms its side, and the commit copies the shadow limits as they stand
    reg_write(REG_BIND_ERROR, 32'h0000_00FF);
    reg_write(range_address(1, 0), 32'd64);
    reg_write(range_address(1, 1), 32'd512);
    first_tag = next_tag;
    bind_side(1, 0, first_tag);
    bind_side(1, 1, first_tag + 24'd1);
    reg_write(REG_COMMIT, 32'd1);
    build_random_page(3, 20);
    queue_page(100, 100);
    wait_load(1);
    lookup_queue.push_back(make_lookup(random_word(), 16, 0));
    drain();
    reg_check_all();
    reg_expect(REG_STATUS, 32'h0000_000C, "commit after the failed bound");
    build_random_page(3, 20);
    load_page();
    lookup_bank = 12;
    lookup_queue.push_back(workload_lookup());
    lookup_bank = -1;
    bound = lookup_result(lookup_queue[$]);
    drain();
    commit_wait();
    reg_check_all();
    reg_expect(REG_BIND_ERROR, 32'h0000_0004, "failed low bound");
    reg_expect(active_address(1, 0), 32'd64, "failed low bound");
    reg_expect(active_address(1, 1), {19'd0, bound[12:0]}, "loaded high bound");
    queue_code_page(8, 1);
    drain();
  endtask

  // run

  task automatic configure();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    revision_final = $test$plusargs("revision=final");
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    void'($urandom(seed));
    hclk_period_ns = 2.008 * period_ns;
    cycle_limit = 400000;

    clk = 0;
    hclk = 0;
    rst_n = 1;
    hresetn = 1;
    scan_en = 0;
    scan_in = '0;
    dict_tvalid = 0;
    dict_tdata = '0;
    dict_tlast = 0;
    lkup_valid = 0;
    lkup_data = '0;
    res_ready = 0;
    code_tvalid = 0;
    code_tdata = '0;
    code_tlast = 0;
    code_tuser = '0;
    bmp_tready = 0;
    ahb_sel = 0;
    ahb_addr = '0;
    ahb_trans = '0;
    ahb_write = 0;
    ahb_size = 3'd2;
    ahb_wdata = '0;

    errors = 0;
    cycle = 0;
    checking = 0;
    core_reset = 1;
    core_release_edges = 0;
    bus_reset = 1;
    lookup_gap_pct = 0;
    lookup_auto = 0;
    lookup_bank = -1;
    next_tag = 24'h000100;
    lookups_accepted = 0;
    results_checked = 0;
    res_mode = READY_HIGH;
    res_pct = 100;
    res_limit = -1;
    res_burst_left = 0;
    res_burst_level = 0;
    foreach (bank_histogram[bank]) bank_histogram[bank] = 0;
    foreach (result_kinds[kind]) result_kinds[kind] = 0;
    dict_gap_pct = 0;
    loads_done = 0;
    code_gap_pct = 0;
    code_auto = 0;
    code_page_min = 4;
    code_page_max = 24;
    code_page_left = 0;
    code_other_format_pct = 5;
    code_short_count_pct = 10;
    bmp_mode = READY_HIGH;
    bmp_pct = 100;
    bmp_burst_left = 0;
    bmp_burst_level = 0;
    bitmap_every_cycle = 0;
    bitmaps_checked = 0;
    code_accepts = 0;
    code_first_stall = -1;
    lookup_ready_low_run = 0;
    window_start = -1;
    window_end = -1;
    window_results = 0;
    window_bitmaps = 0;
    ahb_pipeline = 0;
    address_busy = 0;
    data_busy = 0;
    address_request = '0;
    data_request = '0;
    ahb_next_id = 0;
    error_first_cycle = 0;
    foreign_wait = 0;
    flush_core();
  endtask

  // run-length pages

  // the base answers every such beat as unsupported, the final decodes it
  function automatic void expect_code_beat(code_beat_t beat);
    logic [262:0] decoded [$];

    if (!revision_final) begin
      bitmap_expected.push_back(beat);
      return;
    end
    rle_expand(beat, decoded);
    foreach (decoded[index]) bitmap_expected.push_back(decoded[index]);
  endfunction

  always @(negedge rst_n) rle_clear();

  // a process forked from a task takes copies of the task's variables, so the feeder's flags live here
  bit rle_feeding;
  bit rle_fed;

  // random run fields would expand a beat to a million codes, so they are cut to 1 to 32 copies
  function automatic code_beat_t short_runs(code_beat_t beat);
    /*verilator unroll_disable*/
    for (int pair = 0; pair < 8; pair++) beat.codes[32 * pair + 21 +: 11] = '0;
    return beat;
  endfunction

  function automatic code_beat_t rle_beat(int pairs, int shortest, int longest, bit last);
    code_beat_t beat;

    /*verilator unroll_disable*/
    for (int pair = 0; pair < 8; pair++) begin
      beat.codes[32 * pair +: 16] = chance(85) ? 16'($urandom_range(4200)) : 16'($urandom);
      beat.codes[32 * pair + 16 +: 16] = pair < pairs ? 16'($urandom_range(longest, shortest) - 1) : 16'($urandom);
    end
    beat.user = {2'd1, 4'(pairs - 1)};
    beat.last = last;
    return beat;
  endfunction

  function automatic code_beat_t rle_single(logic [15:0] code, int length, bit last);
    code_beat_t beat = rle_beat(1, length, length, last);

    beat.codes[15:0] = code;
    return beat;
  endfunction

  // runs of the pairs below split add up to head codes, and those of the others to tail codes
  function automatic code_beat_t rle_split(int split, int head, int tail, bit last);
    code_beat_t beat = rle_beat(8, 1, 1, last);
    int         runs [8] = '{default: 1};

    repeat (head - split) runs[$urandom_range(split - 1)]++;
    repeat (tail - 8 + split) runs[$urandom_range(7, split)]++;
    for (int pair = 0; pair < 8; pair++) beat.codes[32 * pair + 16 +: 16] = 16'(runs[pair] - 1);
    return beat;
  endfunction

  function automatic code_beat_t other_beat(logic [1:0] format, logic [3:0] count, bit last);
    code_beat_t beat = random_code_beat();

    beat.user = {format, count};
    beat.last = last;
    return beat;
  endfunction

  // checks the number of bitmap beats that the queued pages give
  task automatic expect_bitmaps(int count, string what);
    longint first = bitmaps_checked;

    drain();
    if (bitmaps_checked - first != count) begin
      fail($sformatf("%s: %0d bitmap beats, expected %0d", what, bitmaps_checked - first, count));
    end
  endtask

  task automatic queue_rle_pages(int pages, int longest);
    int beats;

    /*verilator unroll_disable*/
    for (int page_index = 0; page_index < pages; page_index++) begin
      beats = $urandom_range(6, 1);
      for (int index = 0; index < beats; index++) begin
        if (chance(8)) code_queue.push_back(other_beat(chance(50) ? 2'd0 : 2'($urandom_range(3, 2)), 4'($urandom),
                                                       index == beats - 1));
        else code_queue.push_back(rle_beat($urandom_range(8, 1), 1, chance(70) ? 4 : longest, index == beats - 1));
      end
    end
  endtask

  task automatic test_rle();
    if (!revision_final) fail("test rle runs on the final revision (+revision=final)");
    random_ranges();
    code_gap_pct = 0;
    code_other_format_pct = 0;

    // code A for 20 rows, then code B for 12 rows and code_tlast
    code_queue.push_back(rle_single(16'h00A1, 20, 0));
    code_queue.push_back(rle_single(16'h00B2, 12, 1));
    expect_bitmaps(2, "runs of 20 and 12");

    // runs of one, then runs of sixteen
    code_queue.push_back(rle_beat(8, 1, 1, 0));
    code_queue.push_back(rle_beat(8, 1, 1, 0));
    code_queue.push_back(rle_beat(8, 1, 1, 1));
    expect_bitmaps(2, "24 runs of one");
    code_queue.push_back(rle_beat(8, 16, 16, 1));
    expect_bitmaps(8, "8 runs of sixteen");

    // uneven runs packed across code beats
    code_queue.push_back(rle_beat(3, 1, 7, 0));
    code_queue.push_back(rle_beat(5, 3, 11, 0));
    code_queue.push_back(rle_beat(2, 1, 30, 0));
    code_queue.push_back(rle_beat(7, 1, 5, 1));
    drain();

    // code_tlast on a partly filled beat, alone and behind a full one
    code_queue.push_back(rle_beat(3, 1, 2, 1));
    expect_bitmaps(1, "a page of at most six codes");
    code_queue.push_back(rle_single(16'h0C01, 16, 0));
    code_queue.push_back(rle_beat(2, 1, 3, 1));
    expect_bitmaps(2, "sixteen codes, then at most six with code_tlast");

    // format changes between pages and inside one
    queue_code_page(3, 1);
    code_queue.push_back(rle_beat(4, 1, 4, 1));
    code_queue.push_back(other_beat(2'd2, 4'd5, 1));
    code_queue.push_back(other_beat(2'd1, 4'd9, 1));
    code_queue.push_back(rle_beat(2, 1, 5, 0));
    code_queue.push_back(other_beat(2'd0, 4'd15, 0));
    code_queue.push_back(rle_beat(2, 1, 5, 0));
    code_queue.push_back(other_beat(2'd3, 4'd0, 0));
    code_queue.push_back(rle_beat(1, 1, 1, 1));
    expect_bitmaps(3 + 1 + 1 + 1 + 2 + 2 + 1, "format changes");

    // random pages under back pressure, with a commit between pages
    bmp_mode = READY_RANDOM;
    bmp_pct = 60;
    code_gap_pct = 20;
    queue_rle_pages(30, 40);
    random_ranges();
    queue_rle_pages(30, 300);
    bmp_mode = READY_BURSTS;
    queue_rle_pages(20, 100);
    drain();
  endtask

  task automatic test_rle_reset();
    if (!revision_final) fail("test rle_reset runs on the final revision (+revision=final)");
    random_ranges();
    bmp_mode = READY_RANDOM;
    bmp_pct = 70;

    // core reset in the middle of a page, with its later beats held valid
    code_queue.push_back(rle_beat(8, 20, 60, 0));
    queue_rle_pages(1, 30);
    repeat (20) code_queue.push_back(rle_beat(8, 20, 60, 0));
    code_queue.push_back(rle_beat(5, 1, 9, 1));
    wait_cycles(150);
    assert_core_reset();
    wait_cycles(6);
    release_core_reset_with_access(2);
    wait_out_of_reset();
    drain();
    random_ranges();

    // register bus reset in the middle of a page, which the code stream does not see
    repeat (30) code_queue.push_back(rle_beat(8, 5, 40, 0));
    code_queue.push_back(rle_beat(3, 1, 9, 1));
    wait_cycles(200);
    assert_bus_reset();
    wait_cycles(12);
    release_bus_reset();
    wait_out_of_reset();
    queue_rle_pages(10, 40);
    drain();
    reg_check_all();
  endtask

  // sustained run-length stream at full rate, 16 to 64 codes a beat in runs of two or more
  task automatic test_rle_workload();
    longint taken;
    int     tail;

    if (!revision_final) fail("test rle_workload runs on the final revision (+revision=final)");
    random_ranges();
    code_gap_pct = 0;
    bmp_mode = READY_HIGH;
    rle_feeding = 1;
    rle_fed = 0;
    fork
      begin
        int count = 0;

        while (rle_feeding || count % 20 != 0) begin
          while (code_queue.size() < 6 && (rle_feeding || count % 20 != 0)) begin
            count++;
            code_queue.push_back(rle_beat(8, 2, 8, count % 20 == 0));
          end
          @(posedge clk);
        end
        rle_fed = 1;
      end
    join_none
    measure(400, 4000);
    taken = window_bitmaps;
    $display("FIGURE rle_bitmap_beats_per_kcycle %0.1f", real'(taken) * 1000.0 / 4000.0);
    if (taken != 4000) fail($sformatf("%0d bitmap beats in 4000 cycles of run-length pages", taken));
    rle_feeding = 0;
    while (!rle_fed) @(posedge clk);
    drain();

    // the pairs below split fill each decoded beat while the later pairs of the beat before still hold
    // their slots, so every code beat taken completes a decoded beat, which must leave in that cycle
    for (int split = 1; split < 8; split++) begin
      tail = $urandom_range(16 - split, 8 - split);
      code_queue.push_back(rle_split(split, 16, tail, 0));
      repeat (200) code_queue.push_back(rle_split(split, 16 - tail, tail, 0));
      code_queue.push_back(rle_split(split, 16 - tail, tail, 1));
      measure(50, 100);
      if (window_bitmaps != 100) begin
        fail($sformatf("%0d bitmap beats in 100 cycles of beats whose first %0d pairs fill a decoded beat",
                       window_bitmaps, split));
      end
      drain();
    end
  endtask

  task automatic run();
    longint leave_ps;

    // both resets are held from time zero
    wait_cycles(3);
    checking = 1;
    wait_cycles(8);
    release_bus_reset();
    release_core_reset(leave_ps);
    wait_out_of_reset();
    wait_cycles(2);

    if (test_name == "workload") test_workload();
    else if (test_name == "operators") test_operators();
    else if (test_name == "backpressure") test_backpressure();
    else if (test_name == "pageload") test_pageload();
    else if (test_name == "reset") test_reset();
    else if (test_name == "registers") test_registers();
    else if (test_name == "rle") test_rle();
    else if (test_name == "rle_reset") test_rle_reset();
    else if (test_name == "rle_workload") test_rle_workload();
    else fail($sformatf("unknown test %s", test_name));

    quiet_traffic();
    drain();
    wait_cycles(10);
    finish_run();
  endtask

  // Power-up: both resets fall 50 ps after time zero with the clocks stopped, which start 20 to 40 ns later.
  // Until the first clock edge no flop has taken a value, so the outputs are what the resets force.
  task automatic power_up();
    int samples = 0;

    // from the seed, so that the runs' random stimulus stays as it was
    clock_start_ns = real'(20 + seed % 21);
    #0.05;
    rst_n = 0;
    hresetn = 0;
    #0.01;
    while ($realtime < clock_start_ns) begin
      samples++;
      if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0) begin
        fail($sformatf("ahb_readyout=%b ahb_resp=%b at %0d ps, in reset before the first clock edge", ahb_readyout,
                       ahb_resp, time_ps()));
      end
      if ({dict_tready, lkup_ready, res_valid, code_tready, bmp_tvalid} !== '0) begin
        fail($sformatf("a handshake output of the core is high at %0d ps, in reset before the first clock edge",
                       time_ps()));
      end
      #0.25;
    end
    if (samples == 0) fail("no sample in reset before the first clock edge");
  endtask

  initial begin
    configure();
    power_up();
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(0.31 * period_ns);
        forever #(hclk_period_ns / 2.0) hclk = ~hclk;
      end
    join_none
    run();
  end

endmodule
