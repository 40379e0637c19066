module code_filter
  import spu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_in_n,
  input  logic                         scan_en,

  input  logic                         in_valid,
  output logic                         in_ready,
  input  logic [BEAT_W-1:0]            in_data,

  input  logic                         commit_ready,
  output logic                         commit_done,
  input  logic [PREDICATES*CODE_W-1:0] shadow_lo,
  input  logic [PREDICATES*CODE_W-1:0] shadow_hi,
  output logic [PREDICATES*CODE_W-1:0] active_lo,
  output logic [PREDICATES*CODE_W-1:0] active_hi,

  output logic                         bmp_tvalid,
  input  logic                         bmp_tready,
  output logic [BITMAP_W-1:0]          bmp_tdata,
  output logic                         bmp_tlast,
  output logic [4:0]                   bmp_tuser
);

  // unit reset
  logic rst_n;

  (* keep *) always_ff @(posedge clk) rst_n <= rst_in_n;

  localparam int ENTRY_W = BITMAP_W + 6;
  localparam int HOLD = 3;

  logic                         in_ready_q;
  logic                         boundary_q;
  logic [PREDICATES*CODE_W-1:0] active_lo_q;
  logic [PREDICATES*CODE_W-1:0] active_hi_q;

  logic                         stage_valid_q;
  logic [ENTRY_W-1:0]           stage_q;
  logic                         head_valid_q;
  logic [ENTRY_W-1:0]           head_q;
  logic [1:0]                   skid_count_q;
  logic                         skid_read_q;
  logic                         skid_write_q;
  logic [ENTRY_W-1:0]           skid_entry [2];

  logic                         apply;
  logic                         take;
  logic [3:0]                   count;
  logic                         plain;
  logic [CODE_LANES-1:0]        lane_valid;
  logic [BITMAP_W-1:0]          hit;
  logic                         pop;
  logic                         head_free;
  logic                         head_from_skid;
  logic                         head_from_stage;
  logic                         skid_push;
  logic [2:0]                   held_next;

  // commit at a page boundary, in a cycle that takes no beat
  assign apply = commit_ready & boundary_q;
  assign commit_done = apply;
  assign in_ready = in_ready_q & !apply;
  assign take = in_valid & in_ready;

  logic active_clock;

  reset_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (apply),
    .rst_n       (rst_in_n),
    .test_enable (scan_en),
    .gclk        (active_clock)
  );

  always_ff @(posedge active_clock) begin
    if (!rst_n) begin
      active_lo_q <= '0;
      active_hi_q <= '0;
    end else begin
      active_lo_q <= shadow_lo;
      active_hi_q <= shadow_hi;
    end
  end

  assign active_lo = active_lo_q;
  assign active_hi = active_hi_q;

  // lane mask
  assign count = in_data[BEAT_USER_LSB +: 4];
  assign plain = in_data[BEAT_USER_LSB + 4 +: 2] == 2'd0;

  for (genvar lane = 0; lane < CODE_LANES; lane++) begin : g_lane
    assign lane_valid[lane] = plain & (count >= 4'(lane));
  end

  // range compares
  for (genvar predicate = 0; predicate < PREDICATES; predicate++) begin : g_predicate
    logic [CODE_W-1:0] low;
    logic [CODE_W-1:0] high;

    assign low = active_lo_q[predicate*CODE_W +: CODE_W];
    assign high = active_hi_q[predicate*CODE_W +: CODE_W];

    for (genvar lane = 0; lane < CODE_LANES; lane++) begin : g_lane
      logic [CODE_W-1:0] code;

      assign code = in_data[lane*CODE_W +: CODE_W];
      assign hit[predicate*CODE_LANES + lane] = lane_valid[lane] & (code >= low) & (code < high);
    end
  end

  // compare register
  logic stage_clock;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_q <= {!plain, count, in_data[BEAT_LAST_BIT], hit};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
      boundary_q <= 1'b1;
    end else begin
      stage_valid_q <= take;
      if (take) begin
        boundary_q <= in_data[BEAT_LAST_BIT];
      end
    end
  end

  // output queue
  assign pop = head_valid_q & bmp_tready;
  assign head_free = !head_valid_q | pop;
  assign head_from_skid = head_free & (skid_count_q != 2'd0);
  assign head_from_stage = head_free & (skid_count_q == 2'd0) & stage_valid_q;
  assign skid_push = stage_valid_q & !head_from_stage;

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    logic               entry_clock;
    logic [ENTRY_W-1:0] entry_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (skid_push & (skid_write_q == 1'(entry))),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= stage_q;
    end

    assign skid_entry[entry] = entry_q;
  end

  logic head_clock;

  reset_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_from_skid | head_from_stage),
    .rst_n       (rst_in_n),
    .test_enable (scan_en),
    .gclk        (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (!rst_n) begin
      head_q <= '0;
    end else if (head_from_skid) begin
      head_q <= skid_entry[skid_read_q];
    end else begin
      head_q <= stage_q;
    end
  end

  // the credit counts every beat past the compare, so the stage register never stalls
  assign held_next = 3'(stage_valid_q) + 3'(head_valid_q) + 3'(skid_count_q) + 3'(take) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      skid_count_q <= 2'd0;
      skid_read_q <= 1'b0;
      skid_write_q <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      head_valid_q <= head_from_skid | head_from_stage | (head_valid_q & !pop);
      skid_count_q <= skid_count_q + 2'(skid_push) - 2'(head_from_skid);
      if (skid_push) begin
        skid_write_q <= !skid_write_q;
      end
      if (head_from_skid) begin
        skid_read_q <= !skid_read_q;
      end
      in_ready_q <= held_next < 3'(HOLD);
    end
  end

  assign bmp_tvalid = head_valid_q;
  assign bmp_tdata = head_q[BITMAP_W-1:0];
  assign bmp_tlast = head_q[BITMAP_W];
  assign bmp_tuser = head_q[ENTRY_W-1:BITMAP_W+1];

endmodule
