module reg_file
  import spu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_in_n,
  input  logic                         scan_en,

  input  logic                         request,
  input  logic                         request_write,
  input  logic [7:0]                   request_address,
  input  logic [31:0]                  request_wdata,
  output logic                         acknowledge,
  output logic [31:0]                  response,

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

  // unit reset
  logic rst_n;

  (* keep *) always_ff @(posedge clk) rst_n <= rst_in_n;

  localparam int SIDES = 2 * PREDICATES;
  localparam int RESULT_CODE_W = RES_MATCHED_LSB - RES_CODE_LSB;

  // word addresses
  localparam logic [7:0] WORD_STATUS = 8'h00;
  localparam logic [7:0] WORD_COMMIT = 8'h01;
  localparam logic [7:0] WORD_BIND_ERROR = 8'h02;
  localparam logic [3:0] GROUP_RANGE = 4'h1;
  localparam logic [4:0] GROUP_ACTIVE = 5'b00100;

  logic                access_q;
  logic                acknowledge_q;
  logic                command_write_q;
  logic [7:0]          command_address_q;
  logic [31:0]         command_wdata_q;
  logic [31:0]         response_q;
  logic [SIDES-1:0]    armed_q;
  logic [SIDES-1:0]    bind_error_q;
  logic                commit_pending_q;
  logic                commit_ready_q;

  logic                request_seen;
  logic                capture;
  logic                write;
  logic                result_ok;
  logic [TAG_W-1:0]    result_tag;
  logic [CODE_W-1:0]   result_code;
  logic [CODE_W-1:0]   limit [SIDES];
  logic [TAG_W-1:0]    tag [SIDES];
  logic [SIDES-1:0]    limit_write;
  logic [SIDES-1:0]    bind_write;
  logic [SIDES-1:0]    result_hit;
  logic [SIDES-1:0]    armed_next;
  logic                commit_write;
  logic                error_write;
  logic                commit_pending_next;
  logic [2:0]          read_side;
  logic [1:0]          read_predicate;
  logic                read_status;
  logic                read_error;
  logic                read_range;
  logic                read_bind;
  logic                read_active;
  logic                read_high;
  logic [31:0]         read_value;

  // handshake
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign capture = request_seen & !access_q & !acknowledge_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      access_q <= capture;
      if (access_q) begin
        acknowledge_q <= 1'b1;
      end else if (!request_seen) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  assign acknowledge = acknowledge_q;

  // command, taken from the held request once the request is seen
  logic command_clock;

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (command_clock)
  );

  always_ff @(posedge command_clock) begin
    command_write_q <= request_write;
    command_address_q <= request_address;
    command_wdata_q <= request_wdata;
  end

  // write decode
  assign write = access_q & command_write_q;
  assign commit_write = write & (command_address_q == WORD_COMMIT) & command_wdata_q[0];
  assign error_write = write & (command_address_q == WORD_BIND_ERROR);

  // results seen at the port
  assign result_ok = res_data[RES_STATUS_LSB +: 2] == STATUS_OK;
  assign result_tag = res_data[RES_TAG_LSB +: TAG_W];
  assign result_code = CODE_W'(res_data[RES_CODE_LSB +: RESULT_CODE_W]);

  // side 2p is LO[p] and side 2p+1 is HI[p], as in BIND_ERROR
  for (genvar side = 0; side < SIDES; side++) begin : g_side
    localparam int PREDICATE = side / 2;
    localparam int HIGH = side % 2;

    logic              limit_clock;
    logic              tag_clock;
    logic [CODE_W-1:0] limit_q;
    logic [TAG_W-1:0]  tag_q;
    logic              touched;

    assign limit_write[side] = write & (command_address_q[7:4] == GROUP_RANGE)
                             & (command_address_q[3:2] == 2'(PREDICATE)) & (command_address_q[1:0] == 2'(HIGH));
    assign bind_write[side] = write & (command_address_q[7:4] == GROUP_RANGE)
                            & (command_address_q[3:2] == 2'(PREDICATE)) & (command_address_q[1:0] == 2'(2 + HIGH));

    // a register write to the side in the same cycle wins over the result
    assign touched = limit_write[side] | bind_write[side];
    assign result_hit[side] = res_fire & armed_q[side] & (tag_q == result_tag) & !touched;

    assign armed_next[side] = bind_write[side] ? command_wdata_q[31] : armed_q[side] & !limit_write[side] & !result_hit[side];

    // shadow limit
    reset_clock_gate u_limit_gate (
      .clk         (clk),
      .enable      (limit_write[side] | (result_hit[side] & result_ok)),
      .rst_n       (rst_in_n),
      .test_enable (scan_en),
      .gclk        (limit_clock)
    );

    always_ff @(posedge limit_clock) begin
      if (!rst_n) begin
        limit_q <= '0;
      end else if (limit_write[side]) begin
        limit_q <= command_wdata_q[CODE_W-1:0];
      end else begin
        limit_q <= result_code;
      end
    end

    // bind tag
    reset_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (bind_write[side]),
      .rst_n       (rst_in_n),
      .test_enable (scan_en),
      .gclk        (tag_clock)
    );

    always_ff @(posedge tag_clock) begin
      if (!rst_n) begin
        tag_q <= '0;
      end else begin
        tag_q <= command_wdata_q[TAG_W-1:0];
      end
    end

    assign limit[side] = limit_q;
    assign tag[side] = tag_q;
  end

  for (genvar predicate = 0; predicate < PREDICATES; predicate++) begin : g_shadow
    assign shadow_lo[predicate*CODE_W +: CODE_W] = limit[2*predicate];
    assign shadow_hi[predicate*CODE_W +: CODE_W] = limit[2*predicate + 1];
  end

  // binds, errors and commit
  assign commit_pending_next = commit_write | (commit_pending_q & !commit_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= '0;
      bind_error_q <= '0;
      commit_pending_q <= 1'b0;
      commit_ready_q <= 1'b0;
    end else begin
      armed_q <= armed_next;

      // an error from a result wins over its clear in the same cycle
      bind_error_q <= (bind_error_q & ~(error_write ? command_wdata_q[SIDES-1:0] : '0)) | (result_hit & {SIDES{!result_ok}});
      commit_pending_q <= commit_pending_next;
      commit_ready_q <= commit_pending_next & !(|armed_next);
    end
  end

  assign commit_ready = commit_ready_q;

  // read
  assign read_side = {command_address_q[3:2], command_address_q[0]};
  assign read_predicate = command_address_q[2:1];
  assign read_status = command_address_q == WORD_STATUS;
  assign read_error = command_address_q == WORD_BIND_ERROR;
  assign read_range = command_address_q[7:4] == GROUP_RANGE;
  assign read_bind = command_address_q[1];
  assign read_active = command_address_q[7:3] == GROUP_ACTIVE;
  assign read_high = command_address_q[0];

  always_comb begin
    read_value = '0;
    if (read_status) begin
      read_value[3:0] = {|armed_q, commit_pending_q, page_loading, page_valid};
    end else if (read_error) begin
      read_value[SIDES-1:0] = bind_error_q;
    end else if (read_range & !read_bind) begin
      read_value[CODE_W-1:0] = limit[read_side];
    end else if (read_range) begin
      read_value[31] = armed_q[read_side];
      read_value[TAG_W-1:0] = tag[read_side];
    end else if (read_active & !read_high) begin
      read_value[CODE_W-1:0] = active_lo[read_predicate*CODE_W +: CODE_W];
    end else if (read_active) begin
      read_value[CODE_W-1:0] = active_hi[read_predicate*CODE_W +: CODE_W];
    end
  end

  logic response_clock;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (access_q & !command_write_q),
    .test_enable (scan_en),
    .gclk        (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_q <= read_value;
  end

  assign response = response_q;

endmodule
