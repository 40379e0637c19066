module spu
  import spu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         dict_tvalid,
  output logic         dict_tready,
  input  logic [127:0] dict_tdata,
  input  logic         dict_tlast,

  input  logic         lkup_valid,
  output logic         lkup_ready,
  input  logic [159:0] lkup_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [47:0]  res_data,

  input  logic         code_tvalid,
  output logic         code_tready,
  input  logic [255:0] code_tdata,
  input  logic         code_tlast,
  input  logic [5:0]   code_tuser,

  output logic         bmp_tvalid,
  input  logic         bmp_tready,
  output logic [63:0]  bmp_tdata,
  output logic         bmp_tlast,
  output logic [4:0]   bmp_tuser,

  input  logic         ahb_sel,
  input  logic [9:0]   ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic         ahb_ready,
  input  logic [31:0]  ahb_wdata,
  output logic [31:0]  ahb_rdata,
  output logic         ahb_readyout,
  output logic         ahb_resp,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic bus_rst_n;

  reset_sync u_core_reset (
    .clk     (clk),
    .arst_n  (rst_n),
    .rst_n   (core_rst_n)
  );

  reset_sync u_bus_reset (
    .clk     (hclk),
    .arst_n  (hresetn),
    .rst_n   (bus_rst_n)
  );

  // The synchronized core reset fans out through one register a unit, and each unit registers
  // it once more beside its own flops and clock gates, so that no stage drives more than a few
  // hundred loads. Units leave reset two edges after the synchronizer.
  logic              ingress_rst_n;
  logic              arbiter_rst_n;
  logic [LANES-1:0]  lane_rst_n;
  logic              crossbar_rst_n;
  logic [BANKS-1:0]  bank_rst_n;
  logic              loader_rst_n;
  logic              results_rst_n;
  logic              code_fifo_rst_n;
  logic              filter_rst_n;
  logic              regs_rst_n;
  logic              port_rst_n;
  logic [4:0]        port_released_q;

  (* keep *) always_ff @(posedge clk) ingress_rst_n <= core_rst_n;
  (* keep *) always_ff @(posedge clk) arbiter_rst_n <= core_rst_n;
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_reset
    (* keep *) always_ff @(posedge clk) lane_rst_n[lane] <= core_rst_n;
  end

  (* keep *) always_ff @(posedge clk) crossbar_rst_n <= core_rst_n;
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_reset
    (* keep *) always_ff @(posedge clk) bank_rst_n[bank] <= core_rst_n;
  end

  (* keep *) always_ff @(posedge clk) loader_rst_n <= core_rst_n;
  (* keep *) always_ff @(posedge clk) results_rst_n <= core_rst_n;
  (* keep *) always_ff @(posedge clk) code_fifo_rst_n <= core_rst_n;
  (* keep *) always_ff @(posedge clk) filter_rst_n <= core_rst_n;
  (* keep *) always_ff @(posedge clk) regs_rst_n <= core_rst_n;
  (* keep *) always_ff @(posedge clk) port_rst_n <= core_rst_n;
  for (genvar port = 0; port < 5; port++) begin : g_port_reset
    (* keep *) always_ff @(posedge clk) port_released_q[port] <= port_rst_n;
  end

  // lookup path
  logic                      ingress_ready;
  logic                      accept_enable;
  logic                      page_valid;
  logic                      page_loading;
  logic [BANKS*WORD_W-1:0]   fences;
  logic                      job_valid;
  logic [JOB_W-1:0]          job;
  logic                      job_ready;
  logic                      imm_valid;
  logic [RESULT_W-1:0]       imm_result;
  logic                      imm_ready;
  logic                      ingress_idle;

  lookup_ingress u_ingress (
    .clk           (clk),
    .rst_in_n      (ingress_rst_n),
    .scan_en       (scan_en),
    .lkup_valid    (lkup_valid),
    .lkup_ready    (ingress_ready),
    .lkup_data     (lkup_data),
    .accept_enable (accept_enable),
    .page_valid    (page_valid),
    .fences        (fences),
    .job_valid     (job_valid),
    .job           (job),
    .job_ready     (job_ready),
    .imm_valid     (imm_valid),
    .imm_result    (imm_result),
    .imm_ready     (imm_ready),
    .idle          (ingress_idle)
  );

  logic [LANES-1:0]          lane_next_free;
  logic [LANES-1:0]          lane_next_hold;
  logic [LANES*BANK_W-1:0]   lane_next_bank;
  logic [LANES-1:0]          lane_room;
  logic [LANES-1:0]          lane_idle;
  logic [LANES-1:0]          dispatch_valid;
  logic [LANES*JOB_W-1:0]    dispatch_job;
  logic                      search_idle;

  bank_arbiter u_arbiter (
    .clk            (clk),
    .rst_in_n       (arbiter_rst_n),
    .scan_en        (scan_en),
    .job_valid      (job_valid),
    .job            (job),
    .job_ready      (job_ready),
    .ingress_idle   (ingress_idle),
    .lane_next_free (lane_next_free),
    .lane_next_hold (lane_next_hold),
    .lane_next_bank (lane_next_bank),
    .lane_room      (lane_room),
    .lane_idle      (lane_idle),
    .dispatch_valid (dispatch_valid),
    .dispatch_job   (dispatch_job),
    .search_idle    (search_idle)
  );

  logic [LANES-1:0]          req_valid;
  logic [LANES*BANK_W-1:0]   req_bank;
  logic [LANES*ROW_W-1:0]    req_row;
  logic [LANES*WORD_W-1:0]   ret_data;
  logic [LANES-1:0]          lane_res_valid;
  logic [LANES*RESULT_W-1:0] lane_res_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    search_lane u_lane (
      .clk            (clk),
      .rst_in_n       (lane_rst_n[lane]),
      .scan_en        (scan_en),
      .dispatch_valid (dispatch_valid[lane]),
      .dispatch_job   (dispatch_job[lane*JOB_W +: JOB_W]),
      .next_free      (lane_next_free[lane]),
      .next_hold      (lane_next_hold[lane]),
      .next_bank      (lane_next_bank[lane*BANK_W +: BANK_W]),
      .req_valid      (req_valid[lane]),
      .req_bank       (req_bank[lane*BANK_W +: BANK_W]),
      .req_row        (req_row[lane*ROW_W +: ROW_W]),
      .ret_data       (ret_data[lane*WORD_W +: WORD_W]),
      .res_valid      (lane_res_valid[lane]),
      .res_data       (lane_res_data[lane*RESULT_W +: RESULT_W]),
      .idle           (lane_idle[lane])
    );
  end

  // banks
  logic [BANKS-1:0]          bank_rd_en;
  logic [BANKS*ROW_W-1:0]    bank_rd_row;
  logic [BANKS*WORD_W-1:0]   bank_rd_data;
  logic [BANKS-1:0]          bank_wr_en;
  logic [ROW_W-1:0]          bank_wr_row;
  logic [WORD_W-1:0]         bank_wr_data;

  bank_crossbar u_crossbar (
    .clk          (clk),
    .rst_in_n     (crossbar_rst_n),
    .scan_en      (scan_en),
    .req_valid    (req_valid),
    .req_bank     (req_bank),
    .req_row      (req_row),
    .bank_rd_en   (bank_rd_en),
    .bank_rd_row  (bank_rd_row),
    .bank_rd_data (bank_rd_data),
    .ret_data     (ret_data)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    dict_bank u_bank (
      .clk     (clk),
      .rst_in_n (bank_rst_n[bank]),
      .scan_en (scan_en),
      .rd_en   (bank_rd_en[bank]),
      .rd_row  (bank_rd_row[bank*ROW_W +: ROW_W]),
      .wr_en   (bank_wr_en[bank]),
      .wr_row  (bank_wr_row),
      .wr_data (bank_wr_data),
      .rd_data (bank_rd_data[bank*WORD_W +: WORD_W])
    );
  end

  logic loader_ready;

  dict_loader u_loader (
    .clk           (clk),
    .rst_in_n      (loader_rst_n),
    .scan_en       (scan_en),
    .dict_tvalid   (dict_tvalid),
    .dict_tready   (loader_ready),
    .dict_tdata    (dict_tdata),
    .dict_tlast    (dict_tlast),
    .search_idle   (search_idle),
    .accept_enable (accept_enable),
    .wr_en         (bank_wr_en),
    .wr_row        (bank_wr_row),
    .wr_data       (bank_wr_data),
    .fences        (fences),
    .page_valid    (page_valid),
    .page_loading  (page_loading)
  );

  // results
  logic                queue_valid;
  logic [RESULT_W-1:0] queue_data;
  logic                res_fire;

  result_queue u_results (
    .clk            (clk),
    .rst_in_n       (results_rst_n),
    .scan_en        (scan_en),
    .lane_res_valid (lane_res_valid),
    .lane_res_data  (lane_res_data),
    .lane_room      (lane_room),
    .imm_valid      (imm_valid),
    .imm_result     (imm_result),
    .imm_ready      (imm_ready),
    .res_valid      (queue_valid),
    .res_ready      (res_ready),
    .res_data       (queue_data)
  );

  // code stream and filter
  logic                      fifo_in_ready;
  logic                      fifo_out_valid;
  logic [BEAT_W-1:0]         fifo_out_data;
  logic                      fifo_out_ready;
  logic                      filter_valid;
  logic                      commit_ready;
  logic                      commit_done;
  logic [PREDICATES*CODE_W-1:0] shadow_lo;
  logic [PREDICATES*CODE_W-1:0] shadow_hi;
  logic [PREDICATES*CODE_W-1:0] active_lo;
  logic [PREDICATES*CODE_W-1:0] active_hi;

  code_fifo u_code_fifo (
    .clk       (clk),
    .rst_in_n  (code_fifo_rst_n),
    .scan_en   (scan_en),
    .in_valid  (code_tvalid),
    .in_ready  (fifo_in_ready),
    .in_data   ({code_tuser, code_tlast, code_tdata}),
    .out_valid (fifo_out_valid),
    .out_ready (fifo_out_ready),
    .out_data  (fifo_out_data)
  );

  code_filter u_filter (
    .clk          (clk),
    .rst_in_n     (filter_rst_n),
    .scan_en      (scan_en),
    .in_valid     (fifo_out_valid),
    .in_ready     (fifo_out_ready),
    .in_data      (fifo_out_data),
    .commit_ready (commit_ready),
    .commit_done  (commit_done),
    .shadow_lo    (shadow_lo),
    .shadow_hi    (shadow_hi),
    .active_lo    (active_lo),
    .active_hi    (active_hi),
    .bmp_tvalid   (filter_valid),
    .bmp_tready   (bmp_tready),
    .bmp_tdata    (bmp_tdata),
    .bmp_tlast    (bmp_tlast),
    .bmp_tuser    (bmp_tuser)
  );

  // register bus
  reg_bus u_regs (
    .hclk          (hclk),
    .bus_rst_n     (bus_rst_n),
    .hresetn       (hresetn),
    .clk           (clk),
    .core_rst_in_n (regs_rst_n),
    .scan_en       (scan_en),
    .ahb_sel       (ahb_sel),
    .ahb_addr      (ahb_addr),
    .ahb_trans     (ahb_trans),
    .ahb_write     (ahb_write),
    .ahb_size      (ahb_size),
    .ahb_ready     (ahb_ready),
    .ahb_wdata     (ahb_wdata),
    .ahb_rdata     (ahb_rdata),
    .ahb_readyout  (ahb_readyout),
    .ahb_resp      (ahb_resp),
    .page_valid    (page_valid),
    .page_loading  (page_loading),
    .res_fire      (res_fire),
    .res_data      (queue_data),
    .commit_ready  (commit_ready),
    .commit_done   (commit_done),
    .shadow_lo     (shadow_lo),
    .shadow_hi     (shadow_hi),
    .active_lo     (active_lo),
    .active_hi     (active_hi)
  );

  // Handshake outputs drop with the reset, ahead of the first edge. The first-stage term keeps
  // them low where a short pulse reaches the port copy one edge later than a unit's copy.
  assign lkup_ready = ingress_ready & core_rst_n & port_rst_n & port_released_q[0];
  assign dict_tready = loader_ready & core_rst_n & port_rst_n & port_released_q[1];
  assign code_tready = fifo_in_ready & core_rst_n & port_rst_n & port_released_q[2];
  assign res_valid = queue_valid & core_rst_n & port_rst_n & port_released_q[3];
  assign bmp_tvalid = filter_valid & core_rst_n & port_rst_n & port_released_q[4];
  assign res_data = queue_data;
  assign res_fire = res_valid & res_ready;

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
