module search_pair (
  input  wire          clk,
  input  wire          rst_in_n,
  input  wire          scan_en,
  input  wire          dispatch_valid,
  input  wire [173:0]  dispatch_job,
  input  wire [5:0]    other_req_valid,
  input  wire [23:0]   other_req_bank,
  input  wire [47:0]   other_req_row,
  input  wire [2047:0] bank_rd_data,
  output wire [15:0]   bank_rd_en,
  output wire [127:0]  bank_rd_row,
  output wire [767:0]  ret_data,
  output wire          next_free,
  output wire          next_hold,
  output wire [3:0]    next_bank,
  output wire          res_valid,
  output wire [47:0]   res_data,
  output wire          idle
);

  // the lane under test takes the crossbar port of lane LANE, the other ports are driven from outside
  wire         lane_req_valid;
  wire [3:0]   lane_req_bank;
  wire [7:0]   lane_req_row;
  wire [5:0]   req_valid;
  wire [23:0]  req_bank;
  wire [47:0]  req_row;

  genvar lane;
  generate
    for (lane = 0; lane < 6; lane = lane + 1) begin : g_port
      if (lane == `LANE) begin : g_tested
        assign req_valid[lane] = lane_req_valid;
        assign req_bank[lane*4 +: 4] = lane_req_bank;
        assign req_row[lane*8 +: 8] = lane_req_row;
      end else begin : g_free
        assign req_valid[lane] = other_req_valid[lane];
        assign req_bank[lane*4 +: 4] = other_req_bank[lane*4 +: 4];
        assign req_row[lane*8 +: 8] = other_req_row[lane*8 +: 8];
      end
    end
  endgenerate

  search_lane u_lane (
    .clk            (clk),
    .rst_in_n       (rst_in_n),
    .scan_en        (scan_en),
    .dispatch_valid (dispatch_valid),
    .dispatch_job   (dispatch_job),
    .next_free      (next_free),
    .next_hold      (next_hold),
    .next_bank      (next_bank),
    .req_valid      (lane_req_valid),
    .req_bank       (lane_req_bank),
    .req_row        (lane_req_row),
    .ret_data       (ret_data[`LANE*128 +: 128]),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .idle           (idle)
  );

  bank_crossbar u_crossbar (
    .clk          (clk),
    .rst_in_n     (rst_in_n),
    .scan_en      (scan_en),
    .req_valid    (req_valid),
    .req_bank     (req_bank),
    .req_row      (req_row),
    .bank_rd_en   (bank_rd_en),
    .bank_rd_row  (bank_rd_row),
    .bank_rd_data (bank_rd_data),
    .ret_data     (ret_data)
  );

endmodule
