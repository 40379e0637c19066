module reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic reset_meta_q;
  logic reset_sync_q;

  // asserts at once, releases on the second edge
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      reset_meta_q <= 1'b0;
      reset_sync_q <= 1'b0;
    end else begin
      reset_meta_q <= 1'b1;
      reset_sync_q <= reset_meta_q;
    end
  end

  assign rst_n = reset_sync_q;

endmodule
