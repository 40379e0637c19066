module dict_loader
  import spu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_in_n,
  input  logic                    scan_en,

  input  logic                    dict_tvalid,
  output logic                    dict_tready,
  input  logic [WORD_W-1:0]       dict_tdata,
  input  logic                    dict_tlast,

  input  logic                    search_idle,
  output logic                    accept_enable,

  output logic [BANKS-1:0]        wr_en,
  output logic [ROW_W-1:0]        wr_row,
  output logic [WORD_W-1:0]       wr_data,

  output logic [BANKS*WORD_W-1:0] fences,
  output logic                    page_valid,
  output logic                    page_loading
);

  // unit reset
  logic rst_n;

  (* keep *) always_ff @(posedge clk) rst_n <= rst_in_n;

  localparam int INDEX_W = BANK_W + ROW_W;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_SETTLE,
    STATE_DRAIN,
    STATE_LOAD
  } state_t;

  state_t state_q;
  logic accept_enable_q;
  logic ready_q;
  logic page_valid_q;
  logic [INDEX_W-1:0] index_q;
  logic past_end_q;
  logic [BANKS-1:0] wr_en_q;
  logic [ROW_W-1:0] wr_row_q;
  logic [WORD_W-1:0] wr_data_q;

  logic beat;
  logic last_index;

  assign beat = dict_tvalid & ready_q;
  assign last_index = &index_q;

  // load sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      accept_enable_q <= 1'b1;
      ready_q <= 1'b0;
      page_valid_q <= 1'b0;
      index_q <= '0;
      past_end_q <= 1'b0;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (dict_tvalid) begin
            state_q <= STATE_SETTLE;
            accept_enable_q <= 1'b0;
          end
        end
        // idle flags count once the accept enable has been low for two cycles, so that no lookup is
        // still on its way into the ingress
        STATE_SETTLE: begin
          state_q <= STATE_DRAIN;
        end
        // lookups taken up to the cycle that saw dict_tvalid finish against the old page
        STATE_DRAIN: begin
          if (search_idle) begin
            state_q <= STATE_LOAD;
            ready_q <= 1'b1;
            page_valid_q <= 1'b0;
            index_q <= '0;
            past_end_q <= 1'b0;
          end
        end
        STATE_LOAD: begin
          if (beat) begin
            index_q <= index_q + 1'b1;
            if (last_index) begin
              past_end_q <= 1'b1;
            end
            if (dict_tlast) begin
              state_q <= STATE_IDLE;
              accept_enable_q <= 1'b1;
              ready_q <= 1'b0;
              page_valid_q <= last_index & !past_end_q;
            end
          end
        end
      endcase
    end
  end

  // bank write, beats past the page end are dropped
  logic write_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en_q <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        wr_en_q[b] <= beat & !past_end_q & (index_q[INDEX_W-1 -: BANK_W] == BANK_W'(b));
      end
    end
  end

  reset_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (beat),
    .rst_n       (rst_in_n),
    .test_enable (scan_en),
    .gclk        (write_clock)
  );

  always_ff @(posedge write_clock) begin
    wr_row_q <= index_q[ROW_W-1:0];
    wr_data_q <= dict_tdata;
  end

  // fence capture from row 0 of each bank
  for (genvar b = 0; b < BANKS; b++) begin : g_fence
    logic fence_clock;
    logic [WORD_W-1:0] fence_q;

    reset_clock_gate u_fence_gate (
      .clk         (clk),
      .enable      (wr_en_q[b] & (wr_row_q == '0)),
      .rst_n       (rst_in_n),
      .test_enable (scan_en),
      .gclk        (fence_clock)
    );

    always_ff @(posedge fence_clock) begin
      fence_q <= wr_data_q;
    end

    assign fences[b*WORD_W +: WORD_W] = fence_q;
  end

  assign dict_tready = ready_q;
  assign accept_enable = accept_enable_q;
  assign wr_en = wr_en_q;
  assign wr_row = wr_row_q;
  assign wr_data = wr_data_q;
  assign page_valid = page_valid_q;
  assign page_loading = state_q != STATE_IDLE;

endmodule
