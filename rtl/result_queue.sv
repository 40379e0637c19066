module result_queue
  import spu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_in_n,
  input  logic                      scan_en,

  input  logic [LANES-1:0]          lane_res_valid,
  input  logic [LANES*RESULT_W-1:0] lane_res_data,
  output logic [LANES-1:0]          lane_room,

  input  logic                      imm_valid,
  input  logic [RESULT_W-1:0]       imm_result,
  output logic                      imm_ready,

  output logic                      res_valid,
  input  logic                      res_ready,
  output logic [RESULT_W-1:0]       res_data
);

  // unit reset
  logic rst_n;

  (* keep *) always_ff @(posedge clk) rst_n <= rst_in_n;

  localparam int LANE_DEPTH = 8;
  localparam int LANE_PTR_W = 3;
  localparam int IMM_DEPTH = 4;
  localparam int IMM_PTR_W = 2;
  localparam int SOURCES = LANES + 1;

  logic res_valid_q;
  logic [RESULT_W-1:0] res_data_q;
  logic [SOURCES-1:0] after_q;
  logic [LANES-1:0] lane_room_q;

  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] grant;
  logic [RESULT_W-1:0] head [SOURCES];
  logic take;
  logic send;

  assign take = !res_valid_q | res_ready;
  assign send = take & (|request);

  // lane queues
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [RESULT_W-1:0] entry [LANE_DEPTH];
    logic [LANE_PTR_W-1:0] write_q;
    logic [LANE_PTR_W-1:0] read_q;
    logic [LANE_PTR_W:0] count_q;
    logic [LANE_PTR_W:0] count_next;
    logic [RESULT_W-1:0] incoming;
    logic held;
    logic pop;
    logic bypass;
    logic push;

    assign incoming = lane_res_data[lane*RESULT_W +: RESULT_W];
    assign held = count_q != '0;
    assign request[lane] = held | lane_res_valid[lane];
    assign head[lane] = held ? entry[read_q] : incoming;

    // an empty queue hands a new result straight to the port register
    assign pop = take & grant[lane] & held;
    assign bypass = take & grant[lane] & !held;
    assign push = lane_res_valid[lane] & !bypass;
    assign count_next = count_q + (LANE_PTR_W+1)'(push) - (LANE_PTR_W+1)'(pop);

    for (genvar e = 0; e < LANE_DEPTH; e++) begin : g_entry
      logic entry_clock;
      logic [RESULT_W-1:0] result_q;

      reset_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (push & (write_q == LANE_PTR_W'(e))),
        .rst_n       (rst_in_n),
        .test_enable (scan_en),
        .gclk        (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        result_q <= incoming;
      end

      assign entry[e] = result_q;
    end

    // room only while the queue is empty, because a lane can still deliver eight results after
    // the last dispatch that room allowed (five contexts, its result register and two dispatches
    // in flight)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_q <= '0;
        read_q <= '0;
        count_q <= '0;
        lane_room_q[lane] <= 1'b1;
      end else begin
        if (push) begin
          write_q <= write_q + 1'b1;
        end
        if (pop) begin
          read_q <= read_q + 1'b1;
        end
        count_q <= count_next;
        lane_room_q[lane] <= count_next == '0;
      end
    end
  end

  // immediate results
  logic [RESULT_W-1:0] imm_entry [IMM_DEPTH];
  logic [IMM_PTR_W-1:0] imm_write_q;
  logic [IMM_PTR_W-1:0] imm_read_q;
  logic [IMM_PTR_W:0] imm_count_q;
  logic imm_push;
  logic imm_pop;

  assign imm_ready = imm_count_q != (IMM_PTR_W+1)'(IMM_DEPTH);
  assign imm_push = imm_valid & imm_ready;
  assign imm_pop = take & grant[LANES];
  assign request[LANES] = imm_count_q != '0;
  assign head[LANES] = imm_entry[imm_read_q];

  for (genvar e = 0; e < IMM_DEPTH; e++) begin : g_imm_entry
    logic entry_clock;
    logic [RESULT_W-1:0] result_q;

    reset_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (imm_push & (imm_write_q == IMM_PTR_W'(e))),
      .rst_n       (rst_in_n),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      result_q <= imm_result;
    end

    assign imm_entry[e] = result_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      imm_write_q <= '0;
      imm_read_q <= '0;
      imm_count_q <= '0;
    end else begin
      if (imm_push) begin
        imm_write_q <= imm_write_q + 1'b1;
      end
      if (imm_pop) begin
        imm_read_q <= imm_read_q + 1'b1;
      end
      imm_count_q <= imm_count_q + (IMM_PTR_W+1)'(imm_push) - (IMM_PTR_W+1)'(imm_pop);
    end
  end

  // round robin, starting after the last source served
  logic [SOURCES-1:0] masked;
  logic [SOURCES-1:0] first_masked;
  logic [SOURCES-1:0] first_any;
  logic [SOURCES-1:0] after_grant;

  assign masked = request & after_q;

  always_comb begin
    logic seen_masked;
    logic seen_any;
    seen_masked = 1'b0;
    seen_any = 1'b0;
    for (int s = 0; s < SOURCES; s++) begin
      first_masked[s] = masked[s] & !seen_masked;
      first_any[s] = request[s] & !seen_any;
      seen_masked = seen_masked | masked[s];
      seen_any = seen_any | request[s];
    end
  end

  assign grant = (|masked) ? first_masked : first_any;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int s = 0; s < SOURCES; s++) begin
      after_grant[s] = seen;
      seen = seen | grant[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_q <= '0;
    end else if (send) begin
      after_q <= after_grant;
    end
  end

  // port register
  logic [RESULT_W-1:0] selected;
  logic res_clock;

  always_comb begin
    selected = '0;
    for (int s = 0; s < SOURCES; s++) begin
      selected = selected | ({RESULT_W{grant[s]}} & head[s]);
    end
  end

  reset_clock_gate u_res_gate (
    .clk         (clk),
    .enable      (send),
    .rst_n       (rst_in_n),
    .test_enable (scan_en),
    .gclk        (res_clock)
  );

  always_ff @(posedge res_clock) begin
    res_data_q <= selected;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
    end else if (take) begin
      res_valid_q <= |request;
    end
  end

  assign res_valid = res_valid_q;
  assign res_data = res_data_q;
  assign lane_room = lane_room_q;

endmodule
