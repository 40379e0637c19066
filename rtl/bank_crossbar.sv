module bank_crossbar
  import spu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_in_n,
  input  logic                    scan_en,

  input  logic [LANES-1:0]        req_valid,
  input  logic [LANES*BANK_W-1:0] req_bank,
  input  logic [LANES*ROW_W-1:0]  req_row,

  output logic [BANKS-1:0]        bank_rd_en,
  output logic [BANKS*ROW_W-1:0]  bank_rd_row,
  input  logic [BANKS*WORD_W-1:0] bank_rd_data,

  output logic [LANES*WORD_W-1:0] ret_data
);

  // unit reset
  logic rst_n;

  (* keep *) always_ff @(posedge clk) rst_n <= rst_in_n;

  // banks 0 to 5 and 10 to 15 stand in the outer columns of the wings
  localparam int OUTER = 6;
  localparam int INNER = 4;
  localparam int WEST_FIRST = 0;
  localparam int INNER_FIRST = 6;
  localparam int EAST_FIRST = 10;

  // request select
  logic [BANKS-1:0] hit [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_hit
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      assign hit[lane][bank] = req_valid[lane] & (req_bank[lane*BANK_W +: BANK_W] == BANK_W'(bank));
    end
  end

  always_comb begin
    bank_rd_en = '0;
    bank_rd_row = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        bank_rd_en[bank] = bank_rd_en[bank] | hit[lane][bank];
        bank_rd_row[bank*ROW_W +: ROW_W] = bank_rd_row[bank*ROW_W +: ROW_W] | ({ROW_W{hit[lane][bank]}} & req_row[lane*ROW_W +: ROW_W]);
      end
    end
  end

  // request delay while the bank reads
  logic [LANES-1:0]  addr_valid_q;
  logic [BANK_W-1:0] addr_bank_q [LANES];
  logic [LANES-1:0]  read_valid_q;
  logic [BANK_W-1:0] read_bank_q [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      addr_valid_q <= '0;
      read_valid_q <= '0;
    end else begin
      addr_valid_q <= req_valid;
      read_valid_q <= addr_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      addr_bank_q[lane] <= req_bank[lane*BANK_W +: BANK_W];
      read_bank_q[lane] <= addr_bank_q[lane];
    end
  end

  // one-hot return selects, registered
  logic [OUTER-1:0] west_pick_q [LANES];
  logic [OUTER-1:0] east_pick_q [LANES];
  logic [INNER-1:0] inner_pick_q [LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int j = 0; j < OUTER; j++) begin
        if (!rst_n) begin
          west_pick_q[lane][j] <= 1'b0;
          east_pick_q[lane][j] <= 1'b0;
        end else begin
          west_pick_q[lane][j] <= read_valid_q[lane] & (read_bank_q[lane] == BANK_W'(WEST_FIRST + j));
          east_pick_q[lane][j] <= read_valid_q[lane] & (read_bank_q[lane] == BANK_W'(EAST_FIRST + j));
        end
      end
      for (int j = 0; j < INNER; j++) begin
        if (!rst_n) begin
          inner_pick_q[lane][j] <= 1'b0;
        end else begin
          inner_pick_q[lane][j] <= read_valid_q[lane] & (read_bank_q[lane] == BANK_W'(INNER_FIRST + j));
        end
      end
    end
  end

  // return select, outer columns per wing, then the final select
  for (genvar lane = 0; lane < LANES; lane++) begin : g_return
    logic [WORD_W-1:0] west_word;
    logic [WORD_W-1:0] east_word;
    logic [WORD_W-1:0] word;

    always_comb begin
      west_word = '0;
      east_word = '0;
      for (int j = 0; j < OUTER; j++) begin
        west_word = west_word | ({WORD_W{west_pick_q[lane][j]}} & bank_rd_data[(WEST_FIRST+j)*WORD_W +: WORD_W]);
        east_word = east_word | ({WORD_W{east_pick_q[lane][j]}} & bank_rd_data[(EAST_FIRST+j)*WORD_W +: WORD_W]);
      end
    end

    // a wing word is zero unless one of its banks is picked, so it needs no final gate
    always_comb begin
      word = west_word | east_word;
      for (int j = 0; j < INNER; j++) begin
        word = word | ({WORD_W{inner_pick_q[lane][j]}} & bank_rd_data[(INNER_FIRST+j)*WORD_W +: WORD_W]);
      end
    end

    assign ret_data[lane*WORD_W +: WORD_W] = word;
  end

endmodule
