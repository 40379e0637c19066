module ahb_slave
  import spu_pkg::*;
(
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        hresetn,
  input  logic        scan_en,

  input  logic        ahb_sel,
  input  logic [9:0]  ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic        ahb_ready,
  input  logic [31:0] ahb_wdata,
  output logic [31:0] ahb_rdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,

  input  logic        core_rst_n,
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ACCESS,
    STATE_WAIT,
    STATE_ERROR,
    STATE_ERROR_END
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic        readyout_q;
  logic        early_q;
  logic        resp_q;
  logic        request_q;
  logic [1:0]  settle_q;
  logic        request_write_q;
  logic [7:0]  request_address_q;
  logic [31:0] request_wdata_q;
  logic [31:0] read_data_q;

  logic        core_running;
  logic        acknowledge_seen;
  logic        settled;
  logic        transfer;
  logic        running;
  logic        well_formed;
  logic        busy;
  logic        abort;
  logic        complete;
  logic        raise;

  // crossings
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_core_state_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  // reset high, so that after a bus reset no request rises until the core's acknowledge is seen low
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // the core state is trusted from the second edge after a bus reset, when the synchronizer first shows it
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      settle_q <= 2'b00;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
    end
  end

  assign settled = settle_q[1];

  // address phase
  assign transfer = ahb_sel & ahb_ready & ahb_trans[1] & readyout_q;
  assign well_formed = (ahb_size == 3'b010) & (ahb_addr[1:0] == 2'b00);

  // a master may start a transfer at the first edge after hresetn rises, while the synchronized reset is still low,
  // so a transfer seen in reset is taken and waits until settled. Masters drive IDLE while hresetn is low.
  assign running = rst_n | early_q | transfer;

  // data phase
  assign busy = (state_q == STATE_ACCESS) | (state_q == STATE_WAIT);
  assign abort = busy & settled & !core_running;
  assign complete = busy & request_q & acknowledge_seen;
  assign raise = busy & settled & core_running & !request_q & !acknowledge_seen;

  always_comb begin
    state_next = state_q;
    case (state_q)
      STATE_IDLE,
      STATE_ERROR_END: begin
        if (transfer & well_formed) begin
          state_next = STATE_ACCESS;
        end else if (transfer) begin
          state_next = STATE_ERROR;
        end else begin
          state_next = STATE_IDLE;
        end
      end
      STATE_ACCESS,
      STATE_WAIT: begin
        if (abort) begin
          state_next = STATE_ERROR;
        end else if (complete) begin
          state_next = STATE_IDLE;
        end else begin
          state_next = STATE_WAIT;
        end
      end
      STATE_ERROR: begin
        state_next = STATE_ERROR_END;
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!running) begin
      state_q <= STATE_IDLE;
      readyout_q <= 1'b1;
      resp_q <= 1'b0;
      request_q <= 1'b0;
    end else begin
      state_q <= state_next;
      readyout_q <= (state_next == STATE_IDLE) | (state_next == STATE_ERROR_END);
      resp_q <= (state_next == STATE_ERROR) | (state_next == STATE_ERROR_END);
      if (abort | complete) begin
        request_q <= 1'b0;
      end else if (raise) begin
        request_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge hclk) begin
    early_q <= !rst_n & transfer;
  end

  // the held request takes no reset and loads only while the request is low and the core has let go of it, so that
  // a bus reset cannot change it while the core may still be taking it
  logic address_clock;
  logic wdata_clock;

  clock_gate u_address_gate (
    .clk         (hclk),
    .enable      (transfer & well_formed),
    .test_enable (scan_en),
    .gclk        (address_clock)
  );

  always_ff @(posedge address_clock) begin
    request_write_q <= ahb_write;
    request_address_q <= ahb_addr[9:2];
  end

  clock_gate u_wdata_gate (
    .clk         (hclk),
    .enable      ((state_q == STATE_ACCESS) & request_write_q),
    .test_enable (scan_en),
    .gclk        (wdata_clock)
  );

  always_ff @(posedge wdata_clock) begin
    request_wdata_q <= ahb_wdata;
  end

  // response
  logic read_clock;

  clock_gate u_read_gate (
    .clk         (hclk),
    .enable      ((complete & !request_write_q) | !rst_n),
    .test_enable (scan_en),
    .gclk        (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (!rst_n) begin
      read_data_q <= '0;
    end else begin
      read_data_q <= response;
    end
  end

  // Idle with readyout high while the hresetn pin is low, before any edge too, since no flop here is defined
  // before its first edge in reset; then while the synchronized reset is low, unless a transfer was taken in reset.
  assign ahb_readyout = readyout_q | !hresetn | !(rst_n | early_q);
  assign ahb_resp = resp_q & hresetn & (rst_n | early_q);
  assign ahb_rdata = read_data_q;

  assign request = request_q;
  assign request_write = request_write_q;
  assign request_address = request_address_q;
  assign request_wdata = request_wdata_q;

endmodule
