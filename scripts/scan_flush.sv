`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int TAIL = 256;
  localparam int MAX_CYCLES = 8192;

  logic        clock = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  spu dut (
    .clk          (clock),
    .rst_n        (1'b1),
    .hclk         (clock),
    .hresetn      (1'b1),
    .dict_tvalid  (1'b0),
    .dict_tready  (),
    .dict_tdata   ('0),
    .dict_tlast   (1'b0),
    .lkup_valid   (1'b0),
    .lkup_ready   (),
    .lkup_data    ('0),
    .res_valid    (),
    .res_ready    (1'b0),
    .res_data     (),
    .code_tvalid  (1'b0),
    .code_tready  (),
    .code_tdata   ('0),
    .code_tlast   (1'b0),
    .code_tuser   ('0),
    .bmp_tvalid   (),
    .bmp_tready   (1'b0),
    .bmp_tdata    (),
    .bmp_tlast    (),
    .bmp_tuser    (),
    .ahb_sel      (1'b0),
    .ahb_addr     ('0),
    .ahb_trans    ('0),
    .ahb_write    (1'b0),
    .ahb_size     ('0),
    .ahb_ready    (1'b1),
    .ahb_wdata    ('0),
    .ahb_rdata    (),
    .ahb_readyout (),
    .ahb_resp     (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int   length [CHAINS];
  bit   invert [CHAINS];
  bit   sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];

  // xorshift state of each chain, so that no two chains carry the same pattern
  bit [31:0] state [CHAINS];

  function automatic bit arrives(int chain, int first, int delay, bit flip, int cycles);
    for (int k = first; k < cycles; k++) begin
      if (seen[chain][k] !== (sent[chain][k - delay] ^ flip)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    string path;
    int    file;
    int    chain;
    int    longest;
    int    cycles;
    int    failures;
    bit    found;

    // expected lengths and polarity
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan flush: no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan flush: cannot read %s", path);
    end
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if ($fscanf(file, "%d %d %d", chain, length[i], invert[i]) != 3 || chain != i) begin
        $fatal(1, "scan flush: %s has no line for chain %0d", path, i);
      end
      longest = length[i] > longest ? length[i] : longest;
      state[i] = 32'h9e3779b9 * (i + 1);
    end
    $fclose(file);
    cycles = (longest > 0 ? longest : MAX_CYCLES / 2) + TAIL;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan flush: a chain of %0d flops is longer than the testbench allows", longest);
    end

    // shift at 100 MHz, scan_in set and scan_out sampled in the low phase
    for (int k = 0; k < cycles; k++) begin
      #2.5;
      for (int i = 0; i < CHAINS; i++) begin
        seen[i][k] = scan_out[i];
        state[i] ^= state[i] << 13;
        state[i] ^= state[i] >> 17;
        state[i] ^= state[i] << 5;
        sent[i][k] = state[i][0];
        scan_in[i] = state[i][0];
      end
      #2.5 clock = 1'b1;
      #5   clock = 1'b0;
    end

    // Every sample from the chain's length on must be the pattern, delayed and flipped as traced.
    // A chain that fails is searched for the delay and polarity at which its last samples agree.
    failures = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] > 0 && arrives(i, length[i], length[i], invert[i], cycles)) begin
        $display("scan flush: chain %2d passes, %0d flops, %s", i, length[i],
                 invert[i] ? "inverting" : "not inverting");
        continue;
      end
      failures++;
      found = 1'b0;
      for (int delay = 1; delay <= cycles - TAIL / 2 && !found; delay++) begin
        for (int flip = 0; flip < 2 && !found; flip++) begin
          if (arrives(i, cycles - TAIL / 2, delay, flip[0], cycles)) begin
            $display("scan flush: chain %2d FAILS, traced %0d flops, pattern arrives after %0d cycles%s",
                     i, length[i], delay, flip ? " inverted" : "");
            found = 1'b1;
          end
        end
      end
      if (!found) begin
        $display("scan flush: chain %2d FAILS, pattern never arrives (last sample %b)", i,
                 seen[i][cycles - 1]);
      end
    end

    if (failures > 0) begin
      $display("scan flush: FAIL, %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("scan flush: PASS, %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
