// Reset synchronizer

module mgv_reset_sync (
  input  logic clk,
  input  logic rst_n_async_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stage;

  // Sample the raw reset in both directions
  // The stages take no reset of their own, because the scan flop has no asynchronous clear.
  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_n_async_in};
  end

  // Hold the reset inactive in test mode so that scan shift is not disturbed
  assign rst_n_out = stage[1] | test_mode;

endmodule
