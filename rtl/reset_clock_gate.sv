module reset_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic test_enable,
  output logic gclk
);

  // The reset term is registered beside the gate, in step with the reset register of the unit,
  // because the gate samples its enable early in the clock tree and a distant reset would miss it.
  logic reset_q;

  (* keep *) always_ff @(posedge clk) reset_q <= rst_n;

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable | !reset_q),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
