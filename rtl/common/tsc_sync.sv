// ----------------------------------------------------------------------------
// tsc_sync.sv   Two-flop synchroniser, independent bits
// ----------------------------------------------------------------------------

module tsc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] capture_q;
  logic [WIDTH-1:0] stable_q;

  always_ff @(posedge clk) begin
    capture_q <= d;
    stable_q  <= capture_q;
  end

  assign q = stable_q;

endmodule
