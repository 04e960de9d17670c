// ----------------------------------------------------------------------------
// tsc_reset_sync.sv   Reset synchroniser with test bypass
// ----------------------------------------------------------------------------

module tsc_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_n,
  output logic reset_early_n
);

  logic synced_n;
  logic reset_q;
  logic test_mode_n;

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

  assign reset_early_n = synced_n;

  // Test bypass from kit cells, so that synthesis cannot add a consensus
  // term that joins the pin and the synchronised reset outside test_mode
  INVx1_ASAP7_75t_R u_test_mode_n (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (reset_in_n),
    .B1 (test_mode_n),
    .B2 (reset_q),
    .Y  (reset_n)
  );

endmodule
