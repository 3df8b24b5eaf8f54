// Reset synchronizer

module mlrx_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // Plain flops: the kit's scan flops have no asynchronous clear, so both
  // the assertion and the release of the reset take the clock.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_n_out = stage2;

endmodule
