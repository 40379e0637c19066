`timescale 1ns/1ps

module four_state_tb;

  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 200;
  localparam int REPORTED = 10;

  localparam real RESET_FALL_NS = 0.05;
  localparam real CLOCK_START_NS = 30.0;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;

  logic         dict_tvalid = 1'b0;
  logic         dict_tready;
  logic [127:0] dict_tdata = 'x;
  logic         dict_tlast = 1'bx;
  logic         lkup_valid = 1'b0;
  logic         lkup_ready;
  logic [159:0] lkup_data = 'x;
  logic         res_valid;
  logic [47:0]  res_data;
  logic         code_tvalid = 1'b0;
  logic         code_tready;
  logic [255:0] code_tdata = 'x;
  logic         code_tlast = 1'bx;
  logic [5:0]   code_tuser = 'x;
  logic         bmp_tvalid;
  logic [63:0]  bmp_tdata;
  logic         bmp_tlast;
  logic [4:0]   bmp_tuser;
  logic [31:0]  ahb_rdata;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic [15:0]  scan_out;

  // payloads stay unknown while their valid is low, so that no control output may depend on them
  spu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .dict_tvalid  (dict_tvalid),
    .dict_tready  (dict_tready),
    .dict_tdata   (dict_tdata),
    .dict_tlast   (dict_tlast),
    .lkup_valid   (lkup_valid),
    .lkup_ready   (lkup_ready),
    .lkup_data    (lkup_data),
    .res_valid    (res_valid),
    .res_ready    (1'b1),
    .res_data     (res_data),
    .code_tvalid  (code_tvalid),
    .code_tready  (code_tready),
    .code_tdata   (code_tdata),
    .code_tlast   (code_tlast),
    .code_tuser   (code_tuser),
    .bmp_tvalid   (bmp_tvalid),
    .bmp_tready   (1'b1),
    .bmp_tdata    (bmp_tdata),
    .bmp_tlast    (bmp_tlast),
    .bmp_tuser    (bmp_tuser),
    .ahb_sel      (1'b0),
    .ahb_addr     ('x),
    .ahb_trans    (2'b00),
    .ahb_write    (1'bx),
    .ahb_size     ('x),
    .ahb_ready    (1'b1),
    .ahb_wdata    ('x),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // power-up: both resets fall with the clocks stopped, which start later, 1 GHz core and 500 MHz bus
  // with an offset
  initial begin
    #RESET_FALL_NS;
    rst_n = 1'b0;
    hresetn = 1'b0;
  end

  initial begin
    #CLOCK_START_NS;
    forever #0.5 clk = ~clk;
  end

  initial begin
    #(CLOCK_START_NS + 0.3);
    forever #1.0 hclk = ~hclk;
  end

  // From the fall of the resets to the first clock edge no flop has taken a value, so each output is
  // what the resets force: the register bus idle and every handshake of the core low.
  int early_samples = 0;
  int early_wrong = 0;

  task automatic check_forced(string name, logic value, logic expected);
    early_samples++;
    if (value !== expected) begin
      early_wrong++;
      if (early_wrong <= REPORTED) begin
        $display("four state: %s is %b before the first clock edge at %t, %b expected", name, value, $realtime,
                 expected);
      end
    end
  endtask

  initial begin
    #(RESET_FALL_NS + 0.01);
    while ($realtime < CLOCK_START_NS) begin
      check_forced("ahb_readyout", ahb_readyout, 1'b1);
      check_forced("ahb_resp", ahb_resp, 1'b0);
      check_forced("dict_tready", dict_tready, 1'b0);
      check_forced("lkup_ready", lkup_ready, 1'b0);
      check_forced("res_valid", res_valid, 1'b0);
      check_forced("code_tready", code_tready, 1'b0);
      check_forced("bmp_tvalid", bmp_tvalid, 1'b0);
      #0.25;
    end
  end

  // Control outputs are sampled four times a core cycle, never on a clock edge, from the
  // first rising edge of both clocks after the resets have reached the two domains.
  bit checking = 1'b0;
  int samples = 0;
  int unknown = 0;
  int results = 0;
  int bitmaps = 0;

  task automatic check(string name, logic [4:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= REPORTED) begin
        $display("four state: %s is unknown at %t", name, $realtime);
      end
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    #0.125;
    forever begin
      if (checking) begin
        check("dict_tready", dict_tready);
        check("lkup_ready", lkup_ready);
        check("res_valid", res_valid);
        check("code_tready", code_tready);
        check("bmp_tvalid", bmp_tvalid);
        check("bmp_tlast", bmp_tlast);
        check("bmp_tuser", bmp_tuser);
        check("ahb_readyout", ahb_readyout);
        check("ahb_resp", ahb_resp);
      end
      #0.25;
    end
  end

  always @(posedge clk) begin
    if (checking && res_valid === 1'b1) begin
      results++;
    end
    if (checking && bmp_tvalid === 1'b1) begin
      bitmaps++;
    end
  end

  initial begin
    // reset both domains
    // the core's synchronous reset takes hold at the third clk edge after the fall
    wait (dut.core_rst_n === 1'b0 && dut.bus_rst_n === 1'b0);
    repeat (3) @(posedge clk);
    @(posedge hclk);
    checking = 1'b1;
    repeat (8) @(posedge hclk);
    #0.2;
    rst_n = 1'b1;
    hresetn = 1'b1;

    // idle
    repeat (IDLE_CYCLES) @(posedge clk);

    // one lookup, lower bound of "abc" with tag 0x0000a5
    @(negedge clk);
    lkup_valid = 1'b1;
    lkup_data = {24'h0000a5, 3'd0, 5'd3, 24'h616263, 104'h0};
    do @(posedge clk); while (lkup_ready !== 1'b1);
    @(negedge clk);
    lkup_valid = 1'b0;
    lkup_data = 'x;

    // one plain code beat of sixteen codes, the last of its page
    code_tvalid = 1'b1;
    for (int lane = 0; lane < 16; lane++) begin
      code_tdata[16*lane +: 16] = 16'(lane * 257);
    end
    code_tlast = 1'b1;
    code_tuser = {2'd0, 4'd15};
    do @(posedge clk); while (code_tready !== 1'b1);
    @(negedge clk);
    code_tvalid = 1'b0;
    code_tdata = 'x;
    code_tlast = 1'bx;
    code_tuser = 'x;

    repeat (TRAFFIC_CYCLES) @(posedge clk);

    if (early_samples == 0 || early_wrong > 0) begin
      $display("four state: FAIL, %0d of %0d samples of outputs before the first clock edge not as the resets force",
               early_wrong, early_samples);
      $fatal(1);
    end
    if (unknown > 0) begin
      $display("four state: FAIL, %0d of %0d samples of control outputs unknown", unknown, samples);
      $fatal(1);
    end
    if (results != 1 || bitmaps != 1) begin
      $display("four state: FAIL, %0d results and %0d bitmap beats seen, one of each expected",
               results, bitmaps);
      $fatal(1);
    end
    $display("four state: PASS, %0d samples before the first clock edge as the resets force, %0d samples of control outputs known over %0d idle and %0d traffic cycles",
             early_samples, samples, IDLE_CYCLES, TRAFFIC_CYCLES);
    $finish;
  end

  initial begin
    #(CLOCK_START_NS + 5000);
    $display("four state: FAIL, the stimulus did not finish");
    $fatal(1);
  end

endmodule
