// top: search_pair
// units: search_lane bank_crossbar
// wrapper: search_pair.v
module search_miter;

  // core clock from the solver's step, every input free at every step
  reg clk = 1'b0;

  always @($global_clock) clk <= !clk;

  // The banks, the arbiter and the other lanes are left out. Their inputs from this pair are compared below,
  // so that in both designs they see the same values and drive the same free values back.
  (* anyseq *) wire          rst_in_n;
  (* anyseq *) wire          scan_en;
  (* anyseq *) wire          dispatch_valid;
  (* anyseq *) wire [173:0]  dispatch_job;
  (* anyseq *) wire [5:0]    other_req_valid;
  (* anyseq *) wire [23:0]   other_req_bank;
  (* anyseq *) wire [47:0]   other_req_row;
  (* anyseq *) wire [2047:0] bank_rd_data;

  wire [15:0]  gold_bank_rd_en;
  wire [127:0] gold_bank_rd_row;
  wire [767:0] gold_ret_data;
  wire         gold_next_free;
  wire         gold_next_hold;
  wire [3:0]   gold_next_bank;
  wire         gold_res_valid;
  wire [47:0]  gold_res_data;
  wire         gold_idle;
  wire [15:0]  mutant_bank_rd_en;
  wire [127:0] mutant_bank_rd_row;
  wire [767:0] mutant_ret_data;
  wire         mutant_next_free;
  wire         mutant_next_hold;
  wire [3:0]   mutant_next_bank;
  wire         mutant_res_valid;
  wire [47:0]  mutant_res_data;
  wire         mutant_idle;

  always @* assume (!scan_en);

  gold_search_pair u_gold (
    .clk             (clk),
    .rst_in_n        (rst_in_n),
    .scan_en         (scan_en),
    .dispatch_valid  (dispatch_valid),
    .dispatch_job    (dispatch_job),
    .other_req_valid (other_req_valid),
    .other_req_bank  (other_req_bank),
    .other_req_row   (other_req_row),
    .bank_rd_data    (bank_rd_data),
    .bank_rd_en      (gold_bank_rd_en),
    .bank_rd_row     (gold_bank_rd_row),
    .ret_data        (gold_ret_data),
    .next_free       (gold_next_free),
    .next_hold       (gold_next_hold),
    .next_bank       (gold_next_bank),
    .res_valid       (gold_res_valid),
    .res_data        (gold_res_data),
    .idle            (gold_idle)
  );

  mutant_search_pair u_mutant (
    .clk             (clk),
    .rst_in_n        (rst_in_n),
    .scan_en         (scan_en),
    .dispatch_valid  (dispatch_valid),
    .dispatch_job    (dispatch_job),
    .other_req_valid (other_req_valid),
    .other_req_bank  (other_req_bank),
    .other_req_row   (other_req_row),
    .bank_rd_data    (bank_rd_data),
    .bank_rd_en      (mutant_bank_rd_en),
    .bank_rd_row     (mutant_bank_rd_row),
    .ret_data        (mutant_ret_data),
    .next_free       (mutant_next_free),
    .next_hold       (mutant_next_hold),
    .next_bank       (mutant_next_bank),
    .res_valid       (mutant_res_valid),
    .res_data        (mutant_res_data),
    .idle            (mutant_idle)
  );

  // the return of the lane under test stays inside the pair
  reg  [767:0] returned_mask;

  always @* begin
    returned_mask = ~768'h0;
    returned_mask[`LANE*128 +: 128] = 128'h0;
  end

  // compare from the third edge of a first reset on
  reg [1:0] reset_edges = 2'd0;
  reg       armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_in_n) reset_edges <= reset_edges == 2'd3 ? 2'd3 : reset_edges + 2'd1;
    else reset_edges <= 2'd0;
    if (reset_edges == 2'd2 && !rst_in_n) armed <= 1'b1;
  end

  // the result queue reads res_data only with res_valid, which the result queue proof shows
  always @* begin
    if (armed) begin
      assert (gold_bank_rd_en == mutant_bank_rd_en);
      assert (gold_bank_rd_row == mutant_bank_rd_row);
      assert ((gold_ret_data & returned_mask) == (mutant_ret_data & returned_mask));
      assert (gold_next_free == mutant_next_free);
      assert (gold_next_hold == mutant_next_hold);
      assert (gold_next_bank == mutant_next_bank);
      assert (gold_idle == mutant_idle);
      assert (gold_res_valid == mutant_res_valid);
      assert (!gold_res_valid || gold_res_data == mutant_res_data);
    end
  end

endmodule
