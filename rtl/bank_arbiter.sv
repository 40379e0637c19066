module bank_arbiter
  import spu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_in_n,
  input  logic                    scan_en,

  input  logic                    job_valid,
  input  logic [JOB_W-1:0]        job,
  output logic                    job_ready,
  input  logic                    ingress_idle,

  input  logic [LANES-1:0]        lane_next_free,
  input  logic [LANES-1:0]        lane_next_hold,
  input  logic [LANES*BANK_W-1:0] lane_next_bank,
  input  logic [LANES-1:0]        lane_room,
  input  logic [LANES-1:0]        lane_idle,

  output logic [LANES-1:0]        dispatch_valid,
  output logic [LANES*JOB_W-1:0]  dispatch_job,
  output logic                    search_idle
);

  // unit reset
  logic rst_n;

  (* keep *) always_ff @(posedge clk) rst_n <= rst_in_n;

  logic [WINDOW-1:0] entry_valid_q;
  logic [JOB_W-1:0] entry_job [WINDOW];
  logic [WINDOW-1:0] entry_older_q [WINDOW];
  logic [LANES-1:0] dispatch_valid_q;
  logic [JOB_W-1:0] dispatch_job_q;
  logic dispatch_seen_q;

  // window insert into the lowest free entry
  logic insert;
  logic [WINDOW-1:0] free_onehot;

  assign job_ready = !(&entry_valid_q);
  assign insert = job_valid & job_ready;

  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int e = 0; e < WINDOW; e++) begin
      free_onehot[e] = !entry_valid_q[e] & !taken;
      taken = taken | !entry_valid_q[e];
    end
  end

  for (genvar e = 0; e < WINDOW; e++) begin : g_entry
    logic entry_clock;
    logic [JOB_W-1:0] job_q;

    reset_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (insert & free_onehot[e]),
      .rst_n       (rst_in_n),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      job_q <= job;
    end

    assign entry_job[e] = job_q;
  end

  // banks held by other searches in the next slot's phase
  logic [WINDOW-1:0] conflict;
  logic [WINDOW-1:0] eligible;
  logic [WINDOW-1:0] pick;

  always_comb begin
    for (int e = 0; e < WINDOW; e++) begin
      conflict[e] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        conflict[e] = conflict[e]
                    | (lane_next_hold[l]
                       & (lane_next_bank[l*BANK_W +: BANK_W] == entry_job[e][BANK_LSB +: BANK_W]));
      end
    end
  end

  assign eligible = entry_valid_q & ~conflict;

  // oldest eligible entry
  always_comb begin
    for (int e = 0; e < WINDOW; e++) begin
      pick[e] = eligible[e] & !(|(eligible & entry_older_q[e]));
    end
  end

  // lowest free lane with result room
  logic [LANES-1:0] candidate;
  logic [LANES-1:0] lane_onehot;
  logic dispatch;

  assign candidate = lane_next_free & lane_room;

  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      lane_onehot[l] = candidate[l] & !taken;
      taken = taken | candidate[l];
    end
  end

  // one dispatch per cycle is enough, because two contexts of a phase that free in the same slot
  // fall one slot apart and then stay staggered
  assign dispatch = (|eligible) & (|candidate);

  // window state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
    end else begin
      entry_valid_q <= (entry_valid_q & ~({WINDOW{dispatch}} & pick))
                     | ({WINDOW{insert}} & free_onehot);
    end
  end

  // a new entry is younger than every valid one
  logic order_clock;

  reset_clock_gate u_order_gate (
    .clk         (clk),
    .enable      (insert),
    .rst_n       (rst_in_n),
    .test_enable (scan_en),
    .gclk        (order_clock)
  );

  always_ff @(posedge order_clock) begin
    if (!rst_n) begin
      for (int e = 0; e < WINDOW; e++) begin
        entry_older_q[e] <= '0;
      end
    end else begin
      for (int e = 0; e < WINDOW; e++) begin
        if (free_onehot[e]) begin
          entry_older_q[e] <= entry_valid_q;
        end else begin
          entry_older_q[e] <= entry_older_q[e] & ~free_onehot;
        end
      end
    end
  end

  // registered dispatch
  logic [JOB_W-1:0] picked_job;
  logic dispatch_clock;

  always_comb begin
    picked_job = '0;
    for (int e = 0; e < WINDOW; e++) begin
      picked_job = picked_job | ({JOB_W{pick[e]}} & entry_job[e]);
    end
  end

  reset_clock_gate u_dispatch_gate (
    .clk         (clk),
    .enable      (dispatch),
    .rst_n       (rst_in_n),
    .test_enable (scan_en),
    .gclk        (dispatch_clock)
  );

  always_ff @(posedge dispatch_clock) begin
    dispatch_job_q <= picked_job;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid_q <= '0;
      dispatch_seen_q <= 1'b0;
    end else begin
      dispatch_valid_q <= {LANES{dispatch}} & lane_onehot;
      dispatch_seen_q <= |dispatch_valid_q;
    end
  end

  assign dispatch_valid = dispatch_valid_q;

  // every lane reads the one job register and only the addressed lane takes it
  assign dispatch_job = {LANES{dispatch_job_q}};

  // dispatch_seen_q covers a lane whose idle flag follows its dispatch a cycle late
  assign search_idle = ingress_idle
                     & !(|entry_valid_q)
                     & !(|dispatch_valid_q)
                     & !dispatch_seen_q
                     & (&lane_idle);

endmodule
