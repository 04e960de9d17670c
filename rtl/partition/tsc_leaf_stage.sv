// ----------------------------------------------------------------------------
// tsc_leaf_stage.sv   Leaf select from the prefetched leaf pair
// ----------------------------------------------------------------------------

module tsc_leaf_stage (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [31:0] pair,
  input  logic        select,
  output logic [15:0] leaf
);

  logic leaf_clk;

  tsc_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (leaf_clk)
  );

  always_ff @(posedge leaf_clk) begin
    leaf <= select ? pair[31:16] : pair[15:0];
  end

endmodule
