// ----------------------------------------------------------------------------
// tsc_reset_sync.sv   Reset synchroniser with test bypass
// ----------------------------------------------------------------------------

module tsc_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_n
);

  logic synced_n;
  logic reset_q;

  // Assertion and release both take three clock edges
  tsc_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (reset_in_n),
    .q   (synced_n)
  );

  always_ff @(posedge clk) begin
    reset_q <= synced_n;
  end

  // In test the pin drives the reset directly
  assign reset_n = test_mode ? reset_in_n : reset_q;

endmodule
