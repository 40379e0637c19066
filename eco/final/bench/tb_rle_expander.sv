`timescale 1ns/1ps

module tb_rle_expander;
  import spu_pkg::*;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              in_valid = 1'b0;
  logic              in_ready;
  logic [BEAT_W-1:0] in_data = '0;
  logic              out_valid;
  logic              out_ready = 1'b0;
  logic [BEAT_W-1:0] out_data;

  always #0.5 clk = ~clk;

  rle_decoder dut (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  logic [BEAT_W-1:0] beats [$];
  int                valid_pct = 100;
  int                ready_pct = 100;
  int                stall_at = -1;
  int                stall_len = 0;
  int                out_file;
  int                errors = 0;
  longint            cycle = 0;
  longint            in_count = 0;
  longint            in_first = -1;
  longint            in_last = -1;
  longint            out_count = 0;
  longint            out_first = -1;
  longint            out_last = -1;
  longint            quiet = 0;

  // output held while not taken
  logic              held_valid = 1'b0;
  logic [BEAT_W-1:0] held_data;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (held_valid && !(out_valid && out_data == held_data)) begin
        if (errors < 10) $display("ERROR cycle %0d: output changed or dropped before it was taken", cycle);
        errors++;
      end
      held_valid <= out_valid && !out_ready;
      held_data <= out_data;
      if (out_valid && out_ready) begin
        $fdisplay(out_file, "%h %0d", out_data, cycle);
        out_count++;
        if (out_first < 0) out_first = cycle;
        out_last = cycle;
        quiet = 0;
      end else begin
        quiet++;
      end
      if (in_valid && in_ready) begin
        in_count++;
        if (in_first < 0) in_first = cycle;
        in_last = cycle;
      end
    end
  end

  // driver, valid held until taken
  always @(posedge clk) begin
    if (rst_n) begin
      if (in_valid && in_ready) begin
        void'(beats.pop_front());
      end
      if (in_valid && !in_ready) begin
        in_valid <= 1'b1;
      end else if (beats.size() > 0 && $urandom_range(0, 99) < valid_pct) begin
        in_valid <= 1'b1;
        in_data <= beats[0];
      end else begin
        in_valid <= 1'b0;
      end
      if (stall_at >= 0 && cycle >= stall_at && cycle < stall_at + stall_len) begin
        out_ready <= 1'b0;
      end else begin
        out_ready <= $urandom_range(0, 99) < ready_pct;
      end
    end
  end

  initial begin
    string             in_name;
    string             out_name;
    int                seed;
    int                in_file;
    logic [BEAT_W-1:0] beat;

    if (!$value$plusargs("in=%s", in_name)) $fatal(1, "no +in");
    if (!$value$plusargs("out=%s", out_name)) $fatal(1, "no +out");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("valid=%d", valid_pct));
    void'($value$plusargs("ready=%d", ready_pct));
    void'($value$plusargs("stall_at=%d", stall_at));
    void'($value$plusargs("stall_len=%d", stall_len));
    void'($urandom(seed));

    in_file = $fopen(in_name, "r");
    while ($fscanf(in_file, "%h\n", beat) == 1) begin
      beats.push_back(beat);
    end
    $fclose(in_file);
    out_file = $fopen(out_name, "w");

    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    wait (beats.size() == 0 && !in_valid);
    wait (quiet > 2000);
    $fclose(out_file);
    $display("IN %0d beats, cycles %0d to %0d", in_count, in_first, in_last);
    $display("OUT %0d beats, cycles %0d to %0d", out_count, out_first, out_last);
    $display("HANDSHAKE ERRORS %0d", errors);
    $finish;
  end

endmodule
