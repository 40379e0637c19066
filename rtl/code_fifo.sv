module code_fifo
  import spu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_in_n,
  input  logic              scan_en,

  input  logic              in_valid,
  output logic              in_ready,
  input  logic [BEAT_W-1:0] in_data,

  output logic              out_valid,
  input  logic              out_ready,
  output logic [BEAT_W-1:0] out_data
);

  // unit reset
  logic rst_n;

  (* keep *) always_ff @(posedge clk) rst_n <= rst_in_n;

  localparam int DATA_W = CODE_W * CODE_LANES;
  localparam int SIDE_W = BEAT_W - DATA_W;
  localparam int SLOTS = 128;
  localparam int SLOT_W = 7;
  localparam int BUFFER_ROWS = 64;
  localparam int BUFFER_ROW_W = 6;

  logic                in_ready_q;
  logic [SLOT_W-1:0]   write_slot_q;
  logic [SLOT_W-1:0]   read_slot_q;
  logic [SLOT_W:0]     count_q;
  logic                full_q;
  logic                almost_full_q;

  logic                flight_q;
  logic                flight_bank_q;
  logic [SIDE_W-1:0]   flight_side_q;
  logic                head_valid_q;
  logic [BEAT_W-1:0]   head_q;
  logic                skid_valid_q;
  logic [BEAT_W-1:0]   skid_q;

  logic                accept;
  logic                issue;
  logic                readable;
  logic                room;
  logic                pop;
  logic [1:0]          stage_valid;
  logic [1:0]          read;
  logic [1:0]          write;
  logic [DATA_W-1:0]   read_data [2];
  logic [SIDE_W-1:0]   side_entry [SLOTS];
  logic [SLOT_W:0]     count_next;
  logic [1:0]          held_next;
  logic [BEAT_W-1:0]   landing;
  logic                head_free;
  logic                head_from_skid;
  logic                head_from_flight;
  logic                skid_load;

  assign accept = in_valid & in_ready_q;
  assign in_ready = in_ready_q;

  // buffers, even slots in bank 0 and odd slots in bank 1
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic                    stage_clock;
    logic                    stage_valid_q;
    logic [DATA_W-1:0]       stage_data_q;
    logic [SIDE_W-1:0]       stage_side_q;
    logic [BUFFER_ROW_W-1:0] stage_row_q;
    logic                    load;
    logic [BUFFER_ROW_W-1:0] address;

    // write staging
    assign load = accept & (write_slot_q[0] == 1'(bank));

    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      stage_data_q <= in_data[DATA_W-1:0];
      stage_side_q <= in_data[BEAT_W-1:DATA_W];
      stage_row_q <= write_slot_q[SLOT_W-1:1];
    end

    // a staged beat waits at most one cycle, because reads alternate between the banks
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid_q <= 1'b0;
      end else if (load) begin
        stage_valid_q <= 1'b1;
      end else if (write[bank]) begin
        stage_valid_q <= 1'b0;
      end
    end

    assign stage_valid[bank] = stage_valid_q;

    // port arbitration, read first
    assign read[bank] = issue & (read_slot_q[0] == 1'(bank));
    assign write[bank] = stage_valid_q & !read[bank];
    assign address = read[bank] ? read_slot_q[SLOT_W-1:1] : stage_row_q;

    sram_64x256 u_code_buffer (
      .clk   (clk),
      .ce    (read[bank] | write[bank]),
      .we    (write[bank]),
      .addr  (address),
      .wdata (stage_data_q),
      .rdata (read_data[bank])
    );

    // sideband flops beside the rows
    for (genvar row = 0; row < BUFFER_ROWS; row++) begin : g_row
      logic              side_clock;
      logic [SIDE_W-1:0] side_q;

      clock_gate u_side_gate (
        .clk         (clk),
        .enable      (write[bank] & (stage_row_q == BUFFER_ROW_W'(row))),
        .test_enable (scan_en),
        .gclk        (side_clock)
      );

      always_ff @(posedge side_clock) begin
        side_q <= stage_side_q;
      end

      assign side_entry[2*row + bank] = side_q;
    end
  end

  // read issue
  assign pop = head_valid_q & out_ready;
  assign held_next = 2'(head_valid_q) + 2'(skid_valid_q) + 2'(flight_q) - 2'(pop);
  assign room = held_next <= 2'd1;

  // the oldest beat is still staged only when it is one of the last two taken
  assign readable = (count_q != '0) & !((count_q <= (SLOT_W+1)'(2)) & stage_valid[read_slot_q[0]]);
  assign issue = readable & room;

  // occupancy
  assign count_next = count_q + (SLOT_W+1)'(accept) - (SLOT_W+1)'(issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot_q <= '0;
      read_slot_q <= '0;
      count_q <= '0;
      full_q <= 1'b0;
      almost_full_q <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      if (accept) begin
        write_slot_q <= write_slot_q + 1'b1;
      end
      if (issue) begin
        read_slot_q <= read_slot_q + 1'b1;
      end
      count_q <= count_next;
      full_q <= count_next == (SLOT_W+1)'(SLOTS);
      almost_full_q <= count_next == (SLOT_W+1)'(SLOTS - 1);
      in_ready_q <= issue | (!full_q & !(almost_full_q & accept));
    end
  end

  // read in flight
  logic flight_clock;

  clock_gate u_flight_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gclk        (flight_clock)
  );

  always_ff @(posedge flight_clock) begin
    flight_bank_q <= read_slot_q[0];
    flight_side_q <= side_entry[read_slot_q];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_q <= 1'b0;
    end else begin
      flight_q <= issue;
    end
  end

  // output register and skid
  assign landing = {flight_side_q, flight_bank_q ? read_data[1] : read_data[0]};
  assign head_free = !head_valid_q | pop;
  assign head_from_skid = head_free & skid_valid_q;
  assign head_from_flight = head_free & !skid_valid_q & flight_q;
  assign skid_load = flight_q & !head_from_flight;

  logic head_clock;
  logic skid_clock;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_from_skid | head_from_flight),
    .test_enable (scan_en),
    .gclk        (head_clock)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gclk        (skid_clock)
  );

  always_ff @(posedge head_clock) begin
    head_q <= skid_valid_q ? skid_q : landing;
  end

  always_ff @(posedge skid_clock) begin
    skid_q <= landing;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      head_valid_q <= head_from_skid | head_from_flight | (head_valid_q & !pop);
      skid_valid_q <= skid_load | (skid_valid_q & !head_from_skid);
    end
  end

  assign out_valid = head_valid_q;
  assign out_data = head_q;

endmodule
