module reg_bus
  import spu_pkg::*;
(
  input  logic                         hclk,
  input  logic                         bus_rst_n,
  input  logic                         hresetn,
  input  logic                         clk,
  input  logic                         core_rst_in_n,
  input  logic                         scan_en,

  input  logic                         ahb_sel,
  input  logic [9:0]                   ahb_addr,
  input  logic [1:0]                   ahb_trans,
  input  logic                         ahb_write,
  input  logic [2:0]                   ahb_size,
  input  logic                         ahb_ready,
  input  logic [31:0]                  ahb_wdata,
  output logic [31:0]                  ahb_rdata,
  output logic                         ahb_readyout,
  output logic                         ahb_resp,

  input  logic                         page_valid,
  input  logic                         page_loading,
  input  logic                         res_fire,
  input  logic [RESULT_W-1:0]          res_data,
  output logic                         commit_ready,
  input  logic                         commit_done,
  output logic [PREDICATES*CODE_W-1:0] shadow_lo,
  output logic [PREDICATES*CODE_W-1:0] shadow_hi,
  input  logic [PREDICATES*CODE_W-1:0] active_lo,
  input  logic [PREDICATES*CODE_W-1:0] active_hi
);

  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response;

  // The bus side sees the core reset from a register in step with the register file's own.
  logic        core_rst_n;

  (* keep *) always_ff @(posedge clk) core_rst_n <= core_rst_in_n;

  // hclk side
  ahb_slave u_slave (
    .hclk            (hclk),
    .rst_n           (bus_rst_n),
    .hresetn         (hresetn),
    .scan_en         (scan_en),
    .ahb_sel         (ahb_sel),
    .ahb_addr        (ahb_addr),
    .ahb_trans       (ahb_trans),
    .ahb_write       (ahb_write),
    .ahb_size        (ahb_size),
    .ahb_ready       (ahb_ready),
    .ahb_wdata       (ahb_wdata),
    .ahb_rdata       (ahb_rdata),
    .ahb_readyout    (ahb_readyout),
    .ahb_resp        (ahb_resp),
    .core_rst_n      (core_rst_n),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response        (response)
  );

  // clk side
  reg_file u_register_file (
    .clk             (clk),
    .rst_in_n        (core_rst_in_n),
    .scan_en         (scan_en),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response        (response),
    .page_valid      (page_valid),
    .page_loading    (page_loading),
    .res_fire        (res_fire),
    .res_data        (res_data),
    .commit_ready    (commit_ready),
    .commit_done     (commit_done),
    .shadow_lo       (shadow_lo),
    .shadow_hi       (shadow_hi),
    .active_lo       (active_lo),
    .active_hi       (active_hi)
  );

endmodule
