module dict_bank
  import spu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_in_n,
  input  logic              scan_en,

  input  logic              rd_en,
  input  logic [ROW_W-1:0]  rd_row,

  input  logic              wr_en,
  input  logic [ROW_W-1:0]  wr_row,
  input  logic [WORD_W-1:0] wr_data,

  output logic [WORD_W-1:0] rd_data
);

  // unit reset
  logic rst_n;

  (* keep *) always_ff @(posedge clk) rst_n <= rst_in_n;

  // bank address register
  logic             access_q;
  logic             write_q;
  logic             read_done_q;
  logic [ROW_W-1:0] row_q;
  logic             row_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_q <= 1'b0;
      write_q <= 1'b0;
      read_done_q <= 1'b0;
    end else begin
      access_q <= rd_en | wr_en;
      write_q <= wr_en;
      read_done_q <= access_q & !write_q;
    end
  end

  reset_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (rd_en | wr_en),
    .rst_n       (rst_in_n),
    .test_enable (scan_en),
    .gclk        (row_clk)
  );

  // searches and page loads never share a bank, so a write simply takes the port
  always_ff @(posedge row_clk) begin
    row_q <= wr_en ? wr_row : rd_row;
  end

  // write data register
  logic [WORD_W-1:0] wr_data_q;
  logic              wr_data_clk;

  reset_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_en),
    .rst_n       (rst_in_n),
    .test_enable (scan_en),
    .gclk        (wr_data_clk)
  );

  always_ff @(posedge wr_data_clk) begin
    wr_data_q <= wr_data;
  end

  // array
  logic [WORD_W-1:0] sram_data;

  sram_256x128 u_sram (
    .clk   (clk),
    .ce    (access_q),
    .we    (write_q),
    .addr  (row_q),
    .wdata (wr_data_q),
    .rdata (sram_data)
  );

  // channel output register
  logic [WORD_W-1:0] rd_data_q;
  logic              rd_data_clk;

  reset_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_done_q),
    .rst_n       (rst_in_n),
    .test_enable (scan_en),
    .gclk        (rd_data_clk)
  );

  always_ff @(posedge rd_data_clk) begin
    rd_data_q <= sram_data;
  end

  assign rd_data = rd_data_q;

endmodule
