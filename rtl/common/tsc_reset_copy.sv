// ----------------------------------------------------------------------------
// tsc_reset_copy.sv   Regional copy of a synchroniser's last stage
// ----------------------------------------------------------------------------

module tsc_reset_copy (
  input  logic clk,
  input  logic reset_in_n,
  input  logic reset_early_n,
  input  logic test_mode,
  output logic reset_n
);

  logic reset_q;
  logic test_mode_n;

  // Takes the synchroniser's second stage, so the copy releases on the same
  // edge as the synchroniser's own last stage
  always_ff @(posedge clk) begin
    reset_q <= reset_early_n;
  end

  // Test bypass from kit cells, as in tsc_reset_sync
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
