// top: result_queue
// units: result_queue
module result_queue_miter;

  // core clock from the solver's step, every input free at every step
  reg clk = 1'b0;

  always @($global_clock) clk <= !clk;

  (* anyseq *) wire        rst_in_n;
  (* anyseq *) wire        scan_en;
  (* anyseq *) wire [5:0]  lane_res_valid;
  (* anyseq *) wire [287:0] lane_res_data;
  (* anyseq *) wire        imm_valid;
  (* anyseq *) wire [47:0] imm_result;
  (* anyseq *) wire        res_ready;

  wire [5:0]  gold_lane_room;
  wire        gold_imm_ready;
  wire        gold_res_valid;
  wire [47:0] gold_res_data;
  wire [5:0]  mutant_lane_room;
  wire        mutant_imm_ready;
  wire        mutant_res_valid;
  wire [47:0] mutant_res_data;

  always @* assume (!scan_en);

  gold_result_queue u_gold (
    .clk            (clk),
    .rst_in_n       (rst_in_n),
    .scan_en        (scan_en),
    .lane_res_valid (lane_res_valid),
    .lane_res_data  (lane_res_data),
    .lane_room      (gold_lane_room),
    .imm_valid      (imm_valid),
    .imm_result     (imm_result),
    .imm_ready      (gold_imm_ready),
    .res_valid      (gold_res_valid),
    .res_ready      (res_ready),
    .res_data       (gold_res_data)
  );

  mutant_result_queue u_mutant (
    .clk            (clk),
    .rst_in_n       (rst_in_n),
    .scan_en        (scan_en),
    .lane_res_valid (lane_res_valid),
    .lane_res_data  (lane_res_data),
    .lane_room      (mutant_lane_room),
    .imm_valid      (imm_valid),
    .imm_result     (imm_result),
    .imm_ready      (mutant_imm_ready),
    .res_valid      (mutant_res_valid),
    .res_ready      (res_ready),
    .res_data       (mutant_res_data)
  );

  // The copies start from unrelated states, so the comparison starts once a first reset has held for three
  // edges, by which time every register that the reset reaches has been loaded from the same values.
  reg [1:0] reset_edges = 2'd0;
  reg       armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_in_n) reset_edges <= reset_edges == 2'd3 ? 2'd3 : reset_edges + 2'd1;
    else reset_edges <= 2'd0;
    if (reset_edges == 2'd2 && !rst_in_n) armed <= 1'b1;
  end

  always @* begin
    if (armed) begin
      assert (gold_lane_room == mutant_lane_room);
      assert (gold_imm_ready == mutant_imm_ready);
      assert (gold_res_valid == mutant_res_valid);
      assert (gold_res_data == mutant_res_data);
    end
  end

endmodule
